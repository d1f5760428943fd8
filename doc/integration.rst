Barasat-FLC integration
=======================

Barasat-FLC (``barasat_flc``) is a flat hard block on ASAP7 that converts
the switch's 256-byte flits into a CXL 2 device's 68-byte flits and back.
The switch places sixteen copies, one for each downstream port. This page
gives what the chip needs to place, connect, time, power and test a copy.

The figures of this page are those of release 1.3, whose views it hands
off, from run R17, the ``make signoff`` from a clean checkout at commit
f4914c6 that signs it off (``runs/r17_release.rst``), unless a row names
another run. R17 rebuilt run R16's design: the views that it built equal
R16's committed views file for file, and its sign-off figures equal
R16's. Each figure stands once, in a table or sentence with its run, so
that a new run changes one place. Runs R05 to R17 share the outline, the
pins and the abstract.

The files in ``views/`` are now run R21's, the layout of commit f55f394
after the ECO stage, which passed every sign-off check but ``rebuilt``
on a reused build and is not signed off by the specification's rule;
release 1.3's views stand at commit 8c9d3a3, and the figures of this
page are still R17's. The layout signed off and handed off is release
1.3's, in which
``fl_rx_ready`` and ``phy_tx_valid`` fall one clock after ``fl_restart``
and ``phy_retrain`` rise, so one beat can move at ``fl_rx`` and at
``phy_tx`` in the first cycle of a fast reset. *Barasat-FLC interface*
gives the edge of the current RTL (commit f55f394), on which both fall
with the reset; that RTL has no signed-off layout yet (run R19 failed
sign-off, ``runs/r19_layout.rst``).

Release 1.3's event counters wrap from ``32'hFFFF_FFFF`` to 0, as
release 1.2's do (*Barasat-FLC interface*, section "Registers"). ECO 1,
which makes them hold at all ones until written or reset, is not released
and is not part of release 1.3; its note is ``views/eco1/README.rst``.

Outline and pins
----------------

The outline is fixed in the flow's floorplan settings, so a later run
cannot move it. Coordinates are in um from the die's south-west corner.
The outline below is that of every run since R05.

.. list-table::
   :header-rows: 1

   * - Outline
     - Lower left
     - Upper right
     - Size
     - Area
   * - Die
     - (0, 0)
     - (225.387, 140.867)
     - 225.387 x 140.867 um
     - 31,750 um2
   * - Core
     - (3.456, 2.16)
     - (221.886, 138.51)
     - 218.43 x 136.35 um
     - 29,783 um2

The routed block of R17 holds 71,211 cells without fill and taps,
11,680 of them hold buffers, and 22 SRAM macros. The 11,974 registers
are the 11,962 scan flops and the six flops of each clock controller.

Signal pins stand on three edges and none on the east edge. Each is a
24 x 240 nm shape at the die edge, on M5 on the north and south edges and
on M4 on the west edge. The pins of an edge are spread evenly along the
core's side in the order of the tables below and snapped to the 48 nm
track grid. The pitch therefore alternates between two track counts.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Pitch
   * - North
     - M5
     - 520
     - 0.384 or 0.432 um
   * - South
     - M5
     - 518
     - 0.384 or 0.432 um
   * - West
     - M4
     - 118
     - 1.152 or 1.2 um

Positions are pin centres as written in the abstract of the committed
views, which is equal to that of every run since R05. On the north and
south edges they are x coordinates, on the west edge y coordinates. A bus
is listed in pin order, so ``fl_rx_data[255:0]`` places bit 255 furthest
west. Note that each data bus on the north and south edges runs away from
the clock pin in the middle, bit 0 nearest to it.

North edge, west to east:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - First (um)
     - Last (um)
   * - ``fl_rx_valid``
     - 1
     - 3.660
     -
   * - ``fl_rx_ready``
     - 1
     - 4.092
     -
   * - ``fl_rx_first``
     - 1
     - 4.524
     -
   * - ``fl_restart``
     - 1
     - 4.908
     -
   * - ``fl_rx_data[255:0]``
     - 256
     - 5.340
     - 112.476
   * - ``clk_fl``
     - 1
     - 112.860
     -
   * - ``fl_tx_data[0:255]``
     - 256
     - 113.292
     - 220.428
   * - ``fl_tx_first``
     - 1
     - 220.812
     -
   * - ``fl_tx_ready``
     - 1
     - 221.244
     -
   * - ``fl_tx_valid``
     - 1
     - 221.676
     -

