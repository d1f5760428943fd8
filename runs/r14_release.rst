R14: make signoff from an empty build, release 1.2
===================================================

R14 is the run that the specification's sign-off rule asks for: ``make
signoff`` from an empty build, ending in one session with the sign-off
command's ``SIGNOFF PASS`` and every own check passing, followed by
``signoff run --release`` on the same database. R13 (release 1.1) built
every stage but its ``make signoff`` did not end: the ECO stage read
+1.9 ps of ``shift`` hold, under its 2 ps trigger, repaired it with 117
buffers, and its route stopped on DRT-1231. Four changes were made after
R13 and each was judged on a run from the stage it changes before R14
started.

Causes and fixes since R13
--------------------------

==================================  ==========================================
Finding on R13                      Cause and fix (run that showed it)
==================================  ==========================================
The ECO route stopped on DRT-1231   The router raises it in
on a pin it had not been given      ``FlexDRWorker::initNet_term_helper`` when
(``head_flit[475]`` SE, as in R10)  a worker takes a pin from a segment end
                                    of the net that lands on it and none of
                                    the pin's access points lies in the
                                    worker's box. R13's wire ends on the M2
                                    bar exactly on a gcell line
                                    (``NEW M2 ( 107469 25875 ) ( 107730 * 0
                                    )``), the access points start at
                                    107.739 um, and the ECO's first pass cuts
                                    the die in boxes of seven gcells. Neither
                                    the cleared preferred access points nor
                                    the ECO's pin access lose the pin (the
                                    same 124 points). ``flow/eco_contacts.tcl``
                                    lists such contacts and their nets are
                                    routed afresh (3921f23); R13's repair
                                    then routed with no violation (R13E,
                                    ``runs/r13e_eco_route.rst``).
``shift`` hold fell from +10.0 ps   The loss is in data cell delays (short
at global route to +1.9 ps routed   hold links estimated long, port and SRAM
(R12: to +4.0)                      nets extracting under the per-micron
                                    value); clocks cancel. Worst losses over
                                    endpoints within 20 ps: scan links 10.0,
                                    ports 8.8, SRAM pins 15.6 ps. The global
                                    route stage now holds ``shift`` 14 ps and
                                    its SRAM pins 20 ps above the limit
                                    (273798f, fdcce92); R13G read +8.0 ps
                                    routed (``runs/r13g_margins.rst``).
Setup fell from +17.2 ps (R12) to   R13's two worst paths pass XNOR2x2 cells
+7.7 ps (R13)                       that R12's global route repair had made
                                    SLVT and R13's left RVT (35 and 42 ps);
                                    routing takes up to 31.1 ps on those long
                                    M4 nets, about the 30 ps margin. The
                                    global route stage now repairs setup to
                                    40 ps (e68d198); R13G read +20.5 ps
                                    routed.
The ECO's later mode sessions       Every net is estimated before the SPEF is
timed new buffers without           read, later sessions estimate the nets of
parasitics (STA-1651)               cells that earlier ones changed, and
                                    after an ECO route every mode is timed on
                                    the ECO's own extraction, failing on any
                                    STA-1651 (2eb58fa); R13E: none.
``scan-en-check`` read sign-off's   Sign-off's folder is one setting,
parasitics from another folder      ``SIGNOFF_OUT``, written by ``make
                                    signoff-run`` and read by the own checks
                                    (fbbd745).
==================================  ==========================================

The lines behind the first two findings, from R13's ECO route and R13's
ECO session, and what R13E and R13G read after the fixes::

    R13   [ERROR DRT-1231] Pin u_link.u_ds_retry.head_flit\[475\]$_DFFE_PP_/SE does not have access point
    R13E  [INFO FLW-0962] Kept wires on a pin on a gcell line, their nets routed afresh: 74 (...)
    R13E  [INFO DRT-0198] Complete detail routing.
    R13   [INFO FLW-0952] shift before: setup 577.3 ps, hold 1.9 ps, 0 slew and 0 capacitance misses
    R13G  [INFO FLW-0952] shift before: setup 579.5 ps, hold 8.0 ps, 0 slew and 0 capacitance misses

Commands
--------

In a new clone of the repository at commit 3b16451, beside the locked
limits, with ``build/`` linked to a new empty folder under /var/cache,
started at 06:32 UTC, the first work of the session::

    make -j6 signoff NUM_CORES=14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record

