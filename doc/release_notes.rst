Barasat-FLC release notes
=========================

After release 1.3: the fast-reset port repair (not released)
------------------------------------------------------------

Commit f55f394 changes the RTL: ``fl_rx_ready`` and ``phy_tx_valid`` are
low from the edge on which ``fl_restart`` and ``phy_retrain`` rise. In
release 1.3 both were cleared by their domain's synchronous reset, which
rises on that same edge, so they fell one edge later and one beat could
move at ``fl_rx`` and at ``phy_tx`` in the first cycle of a fast reset,
while the logic behind the port was in reset. The bench's ``resets`` runs
fail release 1.3's RTL there. *Barasat-FLC interface*, sections "Fabric
side" and "Test modes", gives the new edge.

No layout of this RTL is signed off, and release 1.3's layout and views
are the ones handed off, with the old edge. Run R19
(``runs/r19_layout.rst``), one ``make signoff`` from a clean checkout at
f55f394, routed the design with no violation and read ``SIGNOFF FAIL``:
``clocks`` (150.8 ps of clock slew at TT on three leaves of the message
queue's staging clock gate), ``ir`` (VDD 2.66%), ``crossings`` (a merged
register's new name, given in the configuration since) and ``rebuilt``;
the own ``clock-check`` failed with 424.7 ps from the ``clk_fl`` port.
Run R20 (``runs/r20_eco.rst``) ran the ECO stage's new clock net split
on R19's routed design: ``clocks`` and ``ir`` (VDD 1.97%) passed, and
hold missed by 10.3 ps at three ``clk_lk`` endpoints, which the stage's
second hold round is for. Neither run is a sign-off by the rule.

Release 1.3
-----------

Release 1.3 is release 1.2's design with two repairs, signed off by the
specification's rule (*Barasat-FLC specification*, section "Sign-off
figures") in run R17 (``runs/r17_release.rst``): one ``make signoff``
from a clean checkout at commit f4914c6 and an empty build, which ended
in 2 h 31 min with

* ``SIGNOFF PASS barasat_flc: 29 passed; not applicable: frozen,
  antenna, levels, faults, record`` from its own sign-off step
  (``runs/r17_signoff.txt``), and
* every own check passing (clock-check, occ-sim, scan-sim and
  capture-sim on ``6_eco.v``, xcheck, vt-share, scan-en-check,
  model-check).

``signoff run --release`` on the same database read ``SIGNOFF PASS
barasat_flc: 30 passed`` (``runs/r17_release.txt``). R17 rebuilt the
design of run R16 (``runs/r16_release.rst``), which had laid it out
from an empty build at commit 8b1998d stage by stage: the views that
R17 built equal R16's committed views (01874ba) file for file, and its
sign-off figures equal R16's.

What changed from release 1.2:

* The downstream packer's ring is a run of 24 slots with a head slot. A
  68-byte body is the four slots from the head. It leaves when all four
  are verified, or, while at most five flits are unsent and the message
  queue is empty, padded with the verified slots up to the last message
  end among them, and the slots after it start the next body. In release
  1.2 a partly filled buffer left only when every filled slot was
  verified and the last ended a message, and only with at most one flit
  unsent. So a verified message waited behind slots of a later half or
  of an unfinished message (up to 14.9 ns, 35 ns with that half failing,
  and 411 ns with the switch pausing inside the next message), and 3 or
  4 idle flits went out before the last flit of a burst.
* No upstream beat moves while ``fl_restart`` is high: no flit starts
  before it falls, and ``fl_tx_valid`` is low from its first edge. In
  release 1.2 the idle flit that acknowledged an early flit 0 moved on
  the edge on which ``fl_restart`` fell, and a beat moved on the first
  edge of every reset.
* The bench's ``latency`` and ``resets`` runs hold these cases, and the
  switch model fails any ``fl_tx`` beat that moves while ``fl_restart``
  is high. Release 1.2 fails both. The latency probe now starts where the
  specification's bound does, and the figure covers every case: 12.964
  ns against 13 ns, set by the second flit of a five-slot message.
* The packer adds about 2,300 cells (51,748 synthesized, release 1.2
  49,407). The routed design reads setup +17.0 ps (a path to a message
  queue SRAM) and hold +2.5 ps at FF in every mode, above the ECO's 2 ps
  trigger, so nothing was repaired after the route. Static drop is
  2.04% and power 92.4 mW in ``func`` at TT. These are estimates, since
  the SRAM views are typical only (*Barasat-FLC specification*, section
  "Sign-off figures"). Outline, pins, floorplan and constraints are
  release 1.2's.
* ECO 1 (the saturating counters) is not in this release. Its layout
  scripts stay in ``eco/`` and run at commit 550e8be.

ECO 1 (not released)
--------------------

ECO 1 was made on release 1.2's routed design, the sign-off level
``barasat_flc-eco1`` (``signoff/barasat_flc_eco1.toml``). Every event
counter stops at ``32'hFFFF_FFFF`` and holds there until it is written or
its domain is reset, where releases 1.2 and 1.3 wrap to 0. A write still sets a
counter, and a write in the cycle of an event still wins.

ECO 1 is not part of any release. Its layout steps run at commit 550e8be. Run R15K (``runs/r15k_eco1.rst``) made the
ECO with ``make eco1`` on release 1.2's build of run R14, kept under
``/var/cache``, whose flow inputs hash as the committed ones, at commit
2b33698. Its sign-off read ``SIGNOFF FAIL barasat_flc-eco1: 28 passed;
failed: equiv, routing, drc`` (``runs/r15k_signoff.txt``), and every own
check passed on the ECO's design (clock-check, occ-sim, scan-sim,
capture-sim, xcheck, vt-share, scan-en-check, model-check). The three
failures stand as pending rows:

