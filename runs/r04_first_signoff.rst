R04: first routed design and first full sign-off
================================================

Database: variant cts4 of R03 (flow of commit 5d08b9f), routed and copied
into the base variant as ``6_final.odb`` and ``6_final.gds``. The global
route ran with ``SKIP_INCREMENTAL_REPAIR=1`` on the command line, so no
timing repair ran after the clock-tree stage; detailed route took 92
minutes on 14 threads (29,000, 4,756, 3,603, 5, 4 and 0 violations after
iterations 0 to 5, 31 GB peak). Sign-off: ``signoff run
signoff/barasat_flc.toml`` (signoff 1.6d) at commit 85ee9e0, whose RTL,
constraints and sign-off configuration equal those the database was built
with; 19 minutes.

Verdict
-------

``SIGNOFF FAIL``: 22 checks passed; crossings, slack, clocks, electrical,
constrained and record failed; rtl open (its pending row); frozen,
antenna, rebuilt, levels and faults not applicable. The tool's own lines,
with items over 400 characters cut at ``[...]``:

.. literalinclude:: r04_signoff.txt
   :language: none

Every failing class, its cause and what the next run does about it
-------------------------------------------------------------------

``crossings``, capture
   Eight chain-end flops reach ``scan_out`` from the capture clocks, and
   the ``other`` entry that named the chain ends of an earlier stitch
   matched none of them. Cause: ``scan_out`` was gated by ``scan_mode``
   alone. Fix (commit 8fb51ca): ``scan_out`` is gated by ``scan_mode`` and
   ``scan_en``, so it is constant in capture; the entry and the capture
   false path to ``scan_out`` are gone, and the bench checks ``scan_out``
   low in capture.

``slack``, setup at SS (func, capture): -128.7 ps, 400 endpoints, TNS -12.48 ns
   The worst path starts at a CRC-68 first-stage flop, an SDFHx1 that
   drives 36 fF in 224 ps, followed by nine XOR levels. No timing repair
   ran after the tree. Fix (commit 3c3b60f): repair may size scan flops in
   the SDFH family; the flow of commit 85ee9e0 repairs on global-route
   parasitics in its own hook.

``slack``, hold in func and capture: -32.4 ps (SS), -45.2 ps (TT), -56.6 ps (FF), 921 endpoints at FF
   The worst is the scan link into ``u_ds_msg_queue.row0[208]/SI``; most
   are SRAM write inputs and scan links. No hold repair ran after the tree.
   Fix: the global-route hook of commit 85ee9e0 (hold repair and buffers
   at the pins it leaves).

``slack``, hold in shift: -313 ps (SS), -202 ps (FF), 1,171 endpoints at FF; output hold on ``reg_rdata``: -129 ps (SS)
   In shift every flop runs on ``scan_clk``. The register tree was 183 ps
   deep against about 360 ps for the fabric and link trees, so register
   data into fabric registers (``u_reg_bridge_fl.held_write_data`` to
   ``bank_write_data``) and the register ports, timed against
   ``scan_clk``'s mean arrival, saw the difference as skew. Fix (commit
   3c3b60f): a delay chain at the register tree's root brings its mean to
   the fast trees' (330 against 357 ps in trial cts9).

``electrical``: 486 slew misses at SS (worst 699 ps against 320 ps), 2 capacitance misses (24.4 fF against 23.0 fF)
   Long nets from placement buffers that no repair saw on routed
   parasitics. Fix: ``repair_design`` on global-route parasitics in the
   hook of commit 85ee9e0.

``clocks``, clock slew at TT: 73.1 ps at one flop (``ds_repack.slot_data[1][349]``) against 60 ps
   One leaf pin; not yet addressed.

Clock targets that sign-off does not judge (``make clock-check``, below)
   Skew within ``clk_fl`` 109.7 ps against 80 (one clock gate's branch in
   ``ds_msg_queue``'s staging registers, 256 flops over 138 x 48 um; fix in
   commit 85ee9e0: clock gates split by location before the tree);
   ``clk_fl`` insertion 365.5 ps from the controller against 350 and
   484 ps from the port against 420 in func, 598 ps in capture;
   ``clk_lk`` 544 ps from the port in capture. In capture the clock passes
   the controller's gate and both muxes: 233 ps from the port to the
   controller output on ``clk_fl``, against the plan's 80 to 100 ps.

``constrained``, capture: ``scan_in`` to the first flop of each fabric and link chain unbounded (15 endpoints)
   The capture-mode false path from ``scan_in`` overrode the
   ``set_max_delay`` on ``scan_clk`` crossings. Fix: the false path is
   replaced by ``set_max_delay 5000 -ignore_clock_latency`` (4 ns of
   tester budget plus 1 ns on chip), with hold under the existing
   ``scan_clk`` false hold path.

``record``
   ``runs/signoff.csv`` did not exist yet; the first complete run of
   ``make signoff`` records it.

``rtl`` (open)
   640 of 11,580 registers of ``ds_repack``'s unpacked ``slot_data`` array
   are paired with the wrong RTL bits (unchanged with signoff 1.6d);
   ``equiv`` and ``gatesim`` pass. The row stays in ``signoff/pending``.

Figures that passed
-------------------

Static IR drop 2.11% on VDD and 2.10% on VSS (limit 2.5%); power 84.3 mW
on the bench workload, 42.2 mW of it in the SRAMs; DRC clean on the 69
windows that the deck ran (48,627 markers in the 17 rules that stock
blocks break too, not judged); routing, LVS (pin-to-net tracing, no LVS
deck in the kit), grid, placement, macros, structure, equiv, size,
gatesim, bench, coverage (100% of lines and branches) and mutants (100%)
passed. Outline as measured: die 225.36 x 140.85 um (31,743 um2), core
218.43 x 136.35 um (29,783 um2), 60.4% utilization of the core with the
SRAMs, 67,003 placed cells, 652.6 mm of wire.

Clock check (``make clock-check``, own script, sign-off's SS and FF parasitics)
----------------------------------------------------------------------------------

The check was corrected during this run's review in two ways. It had read
the flow's own extraction instead of sign-off's parasitics, whose files
are named by the kit's corners (SS, FF). And it took a pulse's opening
edge late and its closing edge early, so the path's 5% derate counted
twice: that gave capture pulses of 418 ps high and 374 ps low on
``clk_fl`` at SS. The timer's own pulse-width check, and sign-off's, count
the derate once for both edges of a pulse, since they take the same path;
so does the check now, and it judges the 450 ps minimum in func as well as
in capture, as the SDC sets it in both. Its output on this database:

.. literalinclude:: r04_clock_check.txt
   :language: none
