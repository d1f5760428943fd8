Barasat-FLC release notes
=========================

Release 1.1
-----------

Release 1.1 is not made. It was to be run R12: the clock trees and hold
repair rebuilt at the cause of release 1.0's clock miss, built by ``make
signoff`` from an empty build within one session and signed off with
``signoff run --release``. R12 (``runs/r12_clock_hold.rst``) reached a
routed GDS from an empty build at commit 64fcca3 in 3 h 53 min on 14
threads, and its routed design passes every own check, the clock check
included (``clk_fl`` skew 49.7 ps at SS against 80, 386.2 ps from the port
against 420). Two things stand between it and the release:

* The sign-off command read ``SIGNOFF FAIL`` on one item, taps (72 cells
  over 30 um from a tap): the flow's hold sessions after the clock tree
  freed the floorplan's locked taps, and the global route stage moved two.
  The flow keeps them locked since b8caedd; that needs a run from the
  clock tree stage on.
* The ECO stage's route of 125 ``shift`` hold buffers, which the routed
  design did not need for hold (sign-off read +3.2 ps without them),
  stopped on DRT-1231 after 69 min, so ``make signoff`` did not end within
  the session. R12's ``6_final`` was signed off in its place.

``signoff run --release`` was not run on R12.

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
+6.0 ps (FF). Slew, capacitance, clock slew and the clock trees, a buffer
at every switching port, DRC, LVS and routing, static IR drop (VDD 2.14%,
VSS 1.84% in func), power (84.95 mW in func at TT), crossings, the
equivalence of the RTL, the synthesized and the final netlists, netlist
simulation from random and all-ones starts, the bench with its link-rate
and latency figures (2.1583 clk_lk per flit each way against 2.2;
10.276 ns against 13 ns), coverage and mutants, the outline goal (die
31,750 um2 against 31,800), and the views, which sign-off rebuilt and
compared (``rebuilt``, 7 of 7 items). The README's table gives every
figure against its target with its run.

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
compares with the rebuilt ones. The committed views are R12's
(``6_final``, commit 2e37c3d). ``make model-check`` compares the models
with flat timing of the routed block (R12: setup and hold within 4.5 ps,
clock-to-output within 0.2 ps). ``doc/integration.rst`` tells a chip
team how to place, connect, time, power and test a copy;
``doc/scan_test.rst`` gives the scan test procedure and ``doc/power.rst``
the power by mode (``views/power_modes.txt``, remade on R12 if its file
says so, else R11's).
