R08: ``make signoff`` on the closure changes
===========================================

Commands, in a clone of the project beside the locked limits, with an empty
build folder: ``make cts NUM_CORES=8`` at commit 97a752c (started 08:58
UTC), then the flow's global route and its ``finish`` target on the same
clone (``make -C $FLOW_HOME ... grt``, then ``... finish``, 8 threads).
Every stage from synthesis to GDS ran at 97a752c. The clone was then
brought to the commit named under "Sign-off", whose changes since 97a752c
touch no file that a flow stage reads (``git diff 97a752c -- flow rtl
design.json`` is empty; the ``Makefile`` changed in its ``restamp`` rule
only), and ``make signoff`` ran there: it found every stage up to date and
ran the picture, the views, sign-off and the own checks.

The run was started once before, at 509d9f3 (same
flow inputs but for the run records); that attempt was cut off during its
global route, and nothing of it was kept. The placement and clock-tree
figures of the two starts were equal to the last digit.

A first ``make final`` after global route started synthesis again: the
``restamp`` rule had dated the kept results after the sources but before
the SRAM views, which synthesis reads. It was stopped within a minute,
after it had rewritten only the first synthesis step's RTLIL and before
synthesis wrote its netlist; the results were dated in stage order by
hand, and the flow went on from global route. The rule is fixed in
b16e4a0.

What the flow and RTL changed since R05
---------------------------------------

* ``ds_repack``: registered slot staging and body selects, packed
  ``slot_data`` (setup path of R05, review finding R15).
* Clock controllers rebuilt as an ICGx2 and an AO21x2 with a
  synchronized mode select, placed at their clock pins (R14).
* Clock ports drive the controllers directly (CTS buffers on the port
  nets taken out), the trees balanced with the far-flop check on M3 leaf
  nets, and ``scan_clk``'s legs to the three trees balanced for shift
  (R17).
* Two hold cells at each chain head; chains reordered after placement by
  leaf runs; ``scan_en`` bounded to 1,000 ps so that repair builds it as
  a tree (R18).
* Repair margins from the R07 correlation: setup 30 ps, slew and
  capacitance 25%, fan-out 16 in the flow's view (R16).
* Die and core fixed in the flow (225.387 x 140.867 um die).

Stages
------

==================  ==========  ================================================
Stage               Time        Result
==================  ==========  ================================================
synthesis           2 min       49,429 cells, 15,158 um2 with SRAMs
floorplan, place    7 min       54.3% at floorplan
clock trees         7 min       fabric flops 316.9 to 346.6 ps from the port
                                (placement estimate), link 300.7 to 322.1,
                                register 315.3 to 320.4; shift arrivals
                                balanced with 2 delay buffers on the fabric
                                leg of ``scan_clk`` and 7 on the register
                                leg; 22 scan links over 40 um (longest
                                165 um); before repair setup -20.5 ps, hold
                                -60.6 ps; after repair setup +32.0 ps, hold
                                +5.9 ps, 7,398 hold buffers
global route        43 min      0 overflow, 694.5 mm; before repair setup
                                -124.8 ps, hold -58.4 ps (2,209 endpoints);
                                after repair setup +30.3 ps, hold -0.75 ps
                                (30 pins left, 44 buffers in front of them),
                                68,758 cells
detailed route      4 h 11 min  23,222, 3,522, 2,827, 70, 11, 11, 0 violations
                                (8 threads, 28.3 GB peak); 18,875 timing
                                repair buffers in the routed design
fill, report, GDS   5 min       153,354 instances with 79,095 fill cells
picture, views      2 min       ``make -j7 picture views``; the views were
                                committed with ``make views-update``
                                (6e67934) before sign-off ran
sign-off            41 min      FAIL (below); ``-j 8 --record``
own checks          10 min      ``make -k checks`` with 3 jobs (below)
==================  ==========  ================================================

