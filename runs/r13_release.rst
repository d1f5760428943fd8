R13: make signoff from an empty build, release 1.1
===================================================

R13 is the run that R12 (``runs/r12_clock_hold.rst``) left to be made:
``make signoff`` from an empty build, in one session, with the two flow
changes made after R12's run, and then ``signoff run --release`` on the
same database.

* The flow's hold sessions after the clock tree and after global routing
  (``flow/mode_hold.tcl``) set back to PLACED only the cells they locked
  themselves, so the floorplan's taps stay LOCKED (b8caedd).
* The ECO stage repairs a mode only when its worst hold on the routed
  parasitics is under 2 ps (``ECO_HOLD_TRIGGER``, baa368d); otherwise it
  copies the routed design as ``6_eco``.

Nothing else in the flow, the constraints or the RTL changed from R12's
commit 64fcca3, so synthesis, floorplan, placement and the clock tree
stage's first database repeat R12's.

Commands
--------

In a new clone of the repository beside the locked limits, with
``build/`` linked to a new empty folder under /var/cache, started at
18:30 UTC::

    make -j6 signoff NUM_CORES=14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record

The first start, at 18:17 at commit 342435d, stopped after 13 min in the
floorplan stage: under ``make -j6`` the flow's own makefile ran two of its
rules side by side and asked for ``2_1_floorplan.sdc`` while the rule
that writes it was still running (``No rule to make target``). The flow's
makefile now runs with ``-j1`` under any ``-j`` of the project's
(0eaec5d), which changes no flow input, and the run was started again
from an empty folder at 0eaec5d.

Stages
------

==============================  ===========  ==================================
Stage (14 threads)              Time         Result
==============================  ===========  ==================================
synthesis                       3 min 25 s   equal to R12's
floorplan                       2 min 7 s    equal to R12's
placement                       9 min 14 s   ``3_place.odb`` equal to R12's
clock trees                     10 min 13 s  ``4_1_cts.odb`` equal to R12's
hold sessions (tree)            5 min 45 s   shift -14.5 to 0.0 ps (136
                                             buffers); func +5.2 ps, capture
                                             +0.8 ps, nothing to repair
global route                    28 min 10 s  before repair setup -205.5 ps,
                                             hold -20.3 ps; after repair
                                             +30.5 and +9.9 ps (811 hold
                                             buffers)
hold sessions (route)           6 min 54 s   shift to +10.0 ps; func 4 cells;
                                             capture -0.5 to +10.0 ps (35)
