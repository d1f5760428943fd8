# Sign-off configuration of Barasat-FLC
include = ["signoff/barasat_flc.limits.toml", "signoff/barasat_flc.bumps.toml"]
design = "design.json"
patience = 4

# The signed-off design is the routed one after the ECO stage (make eco),
# which writes 6_eco.odb and 6_eco.gds beside the flow's 6_final ones;
# -D stage=final judges the flow's own.
[vars]
stage = "eco"

[files]
synth = "build/flow/results/asap7/barasat_flc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/barasat_flc/base/6_$stage.odb"
gds = "build/flow/results/asap7/barasat_flc/base/6_$stage.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# SRAMs: the kit's LEF and GDS, the project's models with the LEF's pins, and
# Liberty copies without power groups so that IR analysis loads only the
# specification's figures
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]
lib = "build/views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]
lib = "build/views/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]
lib = "build/views/fakeram_256x64.lib"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_ds_retry.acked_gray", "u_link.u_ds_retry.sent_gray", "u_link.u_ds_retry.write_gray", "u_link.u_ds_retry.write_pointer[7]", "u_link.u_us_msg_queue.consumed_gray", "u_link.u_us_msg_queue.write_gray"]
reason = "Gray pointers of the two-clock SRAMs, each stepping by one per cycle of its own clock, and the write pointer's wrap bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge_fl.request", "u_reg_bridge_fl.acknowledge", "u_reg_bridge_lk.request", "u_reg_bridge_lk.acknowledge"]
reason = "four-phase handshake of the register bridges"

[[crossing]]
scheme = "synchroniser"
from = ["phy_link_up"]
to = ["u_reg_port.u_sync_link_up.stage1"]
reason = "link-up level read in the STATUS register; in clk_lk it is a timed input"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_fl.rst", "u_reset_sync_lk.rst"]
reason = "the fast domains' reset state, read in the STATUS register; the link side's rst and restart (phy_retrain) take the same value, and synthesis keeps them as one register, rst"

[[crossing]]
scheme = "reset"
from = ["rst_fl_n", "rst_lk_n", "rst_reg_n"]
reason = "outside reset pins, each taken through a two-flop synchronizer in every domain it resets"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge_fl.held_address", "u_reg_bridge_fl.held_write", "u_reg_bridge_fl.held_write_data", "u_reg_bridge_lk.held_address", "u_reg_bridge_lk.held_write", "u_reg_bridge_lk.held_write_data"]
reason = "held stable by the register side while the request is high, loaded on the fast side after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge_fl.read_data", "u_reg_bridge_lk.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "held stable by the fast side while the acknowledge is high, loaded after the acknowledge synchronizer"

# Scan chains and clock gate test enables are added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched into 16 chains after placement, and every functional clock gate's test enable is tied to scan_en"


# Hand-off views of make views, committed by make views-update
[[rebuilt]]
committed = "views/barasat_flc_*.lib"
built = "build/handoff/barasat_flc_*.lib"

[[rebuilt]]
committed = "views/barasat_flc.lef"
built = "build/handoff/barasat_flc.lef"

# Faults special to this design, each planted in a copy of the project by
# sign-off: the bench must fail with it.
[[fault]]
name = "ds_rx_beat_cut_kept_in_reset"
patch = "tests/cases/ds_rx_beat_cut_kept.patch"
fails = "bench"
