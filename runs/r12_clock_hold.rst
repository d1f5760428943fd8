R12: clock trees and hold repair at their cause
================================================

R12 rebuilds the clock tree and global route stages with the changes that
R11's misses called for, on R08's placement, and routes the result. The
tree was first tried five times at the clock tree and global route stages
on R08's placement (below); then ``make signoff`` ran from an empty build
at 64fcca3 (`The run from an empty build`_) and reached a routed design
whose own clock check passes, and whose sign-off fails on one item, taps
(`Sign-off and own checks of the routed design`_).

Commands
--------

Synthesis, floorplan and placement ran in a new clone at 32c44d5 with an
empty build folder, ``make place NUM_CORES=14`` (16 min). Their inputs are
R08's, and ``3_place.odb`` came out equal to R08's to the byte, so the
thread count does not change them. The clock tree changes were then tried
on that placement in a scratch copy of the checkout (tries 1 to 5 below),
and ``make final NUM_CORES=14`` ran in the clone at 4dec509 from the clock
tree stage on, every stage on 14 threads.

What changed in the flow
------------------------

* Clock port buffers before the tree (``flow/cts_pre.tcl``): a BUFx12f
  beside each fast controller's clock gate drives the gate and the six
  controller flops, so the tree builder and the balancing see it. The
  ECO no longer adds it.
* Wide tree nets split (``flow/cts_balance.tcl``): a buffer below the two
  top levels of a tree whose three or more non-flop loads span over 80 um
  has its loads grouped within 45 um, each group but the nearest on a copy
  of the buffer that stands beside it. It runs before the balancing
  rounds and again after them, since a round that takes a delay buffer out
  moves its loads to the net above.
* Shared delay chains (``flow/clock_branches.tcl``): a delay buffer of the
  tree builder whose every branch is late by a buffer step or more is taken
  out. Before, only a buffer that served one branch could go, so a whole
  subtree held back by the builder's chain stayed late.
* Far flops: a flop over 30 um from its leaf buffer moves to a nearer leaf
  of its branch, as one with a slow edge did before.
* Balancing on the global route (``flow/grt_post.tcl``): two rounds on
  global-route parasitics before repair, each followed by an incremental
  global route of the nets it changed. A branch the router sent on a detour
  cannot come earlier, so the others are drawn to within 30 ps of the
  latest, but no later than 385 ps from the port at SS.
* Hold repair in every sign-off mode (``flow/mode_hold.tcl``): after the
  clock tree stage and after global routing, one session per mode
  (``shift``, ``func``, ``capture``) reads that mode's sign-off constraints
  and the clock gate views without the ``when`` condition (review finding
  R22), repairs hold at SS and FF, legalizes only the new cells and, on the
  global route, routes their nets. The result replaces the stage's
  database. The ECO stage runs the same script on the routed parasitics
  and routes only the nets of cells it changed, or copies the routed
  design when it changed none.
* Scan order by hold skew (``flow/scan_order.tcl`` of 47fae96, R09).

Hold margins
------------

The global route stage repairs to 10 ps on every endpoint and to 14 ps on
SRAM pins. The margins come from R08's own correlation: the worst 5,000
to 10,000 endpoints of each mode, timed on R08's global route
(``5_1_grt.odb``, ``estimate_parasitics -global_routing``) and on its
routed design (``6_final.spef``), with the gate views and each mode's
sign-off constraints (``runs/scripts/hold_ends.tcl`` and
``hold_compare.py``, run by hand):

=============  ==========  ===========  =========  ==========================
Mode           Endpoints   Median       1% worst   Worst (GRT slack at it)
=============  ==========  ===========  =========  ==========================
shift          4,094       -0.5 ps      -5.9 ps    -11.8 ps (11.0 ps)
func           9,220       -0.5 ps      -6.0 ps    -14.0 ps (20.5 ps)
capture        9,239       -0.5 ps      -6.0 ps    -14.0 ps (20.5 ps)
=============  ==========  ===========  =========  ==========================