detailed route                  2 h 12 min   0 violations; passes of 29 min
                                             36 s (22,733 violations), 39 min
                                             53 s (3,160), 29 min 37 s
                                             (2,379), 16 min 44 s (51), 1 min
                                             51 s (6), 32 s (6), 8 min 29 s
                                             (0), after 3 min 58 s of pin
                                             access; peak 30,786,656 kB (the
                                             flow's log), 31.5 GB used on the
                                             machine
fill, final report, GDS         6 min 53 s   routed GDS 3 h 25 min after the
                                             start
ECO hold sessions               7 min 40 s   routed design before repair:
                                             shift setup +577.3 ps, hold
                                             +1.9 ps, under the 2 ps trigger,
                                             so shift was repaired to its
                                             10 ps margin (117 buffers, 149
                                             cells changed); func and capture
                                             then read +8.6 ps and were left
ECO route, round 1              18 min       298 nets; stopped in its first
                                             pass with DRT-1231 on
                                             ``u_link.u_ds_retry.head_flit``
                                             ``[475]$_DFFE_PP_/SE``, a pin of
                                             a net it had not been given
ECO route, round 2              27 min       299 nets; stopped by hand at
                                             22:48 UTC in its first pass (40%,
                                             349 violations)
==============================  ===========  ==================================

The databases up to the clock tree stage's first one (``4_1_cts.odb``)
came out equal to R12's to the byte. From the clock tree's hold sessions
on the taps stayed LOCKED: all 1,135 floorplan taps stand at their
floorplan places in ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb``
(read by hand with a short OpenROAD script), where in R12 two of them had
moved in the global route stage. The hold sessions after the clock tree
put in the same 136 ``shift`` buffers as in R12, and the global route
stage read +30.5 ps setup and +9.9 ps hold after its repair (811 hold
buffers; R12 +30.8 and +10.0 ps, 803), so up to there the taps' change
moved little.

``make signoff`` ended at the ECO stage, 4 h 18 min after its
start, and did not reach the picture, views, sign-off and check steps.
The routed design met hold in every mode on the flow's own view: the
ECO's ``shift`` session read +1.9 ps, and sign-off later read +1.5 ps
(shift, FF). The trigger of 2 ps, chosen on R12 from a difference of
0.8 ps between the two, called for a repair to the 10 ps margin, and the
ECO's route stopped on a pin that it had not touched, as R10's and R12's
had. The routed design, ``6_final``, was then signed off in its place,
as in R12.

Sign-off of the routed design
-----------------------------

In the same clone, on the same build: ``make -j6 views STAGE=final``
(9 min), ``make views-update STAGE=final``, committed at 7ceb74e, which
changes no flow input; then::

    signoff run signoff/barasat_flc.toml -D stage=final -j 6 --record --out build/signoff/final
    signoff run signoff/barasat_flc.toml -D stage=final --release -j 14 --out build/signoff/release

The first ran beside the ECO route until that was stopped and took
54 min; ``runs/r13_signoff.txt`` is its output in full. It read::

    SIGNOFF PASS barasat_flc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run, on the same database and build, took 27 min (beside
the power by mode and, from its 17th minute, CI in a clean clone;
``runs/r13_release.txt`` is its output in full). Its ``record`` check
compared 20 figures with those that the first run had written, and it
read::

    SIGNOFF PASS barasat_flc: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` held only the row of CI's early run. R13's routed
design is release 1.1.

The own checks ran with ``STAGE=final`` on the same build (``make -k
checks STAGE=final``), beside the sign-off run. ``scan-en-check`` first
failed since it looks for sign-off's parasitics under
``build/signoff/barasat_flc``, and the sign-off run had written them
under ``build/signoff/final``; run again with ``SCAN_EN_SPEF_DIR`` set to
that folder, it passed. Every own check passed:

==================  ==========================================================
Check               R13 (``6_final``)
==================  ==========================================================
``clock-check``     clk_fl skew 49.0 ps at SS, 42.2 at FF; 384.4 ps from the
                    port, 302.8 from the controller at SS; clk_lk 42.4 and
                    31.7 ps, 295.7 and 224.5 ps; narrowest phase 473.7 ps
                    (clk_fl, capture, SS)
``occ-sim``         36 runs over both controllers
``scan-sim``        16 chains, 11,905 flops, on ``6_final.v``
``capture-sim``     2 of 2 pulses; 11,169 bits compared in clk_fl and 11,905
                    in clk_lk, no mismatch (zero-delay)
``xcheck``          435 fast-domain samples per reset, no unknown
                    (synthesized netlist)
``vt-share``        SLVT 3.6%; utilization 54.54% at floorplan, 55.20%
                    placed, 59.88% routed
``scan-en-check``   459.3 ps at worst (u_occ_fl, SS) against 1,750
``model-check``     setup and hold within 4.5 ps, clock-to-output within
                    0.1 ps, SS and FF, underated
==================  ==========================================================

Against R12 (both ``6_final``, sign-off figures of ``runs/r12_signoff.txt``
and ``runs/r13_signoff.txt``):

==================================  ==================  ==================
Figure                              R12                 R13
==================================  ==================  ==================
sign-off verdict                    FAIL (28, taps)     PASS (29)
taps, farthest cell                 37.368 um           12.42 um
worst setup                         +17.2 ps            +7.7 ps
worst hold                          +3.2 ps (shift FF)  +1.5 ps (shift FF)
hold, func and capture at FF        +4.4 ps             +3.4 ps
hold at SS                          +8.8 ps             +10.7 ps
``clk_fl`` skew SS / FF             49.7 / 42.6 ps      49.0 / 42.2 ps
``clk_fl`` from the port, SS        386.2 ps            384.4 ps
``clk_lk`` skew SS / FF             43.4 / 32.6 ps      42.4 / 31.7 ps
clock slew (sign-off)               36.8 ps             37.9 ps
placed cells (sign-off)             66,025              66,025
``hold*`` cells (on scan inputs)    9,432 (1,587)       9,433 (1,586)
cell area (sign-off)                10,017 um2          10,017 um2
power (func, TT)                    85.79 mW            85.78 mW
static drop VDD / VSS               2.06 / 1.79%        2.05 / 1.79%
routed wire                         576.8 mm            576.9 mm
detailed route                      2 h 33 min          2 h 12 min
own checks                          all pass            all pass
==================================  ==================  ==================

Setup fell by 9.5 ps between the two runs although no setting that
touches it changed. The one input that differs from R12's is the taps'
status after the clock tree's hold sessions, so the global route stage's
legalization worked around locked taps, its database came out different
from R12's, and the detailed route followed it. The worst setup path of
R13 (``func`` and ``capture`` at SS) was not traced.

Hold of the flow against sign-off on the routed design: the ECO's
``shift`` session read +1.9 ps, sign-off +1.5 ps at FF (R12: +4.0 and
+3.2). The ``func`` and ``capture`` sessions read the netlist that the
``shift`` session had changed, with the parasitics of the design before
it (STA-1651 warnings on the new buffers' nets), and their +8.6 ps hold
and +7.7 ps setup do not compare with sign-off's.

``runs/layout.png`` is ``6_final.gds`` (``make picture``).
``views/power_modes.txt`` and ``doc/scan_chain_map.txt`` were remade on
R13 (``make power-modes-update POWER_RUN=R13 STAGE=final
POWER_SIGNOFF_DIR=build/signoff/final``, ``make chain-map STAGE=final``).

Not done
--------

* ``make signoff`` did not end within the session: its ECO stage repaired
  a mode at +1.9 ps of hold, and the ECO's route stopped on DRT-1231 on
  an untouched pin, as in R10 and R12. Why the router loses the access
  point of a pin that no repair touched is not understood, and each round
  costs a first pass over the whole die. Without an ECO route the whole
  target would take about 4 h 30 min here. R13's worst ``shift`` hold fell
  from +10.0 ps on the global route to +1.9 ps routed (R12: to +4.0 ps),
  so more ``shift`` margin at the global route stage would keep the
  routed design above the trigger; that needs a run from the global route
  stage on and has not been tried.
* The ECO's later sessions time the netlist of the ``shift`` session with
  the earlier parasitics.
* The setup loss against R12 (+17.2 to +7.7 ps) was not traced to a path.