Two jobs ran beside it at low priority: R13G's views (``make -j3
views`` in R13G's clone, during synthesis and placement) and ``.ci/run``
in a clean clone at bb8bdd4 (nice 19, 25 min, during the detailed route's
first pass). Neither touched R14's build. R14's databases came out
equal to the byte to R13's through ``4_cts.odb``, and its global route
database after the hold sessions held the same cells, places, masters and
nets as R13G's, whose flow inputs are R14's from that stage on. During
the detailed route the clone was brought forward to bb8bdd4, which
commits R13G's views in place of R13's, so that sign-off's ``rebuilt``
check inside the run compares R14's views with those of the same design
(it changes no input of the flow or of the ECO). The routed database
then equalled R13G's to the byte.

Stages
------

==============================  ============  ==================================
Stage (14 threads)              Time          Result
==============================  ============  ==================================
synthesis                       3 min 36 s    equal to R13's
floorplan                       2 min 29 s    equal to R13's
placement                       10 min 48 s   ``3_place.odb`` equal to R13's
clock trees                     9 min 34 s    ``4_1_cts.odb`` equal to R13's
hold sessions (tree)            4 min 4 s     shift -14.5 to 0.0 ps (136
                                              cells); func +5.2 ps and
                                              capture +0.8 ps, nothing to
                                              repair; ``4_cts.odb`` equal to
                                              R13's
global route                    32 min 23 s   before repair setup -205.5 ps,
                                              hold -20.3 ps; after repair
                                              +40.7 and +9.9 ps
hold sessions (route)           6 min 38 s    shift -18.5 to +14.0 ps (2,208
                                              cells, 453 buffers on SRAM pins),
                                              +13.8 ps routed again; func
                                              +13.0 ps, no cell; capture -0.5
                                              to +10.1 ps (35 cells)
detailed route                  2 h 9 min     0 violations; pin access 4 min
                                58 s          38 s, then passes of 33 min 23 s
                                              (23,147 violations), 37 min 32 s
                                              (3,246), 27 min 25 s (2,438),
                                              15 min 4 s (61), 1 min 56 s (5),
                                              18 s (5) and 7 min 57 s (0);
                                              router peak 29,836.5 MB, largest
                                              resident size 30,552,576 kB,
                                              31.3 GB used on the machine
fill, final report, GDS         7 min 9 s     routed GDS 3 h 26 min 39 s after
                                              the start
ECO                             6 min 52 s    shift +8.0 ps, func and capture
                                              +7.9 ps, above the 2 ps trigger:
                                              no repair, ``6_final`` copied as
                                              ``6_eco``
picture                         13 s          ``runs/layout.png``
views                           6 min 50 s    equal to the committed ones, file
                                              for file
sign-off                        30 min 47 s   ``SIGNOFF PASS``, 29 checks
                                              (``-j 8 --record``)
own checks                      7 min 0 s     all pass (``make -k checks``,
                                              ``-j6``)
in all                          4 h 18 min    ``make signoff`` exits with 0
                                21 s
==============================  ============  ==================================

The ECO's three sessions read the routed design on its own extraction::

    [INFO FLW-0952] shift before: setup 579.5 ps, hold 8.0 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0952] func before: setup 20.5 ps, hold 7.9 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0952] capture before: setup 20.5 ps, hold 7.9 ps, 0 slew and 0 capacitance misses
    ECO: no cell repaired, the routed design stands as 6_eco

None of the three logs holds an STA-1651 warning.

``make signoff`` then made the picture (``runs/layout.png``, from
``6_eco.gds``) and the views, which equalled the committed ones, ran the
sign-off command into ``build/signoff/barasat_flc`` and every own check
on ``6_eco``, and exited with 0 at 10:50 UTC, 4 h 18 min after its start.

Sign-off
--------

The sign-off step of the target (``signoff run signoff/barasat_flc.toml
-j 8 --out build/signoff/barasat_flc --record``, ``runs/r14_signoff.txt``
in full) read::

    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  slack        54 of 54 items passed, 452 s
    PASS  clocks       27 of 27 items passed, 1441 s
    PASS  ir           2 of 2 items passed, 1506 s
    SIGNOFF PASS barasat_flc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/barasat_flc.toml --release -j 8 --out