South edge, west to east:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - First (um)
     - Last (um)
   * - ``phy_retrain``
     - 1
     - 3.660
     -
   * - ``phy_tx_ready``
     - 1
     - 4.092
     -
   * - ``phy_tx_valid``
     - 1
     - 4.524
     -
   * - ``phy_tx_data[255:0]``
     - 256
     - 4.908
     - 112.476
   * - ``clk_lk``
     - 1
     - 112.860
     -
   * - ``phy_rx_data[0:255]``
     - 256
     - 113.292
     - 220.812
   * - ``phy_rx_valid``
     - 1
     - 221.244
     -
   * - ``phy_link_up``
     - 1
     - 221.676
     -

West edge, south to north:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - First (um)
     - Last (um)
   * - ``rst_lk_n``
     - 1
     - 2.748
     -
   * - ``scan_in[0:7]``
     - 8
     - 3.900
     - 11.964
   * - ``scan_out[0:7]``
     - 8
     - 13.116
     - 21.228
   * - ``rst_reg_n``
     - 1
     - 22.380
     -
   * - ``clk_reg``
     - 1
     - 23.532
     -
   * - ``reg_req``
     - 1
     - 24.684
     -
   * - ``reg_we``
     - 1
     - 25.836
     -
   * - ``reg_ack``
     - 1
     - 26.988
     -
   * - ``reg_addr[0:11]``
     - 12
     - 28.140
     - 40.860
   * - ``reg_wdata[0:31]``
     - 32
     - 42.012
     - 77.868
   * - ``reg_rdata[0:31]``
     - 32
     - 79.020
     - 114.828
   * - ``scan_clk``
     - 1
     - 115.980
     -
   * - ``scan_mode``
     - 1
     - 117.132
     -
   * - ``scan_en``
     - 1
     - 118.284
     -
   * - ``scan_in[8:15]``
     - 8
     - 119.436
     - 127.548
   * - ``scan_out[8:15]``
     - 8
     - 128.700
     - 136.764
   * - ``rst_fl_n``
     - 1
     - 137.916
     -

The function of each port is given in *Barasat-FLC interface*, section
"Ports".

Clocks
------

All four clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Pin
     - Domain
   * - ``clk_fl``
     - switch core
     - 1.0 ns
     - north edge, middle
     - the fabric side, through the controller ``u_occ_fl``
   * - ``clk_lk``
     - PHY
     - 1.0 ns
     - south edge, middle
     - the link side, through the controller ``u_occ_lk``
   * - ``clk_reg``
     - chip
     - 10 ns
     - west edge
     - the register port, through the mux ``u_clock_mux_reg``
   * - ``scan_clk``
     - test controller
     - 10 ns
     - west edge
     - every flop in ``shift``, and the register domain in ``capture``