Detailed routing took three times as long as R05's 84 minutes at 12
threads. The routed design carries 18,875 timing repair buffers (the
flow's final report), of which 7,398 were hold buffers put in at the clock
tree and about 3,100 at global route. The flow times hold between the
domains in its func view as a stand-in for shift; how many of the hold
buffers serve those checks was not counted in this run, and it is the
first thing to look at in the next one.

Sign-off
--------

``make -j3 signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``
found every stage up to date, made the picture again, found the views up
to date, and ran ``signoff run signoff/barasat_flc.toml -j 8 --record``,
which wrote ``runs/signoff.csv``. Verdict: ``SIGNOFF FAIL``, 25 checks
passed; gatesim, slack, clocks and electrical failed. Against R05:

* Setup passes at every mode and corner (worst +16.0 ps; R05: -62.3 ps at
  SS), and so do slew and capacitance (R05: 118 slew misses at SS) and
  clock slew at the flops (R05: 73.3 ps at 4 pins). The rows of these
  three classes and of output hold in shift were stale and are removed.
* ``rtl`` passes, 7 of 7 items: with ``slot_data`` packed in
  ``ds_repack`` (review finding R15), sign-off pairs
  every register with its RTL bit, and the tool row is removed. This
  confirms review finding R20: the pairing fault of R05 came from Yosys
  inferring the unpacked array as a memory, not from the command.
* Hold in shift: -31.6 ps at SS (40 endpoints), -23.0 ps at TT (57),
  -19.7 ps at FF (155), against -219, -139 and -101 ps in R05. The worst
  paths are still register-domain held data into the fast domains' bank
  registers.
* Hold at FF in func and capture: -4.9 ps on two and three scan links
  inside ``u_ds_crc68_gen``. The capture-mode miss at the register chain's
  head (R05: -45 ps) is gone with the hold cells there.
* New: ``electrical`` port buffers and the ``clocks`` tree items fail at
  ``clk_fl`` and ``clk_lk``, because the flow takes the tree builder's
  buffers off the port nets (FLW-0964), so that each port drives its
  controller's clock gate and six controller registers directly.
* New: ``gatesim`` fails all 12 runs from the all-ones start, on the
  synthesized and the final netlist (``fl_rx_ready`` high at 5.5 ns while
  the fabric domain is in reset); the 36 runs from three random starts
  pass. R05's controller passed the same runs, so the rebuilt controller
  is the first suspect; the cause is not yet traced.

Each miss stands in ``signoff/pending`` with its figure and cause. The
tool's lines:

.. literalinclude:: r08_signoff.txt
   :language: none

Own checks
----------

``make -k checks`` after sign-off, on ``6_final``:

================  ======  ====================================================
Check             Result  Figures
================  ======  ====================================================
occ-sim           pass    36 runs over both controllers, mode changes included
xcheck            pass    synthesized netlist
scan-sim          pass    16 chains, 11,905 flops, 2,397 shift cycles
vt-share          pass    SLVT 3.3%; 54.54% at floorplan, 55.20% placed
scan-en-check     pass    worst 426.8 ps (u_occ_fl, SS) against 1,750
clock-check       fail    clk_fl skew 96.1 ps at SS and 81.6 ps at FF against
                          80; insertion 411.1 ps from the port and 315.4 ps
                          from the controller (clk_fl, SS), clk_lk 331.7 and
                          241.9 ps with 35.9 ps of skew; pulses 474.6 ps at
                          the least
model-check       fail    fl_tx_data[78] clock-to-output: model 279.6 ps
                          against flat 287.9 ps at FF, 461.6 against 468.1 at
                          SS; every other figure within 5 ps
capture-sim       fail    2 of 2 pulses in the capture run but none in the
                          prediction, in both domains; 3,188 (clk_fl) and
                          1,569 (clk_lk) mismatches
================  ======  ====================================================

The clock-check skew runs from ``u_us_half_crc_gen.beat_data[192]``
(earliest) to ``u_ds_repack.slot_data[1139]`` (latest). The capture
simulation was written on R05's netlist and ran on the rebuilt controllers
here for the first time. The table first gave no pulses in either run;
the log, read again later, shows two capture pulses and none in the
prediction, whose two port edges the rebuilt controller does not pass (it
takes ``scan_mode`` through two flops of that clock). The harness was
corrected afterwards and passes on this netlist (*Barasat-FLC scan test*, section "Results of R08"), and on the ECO result of run R10.

Release run
-----------

``signoff run signoff/barasat_flc.toml --release -j 4 --out
build/signoff/release`` started on the same database three minutes after
sign-off and ended after it. Verdict: ``SIGNOFF FAIL``, 26 checks passed;
gatesim, slack, clocks and electrical failed, the same four as in ``make
signoff``; ``record`` passed against the ``runs/signoff.csv`` that the
first run had written. Release 1.0 is therefore not made. The tool's
lines:

.. literalinclude:: r08_release.txt
   :language: none
