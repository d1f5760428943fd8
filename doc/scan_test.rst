Barasat-FLC scan test
=====================

Every flop of Barasat-FLC outside the two clock controllers is a scan flop
(``SDFHx1`` to ``SDFHx3``), 11,962 in run R16 (11,905 in runs R08 to
R14). The flow stitches them
into 16 chains from ``scan_in[i]`` to ``scan_out[i]``, and each chain holds the
flops of one clock domain only. The fast domains are captured at speed,
one domain per pattern, by their on-chip clock controllers (``u_occ_fl``,
``u_occ_lk``). The register domain runs on ``scan_clk`` in both test modes
through ``u_clock_mux_reg``.

Chains
------

``make chain-map`` writes the chain map that sits beside this page. It
gives each chain's ports, domain, clock and length, and its flops in order
from ``scan_in`` with the inverters of every hop. The map of R16, made by
``make chain-map`` from its ``6_eco.v``, reads:

===========  ========  ===========  ======  ===============
Chains       Domain    Clock        Flops   Flops a chain
===========  ========  ===========  ======  ===============
0 to 4       link      ``clk_lk``   3,842   768 or 769
5            register  ``clk_reg``  160     160
6 to 15      fabric    ``clk_fl``   7,960   796
===========  ========  ===========  ======  ===============

In R14 the fabric chains held 790 or 791 flops (7,903), and in R05 the
register chain was chain 6 and the fabric chains held 759 or 760.

The SDFH flops have only a QN output, so every flop inverts the bit it
shifts. No chain of R16 has an inverter between flops, so a bit comes out
of a chain inverted when the chain's length is odd. The longest chain sets
the shift length at 796 cycles. A shorter chain gets padding bits first,
and they fall out of its end. The controller flops (two-flop
synchronizers for ``scan_en`` and ``scan_mode`` and the pulse counter,
six flops each) are plain flops and stay off the chains, because shifting
them would open the clock gate.

Modes
-----

=============  =============  ===========  ===============================================
Mode           ``scan_mode``  ``scan_en``  Clock at the flops
=============  =============  ===========  ===============================================
``func``       0              0            ``clk_fl``, ``clk_lk``, ``clk_reg``
``shift``      1              1            ``scan_clk`` everywhere
``capture``    1              0            two pulses of the domain's functional clock,
                                           ``scan_clk`` in the register domain
=============  =============  ===========  ===============================================

``scan_mode`` is set once, before the first shift, and stays high for the
whole test. It changes only while ``scan_en`` is low and both
``scan_clk`` and ``clk_reg`` are low, because ``u_clock_mux_reg`` is a
plain AND-OR cell that is glitch-free only with both inputs quiet. The
fast clocks may run through the change. Each controller takes
``scan_mode`` and ``scan_en`` through two flops of its own functional
clock and has no reset, so it follows them only on edges of that clock.
Both fast clocks must therefore run for at least four cycles after
``scan_mode`` rises, or after power-up in test mode, before ``scan_en``
rises. ``scan_out`` is low unless ``scan_mode`` and ``scan_en`` are both
high.

Shift
-----

``scan_clk`` runs at 100 MHz with a 50% duty cycle. The tester changes
``scan_in`` 1 ns after the falling edge of ``scan_clk`` and strobes
``scan_out`` 1 ns before the rising edge. ``scan_en`` changes only while
``scan_clk`` is low. A load takes 796 cycles (7.96 us), and the unload of
one pattern is the load of the next. The last flop of every chain is on
``scan_out`` as soon as ``scan_en`` rises, so the first strobe comes
before the first rising edge of the unload.

The fast clocks may run during shift. Once a controller has seen
``scan_mode`` and ``scan_en`` high, both enables of its gate are low and
only ``scan_clk`` reaches the flops, whatever the functional clock does.

Capture
-------

There is no programming register. Each controller gives exactly two
pulses of its functional clock every time ``scan_en`` falls, as long as
that clock runs. A controller whose clock is stopped does not see the
fall at all. It synchronizes ``scan_en`` through two flops, so the
gate opens after the second rising edge of the clock that follows the
fall of ``scan_en``. The third and fourth edges reach the flops as the
launch and capture pulses, 1.0 ns apart at 1.0 GHz. A fall of
``scan_en`` close to the first edge can move both pulses one cycle later.
After the second pulse the counter shuts the gate until the controller
has sampled ``scan_en`` high on one rising edge of its clock.

