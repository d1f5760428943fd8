R19: the layout of f55f394 by one make signoff, not signed off
==============================================================

R19 lays out the RTL of commit f55f394, in which ``fl_rx_ready`` and
``phy_tx_valid`` are low from the edge on which ``fl_restart`` and
``phy_retrain`` rise, by the specification's rule (*Barasat-FLC
specification*, section "Sign-off figures"): one ``make signoff`` from a
clean checkout and an empty build. Every stage ran to a routed GDS with no
routing violation, and its sign-off step read ``SIGNOFF FAIL`` on
``crossings``, ``ir``, ``clocks`` and ``rebuilt``, with the own
``clock-check`` failing too. The layout is not signed off and is not
handed off; release 1.3 (run R17, commit f4914c6) stays the signed-off
layout.

Command
-------

A new clone of main at commit f55f394 under the work folder, beside the
locked limits, with ``build/`` linked to a new empty folder under
/var/cache, from 23:15 UTC::

    make -j6 signoff NUM_CORES=14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record

Nothing else ran beside it. The target exited 2 after 2 h 37 min 8 s
(``/usr/bin/time``; maximum resident set 33.2 GB, the detailed route).

Stages
------

==============================  ============  ==================================
Stage (14 threads)              Time          Result
==============================  ============  ==================================
synthesis                       2 min 3 s     51,816 cells (sign-off's count)
floorplan                       1 min 20 s
placement                       5 min 7 s
clock trees                     5 min 10 s    setup +35.9 ps after repair
hold sessions (tree)            3 min 24 s
global route                    26 min 55 s   setup -472.8 ps before repair,
                                              +40.2 ps after; hold -4.2 ps
                                              before the hold sessions
hold sessions (route)           4 min 42 s
detailed route                  1 h 12 min    0 violations; passes end at
                                44 s          27,302, 4,208, 3,344, 86, 11, 11
                                              and 0; peak 33.2 GB
fill, final report, GDS         3 min 24 s    routed GDS 2 h 5 min after the
                                              start
ECO                             4 min         setup +13.8 ps, hold +5.5 ps
                                              (shift +5.6), above the 2 ps
                                              trigger: no repair, ``6_eco``
                                              copied
picture, views                  4 min 34 s    ``runs/r19_layout.png``
sign-off                        about 20 min  ``SIGNOFF FAIL``: 26 passed;
                                              failed crossings, ir, clocks,
                                              rebuilt
own checks                      about 4 min   ``clock-check`` failed, the
                                              others passed
==============================  ============  ==================================

Times come from the flow's logs and file dates.

Sign-off
--------

``runs/r19_signoff.txt`` holds the sign-off step's output in full and the
text of each failed item from its ``report.json``. What passed includes
``lock`` (2 of 2), ``equiv`` (6 of 6: every output, register, clock,
reset and macro input of the routed netlist proved equal to the
synthesized one), ``rtl`` (7 of 7), ``bench`` (18 of 18), ``gatesim`` (24
of 24: every bench run, the ``resets`` runs with the fast resets on beats
offered back to back and the fabric reset on an early first beat among
them, on the synthesized and the routed netlist from three random starts
and all ones), ``faults`` (1 of 1), ``slack`` (54 of 54, the port
budgets of ``fl_rx_ready`` and ``phy_tx_valid`` among them), ``drc``,
``lvs`` and ``routing``. The failures:

* ``crossings``: the same crossing as before, the link domain's reset
  state into the register port's synchronizer, under another name.
  ``u_reset_sync_lk`` has ``rst`` and ``restart`` loading the same value
  (``HOLD_CYCLES`` 0), and synthesis keeps one register; with
  ``rst_next`` added it kept ``rst`` instead of ``restart``, so the
  configuration's ``u_reset_sync_lk.restart`` matched nothing and
  ``u_reset_sync_lk.rst`` stood unlisted. The configuration now names
  ``rst`` (commit c90a9d4), and ``signoff run --only crossings`` on R19's
  build, with its own ``--out``, passed 11 of 11 items.
* ``clocks``: a clock slew of 150.8 ps at TT (limit 60) at 23 register
  clock pins of the message queue's staging registers, on three leaf
  nets of the staging clock gate (``clknet_2_0__leaf__85627__part2_clock``
  150.8 ps, ``clknet_2_3__leaf__85627__part1_clock`` 146.1 ps,
  ``clknet_2_2__leaf__85627__part1_clock`` 81.3 ps). The first drives 9
  sinks spread over 34 x 18 um from a BUFx12f through 127 um of M2, M3 and
  M4 wire, 50 ps of wire delay at TT to ``staging[141]``.
* ``ir``: VDD drop 2.66% (18.6 mV, limit 2.5%) at ``clkbuf_sram_16``,
  (54.594, 60.21), the west end of a row stub in the 6 um channel between
  retry SRAMs 2 and 3 of ``u_link.u_ds_retry``, which one strap feeds from
  its east end (12.7 mV there). Four SRAM clock buffers stand in that
  stub. Two of them, ``clkbuf_sram_16`` and ``_18``, draw 35.5 uW each
  against 21.2 uW for the other two: their internal power is 23.1 uW
  against 8.8 uW, since their input net, ``clknet_2_1__leaf_link_clk_regs``,
  runs about 200 um on M5 and M6 from its driver at (74.0, 23.0) to five
  link leaf buffers and four retry SRAM clock buffers, with a slew of 262
  ps at their inputs at TT. VSS read 1.93% (13.5 mV) at ``clkbuf_sram_36``.
* ``rebuilt``: the six timing models differ from the committed ones,
  which are release 1.3's; the abstract LEF is equal. Expected of a new
  layout until its views are committed.

R19's views were committed at fdd5c2b, so that a second run could pass
``rebuilt``; with the other failures they were taken back out (8c9d3a3),
and ``views/`` holds release 1.3's.

Own checks
----------

``clock-check`` failed on the same registers: 424.7 ps from the
``clk_fl`` port to ``u_ds_fabric.u_ds_msg_queue.staging[141]`` at SS in
``func`` and ``capture`` (limit 420); skew 59.9 ps in ``clk_lk`` at SS,
66.2 ps in ``clk_fl`` and 74.4 ps in ``clk_lk`` at FF (limit 80).
``vt-share`` (SLVT 4.6%), ``occ-sim``, ``xcheck``, ``scan-en-check``
(latest fall 838.0 ps at SS), ``model-check`` (SS and FF within 5 ps),
``scan-sim`` (16 chains, 11,962 flops) and ``capture-sim`` passed.

Figures
-------

==========================  ==================================================
Figure                      R19 (sign-off's figures)
==========================  ==================================================
synthesized cells           51,816
placed cells                71,984 without fill and taps
setup (worst)               +13.8 ps, func and capture SS
hold (worst)                +5.5 ps, func and capture FF; +5.6 ps in shift
power (func, TT)            93.82 mW, 42.15 mW of it in the SRAMs
cell area                   10,715 um2
routed wire                 632.6 mm, 810,190 vias
==========================  ==================================================

These are estimates where they include the SRAM macros (typical views
only; *Barasat-FLC specification*, section "Sign-off figures").