The figures are routed minus global-route slack. By pin kind the 1% worst
were 3.5 to 3.7 ps on scan inputs, 4.7 to 5.3 ps on data inputs and 7.8
to 9.1 ps on SRAM pins, whose worst was 13.1 ps. The only endpoint that a
10 ps margin would have left negative on the routed design is an SRAM
write data pin (``u_ds_retry.u_ram_6``, 11.0 ps on the global route,
-0.8 ps routed). On R08's global route 136 SRAM pins were under 12 ps and
264 under 14 ps.

Clock tree tries
----------------

Each try ran the clock tree stage on the same placement and then a global
route with the balancing of ``grt_post.tcl``, from which each branch's
arrivals were read (``runs/scripts/grt_tree.tcl``, run by hand, 6 to
14 threads). Figures are the latest arrival from the ``clk_fl`` port at SS,
as the balancing reads them, over every ``fabric_clk`` flop.

=====  ===========================  ==============  ===================
Try    Change                       Tree stage      Global route
=====  ===========================  ==============  ===================
1      port buffer, split of every  326.6-381.0     not routed
       wide net, copies at groups   10,134 hold
                                    buffers
2      split of balancing buffers   320.7-351.7     338.1-418.1 after
       only, shared late chains     7,980 hold      two rounds
       taken out, hoists within     buffers
       40 um
3      split below the top two      310.7-351.7     316.7-390.1 after
       levels, scan order of R09    7,773 hold      two rounds
                                    buffers
4      split again after the        325.6-361.1     330.2-514.6 before
       rounds, 30 ps window         5,308 hold      balancing
                                    buffers
5      copies beside the driver,    320.7-350.2     340.2-434.1 after
       385 ps cap                   5,808 hold      two rounds (one flop
                                    buffers         at 434.1, the rest
                                                    under 389)
=====  ===========================  ==============  ===================

What each try showed:

1. Splitting the two top levels of the trees hung the copies on the root
   net, which then spanned 227 um, and a delay chain of the tree builder
   (``delaybuf_28`` to ``_32``) held seven clock gates 45 to 50 ps late,
   which no single branch's buffer could take out.
2. With the chain taken out, the placement estimate spread 31 ps, but on
   the global route the ``fabric_clk_regs`` subtree under
   ``clkbuf_4_2_0`` (nine leaves over 91 um) came 45 to 55 ps late.
3. With that net split, its copies widened the net above
   (``clkbuf_2_0_0``, six loads over 106 um), whose leaves then came late.
4. Splitting again after the rounds, with copies at their groups, made
   ``clkbuf_1_0_0_fabric_clk_regs`` drive seven loads over 188 um, and its
   flops came up to 150 ps late on the global route. The 30 ps window then
   drew the whole tree up to them (977 delay buffers), and the run was
   stopped.
5. With the copies beside their driver the nets above keep their span. One
   flop (``u_ds_msg_queue.read_pointer[1]``) hung 71 um from its leaf
   buffer, read a sharp enough edge on the estimate, and came 63 ps after
   its leaf's other flops; the far-flop rule now also takes distance.

