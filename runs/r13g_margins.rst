R13G: margins of the global route stage, from R13's clock trees
===============================================================

R13's routed design read +1.9 ps of hold in ``shift`` against +10.0 ps
on its global route, under the ECO's 2 ps trigger, and its setup read
+7.7 ps against R12's +17.2 ps with no timing setting changed. R13G
traces both on R12's and R13's databases, sets the global route stage's
margins from what they lost, and runs the flow from the global route
stage on R13's clock tree database (``4_cts.odb``, equal to R12's up to
the taps' status) with the new margins, the ECO's new route and its
sessions' new parasitics.

Shift hold from global route to routed
--------------------------------------

Both databases were timed in the flow's own hold session environment
(clock gate views, both corners, mode SDC), on the global route with
``estimate_parasitics -global_routing`` and routed on ``6_final.spef``.
The sessions give the flow's figures: shift +9.95 and +1.86 ps on R13,
+9.68 and +3.96 ps on R12, at the fast corner, both at
``fl_rx_data[25]`` into ``u_ds_fabric.u_ds_rx.beat_data[25]/D``.

Routed, both clocks arrive about 15 ps earlier (29 ps at SS), and launch
and capture cancel to within a ps at the median. The loss is in the data
paths, almost all of it cell delay. Short hold buffer links are
estimated about 1.5 times too long, and the nets at the ``fl_rx`` pins
and around the SRAMs extract 15 to 19% below the platform's per-micron
capacitance, since little wiring couples to them. Two branch effects add
to it. The input delay of the fabric ports follows the mean ``scan_clk``
latency, which falls 15.0 ps against 13.3 at the ``u_ds_rx`` leaves, and
links into ``u_link.u_ds_retry.head_flit[*]/SI`` are captured on a gated
branch that speeds up 9 to 11 ps less than their launching flops.

Over the endpoints within 20 ps of their limit on the global route
(about 8,950 in each run, fast corner):

===========  =========  ===========  ===========  ======  ======
Run          Endpoints  Worst loss   1%           Median  Routed
                                                          worst
===========  =========  ===========  ===========  ======  ======
R13 scan     7,358      8.68         2.67         0.43    5.25
R13 port     360        8.81         8.43         1.27    1.86
R13 SRAM     451        15.60        9.86         1.74    3.41
R12 scan     7,367      10.01        2.71         0.43    4.60
R12 port     361        7.35         6.53         0.12    3.96
R12 SRAM     450        12.90        10.18        1.61    5.42
===========  =========  ===========  ===========  ======  ======

The loss belongs to the endpoint rather than to the run: the two runs'
losses correlate at 0.94. func and capture lost 1.4 ps at worst
(+10.0 to +8.6 ps). The shift margin of the global route stage is
therefore set to the worst loss on flop, scan and port endpoints plus the
trigger plus 2 ps (10.0 + 2 + 2 = 14 ps), and on SRAM pins to
15.6 + 2 + 2, rounded to 20 ps. func and capture keep 10 and 14 ps.

Setup from R12 to R13
---------------------

89 of the worst 100 setup endpoints are the same in both runs: the
half-flit CRC generator's XNOR trees into ``u_us_fl_tx.fl_tx_data`` and
``skid_data``. Clocks agree within 3 ps. R13's two worst paths each pass
one XNOR2x2 (``_49639_``, ``_50217_``) that drives 44 to 55 um of M4.
R12's global route repair had made both SLVT, R13's left them RVT, which
costs 35 and 42 ps::

    R12  12.98   61.29   53.52 1101.64 v _49639_/Y (XNOR2x2_ASAP7_75t_SL)   slack 44.83
    R13  13.45   86.74   88.57 1130.13 v _49639_/Y (XNOR2x2_ASAP7_75t_R)    slack  7.66

