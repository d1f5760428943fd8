R20: the clock net split on R19's routed design
===============================================

R20 runs the ECO stage of commit 14d48eb, whose first session splits clock
nets whose sinks see too much slew (``flow/clock_leaf.tcl``), on the routed
design of run R19 (the layout of f55f394, ``runs/r19_layout.rst``), and
signs the result off. It is not the specification's rule (one ``make
signoff`` from a clean checkout and an empty build): it reuses R19's
build, and it answers whether the split mends R19's failures.

Command
-------

In R19's clone, with ``Makefile``, ``flow/clock_leaf.tcl`` and
``signoff/barasat_flc.toml`` in the working tree as at 14d48eb (the ECO
stage and the crossing's name; RTL, flow scripts, constraints and
settings as at f55f394, so the flow's results stood), from 02:35 UTC::

    make eco NUM_CORES=14
    make picture PICTURE_GDS=build/flow/results/asap7/barasat_flc/base/6_eco.gds
    make views
    make signoff-run SIGNOFF_CORES=8
    make -k checks NUM_CORES=6

Two earlier tries of the split were stopped before their route: the
first moved the group farther from the driver, which on one leaf left the
slowest registers where they were; the second took every clock net with
a sink over 55 ps and split 29, trunks with balancing delay cells among
them.

ECO
---

The split session timed the routed design on its extraction at SS and FF
and split four nets with eight cells (``6_eco_clock.log``):

=============================================  =========  ==========================
Net                                            Worst      Sinks to the copy
                                               slew (SS)
=============================================  =========  ==========================
``clknet_2_0__leaf__85627__part2_clock``       153.4 ps   4 of 9, at (56.0, 68.2)
``clknet_2_3__leaf__85627__part1_clock``       148.9 ps   6 of 8, at (18.1, 91.1)
``clknet_2_2__leaf__85627__part1_clock``       82.7 ps    7 of 12, at (14.9, 86.5)
``clknet_2_1__leaf_link_clk_regs``             272.7 ps   4 of 9 (the retry SRAM
                                                          clock buffers), at (43.0,
                                                          60.2)
=============================================  =========  ==========================

The hold steps then read shift hold -0.9 ps and repaired it with 103
cells; func (+10.0 ps) and capture (+8.8 ps) were above the trigger. The
route of 284 nets (69 of them for kept wires on a pin on a gcell line)
ended with no violation in 52 min 27 s, passes ending at 1,431, 936, 914,
24, 3, 2, 2 and 0 (peak 32.9 GB). On the ECO's own extraction the
timing step read setup +7.1 ps and hold -4.4 ps at SS and -10.3 ps at FF
in every mode: the split moved ``clk_lk`` arrivals that the hold steps,
before the route, had only estimated.

Sign-off
--------

``runs/r20_signoff.txt`` holds the output in full and the failed items::

    FAIL  slack        45 of 54 items passed, 379 s
    PASS  ir           2 of 2 items passed, 976 s
    PASS  clocks       27 of 27 items passed, 1088 s
    SIGNOFF FAIL barasat_flc (not signed off): 29 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels

* ``clocks`` passed: the worst register clock slew is 38.8 ps at TT (R19
  150.8 ps).
* ``ir`` passed: VDD 1.97% (13.8 mV) at ``clkbuf_sram_16``, the same
  place as R19's 2.66%; VSS 1.93%.
* ``crossings`` passed with the configuration's new name (11 of 11).
* ``slack`` failed on hold only: three endpoints in ``clk_lk``, at worst
  -10.3 ps at FF from ``u_reset_sync_lk.u_sync_0.stage1`` to ``.q`` and
  -4.4 ps at SS from ``u_counters_lk.count[95]`` to
  ``u_reg_bridge_lk.bank_write_data[31]``'s scan input. Setup +7.1 ps.
* ``rebuilt`` failed as expected: the committed views are release 1.3's.
* ``record`` compared with R19's figures in that clone (20 of 20).

``equiv``, ``gatesim`` (24 of 24), ``bench``, ``faults``, ``drc``, ``lvs``
and ``routing`` passed again.

Own checks
----------

Every own check passed on R20's ``6_eco``: ``clock-check`` (``clk_fl``
406.0 ps from the port and 326.6 ps from the controller at SS, skew 58.4
ps; ``clk_lk`` 323.5 and 251.4 ps, skew 53.3 ps; at FF skews of 43.3 and
43.2 ps; narrowest phase 468.9 ps), ``occ-sim``, ``xcheck``,
``scan-sim``, ``capture-sim``, ``vt-share`` (SLVT 4.6%),
``scan-en-check`` (838.4 ps at SS) and ``model-check`` (SS and FF within
5 ps).

