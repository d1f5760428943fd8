Barasat-FLC release notes
=========================

Release 1.0: not made
---------------------

Release 1.0 needs ``SIGNOFF PASS`` from ``signoff run
signoff/barasat_flc.toml --release`` on the database of a clean ``make
signoff``. Run R08 (``runs/r08_make_signoff.rst``) is that attempt: every
stage to GDS at commit 97a752c, views, sign-off and the own checks at
commit 6e67934, whose changes since 97a752c touch no flow input. Its
``make signoff`` read ``SIGNOFF FAIL``. The ``--release`` run on the same
database (``signoff run signoff/barasat_flc.toml --release -j 4 --out
build/signoff/release``) read ``SIGNOFF FAIL`` as well: 26 checks passed,
and gatesim, slack, clocks and electrical failed. The block is therefore not released, and
the views under ``views/`` are those of R08, a candidate, not a release.

What R08 meets
--------------

Setup at every mode and corner, slew, capacitance and clock slew, DRC,
LVS and routing, static IR drop, power, crossings, equivalence of the
synthesized and final netlists, the bench with its link-rate and latency
figures (2.1583 clk_lk per flit each way against 2.2; 10.276 ns against
13 ns), coverage and mutants, and the outline goal (die 31,750 um2
against 31,800). The README's table gives every figure against its
target with its run; the own checks' figures are there too.

What is open
------------

Each of R08's sign-off misses stands in ``signoff/pending`` with its
figure and cause:

* Hold in shift: -31.6 ps at SS on register-domain data into the fast
  domains' bank registers (40 endpoints), -23.0 ps at TT, -19.7 ps at FF.
* Hold at FF in func and capture: -4.9 ps on two and three scan links in
  ``u_ds_crc68_gen``.
* The clock ports drive the controllers' first cells with no buffer
  (sign-off's ``electrical`` port buffers and ``clocks`` tree items).

The ECO stage (run R10) repairs all three on R08's routed design, but its
route of the touched nets has not yet ended clean, so no signed-off
database comes of it yet, and ``make signoff``, which now runs the ECO
stage after the flow, stops there until it does. Of the own checks, the
skew within ``clk_fl`` (96.1 ps at SS against 80) is still missed.

Netlist simulation from the all-ones start, which R08 failed, passes on
R08's netlists with the bench's corrected power-up bound, the capture
simulation passes on R08's netlist, and the timing models, remade with
flat-timed clock-to-output tables, agree with flat timing.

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
compares with the rebuilt ones (``rebuilt``: 7 of 7 items passed in R08).
``make model-check`` compares the models with flat timing of the routed
block. ``doc/integration.rst`` tells a chip team how to place, connect,
time, power and test a copy; ``doc/scan_test.rst`` gives the scan test
procedure and ``doc/power.rst`` the power by mode.