The global router sends a few clock nets on detours in each run (probe of
R09's global route below), so the tree stage cannot foresee every late
branch, which is why the global route stage balances again on its own
routes.

Scan order
----------

R09's scan order by hold skew was reverted after its global route read
worse before repair (-173.1 ps setup, -121.8 ps hold against R08's
-124.8 and -58.4). A probe on R08's placement, each change alone, with
the flow's own global route step at 4 threads, found why:

=============================  =======  =======  ===========  ============
Global route, before repair    R08      R09      Port buffer  Reorder
                                                 only         only
=============================  =======  =======  ===========  ============
wire (mm)                      694.5    700.6    704.7        694.0
worst setup (ps)               -124.8   -173.1   -290.2       -148.3
worst hold (ps)                -58.4    -121.8   -82.9        -75.3
hold endpoints under 10 ps     2,194    2,339    2,236        865
hold buffers at the tree       7,398    5,506    7,377        5,523
hold* cells after global       12,401   --       --           8,282
route repair
=============================  =======  =======  ===========  ============

In R09's global route four trunk nets of the fabric tree
(``clknet_0_fabric_clk``, ``clknet_1_0_0_fabric_clk``,
``delaynet_16_clk_fl``, ``clknet_4_3_0_fabric_clk_regs``) came out 80 to
115 um longer than in R08's, and about 2,500 flops clocked 40 to 99 ps
later at FF. Timed with the other run's clock parasitics, R08's netlist
read -125.4 ps of hold under R09's clock wires and R09's read -57.1 ps
under R08's: the hold followed the clock wires, not the scan order. The
worst setup of each run before repair was a data net on a detour, which
``repair_design`` fixes first (R08 -10.7 ps, reorder alone -9.7 ps after
it). Alone, the reorder finished the global route repair at +30.1 ps
setup and +0.76 ps hold with no pin left (R08: +30.3 and -0.75 ps, 30
pins left), with 906 hold buffers at global route and 8,282 ``hold*``
cells in all against R08's 12,401. The order of 47fae96 is back in the
flow unchanged. Whether the port buffer itself costs setup at global route
could not be told from two runs each against the router's run-to-run
detours.

The run
-------

``make final NUM_CORES=14`` at 2045f83 ran the clock tree stage, its hold
sessions and the global route stage. Two starts stopped in the global route
stage's repair with ``[ERROR EST-0104] inconsistent parasitics state``
after the balancing rounds: the tree's edits leave the estimator's record
of changed nets set, and a global-route estimate does not clear it. A
placement estimate before the global-route one does (tried by hand on the
same tree: ``repair_design`` stopped without it and ran with it), and the
third start went through. The stage figures repeated to the digit in all
three starts.

==========================  ==========  =========================================
Stage (14 threads)          Time        Result
==========================  ==========  =========================================
synthesis                   3 min       equal to R08's
floorplan                   2 min       equal to R08's
placement                   13 min      ``3_place.odb`` equal to R08's
clock trees                 10 min      14 flops far or slow, 6 moved; 7 wide
                                        nets split with 12 copies, then 3 with
                                        4; fabric flops 320.7 to 343.4 ps from
                                        the port (placement estimate), link
                                        263.9 to 281.4, register 315.3 to
                                        320.4; before repair setup -16.1 ps,
                                        hold -49.2 ps (3,567 endpoints); after
                                        repair +44.7 and +6.8 ps, 5,788 hold
                                        buffers (R08: 7,398)
hold sessions (tree)        6 min       shift -14.5 to 0.0 ps (136 buffers);
                                        func +5.2, capture +0.8 ps, nothing
                                        to repair
global route                30 min      balancing rounds put in 121 and 18
                                        delay buffers and took 36 out; fabric
                                        flops 342.0 to 381.4 ps, link 258.0 to
                                        293.3, register 326.1 to 333.6 (R08:
                                        fabric 323.3 to 421.8); before repair
                                        setup -205.5 ps, hold -20.3 ps; after
                                        repair +30.8 and +10.0 ps (629 hold
                                        endpoints, 803 buffers)
hold sessions (route)       7 min       shift -18.5 to +9.7 ps after routing
                                        (549 buffers, 761 cells with the SRAM
                                        pins' margin); func +10.0 ps (4
                                        cells); capture -0.5 to +10.0 ps (35)
==========================  ==========  =========================================

The global route database holds 66,047 cells without fill and taps,
9,432 of them ``hold*`` (1,587 driving a scan input) and 2,722 clock tree
cells; R08's held 68,780 cells and 12,401 ``hold*`` cells (3,305 on scan
inputs), and R11's ECO added 792 more.

``make clock-check`` on the global route database, with global-route
parasitics (``CLOCK_ESTIMATE=global_routing``, func and capture alike):

