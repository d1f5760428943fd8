R05: the first complete ``make signoff`` from a clean checkout
=============================================================

Command: ``make signoff NUM_CORES=12 SIGNOFF_CORES=8`` in a fresh clone of
commit 3c3b60f with an empty build folder, started 02:07 UTC. Every stage
from synthesis to GDS ran at that commit. Before the picture, sign-off and
own-check steps began, the clone was brought to commit 6170aa6, whose
changes to those steps were: the capture-mode bound on ``scan_in`` in
place of its false path (``flow/sdc/capture.sdc``), the clock check's
parasitics names and pulse widths, the picture's layers and the sign-off
configuration's ``stage`` variable. Between the two commits nothing that a
flow stage reads changed (``git diff 3c3b60f 6170aa6 -- flow rtl
design.json model`` touches only ``flow/eco.tcl``, the picture script and
``flow/sdc/capture.sdc``, which the stages do not read), so the result is
that of a clean run of 6170aa6. The clone lies outside the project's
usual parent folder, so sign-off's ``lock`` check had no locked copy to
compare and printed N/A; it passes in the working checkout (R04).

What the flow changed since R04 (commits 85ee9e0, 8fb51ca, 3c3b60f)
--------------------------------------------------------------------

* ``scan_out`` gated by ``scan_en`` as well as ``scan_mode`` (RTL freeze
  commit): the capture crossings to ``scan_out`` are gone.
* Clock gates split by location before the tree (64 gates, 136 copies),
  repeaters every 40 um on trunks, clock nets from M5 up.
* The register tree delayed at its root to the fast trees' mean (14 delay
  buffers: 355.7 ps against 363.3 ps, from each tree's own port).
* Scan flops sizable within the SDFH family in every repair.
* Timing repair on global-route parasitics in the global-route hook, with
  a cap on hold iterations and buffers in front of any pin left.

Stages
------

==================  ==========  ================================================
Stage               Time        Result
==================  ==========  ================================================
synthesis           1 min 40 s  56,318 cells
placement           5 min       56.3% at floorplan, 56.6% placed
clock trees         5 min       after repair, placement parasitics: setup
                                +0.6 ps, hold +8.1 ps
global route        21 min      0 overflow, 839.6 mm; before repair setup
                                -456 ps, hold -50 ps; after repair setup
                                -1.9 ps, hold +5.6 ps (1,167 hold buffers)
detailed route      84 min      28,425, 4,775, 3,589, 115, 6, 0 violations;
                                31 GB peak, 12 threads
fill, report, GDS   5 min
sign-off            23 min      FAIL (below)
own checks          15 min      below
==================  ==========  ================================================

Sign-off
--------

``SIGNOFF FAIL``: 23 checks passed; slack, clocks, electrical and record
failed; rtl open. Against R04: crossings and constrained now pass, func
hold passes at every corner (it was -56.6 ps), setup at SS went from
-128.7 to -62.3 ps (155 endpoints), slew misses at SS from 486 to 118 and
capacitance misses from 2 to 0. Shift hold is still missed by up to 219 ps:
the register tree was balanced to the fast trees as each is reached from
its own clock port, but in shift all three run from ``scan_clk``, whose
path to the fabric and link controllers is longer than its path to the
register clock mux. ``record`` failed because ``runs/signoff.csv`` did not
exist yet. The tool's lines:

.. literalinclude:: r05_signoff.txt
   :language: none

Each miss stands in ``signoff/pending`` with its figure and cause. With
those rows committed (72aeaa2), sign-off ran once more on the same
database with ``--record`` (``signoff run signoff/barasat_flc.toml -j 4
--record``, 42 minutes), which wrote ``runs/signoff.csv``; its verdict:

.. code-block:: none

   OPEN  electrical   10 of 19 items passed, 672 s
   OPEN  slack        43 of 54 items passed, 674 s
   OPEN  rtl          4 of 6 items passed, 2099 s
   OPEN  clocks       24 of 27 items passed, 2462 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN barasat_flc (not signed off): 23 passed; open: rtl, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Own checks (``make checks``, run by ``make signoff``)
-----------------------------------------------------

* ``occ-sim``: pass, both controllers, 8 test-mode runs of 40 captures
  each (zeros, ones, six random starts) and 2 functional runs.
* ``xcheck`` (four-state, synthesized netlist): pass, 435 samples in each
  reset case, no control output unknown.
* ``scan-sim`` on ``6_final.v``: pass, 16 chains, 11,597 flops, 2,331 shift
  cycles, no lost or flipped bit.
* ``vt-share``: SLVT 3.3% of cells (limit 25%); utilization 56.29% at
  floorplan, 56.62% placed.
* ``clock-check``: see below.

.. literalinclude:: r05_clock_check.txt
   :language: none
