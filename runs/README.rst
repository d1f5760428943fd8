Runs
====

One row for each run that decided something, newest last. Slack is at the
slow corner in ``func`` unless the row says otherwise, and hold is the worst
of the fast and slow corners. Each run has its record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - 2e25276
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,673 (56,108 cells)
     - r01_first_synthesis.rst
   * - R02
     - d4d8808
     - detailed placement
     - -43
     - -451
     - +9.8 (SS, ideal clocks)
     - 
     - 
     - 15,700 cells and macros, 57.0% of 29,783 core
     - r02_trial_placement.rst
   * - R03
     - 
     - clock tree, global route
     - -38 (cts3)
     - -38 (cts3)
     - +6.5 (cts3)
     - 0
     - 
     - 
     - r03_clock_trees.rst
   * - R04
     - 5d08b9f (flow), 85ee9e0 (sign-off)
     - routed, GDS, full sign-off: FAIL
     - -128.7 (func and capture SS)
     - -12,480
     - -56.6 (func FF); -313 (shift SS)
     - 0
     - 0 (69 windows)
     - 10,004 cells, 7,818 SRAM; 60.4% of 29,783 core
     - r04_first_signoff.rst
   * - R05
     - 3c3b60f (stages), 6170aa6 (sign-off, checks)
     - ``make signoff`` from a clean checkout: FAIL
     - -62.3 (func and capture SS)
     - -3,407
     - func: met at SS, TT, FF; -219 (shift SS)
     - 0
     - 0 (69 windows)
     - 10,360 cells, 7,818 SRAM
     - r05_make_signoff.rst
   * - R06
     - 7c4461a (``flow/eco.tcl``) on R05
     - ECO repairs; detailed route stopped (DRT-1231)
     - +0.2 before routing
     - 
     - 
     - 
     - 
     - +264 cells new or resized
     - r06_eco.rst
   * - R07
     - 936eeea (comparison scripts) on R05
     - analysis: global route against sign-off
     - -1.9 (estimate) against -62.3 (sign-off)
     - 
     - 
     - 
     - 
     - 
     - r07_correlation.rst
   * - R08
     - 97a752c (stages), 6e67934 (views, sign-off, checks)
     - ``make signoff``: FAIL
     - +16.0 (worst of every mode and corner)
     - 0
     - func and capture -4.9 (FF); -31.6 (shift SS)
     - 0
     - 0 (69 windows)
     - 74,259 cells without fill (49,429 synthesized); cell area 10,177
     - r08_make_signoff.rst
   * - R09
     - 7348c67, 47fae96 (scan order) on R08's placement
     - clock tree stage (port buffers, scan order by hold skew); global
       route stopped in repair (-173.1 setup, -121.8 hold before it)
     - +32.1 after repair (placement estimate)
     - 0
     - +5.9 after repair; 5,506 hold buffers (7,377 before the scan order)
     - 
     - 
     - 
     - r09_clock_tree_probe.rst
   * - R10
     - 0015820 to 1a586ad (``make eco``) on R08
     - ECO repairs in shift, func, capture; route not yet clean
     - +16.0 (func SS, unchanged)
     - 
     - +5.0 (shift), +5.1 (func), +3.1 (capture) before routing
     - 
     - 
     - +367 cells
     - r10_eco.rst
   * - R11
     - 9c26b8a (``make eco``) on R08; da3ca0e (``make signoff``)
     - ECO repairs, every net routed again, GDS; ``make signoff``: the sign-off command read PASS, the own clock check failed (clk_fl skew 96.9 ps, 425.1 ps from the port), so the design is not signed off
     - +17.6 (func and capture SS)
     - 0
     - +6.0 (FF, every mode); shift +14.8 at SS
     - 
     - 0 (69 windows)
     - cell area 10,238 (sign-off)
     - r11_eco_reroute.rst
   * - R12
     - 64fcca3 (``make signoff`` from an empty build, every stage on 14
       threads); 2e37c3d (views, sign-off and own checks of ``6_final``)
     - routed GDS in 3 h 53 min, no routing violation; the ECO route of
       125 shift buffers stopped on DRT-1231 after 69 min and was stopped;
       ``signoff run -D stage=final``: FAIL on taps only (72 cells over
       30 um, two taps moved), 28 checks pass; every own check passes
       (clk_fl skew 49.7 ps, 386.2 ps from the port)
     - +17.2 (func and capture SS)
     - 0
     - +3.2 (shift FF); +4.4 func and capture FF
     - 0
     - 0 (69 windows)
     - 66,025 cells, 9,432 hold; cell area 10,017 (sign-off)
     - r12_clock_hold.rst
   * - R13
     - 0eaec5d (``make signoff`` from an empty build, every stage on 14
       threads); 7ceb74e (views, sign-off, release run and own checks of
       ``6_final``)
     - routed GDS in 3 h 25 min, no routing violation; the ECO repaired
       shift at +1.9 ps with 117 buffers and its route stopped on
       DRT-1231, then was stopped; ``signoff run -D stage=final``: PASS,
       29 checks; ``--release``: PASS, 30 checks; every own check passes
       (clk_fl skew 49.0 ps, 384.4 ps from the port); release 1.1
     - +7.7 (func and capture SS)
     - 0
     - +1.5 (shift FF); +3.4 func and capture FF
     - 0
     - 0 (69 windows)
     - 66,025 cells, 9,433 hold; cell area 10,017 (sign-off)
     - r13_release.rst
   * - R13E
     - 3921f23 (ECO route), fdcce92 (timing of every mode after it)
     - ECO route of R13's 117-buffer shift repair on R13's routed
       database: 372 nets, no violation, no DRT-1231, 2 h 0 min on 14
       threads at 31.4 GB; every mode timed on its own extraction, no
       STA-1651
     - +7.3 (func and capture SS, the flow's timing; no sign-off run)
     - 0
     - +8.5 (func and capture FF); +8.7 shift FF (the flow's timing)
     - 0
     - 0 (the router's)
     - 66,174 cells, 9,582 hold
     - r13e_eco_route.rst
   * - R13G
     - e68d198 and fdcce92 (from R13's ``4_cts.odb``, every stage on 14
       threads)
     - global route with shift held 14 ps (SRAM pins 20) and setup 40 ps
       above the limits, routed with no violation (detailed route 2 h 15
       min, 30.7 GB); every mode above the ECO's trigger, so the ECO
       copied the routed design; no sign-off run
     - +20.5 (func and capture, the flow's timing)
     - 0
     - +7.9 (func and capture); +8.0 shift (the flow's timing)
     - 0
     - 0 (the router's)
     - 67,475 cells, 10,883 hold; 60.24% utilization at global route
     - r13g_margins.rst
   * - R14
     - 3b16451 (``make signoff`` from an empty build, every stage on 14
       threads); bb8bdd4 (views, committed during the detailed route)
     - ``make signoff`` ended in one run of 4 h 18 min: routed GDS in 3 h
       27 min, no routing violation; the ECO copied the routed design
       (hold above its trigger in every mode); ``SIGNOFF PASS``, 29
       checks; every own check passes; ``--release``: PASS, 30 checks;
       release 1.2
     - +20.5 (func and capture SS)
     - 0
     - +7.9 (func and capture FF); +8.0 shift FF
     - 0
     - 0 (69 windows)
     - 67,475 cells, 10,883 hold; cell area 10,122 (sign-off)
     - r14_release.rst
   * - R15T
     - 46a4983 (trial copy of the RTL change) on R14's kept build
     - ECO 1 trial: edit 100 cells; first route held every other net and
       stopped at 3 violations against held wires over the new cells;
       second route (nets over new cells added) 859 nets, 0 violations in
       22 min 40 s on 8 threads; setup -70.1 ps (trial extraction)
     - -70.1 (func and capture SS)
     - 
     - +7.0 (shift FF)
     - 
     - 0
     - +100 cells
     - r15k_eco1.rst
   * - R15K
     - 2b33698 (``make eco1`` on R14's kept build)
     - ECO 1: 100 cells, 859 nets routed in 19 min 18 s on 10 threads with
       0 violations, 170 SLVT swaps; ECO stage kept the design (hold
       above the trigger); sign-off FAIL: 28 passed; equiv (225 CRC registers undecided), routing and drc (109 corner spacings against held nets); every own check passes
     - +20.5 (func and capture SS)
     - 0
     - +6.9 (shift FF); +7.9 (func and capture FF)
     - 0
     - 50 (69 windows; corner spacing)
     - 67,575 cells; cell area 10,133 (sign-off)
     - r15k_eco1.rst
   * - R15H
     - 0895b0e and later scripts on R14's kept build, from R15K's route
     - six repairs of ECO 1's corner spacings in scratch sessions on 8
       and 12 threads (neighbours kept as regular wires, the marked nets
       routed again, blocks over the markers, both nets of each marker
       routed again); none ended clean; the router's own check of
       R15K's design: 837 markers, 126 on ECO nets (110 corner spacings)
       in 361 s; equiv again with signoff 1.6d: the same
       225 registers undecided (2,484 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - r15h_route_repair.rst
   * - R16
     - a962264 (first try, stopped at global route); 8b1998d (every
       stage from an empty build on 14 threads); 01874ba (views)
     - release 1.3: first try read setup -175.1 ps before the global
       route's repair at the message queue SRAMs and was stopped; the
       second read -111.4 ps before and +41.1 ps after, no overflow;
       detailed route 0 violations in 2 h 49 min; ECO stage kept the
       routed design; ``SIGNOFF PASS``, 29 checks; every own check
       passes
     - +17.0 (func and capture SS)
     - 0
     - +2.5 (every mode at FF)
     - 0
     - 0 (69 windows)
     - 51,748 synthesized, 11,513 hold; cell area 10,634 (sign-off)
     - r16_release.rst
   * - R17
     - f4914c6 (``make signoff`` from a clean checkout and an empty
       build on 14 threads)
     - release 1.3's sign-off: every stage, the ECO stage (no repair),
       picture, views, ``SIGNOFF PASS`` (29 checks) and every own check
       in one run of 2 h 31 min; detailed route 0 violations in 1 h 15
       min; the same design and figures as R16 (views equal file for
       file); ``--release`` ``SIGNOFF PASS``, 30 checks
     - +17.0 (func and capture SS)
     - 0
     - +2.5 (every mode at FF)
     - 0
     - 0 (69 windows)
     - 51,748 synthesized, 71,211 placed, 11,680 hold; cell area 10,634
       (sign-off)
     - r17_release.rst
   * - R18
     - 96cdda7 (a clean checkout, ``make ci`` with an empty build)
     - function sign-off with the bench's case of a fabric reset on an
       early first beat and sign-off's fault
       ``ds_rx_beat_cut_kept_in_reset``: lock, design, bench 18 of 18,
       coverage 100% of 1,106 lines and 518 branches, mutants 30 of 30
       and 20 of 20, faults 1 of 1 (caught by bench run
       ``test=resets,seed=1``); gatesim on the synthesized netlist 12 of
       12 runs from four starts each, the routed netlist not judged (no
       routed database on this machine, an error item); no layout
     - 
     - 
     - 
     - 
     - 
     - 
     - r18_function.txt, r18_gatesim.txt
   * - R19
     - f55f394 (``make signoff`` from a clean checkout and an empty
       build on 14 threads)
     - the layout of the fast-reset port repair: every stage to a routed
       GDS in 2 h 5 min, detailed route 0 violations in 1 h 13 min, the
       ECO stage (no repair), picture, views; ``SIGNOFF FAIL``: crossings
       (a merged register's name, mended in the configuration at
       c90a9d4), clocks (150.8 ps slew at TT on three staging clock
       leaves), ir (VDD 2.66%), rebuilt; ``clock-check`` failed (424.7 ps
       from the port); equiv, gatesim 24 of 24 with the new resets cases,
       faults 1 of 1 passed; not signed off
     - +13.8 (func and capture SS)
     - 0
     - +5.5 (func and capture FF)
     - 0
     - 0 (69 windows)
     - 51,816 synthesized, 71,984 placed; cell area 10,715 (sign-off)
     - r19_layout.rst, r19_signoff.txt, r19_layout.png
   * - R20
     - 14d48eb's ECO stage on R19's build (R19's clone, working tree as
       at 14d48eb; not a clean checkout)
     - the clock net split (4 nets, 8 cells) and hold steps (103 cells in
       shift), route of 284 nets with 0 violations in 52 min; sign-off
       ``SIGNOFF FAIL``: slack (hold -10.3 ps at FF, 3 endpoints in
       clk_lk), rebuilt; clocks (38.8 ps), ir (VDD 1.97%) and crossings
       passed; the second hold round was killed for memory and started
       again
     - +7.1 (func and capture SS)
     - 0
     - -10.3 (every mode at FF)
     - 0
     - 0 (69 windows)
     - 72,091 placed; cell area 10,724 (sign-off)
     - r20_eco.rst, r20_signoff.txt, r20_layout.png
   * - R21
     - R20's second hold round and sign-off on R19's build (not a clean
       checkout; the round run by hand with the recipe's commands)
     - hold round: 15 cells in shift, 73 nets routed with 0 violations
       in 39 min; ``SIGNOFF FAIL`` on rebuilt alone (30 passed: slack,
       clocks 38.8 ps, ir VDD 1.97%, crossings, equiv, gatesim 24 of 24,
       drc, lvs), every own check passed; its views committed with the
       record; not a sign-off by the rule
     - +7.1 (func and capture SS)
     - 0
     - +9.5
     - 0
     - 0 (69 windows)
     - 72,106 placed; cell area 10,725 (sign-off)
     - r20_eco.rst, r21_signoff.txt, r21_layout.png