================================  =========  =========  =========  =========
Global route                      R12 SS     R12 FF     R08 SS     R08 FF
================================  =========  =========  =========  =========
``clk_fl`` skew                   56.3 ps    47.7 ps    106.6 ps   92.6 ps
``clk_fl`` from the port          412.1 ps   269.1 ps   455.8 ps   302.6 ps
``clk_fl`` from the controller    323.1 ps   221.0 ps   --         --
``clk_lk`` skew                   38.7 ps    42.4 ps    --         --
``clk_lk`` from the port          317.6 ps   217.5 ps   --         --
================================  =========  =========  =========  =========

R08's routed design read 96.1 ps of skew and 411.1 ps from the port at SS,
10.5 and 44.7 ps under its own global route, so the global route's clock
figures are pessimistic here and R12's 56.3 and 412.1 ps leave margin
against 80 and 420. Whether the routed design keeps it is the open
question of this run.

Detailed routing started at 09:51 UTC on 14 threads, with nothing else
running beside it: pin access took 4 min 44 s, and the first pass ended
after 36 min 47 s with 22,804 violations at a peak of 26.7 GB (R11's full
route: 23,212 after its first pass of 35 min, 2 h 40 min in all). It was
stopped there, so R12 has no routed design, sign-off or own checks, and
its route time is not measured. Going by R11's passes, the route alone
would take about 2 h 40 min, which puts the whole ``make signoff`` from
an empty build at about five hours on this machine: about 1 h 15 min to
the end of global routing, 2 h 40 min of detailed routing, and about
1 h 10 min for fill, the ECO's sessions, picture, views, sign-off and the
own checks.

``runs/r12_global_route.png`` is the global route database (cells, grid
and SRAMs; it has no wires yet).

The run from an empty build
---------------------------

``make signoff NUM_CORES=14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran
in a new clone at 64fcca3 beside the locked limits, with ``build/`` linked
to a new empty folder under /var/cache, started at 11:31 UTC, every stage
on 14 threads and nothing else running beside the detailed route. The
stages repeated the earlier R12 starts exactly: ``3_place.odb``,
``4_cts.odb`` and ``5_1_grt.odb`` came out equal to theirs to the byte.

==============================  ===========  ==================================
Stage (14 threads)              Time         Result
==============================  ===========  ==================================
synthesis                       3 min 56 s   as before
floorplan                       2 min 46 s   as before
placement                       10 min 11 s  ``3_place.odb`` as before
clock trees                     11 min 10 s  ``4_cts.odb`` as before (after its
                                             hold sessions)
hold sessions (tree)            4 min 51 s   shift -14.5 to 0.0 ps (136
                                             buffers)
global route                    31 min 45 s  ``5_1_grt.odb`` as before
hold sessions (route)           7 min 52 s   as before
detailed route                  2 h 33 min   0 violations; passes of 32 min
                                             35 s (22,804 violations), 47 min
                                             36 s (3,136), 33 min 50 s
                                             (2,257), 17 min 51 s (71), 4 min
                                             32 s (10), 24 s (10), 9 min 57 s
                                             (0), after 4 min 47 s of pin
                                             access;
                                             peak 30,830,472 kB (the flow's
                                             log), 32.9 GB used on the machine
fill, final report, GDS         6 min 27 s   0 antenna violations
ECO hold sessions               6 min 28 s   routed design before repair:
                                             shift setup +574.8 ps, hold
                                             +4.0 ps; func +17.2 and +9.9 ps;
                                             capture +17.2 and +9.6 ps; shift
                                             repaired to its 10 ps margin
                                             with 125 buffers, func and
                                             capture nothing (8 ps margin)
ECO route, round 1              69 min       250 nets; passes of 27 min 48 s
                                             (848 violations) and 30 min 29 s
                                             (723), then stopped with
                                             DRT-1231 on two pins of nets it
                                             had not been given
ECO route, round 2              2 min        stopped by hand at 16:41 UTC
==============================  ===========  ==================================