* ``drc`` and ``routing``: 109 corner-to-corner spacings between the
  ECO's new wires and wires of held nets. The router applies no corner
  spacing between a wire it routes and one it did not route in the same
  run, and six repairs in run R15H (``runs/r15h_route_repair.rst``) did
  not end clean. The router's own check, now among the ECO's own checks
  (``make eco1-route-check``), fails with 126 markers on ECO nets.
* ``equiv``: 225 registers of the CRC units, which the ECO does not
  touch, left undecided between release 1.2's mapping of their XOR trees
  and the patched synthesis's, again with signoff 1.6d (R15H). It is a
  tool row; ``make eco1-cone-equiv`` compares those units' next states as
  algebraic normal forms instead and proves 2,093 of their 2,098
  registers equal, with 5 undecided and none differing.

Run R15, ``make signoff`` giving both levels in one run, was not made.

What changed from release 1.2:

* ``eco/counter_saturate.patch`` on ``flc_counter_bank``, the testbench
  and no model file (the reference model predicts no counter). The
  registers run checks saturation, a write at all ones, a write in the
  cycle of an event at all ones and a reset after saturation in both
  domains.
* 100 new cells (an all-ones detector and an event gate for each
  counter) on fill sites, no start cell moved, and 170 cells on the
  counters' paths swapped to SLVT for setup. 859 nets routed in 19 min
  with every other net held, 802 of them changed. Sign-off reads setup
  +20.5 ps, hold +6.7 ps in ``shift`` and +7.9 ps in ``func`` and
  ``capture``. These are estimates, since the worst paths include paths
  at the SRAM macros, whose views are typical only (*Barasat-FLC
  specification*, section "Sign-off figures").
* Pins, outline, LEF, model SDCs, clock trees and the power mesh are
  release 1.2's. ``views/eco1/README.rst`` is the note for the top.

Release 1.2
-----------

Release 1.2 is the design of run R14 (``runs/r14_release.rst``), made by
``make signoff`` from an empty build in a new clone beside the locked
limits, started at commit 3b16451. The views of run R13G were committed
at bb8bdd4 during R14's detailed route, and R14's own views equal them
file for file. The target ended in one run of 4 h 18 min, with

* ``SIGNOFF PASS barasat_flc: 29 passed; not applicable: frozen,
  antenna, levels, faults, record`` from its own sign-off step (``-j 8
  --record``, ``runs/r14_signoff.txt``), and
* every own check passing (clock-check, occ-sim, scan-sim and
  capture-sim on ``6_eco.v``, xcheck, vt-share, scan-en-check,
  model-check).

``signoff run signoff/barasat_flc.toml --release -j 8`` on the same
database read ``SIGNOFF PASS barasat_flc: 30 passed; not applicable:
frozen, antenna, levels, faults`` (``runs/r14_release.txt``). It is the
first release signed off by the specification's rule, one ``make
signoff`` from an empty build. ``signoff/pending`` holds only the row of
CI's early run.