Hold round
----------

The ECO stage now gives a mode whose hold on the ECO's own extraction is
under the trigger another round of hold steps on the routed result and
another route (``ECO_HOLD_ROUNDS``, two rounds). That round ran on R20's
result by hand, with the recipe's own commands from ``make -n``: shift
hold read -10.3 ps and was repaired with 15 cells, after which func and
capture read +9.7 and +8.9 ps and were left. The first try of that round
was killed by the kernel for memory in the second pass of its route (33
GB, beside R20's sign-off step). It ran again alone from 04:42 UTC: the
hold steps as above, then the route of 73 nets (43 of them for kept wires
on a pin on a gcell line) with passes ending at 762, 537, 533, 6, 1, 1,
1 and 0 violations in 39 min 29 s (peak 32.9 GB, beside a CI run at nice
19), and the timing on the result's own extraction: setup +7.1 ps at SS,
hold +21.5 ps at SS and +9.1 ps at FF at worst (capture), done at 05:38.
R21: sign-off of the second round's result
------------------------------------------

In the same clone and build, from 05:46 UTC: ``make picture`` on
``6_eco.gds`` (``runs/r21_layout.png``), ``make -j6 views``, ``make
signoff-run SIGNOFF_CORES=14`` and ``make -k -j4 checks NUM_CORES=4``.
``runs/r21_signoff.txt`` holds the sign-off output in full::

    FAIL  rebuilt      1 of 7 items passed, 1 s
    PASS  slack        54 of 54 items passed, 175 s
    PASS  ir           2 of 2 items passed, 551 s
    PASS  clocks       27 of 27 items passed, 872 s
    SIGNOFF FAIL barasat_flc (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

Every check but ``rebuilt`` passed, ``lock``, ``crossings``, ``equiv``,
``gatesim`` (24 of 24), ``bench``, ``faults``, ``drc``, ``lvs`` and
``routing`` among them: setup +7.1 ps and hold +9.5 ps at worst, clock
slew 38.8 ps, VDD drop 1.97% (13.8 mV) and VSS 1.93%, power 93.72 mW in
``func`` at TT, 72,106 cells placed without fill and taps, cell area
10,725 um2, 632.6 mm of wire. ``rebuilt`` failed since the committed
views were release 1.3's; R21's views are committed with this record.
Every own check passed: ``clock-check`` (``clk_fl`` 405.8 ps from the
port and 326.5 ps from the controller at SS, skew 58.5 ps; ``clk_lk``
323.5 and 251.4 ps, skew 53.3 ps; at FF 43.4 and 43.2 ps; narrowest phase
468.9 ps), ``occ-sim``, ``xcheck``, ``scan-sim``, ``capture-sim``,
``vt-share``, ``scan-en-check`` and ``model-check``.

R21 is not a sign-off by the rule: it reuses R19's build, and its second
hold round ran by hand. One ``make signoff`` from a clean checkout of the
commit that holds R21's views, on 14 threads, builds R19's routed design
again if the flow repeats at a fixed thread count as R17 repeated R16,
then the ECO stage's two rounds; that run is still to be made.