The routed design met hold in every mode on the flow's own view (the ECO
sessions read sign-off's constraints, the gate views and the routed
parasitics at SS and FF), so no ECO route was needed for hold itself; the
shift margin of 10 ps made the ECO put in 125 buffers, and routing their
250 nets on the routed design took as long as the detailed route's
passes, since each pass of the router works over the whole die. Round 1
then stopped with ``[ERROR DRT-1231] Pin
u_link.u_ds_link_tx.skid_data\[168\]$_DFFE_PP_/SI does not have access
point`` and the same on ``u_link.u_ds_link_tx.hold\[521\]$_DFFE_PP_/SE``,
after the ECO script's own search for such pins before routing had found
none (``FLW-0956 ... 0``). A second round would have cost another hour,
which left no time for sign-off in the session, so the run was stopped
there (``make signoff`` exited on the termination) and the routed design,
``6_final``, was signed off instead: the configuration's ``-D
stage=final`` and the checks' ``STAGE=final`` take it in place of
``6_eco``, with nothing else changed.

Sign-off and own checks of the routed design
--------------------------------------------

R12's views were built from ``6_final`` with ``make -j6 views
STAGE=final`` (9 min) and committed (2e37c3d), and the clone taken to
that commit, which changes no flow input. Then, on the same build:
``signoff run signoff/barasat_flc.toml -D stage=final -j 8 --record``
(36 min; ``runs/r12_signoff.txt`` is its output in full) and the own
checks with ``STAGE=final``, two to four threads each, beside it.

The sign-off command read ``SIGNOFF FAIL barasat_flc (not signed off): 28
passed; failed: placement``. Its one failed item::

    fail taps: 37.368 um (at most 30), from u_link.u_us_link_rx.beat[69]$_DFF_P_ at (140.67, 2.43) to a tap; 72 cells are too far

Two taps of the bottom row, ``TAP_TAPCELL_ROW_0_4348`` and ``_4349``,
stood at y = 2.97 and 4.86 um in ``6_final`` instead of 2.16 um. Their
status, read in each stage's database: LOCKED in ``3_place.odb`` and
``4_1_cts.odb``, PLACED in ``4_cts.odb`` (after the tree's hold
sessions), moved in ``5_1_grt.odb``. ``flow/mode_hold.tcl`` locked the
unchanged PLACED cells around its legalization and then set every LOCKED
cell that is not a macro to PLACED, taps and edge cells included, and the
global route stage's ``detailed_placement`` moved two of them. The script
now sets back only the cells it locked (b8caedd); run again by hand on
R12's ``4_1_cts.odb`` in ``shift``, it put in the same 136 buffers and
left all 5,479 taps LOCKED where they were. R08 and R11, built before the
hold sessions existed, passed this item.

Against R11 (release 1.0, sign-off figures of ``runs/r11_signoff.txt``):

==================================  ==================  ==================
Figure                              R11                 R12 (``6_final``)
==================================  ==================  ==================
worst setup                         +17.6 ps            +17.2 ps
worst hold                          +6.0 ps (FF)        +3.2 ps (shift FF)
hold, func and capture at FF        +6.0 ps             +4.4 ps
hold at SS                          +14.7 ps            +8.8 ps
``clk_fl`` skew SS / FF             96.9 / 82.3 ps      49.7 / 42.6 ps
``clk_fl`` from the port, SS        425.1 ps            386.2 ps
``clk_fl`` from the controller, SS  315.7 ps            304.2 ps
``clk_lk`` skew SS / FF             36.3 / 38.5 ps      43.4 / 32.6 ps
``clk_lk`` from the port, SS        341.0 ps            296.9 ps
clock slew (sign-off)               57.5 ps             36.8 ps
placed cells (sign-off)             69,588              66,025
``hold*`` cells                     13,193              9,432
cell area (sign-off)                10,238 um2          10,017 um2
power (func, TT)                    84.95 mW            85.79 mW
static drop VDD / VSS               2.14 / 1.84%        2.06 / 1.79%
routed wire                         572.2 mm            576.8 mm
sign-off verdict                    PASS (29)           FAIL (28, taps)
own clock check                     FAIL                PASS
==================================  ==================  ==================