What changed from release 1.1:

* The ECO route no longer stops on DRT-1231. Wires of the flow's own
  route that land on a pin's shape exactly on a gcell line, away from
  that pin's access points, are routed afresh with the repaired nets
  (run R13E: R13's 117-buffer repair, 372 nets, routed with no violation
  in 2 h 0 min).
* The global route stage holds ``shift`` 14 ps above its hold limit
  (SRAM pins 20 ps) and setup 40 ps, from the losses that R12 and R13
  measured to the routed design. R14's ECO sessions read +8.0 ps of hold
  in ``shift`` and +7.9 ps in ``func`` and ``capture``, above the 2 ps
  trigger, so the ECO kept the routed design. Setup is +20.5 ps at
  sign-off (release 1.1: +7.7 ps). These are estimates.
* Hold is +7.9 ps at worst (``func`` and ``capture`` at FF) and +8.0 ps
  in ``shift`` (release 1.1: +3.4 and +1.5 ps), estimates. The design
  carries 10,883 hold buffers, 2,074 on scan links (9,433 and 1,586), the
  cost of the larger margin, and 67,475 cells (66,025).
* The ECO's mode sessions estimate the nets of cells that earlier
  sessions changed, and every mode is timed again on the ECO's own
  extraction after a route. The own checks read sign-off's output from
  the folder that sign-off writes (``SIGNOFF_OUT``).
* The outline, pins, scan chains, clock trees, RTL and constraints are
  those of release 1.1.

What is open:

* An ECO that has to route takes as long as a full detailed route (2 h
  for 372 nets in R13E), because each of the router's passes covers the
  whole die, and no database whose ECO routed has been signed off.
* The README lists the other open items.

Release 1.1
-----------

Release 1.1 is the routed design of run R13 (``runs/r13_release.rst``),
``6_final`` of ``make signoff`` from an empty build at commit 0eaec5d,
with the views committed at 7ceb74e. It is signed off: on it the sign-off
command read

* ``SIGNOFF PASS barasat_flc: 29 passed; not applicable: frozen, antenna,
  levels, faults, record`` (``signoff run signoff/barasat_flc.toml -D
  stage=final -j 6 --record``, ``runs/r13_signoff.txt``), and
* ``SIGNOFF PASS barasat_flc: 30 passed; not applicable: frozen,
  antenna, levels, faults`` (``signoff run
  signoff/barasat_flc.toml -D stage=final --release -j 14``,
  ``runs/r13_release.txt``),

and every own check passed on it (clock-check, occ-sim, scan-sim and
capture-sim on ``6_final.v``, xcheck, vt-share, scan-en-check,
model-check). ``signoff/pending`` holds only the row of CI's early run.

What changed from release 1.0:

* The clock trees were rebuilt at the cause of release 1.0's miss: the
  clock port buffers go in before the tree, wide tree nets are split,
  shared delay chains are taken out, and the global route stage balances
  the trees again on its own routes. ``clk_fl`` skew is 49.0 ps at SS
  (release 1.0: 96.9 ps, against 80), and its latest register is 384.4 ps
  from the port (425.1, against 420).
* Hold is repaired in ``shift``, ``func`` and ``capture`` after the clock
  tree and after global routing, with sign-off's constraints and the clock
  gate views that time ``shift`` as sign-off does. The routed design meets
  hold without an ECO: +1.5 ps at worst (``shift``, FF), +3.4 ps in
  ``func`` and ``capture`` at FF (estimates). It carries 9,433 hold
  buffers, 1,586 on scan links (release 1.0: 13,193, of which R08's 12,401
  had 3,305 on scan links).
* Worst setup is +7.7 ps (release 1.0: +17.6 ps), static drop 2.05% on
  VDD and 1.79% on VSS (2.14 and 1.84%), power 85.78 mW in ``func`` at TT
  (84.95), all estimates, and clock slew 37.9 ps (57.5).
* The outline, pins, scan chains, RTL and constraints are those of
  release 1.0.

What is open:

* ``make signoff`` does not end in one run: the ECO stage repaired
  ``shift`` at +1.9 ps of hold, under its 2 ps trigger, and its route
  stopped on DRT-1231 on an untouched pin, so the routed design was
  signed off in place of the ECO's. The flow took 3 h 25 min to the
  routed GDS on 14 threads, detailed routing 2 h 12 min of it.
* The README lists the other open items.

Release 1.0
-----------