A pattern captures one fast domain. The other fast clock is held low from
before ``scan_en`` falls until after it rises again. Paths between the
fabric and link domains end in synchronizers, and with both domains
pulsing, a first stage would sample a flop that changes on the other
domain's pulse at an unknown time, so its response could not be
predicted. With the other clock stopped, that domain's flops keep their
loaded values and its controller gives no pulse, because it never sees
``scan_en`` low. If that clock restarted while ``scan_en`` was still low,
its controller would fire two pulses of its own. ``scan_clk`` stays low for
the whole capture, so the register domain keeps its state as well.

The sequence for a fabric-domain pattern is below. A link-domain pattern
swaps ``clk_fl`` and ``clk_lk``.

=======  ===========  ============  =================  ===========  ==============================
Step     ``scan_en``  ``scan_clk``  ``clk_fl``         ``clk_lk``   Length
=======  ===========  ============  =================  ===========  ==============================
Setup    0            low           running            running      at least four cycles of both
                                                                    fast clocks after ``scan_mode``
                                                                    rises, once per test
Load     1            796 pulses    running            running      7.96 us
Stop     1            low           running            held low     at least one ``clk_lk`` cycle
Capture  0            low           two pulses reach   held low     2 ``scan_clk`` periods (20 ns,
                                    the flops                       20 ``clk_fl`` cycles)
Unload   1            796 pulses    running            may restart  7.96 us, with the next load
=======  ===========  ============  =================  ===========  ==============================

``scan_en`` falls and rises while ``scan_clk`` is low. The interface
(*Barasat-FLC interface*, section "Test modes") asks for at least eight
functional cycles with ``scan_en`` low, because the pulses can start as
late as the fourth cycle. Two ``scan_clk`` periods give 20 cycles, so the
tester needs no knowledge of the fast clock's phase. A pattern takes
7.93 us in all, with load and unload overlapped.

A register-domain pattern is a slow capture. ``scan_en`` falls, one
``scan_clk`` pulse captures, and ``scan_en`` rises, with both fast clocks
held low. It is not part of the simulation below.

Unknown bits
------------

The SRAM macros have no reset and no defined contents. A flop that takes
read data from an address not written since power-up captures an unknown
value, and its bit must be masked in the expected response. The
captures of R08 with seed 1 have these unknown flops:

==========  ===========================================  =====
Capture     Register                                     Flops
==========  ===========================================  =====
``clk_fl``  ``u_ds_fabric.u_ds_crc68_gen.stage2_body``   256
``clk_fl``  ``u_ds_fabric.u_ds_msg_queue.row0``          256
``clk_fl``  ``u_ds_fabric.u_ds_crc68_gen.stage2_crc``    16
``clk_lk``  ``u_link.u_ds_retry.head_flit``              167
==========  ===========================================  =====

R05 had 656 in the fabric-domain capture and none in the link domain.

Simulation
----------

``make capture-sim`` checks the capture of both fast domains on the final
netlist (``CAPTURE_NETLIST``, the flow's ``6_eco.v`` by default and
``6_final.v`` with ``STAGE=final``) with Icarus and the kit's Verilog
models. For each domain, two simulations of the same netlist start in test
mode from power-up, with ``scan_en`` low and both fast clocks running. ``scan_en`` rises after eight fast cycles,
and the same seeded random load is shifted in through ``scan_in`` with
both fast clocks still running. Every other input is held at a seeded
random value, with the resets inactive.

* The capture simulation follows the sequence above. It stops the other
  fast clock, drops ``scan_en`` for 19 ns with the domain's clock
  running, and unloads through ``scan_out`` with both fast clocks running
  again. It drives only top-level ports.
* The prediction simulation stops both fast clocks after the load, drops
  ``scan_en`` and then ``scan_mode``, and gives four edges of the
  domain's port clock. The controller passes the third and fourth, as in
  ``func`` after a fall of ``scan_mode``, so the flops see two functional
  edges. It reads every flop at the end.

An earlier version of the check gave the prediction only two port edges,
which suited the earlier controller. The current controller follows
``scan_mode`` through two flops of the stopped clock, so none of those
edges passed its gate, and the prediction kept the loaded state.