``clk_fl`` and ``clk_lk`` may run in every mode, test modes included. The
block has three modes, set by the two test pins:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks at the flops
   * - ``func``
     - 0
     - 0
     - ``clk_fl``, ``clk_lk``, ``clk_reg``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` everywhere
   * - ``capture``
     - 1
     - 0
     - two pulses each of ``clk_fl`` and ``clk_lk``, ``scan_clk`` in the
       register domain

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast domain takes its clock from one on-chip clock controller, built
from kit cells so that the flow keeps its structure. The functional clock
passes a clock gate (``u_clock_gate``, ``ICGx2_ASAP7_75t_L``) and then an
AO21 (``u_clock_out``, ``AO21x2_ASAP7_75t_L``), which drives the root buffer
of the domain's tree. ``scan_clk`` joins at the AO21 while ``scan_mode`` and
``scan_en`` are both high. The gate is enabled in ``func`` and, in
``capture``, for a window of two pulses counted by a two-flop counter
(``pulses_left``). ``scan_mode`` and ``scan_en`` reach the gate through two
flops of the functional clock each (``u_sync_scan_mode``,
``u_sync_scan_en``), so the gate opens and shuts only between pulses and
the domain sees only whole clock pulses. The controller flops have no reset
and stay off the scan chains. They settle within three cycles from any
state, which is the reason for the four-cycle wait before ``scan_en``
rises. The controllers were rebuilt in this form after R05.

Each fast clock port drives one ``BUFx12f_ASAP7_75t_SL`` beside its
controller's clock gate (``clkbuf_port_clk_fl``, ``clkbuf_port_clk_lk``),
and that buffer drives the gate and the controller's six flops, so that the
port sees a single input. The flow places these buffers before the clock
tree is built, so the tree is balanced with them in place.

The register domain has no controller. Its mux (``u_clock_mux_reg``, an
AO22) selects ``clk_reg`` or ``scan_clk`` by ``scan_mode`` without
synchronizers, so both inputs must be low whenever ``scan_mode`` changes.

The capture sequence, edge by edge, and the timing of the fall of
``scan_en`` are given in *Barasat-FLC specification*, section "Clocks,
resets and modes".

Clock trees
~~~~~~~~~~~

The project's own clock check (``make clock-check``) times R17's
routed trees from each clock port to the registers, with the routed
parasitics. The fast clocks give the same figures in ``func`` and
``capture``.
"From the controller" is the latest register's arrival less that of the
controller's output.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - From the port (ps)
     - From the controller (ps)
     - Skew (ps)
   * - ``clk_fl``
     - SS
     - 345.3 to 407.6
     - 328.4
     - 62.3
   * - ``clk_fl``
     - FF
     - 219.1 to 265.6
     - 221.8
     - 46.4
   * - ``clk_lk``
     - SS
     - 277.4 to 311.2
     - 241.3
     - 33.8
   * - ``clk_lk``
     - FF
     - 167.3 to 209.1
     - 168.6
     - 41.7
   * - ``clk_reg``
     - SS
     - 323.6 to 331.8
     -
     - 8.2
   * - ``clk_reg``
     - FF
     - 199.5 to 209.6
     -
     - 10.1
   * - Target
     -
     - 420 at the latest register
     - 350
     - 80 within ``clk_fl`` and ``clk_lk``

The narrowest phase at the flops of a fast clock is 469.2 ps low
(``clk_fl``, ``capture``, SS), against 450 ps. Sign-off's ``clocks`` check
of R17 held the clock slew at the flops to 35.3 ps, against 60 ps, and
the port registers, which the budgets below time, within 10.3 ps
(``clk_fl``) and 11.6 ps (``clk_lk``) of their mean arrival at SS, and
12.4 and 24.7 ps at FF, against 50 ps.

Test controller
~~~~~~~~~~~~~~~

The flow adds the scan flops and stitches them into 16 chains, each from
``scan_in[i]`` to ``scan_out[i]``, and ties every functional clock gate's
test enable to ``scan_en``. In the RTL the chains have no flops, so an RTL
simulation of the chip sees ``scan_out`` equal to ``scan_in`` in
``shift``. ``scan_out`` is an AND of the chain's end with ``scan_mode`` and
``scan_en``, so it is low in ``func`` and ``capture`` whatever ``scan_in``
does.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Scan shift through every chain, final netlist (``make scan-sim``)
     - 16 chains, 11,962 flops, no lost or flipped bit
     - R17
   * - Controller pulses, synthesized netlist (``make occ-sim``)
     - exactly two pulses per capture, no phase under 450 ps across a mode
       change, 36 runs over both controllers
     - R17
   * - At-speed capture per domain, final netlist (``make capture-sim``)
     - 2 of 2 pulses in capture and prediction, 10,938 bits compared in
       ``clk_fl`` and 11,962 in ``clk_lk``, no mismatch
     - R17 netlist
   * - Fall of ``scan_en`` at every scan flop and clock gate
       (``make scan-en-check``)
     - 379.0 ps at worst (``u_occ_lk``, SS), against 1,750 ps
     - R17

The chains hold 768 or 769 flops in the link domain (chains 0 to 4), 160
in the register domain (chain 5) and 796 in the fabric domain (chains 6
to 15), so a load takes 796 ``scan_clk`` cycles. The chain map and the
tester's sequence are given in *Barasat-FLC scan test*, sections
"Chains" and "Capture".

The test controller drives the pins as follows. The rules are those of
*Barasat-FLC interface*, section "Test modes", and the block's timing
depends on each of them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Driven by
     - Rule
   * - ``scan_mode``
     - test controller
     - Changes only while ``scan_en`` is low, at any phase of ``clk_fl``
       and ``clk_lk``.
   * - ``scan_en``
     - test controller
     - Changes only while ``scan_clk`` is low. Rises no earlier than four
       cycles of both ``clk_fl`` and ``clk_lk`` after ``scan_mode`` rises
       or after power-up. Stays low for at least eight cycles of both
       clocks in ``capture``.
   * - ``scan_clk``
     - test controller
     - Low outside test mode, and low whenever ``scan_mode`` changes.
   * - ``scan_in[15:0]``
     - test controller
     - Changes only while ``scan_en`` is high and holds its last shift
       value while ``scan_en`` is low. Held low outside test mode, which
       the ``func`` constraints assume.
   * - ``scan_out[15:0]``
     - block
     - Moves only in ``shift``. Strobe it there only.
   * - ``clk_reg``
     - chip
     - Held low from before ``scan_mode`` rises until after it falls.

A test pattern runs as follows. With ``scan_mode`` high, the chains are
loaded in ``shift`` on ``scan_clk``. When ``scan_en`` falls, each
controller gives exactly two pulses of its functional clock, the first
within four cycles of that clock, while the register domain stays on
``scan_clk``. ``scan_en`` stays low for at least eight cycles of both fast
clocks, then rises, and the chains are unloaded. After ``scan_mode``
rises, each fast clock stops within three cycles. After it falls, the clock
starts again on the third or fourth edge.

A fast reset input reaches ``fl_restart`` and ``phy_retrain`` on the third
edge of the domain's clock. A fast reset changed while the clocks are
stopped therefore leaves those outputs unchanged for one capture and
changes them in the second.

Resets, restart and retrain
---------------------------

Each domain has a low-active reset pin. It is taken through a two-flop
synchronizer in every domain that it resets and used there as a synchronous
reset. Every clock must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum assertion
   * - ``rst_fl_n``
     - both fast domains
     - 16 cycles of the slower of ``clk_fl`` and ``clk_lk``
   * - ``rst_lk_n``
     - both fast domains
     - 16 cycles of the slower of ``clk_fl`` and ``clk_lk``
   * - ``rst_reg_n``
     - the register port and the ``clk_reg`` side of the two register
       bridges
     - 4 ``clk_reg`` cycles

Either fast reset resets both fast domains, because the retry buffers and
queues span them. While the fast domains are in reset the block signals
the switch and the PHY:

.. list-table::
   :header-rows: 1

   * - Output
     - High
     - The other side must
   * - ``fl_restart``
     - while the fabric domain is in reset and for 16 ``clk_fl`` cycles
       after
     - drop its downstream retry state, restart its downstream flits at
       sequence 0 and forget the upstream flits and acknowledges that it
       holds. The block sends its first upstream flit as sequence 0 after
       ``fl_restart`` falls.
   * - ``phy_retrain``
     - while the link domain is in reset
     - take the link down while it is high and raise ``phy_link_up`` once
       the link has trained again

When ``phy_link_up`` rises, the first transmit beat taken and the first
receive beat present each start flit 0 at offset 0. The block expects
``phy_link_up`` to stay high until the next fast reset. If it falls, the
block stops sending and drops what it receives, and its link state is
cleared only by a fast reset. A link that has dropped is therefore brought
back by asserting ``rst_fl_n`` or ``rst_lk_n``, which also raises
``phy_retrain``.

``rst_reg_n`` drops a register access in flight without an acknowledge.
Register accesses to a fast domain in reset are held until the reset ends.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers on port paths, not from the clock pin. The constraints set it with
``at_mean_arrival`` (``signoff help timing``), which refers each delay to
the clock's mean register arrival at every corner. Every minimum delay
is 0. An input therefore changes no earlier than the reference and settles
no later than its maximum delay after it. An output changes no earlier than
the reference and settles at least its maximum delay before the reference
of the next edge. For example, a fabric output settles within 600 ps of the
reference.

The budgets of ``func`` and ``capture`` are those of the budget file of
the committed views, which repeats the mode constraints as signed off in
R17. ``shift`` has no model, so its budgets stand only in the shift
constraints.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Mode
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - Fabric
     - ``fl_*``
     - ``func``, ``capture``
     - ``clk_fl``
     - 0 to 400
     - 0 to 400
   * - PHY
     - ``phy_*``
     - ``func``, ``capture``
     - ``clk_lk``
     - 0 to 500
     - 0 to 500
   * - Register
     - ``reg_*``
     - ``func``
     - ``clk_reg``
     - 0 to 5,000
     - 0 to 5,000
   * - Register
     - ``reg_*``
     - ``capture``
     - ``scan_clk``
     - 0 to 5,000
     - 0 to 5,000
   * - Scan
     - ``scan_in``, ``scan_out``
     - ``capture``
     - ``scan_clk``
     - 0 to 4,000
     - 0 to 4,000
   * - Register
     - ``reg_*``
     - ``shift``
     - ``scan_clk``
     - 0 to 5,000
     - 0 to 5,000
   * - Scan
     - ``scan_in``, ``scan_out``
     - ``shift``
     - ``scan_clk``
     - 0 to 4,000
     - 0 to 4,000
   * - Fabric and PHY
     - ``fl_*``, ``phy_*``
     - ``shift``
     - ``scan_clk``
     - 0 to 4,000
     - 0 to 4,000

The budgets hold with a ``BUFx4_ASAP7_75t_R`` driving every input and a
5 fF load on every output, as the constraints set them. The reset pins
have no budget. Each is bounded to 1,000 ps from the pin to its first
synchronizer stage and has no hold check. ``scan_mode`` is held by case
analysis in every mode.

The top finds the reference of each clock in the budget file of the views
(*Hand-off views of barasat_flc*, section "Budget"), which gives the mean
arrival from the block's clock pin at each corner. Adding it to a budget
gives the window at the block's clock pin. The arrivals are those of the
model runs on R16's routed database, with the constraints' derates, and
include the port buffers of ``clk_fl`` and ``clk_lk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``func``
     - ``clk_fl``
     - 348.1
     - 267.8
     - 226.1
   * - ``func``
     - ``clk_lk``
     - 256.0
     - 195.3
     - 163.6
   * - ``func``
     - ``clk_reg``
     - 293.3
     - 223.3
     - 186.8
   * - ``capture``
     - ``clk_fl``
     - 347.9
     - 267.6
     - 225.9
   * - ``capture``
     - ``clk_lk``
     - 255.8
     - 195.1
     - 163.4
   * - ``capture``
     - ``scan_clk``
     - 522.5
     - 397.9
     - 333.5

The functional clock passes the same two cells in ``func`` and
``capture``, so the fast clocks arrive within 0.2 ps of each other in
the two modes. In ``capture`` the register domain runs on ``scan_clk``,
which arrives 229.2 ps later at SS than ``clk_reg`` does in ``func``.
The switch times its capture paths across the block's ports with the
capture models. ``shift`` has no model, and the budget file gives no
``scan_clk`` arrival for it, so the reference of the shift budgets is not
yet available to the top.

Crossings
---------

Data crosses between clocks only at the places below, which the sign-off
configuration lists with their reasons. None of them reaches a port except
``phy_link_up`` and the resets.

.. list-table::
   :header-rows: 1

   * - From
     - Scheme
     - Reason
   * - Gray pointers of the 68-byte retry buffer (acknowledged, sent,
       written, and the write pointer's wrap bit) and of the upstream queue
       (consumed, written)
     - synchronizer
     - Gray pointers of the two-clock SRAMs, each stepping by one per cycle
       of its own clock, and the write pointer's wrap bit
   * - ``request`` and ``acknowledge`` of both register bridges
     - synchronizer
     - four-phase handshake of the register bridges
   * - ``phy_link_up`` to ``u_reg_port.u_sync_link_up``
     - synchronizer
     - link-up level read in the ``STATUS`` register. In ``clk_lk`` it is a
       timed input.
   * - reset state of the fabric and link domains
     - synchronizer
     - the fast domains' reset state, read in the ``STATUS`` register
   * - ``rst_fl_n``, ``rst_lk_n``, ``rst_reg_n``
     - reset
     - outside reset pins, each taken through a two-flop synchronizer in
       every domain it resets
   * - held address, write flag and write data of both register bridges
     - qualified
     - held stable by the register side while the request is high, loaded
       on the fast side after its request synchronizer
   * - read data of both register bridges to ``reg_rdata``
     - qualified
     - held stable by the fast side while the acknowledge is high, loaded
       after the acknowledge synchronizer

The constraints bound these paths instead of leaving them untimed, and
check no hold across them:

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Reason
   * - ``clk_fl`` to ``clk_lk`` and back
     - 1,000 ps
     - keeps the bit skew of each Gray pointer under one destination period
   * - register clock (``clk_reg``, or ``scan_clk`` in ``capture``) to the
       fast clocks and back
     - 1,000 ps
     - the bridges hold their data for the whole handshake and synchronize
       only request and acknowledge
   * - ``phy_link_up`` to the register clock
     - 2,000 ps
     - the pin's input delay and the link clock's latency already take part
       of the period
   * - reset pins to their first synchronizer stage
     - 1,000 ps
     - asynchronous inputs
   * - ``scan_in`` to ``clk_fl`` and ``clk_lk``, in ``capture`` only
     - 5,000 ps
     - a chain head's SI pin is timed whatever SE holds, but SE is low at
       every scan flop before the first capture pulse and the tester holds
       ``scan_in``, so SI cannot reach a captured state

The proof of the last row is given in *Barasat-FLC specification*, section
"Timing exceptions". At the top, ``phy_link_up`` is the one input that
feeds two clocks. Its arc to ``clk_reg`` in the timing models stands for the
``STATUS`` synchronizer and is cut like any other crossing.

Power and bumps
---------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. The grid
runs from the cell rails to M9:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - straps, joined by vias to every SRAM's M4 supply stripes
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7, M8, M9
     - 0.544 (M7), 1.6 (M8, M9)
     - 10.8
     - mesh that carries the current sideways to the bumps

M8 and M9 carry only power, and their straps are the supply pins of the
abstract.
The bump plan puts the pads of each supply on a square grid of 40 um,
with ``VSS`` offset by half a pitch in both directions. Each pad is 16 um
square and feeds the M9 straps of its net beneath it at points 4 um apart.
The sign-off configuration takes these feed points as the ideal supplies of
the IR analysis, and the abstract shows the pads as bump ports on the pad
layer.

.. list-table::
   :header-rows: 1

   * - Supply
     - Bumps
     - First pad centre (um)
     - Grid
     - Feed points on M9
   * - ``VDD``
     - 24 (6 x 4)
     - (13.456, 12.16)
     - 40 um
     - 144
   * - ``VSS``
     - 15 (5 x 3)
     - (33.456, 32.16)
     - 40 um
     - 84

The bump grid starts a quarter pitch (10 um) from the core's lower-left
corner. The die is not a whole number of bump pitches wide or tall, so
copies placed side by side at the die's size do not share one bump grid.

Sign-off of R17 judged static IR drop on the routed design, with the
activity of the bench's workload run in ``func`` at TT and the SRAM power
of the specification, a fixed load per macro and not corner data, so
every power and drop figure below is an estimate (*Barasat-FLC
specification*, section "Sign-off figures"). ``make power-modes`` gave
the power and static drop of ``shift`` and ``capture`` on R17's
database, as *Barasat-FLC power and IR drop* describes. The drop is
counted from the feed points, so the package and bumps are not included.
Dynamic drop is not measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Static drop in ``func``, ``VDD``
     - 2.5% (17.5 mV)
     - 2.04% (14.3 mV)
     - R17, sign-off ``ir``
   * - Static drop in ``func``, ``VSS``
     - 2.5% (17.5 mV)
     - 1.82% (12.7 mV)
     - R17, sign-off ``ir``
   * - Power in ``func``, TT, workload
     -
     - 92.40 mW, of which 42.15 mW in the SRAMs
     - R17, sign-off ``power``
   * - Power in ``shift``, TT
     -
     - 21.77 mW while shifting at 100 MHz
     - R17, ``make power-modes``
   * - Static drop in ``shift``, ``VDD`` and ``VSS``
     - none in sign-off
     - 0.96% (6.70 mV) and 0.93% (6.49 mV)
     - R17, ``make power-modes``
   * - Power in ``capture``, TT
     -
     - 200.85 mW during each 1 ns pulse, 21.80 mW over a pattern of 796
       shift cycles and one capture
     - R17, ``make power-modes``

The ``shift`` and ``capture`` figures take every flop to toggle with
probability one half at each edge, so the capture pulse is an upper
bound. For sixteen copies they give 0.35 W in ``shift`` and 3.21 W
during a pulse if all copies capture together.

Views
-----

The top sees each copy through an abstract and Liberty timing models, and
gets the layout, netlists and parasitics for its own checks. The list of
views and the model's known differences from the flat block are given in
*Hand-off views of barasat_flc*, sections "Timing models" and "Abstract".
The views committed now are those of run R16 (commit 01874ba), which
R17's sign-off rebuilt and found equal.

``make views`` writes every view from the final database of one routed run
under ``build/handoff``, and ``make views-update`` copies the timing models,
their constraints, the abstract and the budget file into the repository.
Another run's database is given with ``VIEWS_RESULTS``. Each timing model
covers one mode (``func`` or ``capture``) at one corner (SS, TT or FF) and
is written by ``write_timing_model`` in a session of its own, with that
corner's libraries and the extracted parasitics. The model's constraints are
the mode's own without the port drivers and loads, which the top supplies
from its netlist. Data inputs get a 20 ps transition instead. The
clock-to-output tables are timed in the flat block at seven loads added at
the port, so they include the resistance of the port net, which
``write_timing_model``'s own tables leave out.

Three differences from the flat block must be covered at the top. The
models hold no derates, so setup and hold lack the block's 5%. Each output
has one clock-to-output, the late one, which the top also uses for hold;
at ``fl_tx_valid``, which is masked with ``fl_restart``, the flat block's
early clock-to-output is 166.6 ps earlier than the model's at SS and
80.8 ps at FF (R17, with derates), and at most 31.1 ps on the PHY and
register ports (*Hand-off views of barasat_flc*, section "Timing models").
``phy_link_up`` has setup and hold arcs to ``clk_reg`` that are cut as a
crossing.

Two checks hold the views to the block:

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Result
   * - ``make model-check``
     - the interface ports of the ``func`` models at SS and FF, timed flat
       and through the model, within 5 ps
     - pass on R17 at SS and FF: setup and hold within 4.5 ps,
       clock-to-output within 0.1 ps
   * - sign-off ``rebuilt``
     - the committed models and abstract with the ones that ``make views``
       built, through the ``[[rebuilt]]`` entries of the sign-off
       configuration
     - pass in R17's sign-off and release run, 7 of 7 items, on the views committed at 01874ba

The ``capture`` models are not compared with the flat block.

Open items
----------

As of R17, these are open.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (R17)
     - Reason and state
   * - ECO that has to route
     - no repair (hold +2.5 ps at FF, an estimate, above the 2 ps
       trigger)
     - An ECO route covers the whole die and takes about as long as the
       detailed route (R13E: 2 h 0 min for R13's 117 buffers, with no
       violation). The sign-off command has not run on a database whose
       ECO routed. The hold margin is the thinnest of any release (R14:
       +7.9 ps).
   * - Hold buffers
     - 11,680 hold buffers: 11,513 ``hold*`` cells of the flow's hold
       repair and 167 ``holdfix_*`` cells in front of single pins; 2,585
       of the 11,680 drive a scan flop's SI pin
     - R14's record counted 10,883 ``hold*`` cells. They pay for the
       ``shift`` margin of the global route stage, which keeps the routed
       design above the ECO's trigger.
   * - Reset check in four-state simulation
     - run on the synthesized netlist
     - Icarus cannot compile the RTL (packed array parameters and variable
       indexes into packed 2-D arrays)
   * - Clock arrivals in ``shift``
     - register clock pins behind clock gates not measured by the own
       clock check (8,313 in R17)
     - OpenSTA gives no arrival behind clock gates that ``scan_en`` holds
       open. Sign-off's ``clocks`` check covers them, and ``shift`` has no
       skew or insertion target.
   * - Capture simulation timing
     - zero-delay run
     - no simulator here back-annotates the kit's SDF (*Barasat-FLC scan
       test*)