Release 1.0 is not a signed-off design: its sign-off command read
``SIGNOFF PASS``, but the project's own clock check of the same run failed
(below), and by the specification's rule both must pass.

Release 1.0 is the database of run R11 (``runs/r11_eco_reroute.rst``):
R08's routed design, every stage to GDS at commit 97a752c, after the ECO
stage of ``make eco`` at 9c26b8a (hold repair in ``shift``, ``func`` and
``capture``, one buffer at each fast clock port, every signal net routed
again). From a new clone at commit da3ca0e beside the locked limits, with
the build folder holding those results (the flow's and the ECO's inputs
hash as when they were made, so no stage ran again):

* ``make -j6 signoff SIGNOFF_ARGS=--record`` read ``SIGNOFF PASS
  barasat_flc: 29 passed; not applicable: frozen, antenna, levels,
  faults, record`` (``runs/r11_signoff.txt``), and then failed its own
  clock check (below), so the target exited with an error;
* ``signoff run signoff/barasat_flc.toml --release -j 6 --out
  build/signoff/release`` on the same database read ``SIGNOFF PASS
  barasat_flc: 30 passed; not applicable: frozen, antenna, levels,
  faults`` (``runs/r11_release.txt``), its ``record`` check comparing 20
  figures with those that the first run wrote.

``signoff/pending`` held only the row for CI's early run at that commit.

The clone's build folder kept R08's stages and the ECO's result; the run
did not start from an empty build. From empty, ``make signoff`` takes
about ten hours here (two full detailed routes), longer than one working
session of this machine, and that run has not been made.

What sign-off passed
--------------------

Setup and hold at every mode (``func``, ``shift``, ``capture``) and corner
(SS, TT, FF): worst setup +17.6 ps (func and capture at SS), worst hold
+6.0 ps (FF), both estimates. Slew, capacitance, clock slew and the clock
trees, a buffer at every switching port, DRC, LVS and routing, static IR
drop (VDD 2.14%, VSS 1.84% in func, estimates), power (84.95 mW in func
at TT, an estimate), crossings, the equivalence of the RTL, the
synthesized and the final netlists, netlist simulation from random and
all-ones starts, the bench with its link-rate and latency figures
(2.1583 clk_lk per flit each way against 2.2; 10.276 ns against 13 ns),
coverage and mutants, the outline goal (die 31,750 um2 against 31,800),
and the views, which sign-off rebuilt and compared (``rebuilt``, 7 of 7
items). The README's table gives every figure against its target with
its run.

What is open
------------

* The project's own clock check misses two targets on ``clk_fl``: skew
  96.9 ps at SS (82.3 ps at FF) against 80, and 425.1 ps from the port to
  the latest register at SS against 420. One latency-balancing buffer of
  the tree builder drives loads 82 by 46 um apart, and its routed net
  makes its 1,260 registers the latest; the port buffer that the ECO adds
  costs 9 to 16 ps. It stands as a project row in ``signoff/pending``;
  the fix needs a full run of the clock tree stage.
* ``make signoff`` from an empty build runs two full detailed routes (the
  flow's and the ECO's), about 10 hours on 8 to 14 threads.
* The capture simulation checks the function of the capture, not its
  timing: no simulator here back-annotates the kit's SDF.

The README's open items give the rest, each with its reason.

Views and how to rebuild them
-----------------------------

``make views`` writes, from the routed database, the GDS, DEF, the final
netlist with and without power pins, SPEF for SS, TT and FF, an abstract
LEF with pins, blockages and the M8 and M9 supply straps and bumps, a
Liberty model for ``func`` and for ``capture`` at each of SS, TT and FF
(each from its own session with one corner loaded, and from constraints
without port drivers or loads), the model constraints and a top-level
budget, under ``build/handoff``. ``make views-update`` copies the models,
their constraints, the LEF and the budget into ``views/``, which sign-off
compares with the rebuilt ones. The committed views are R13G's (commit
bb8bdd4), which R14's ``make views`` built again file for file.
``make model-check`` compares the models with flat timing of the routed
block (R14: setup and hold within 4.5 ps, clock-to-output within
0.2 ps). ``doc/integration.rst`` tells a chip team how to place,
connect, time, power and test a copy; ``doc/scan_test.rst`` gives the
scan test procedure and ``doc/power.rst`` the power by mode
(``views/power_modes.txt``, R14's).