The check counts clock edges at one flop of each domain, behind its
controller or clock mux. It fails if that flop sees other than two edges
in the captured domain, or any edge in another domain, between the fall
and the rise of ``scan_en`` (in the prediction, from the fall of
``scan_en`` to the end), or other than one edge per ``scan_clk`` pulse
during the load and the unload. It also fails if a flop of either
simulation holds a different value from the intended load, if an
unloaded bit differs from the prediction, if the unload differs from the
flops it was shifted from, or if the capture changed no flop. Bits whose
prediction is unknown are counted and reported, never compared. A capture
that yields an unknown where the prediction is known counts as a
mismatch.

``make capture-sim-case`` runs the fabric-domain capture with the D input
of the register bridge's request synchronizer (second stage) inverted in
the capturing netlist only, from the bad case under ``tests/cases``. It
must fail with that flop among the mismatches.

The simulation has no SDF back-annotation, and Icarus 13 cannot give
one that checks at-speed timing. It reads ``$sdf_annotate`` only in a
build with ``-gspecify`` (and ``-ginterconnect`` for INTERCONNECT
entries), and it supports no timing checks. It warns that TIMINGCHECK is
not supported, and a flop takes whatever its D pin holds at the edge, so
a setup or hold violation is never flagged. A small test on the kit's
``BUFx2``, ``AO21x2`` and ``DFFHQNx1`` models with these options applied
plain IOPATH and INTERCONNECT delays. It silently applied no delay for an
IOPATH under COND, nor for a triple with an empty typical value such as
``(0.060::0.070)``, which is what OpenSTA writes unless asked for
``-include_typ``. It also took the values of a file with ``(TIMESCALE
1ps)`` in the testbench's 1 ns unit. On an SS SDF of R05 written by
OpenSTA, Icarus found no matching delay path in the kit models for 82,833
IOPATH entries and no net for 2,922 interconnects, after more than 30
minutes of annotation. Verilator reads no SDF. The check therefore runs
with zero delay, with the 20 ps on flop outputs that the checks add to
the kit models, so it checks the function of the capture and the
controllers' pulse count. The at-speed timing of launch and capture is
the sign-off's ``capture`` mode at SS and FF.

Results of R16
--------------

``make capture-sim`` on R16's ``6_eco.v`` (default ``STAGE=eco``), seed 1,
all four simulations at once. The netlist has 16 chains, 11,962 flops and
a shift of 796 cycles. R14's ``6_eco.v`` (11,905 flops, shift of 791)
compared 11,169 and 11,905 bits, with 736 unknown in ``clk_fl``, also with
no mismatch.

==========  ======  =====  ======  ========  =======  =======  ==========  =======
Domain      Chains  Flops  Pulses  Compared  Unknown  Changed  Mismatches  Seconds
==========  ======  =====  ======  ========  =======  =======  ==========  =======
``clk_fl``  10      7,960  2 / 2   10,938    1,024    2,212    0           469
``clk_lk``  5       3,842  2 / 2   11,962    0        1,268    0           491
==========  ======  =====  ======  ========  =======  =======  ==========  =======

R08's ``6_final.v`` (commit 2d86bd6, 450 s and 412 s) had compared 11,377
and 11,738 bits, with 528 and 167 unknown.

Pulses are the edges of the domain's clock at its flops in the capture
and in the prediction. Compared counts the flops of all 16 chains whose
prediction is known, because the flops of the other domains must keep
their loaded values. Changed counts the compared flops that the capture
changed. Seconds add the run times of the domain's capture and prediction
simulations, which run in parallel. Every sampled flop saw one edge per
``scan_clk`` pulse in the load and the unload. ``make capture-sim-case``
on R08's netlist failed as it must, with 2 mismatches in ``clk_fl``
(the synchronizer itself and ``u_reg_bridge_fl.acknowledge``).

With the gate of ``u_occ_fl`` held open in a copy of R08's netlist,
the check failed on 19 capture pulses, 4 prediction pulses and 3,955
fabric edges in a load of 791 ``scan_clk`` pulses.

On R05 at commit f68ed95, with the earlier controller and a prediction of
two port edges, the check passed with 10,941 and 11,597 bits compared in
the fabric and link captures.