build/signoff/release`` then ran on the same database and build, beside
the own checks and the power by mode, and read::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS barasat_flc: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check compared 20 figures with those that the first run
had written (``runs/r14_release.txt`` in full, 33 min 36 s).
``signoff/pending`` holds only the row of CI's early run. R14's design
is release 1.2.

Own checks
----------

All ran inside the target with its default ``STAGE=eco`` and read
sign-off's output from the same run's folder (``SIGNOFF_OUT``):

==================  ==========================================================
Check               R14 (``6_eco``)
==================  ==========================================================
``clock-check``     clk_fl skew 48.7 ps at SS, 41.8 at FF; 384.0 ps from the
                    port, 302.4 from the controller at SS; clk_lk 42.9 and
                    31.1 ps, 296.0 and 224.8 ps; narrowest phase 473.7 ps
                    (clk_fl, capture, SS)
``occ-sim``         36 runs over both controllers
``scan-sim``        16 chains, 11,905 flops, on ``6_eco.v``
``capture-sim``     2 of 2 pulses; 11,169 bits compared in clk_fl and 11,905
                    in clk_lk, no mismatch (zero-delay)
``xcheck``          435 fast-domain samples per reset, no unknown
                    (synthesized netlist)
``vt-share``        SLVT 3.6%; utilization 54.54% at floorplan, 55.20%
                    placed, 60.24% routed
``scan-en-check``   460.2 ps at worst (u_occ_fl, SS) against 1,750
``model-check``     setup and hold within 4.5 ps, clock-to-output within
                    0.2 ps, SS and FF, underated
==================  ==========================================================

Before and after
----------------

Sign-off figures of ``runs/r12_signoff.txt``, ``runs/r13_signoff.txt``
and ``runs/r14_signoff.txt``; R12 and R13 were signed off on
``6_final`` in the ECO's place.

==================================  ==================  ==================  ==================
Figure                              R12                 R13                 R14
==================================  ==================  ==================  ==================
``make signoff`` ended              no (ECO route)      no (ECO route)      yes, 4 h 18 min
sign-off verdict                    FAIL (28, taps)     PASS (29)           PASS (29)
ECO                                 125 buffers         117 buffers         none (copied)
worst setup                         +17.2 ps            +7.7 ps             +20.5 ps
worst hold                          +3.2 ps (shift FF)  +1.5 ps (shift FF)  +7.9 ps (func FF)
hold, shift at FF                   +3.2 ps             +1.5 ps             +8.0 ps
hold, func and capture at FF        +4.4 ps             +3.4 ps             +7.9 ps
hold at SS                          +8.8 ps             +10.7 ps            +9.9 ps
``clk_fl`` skew SS / FF             49.7 / 42.6 ps      49.0 / 42.2 ps      48.7 / 41.8 ps
``clk_fl`` from the port, SS        386.2 ps            384.4 ps            384.0 ps
clock slew (sign-off)               36.8 ps             37.9 ps             38.8 ps
placed cells (sign-off)             66,025              66,025              67,475
``hold*`` cells (on scan inputs)    9,432 (1,587)       9,433 (1,586)       10,883 (2,074)
cell area (sign-off)                10,017 um2          10,017 um2          10,122 um2
power (func, TT)                    85.79 mW            85.78 mW            85.98 mW
static drop VDD / VSS               2.06 / 1.79%        2.05 / 1.79%        2.06 / 1.80%
routed wire                         576.8 mm            576.9 mm            577.7 mm
detailed route                      2 h 33 min          2 h 12 min          2 h 10 min
routed GDS after the start          3 h 53 min          3 h 25 min          3 h 27 min
own checks                          all pass            all pass            all pass
==================================  ==================  ==================  ==================

The ECO's sessions read the routed design within 0.1 ps of sign-off's
worst hold in every mode (+8.0 and +7.9 ps against +8.0 and +7.9 ps)
and equal to its setup (+20.5 ps). The global route margins cost 1,450
more hold buffers than R13 (488 of them on scan links) and 106 um2 of
cell area, and moved the clock figures by under 1 ps and the power by
0.2%.

Not done
--------

* The ECO had nothing to repair, so R14 did not exercise the ECO route;
  that route is shown only on R13's repair (R13E, flow timing, no
  sign-off run), and it costs about 2 h, which would bring ``make
  signoff`` to about 6 h 30 min here.
* The release run used 8 threads beside the own checks, not the 14 of
  R13's.
* The capture simulation is zero-delay, as in R13.