The clock figures are ``make clock-check`` on sign-off's SS and FF
parasitics, in ``func`` and ``capture`` alike; R11's ``hold*`` count is
R08's 12,401 and the ECO's 792. The global route's clock check
(56.3 ps skew, 412.1 ps from the port at SS) was 6.6 and 25.9 ps
pessimistic against the routed design, as R08's had been.

Own checks, all on ``6_final`` or its netlist: ``clock-check`` PASS (table
above; pulse widths 473.6 ps low at worst), ``occ-sim`` PASS (36 runs),
``scan-sim`` PASS (16 chains, 11,905 flops), ``capture-sim`` PASS (2 of 2
pulses; 11,169 bits compared in ``clk_fl`` and 11,905 in ``clk_lk``, no
mismatch, 591 s), ``xcheck`` PASS (synthesized netlist), ``vt-share``
PASS (SLVT 3.7%; utilization 54.54% at floorplan, 55.20% placed, 59.88%
routed), ``scan-en-check`` PASS (467.8 ps at worst against 1,750),
``model-check`` PASS (setup and hold within 4.5 ps, clock-to-output
within 0.2 ps, SS and FF, underated). The first start of ``model-check``
was made without ``STAGE=final``, so its prerequisites named ``6_eco``
and make started the ECO stage again; it was stopped after two hold
sessions (the same figures and buffers as before, their logs overwritten)
and run again with ``STAGE=final``.

Hold of the flow against sign-off on the routed design: the ECO's
``shift`` session read +4.0 ps before repair, sign-off +3.2 ps (shift,
FF). The ``func`` and ``capture`` sessions read +9.9 and +9.6 ps on the
netlist that the ``shift`` session had changed, with the parasitics of the
design before it (the new buffers' nets had none: STA-1651 warnings), so
they do not compare; sign-off read +4.4 ps at FF.

The ECO stage again, at baa368d, which leaves a mode whose worst hold on
the routed parasitics is at or above 2 ps unrepaired (``make eco
NUM_CORES=14`` on the same build, 17:28 to 17:38 UTC): ``shift`` read
setup +574.8 ps and hold +4.0 ps, ``func`` and ``capture`` +17.2 and
+4.4 ps; nothing was repaired, and ``6_eco.odb``, ``.gds``, ``.v``,
``.spef`` and ``.sdc`` came out equal to ``6_final``'s to the byte. The
flow's figures on the routed design against sign-off's:

==========  ===============  ===============  ===============
Mode        Flow hold        Sign-off hold    Flow - sign-off
==========  ===============  ===============  ===============
shift       +4.0 ps          +3.2 ps (FF)     +0.8 ps
func        +4.4 ps          +4.4 ps (FF)     0.0 ps
capture     +4.4 ps          +4.4 ps (FF)     0.0 ps
==========  ===============  ===============  ===============

Setup read +17.2 ps in both. The logs of the first ECO sessions and route
were kept outside the build before this (the first ``model-check`` start
had already rewritten those of ``shift`` and ``func`` with the same
figures).

``runs/layout.png`` is ``6_final.gds`` (``make picture``).
``views/power_modes.txt`` and ``doc/scan_chain_map.txt`` were remade on
R12 (``make power-modes-update POWER_RUN=R12 STAGE=final``, ``make
chain-map STAGE=final``). ``signoff run --release`` was not run, since the
sign-off does not pass.

Not done
--------

* A run with the taps kept locked (b8caedd): the clock tree stage on.
* ``make signoff`` from an empty build in one session: the ECO stage's
  route stopped on DRT-1231 after 69 min. Since baa368d the ECO repairs
  only a mode under 2 ps, which R12's routed design is not, but a whole
  run with it has not been made; an ECO that repairs still routes over
  the whole die.
* ``signoff run --release`` and release 1.1.
* The port buffer's own cost to setup at global route (see the scan order
  probe) was not measured apart from the router's run-to-run detours.