The databases are equal through ``4_1_cts.odb``. With the taps left
PLACED, R12's global route stage moved 512 tap and edge cells and 2,618
cells stood elsewhere by ``5_1_grt.odb``, so its setup repair saw other
paths under its 30 ps margin (64 cells swapped against R13's 58). On
R13's global route the two paths read +37.0 and +32.3 ps, above the
margin, and routing then took 29.3 and 21.5 ps from them, because the
long, densely coupled M4 nets extract up to 27% above the estimate. Over
the worst pairs of both runs, setup fell from global route to routed by
13.5 ps at the median and 31.1 ps at worst (R12: 15.0 and 28.7). The
cause is therefore in the flow: its global route repair aims 30 ps above
the limit, and routing takes up to 31 ps on these paths, so which of them
the repair happens to touch decides the routed worst. The global route
stage now repairs setup to 40 ps (``SETUP_SLACK_MARGIN_GRT``), the clock
tree stage keeps 30.

Run
---

In a new clone at commit e68d198 (the Makefile's hold margin sets fixed
at fdcce92), with ``build/`` linked to a new folder under /var/cache
that held R13's results up to ``4_cts.odb``, dated after the sources in
stage order, the flow ran from the global route stage on 14 threads
(``make orfs-grt``, the hold sessions, ``make final``, ``make eco``).
The first start at 01:57 UTC was stopped within a minute because
``clock_period.txt`` was dated after the synthesis results and the flow
began synthesis again; a second, at 01:58, was stopped after 11 min to
take in the 40 ps setup margin. The third started at 02:09 UTC.

==========================  ===========  ==================================
Stage (14 threads)          Time         Result
==========================  ===========  ==================================
global route and repair     38 min 21 s  before repair setup -205.5 ps,
                                         hold -20.3 ps (as R13); after
                                         repair +40.7 and +9.9 ps
hold sessions (route)       8 min 47 s   shift -18.5 to +14.0 ps (2,208
                                         cells; 453 buffers on SRAM pins
                                         for their 20 ps), +13.8 ps
                                         routed again; func +13.0 ps, no
                                         cell; capture -0.5 to +10.1 ps
                                         (35 cells)
detailed route              2 h 15 min   0 violations; passes of 33 min
                                         18 s (23,147 violations), 43 min
                                         35 s (3,246), 32 min 43 s
                                         (2,438), 17 min 1 s (61), 1 min
                                         27 s (5), 18 s (5), 7 min 21 s
                                         (0); peak 30,710,384 kB
fill, final report, GDS     6 min        
ECO hold sessions           8 min 28 s   shift +8.0 ps, func and capture
                                         +7.9 ps, all above the 2 ps
                                         trigger: no repair, the routed
                                         design stands as ``6_eco``
==========================  ===========  ==================================

The flow's timing of the routed design, from the ECO's sessions on its
extraction (worst of SS and FF)::

    [INFO FLW-0952] shift before: setup 579.5 ps, hold 8.0 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0952] func before: setup 20.5 ps, hold 7.9 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0952] capture before: setup 20.5 ps, hold 7.9 ps, 0 slew and 0 capacitance misses
    ECO: no cell repaired, the routed design stands as 6_eco

.. image:: r13g_layout.png
   :width: 480

The picture is R13G's routed GDS (the layout picture script on its
``6_final.gds``).

=======================================  =========  =========  =========
Figure (the flow's timing, routed)       R12        R13        R13G
=======================================  =========  =========  =========
shift hold                               +4.0 ps    +1.9 ps    +8.0 ps
func and capture hold                    +4.4 ps    +8.6 ps    +7.9 ps
func and capture setup                   +17.2 ps   +7.7 ps    +20.5 ps
setup on the global route after repair   +30.8 ps   +30.5 ps   +40.7 ps
ECO                                      125 bufs   117 bufs   none
``hold*`` cells (routed)                 9,432      9,433      10,883
of them on scan inputs                   1,587      1,586      2,074
cells (no fill or taps)                             66,025     67,475
SLVT share at global route                          3.6%       3.6%
utilization at global route                         59.88%     60.24%
                                                    (routed)
=======================================  =========  =========  =========

The shift margin cost 1,450 more hold buffers, 488 of them on scan
links, and the setup margin 50 more cells changed in the global route
stage's repair (108 against R13's 58), for no change in the SLVT share.
The routed design now reads above the trigger in every mode, so the ECO
stage copies it, and ``make signoff`` from an empty build would take
about 3 h 40 min to the routed GDS and about 5 h in all (sign-off about
50 min, own checks about 20). The global route stage took 10 min longer
than R13's with the larger setup margin.

Not done
--------

The sign-off command did not run on R13G's routed design, so its hold
and setup are the flow's figures, which read 0.4 and 0.8 ps above
sign-off's on R13 and R12. The run started from R13's clock tree
database rather than from an empty build. R14, ``make signoff`` from an
empty build in one session, remains to be made. R12's ``hold*`` counts
come from its record.
