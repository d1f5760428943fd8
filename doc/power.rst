Barasat-FLC power and IR drop
=============================

Barasat-FLC draws about 92 mW in ``func`` at TT (0.7 V, 25 C), of which
42 mW are the 22 SRAMs: the sign-off limits load each 1R1W macro with
2.0 mW and each single-port macro with 1.5 mW at full rate, because their
Liberty views carry no power. The logic, clock trees included, takes the
other 50 mW. Supply comes from bumps on a 40 um grid for each rail, which
feed the M9 straps under their 16 um pads (*Barasat-FLC specification*,
section "Floorplan"). The figures below are those of release 1.3, run
R17 (``runs/r17_release.rst``). They come from ``make power-modes`` on
its database (see "Reproducing the figures"), which also writes them to
``views/power_modes.txt``. Every power and drop figure on this page is
an estimate, since the SRAMs enter at a fixed load and their views are
typical only (*Barasat-FLC specification*, section "Sign-off figures").

Power by mode
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Figure
     - Logic (mW)
     - SRAMs (mW)
     - Total (mW)
     - Source
   * - func
     - TT
     - workload average
     - 50.25
     - 42.15
     - 92.40
     - sign-off's ``power`` check of R17
   * - shift
     - TT
     - average while shifting
     - 17.57
     - 4.20
     - 21.77
     - ``make power-modes`` on R17
   * - shift
     - SS
     - average while shifting
     - 15.13
     - 4.20
     - 19.33
     - ``make power-modes`` on R17
   * - capture
     - TT
     - one 1 ns pulse
     - 158.85
     - 42.00
     - 200.85
     - ``make power-modes`` on R17
   * - capture
     - TT
     - average over a load and capture
     -
     -
     - 21.80
     - ``make power-modes`` on R17

For the switch's sixteen copies this gives 1.48 W in ``func``,
0.35 W in ``shift``, and 3.21 W for the length of a
pulse if all copies capture together.

The ``func`` figure is sign-off's own. Its activity comes from the bench
run ``test=workload`` on the final netlist at TT with sign-off's
parasitics, over the whole 4,853.5 ns of the run, and glitches are not
counted. It is read from sign-off's report and not computed again.

In ``shift`` every flop's output is taken to change with probability one
half at each ``scan_clk`` edge (10 ns), as random scan data does, and the
16 ``scan_in`` pins toggle at the same rate. The functional logic behind
the flops then toggles too, and its activity is what OpenSTA propagates
from the flop outputs. Every pin of a clock network is set to its clock's
rate: ``scan_clk`` reaches the 11,962 scan flops and the SRAMs, and
``clk_fl`` and ``clk_lk`` run at 1 GHz only up to the six controller flops
of each domain. The functional data inputs are held. Each SRAM draws its
full-rate load scaled by 100 MHz over 1 GHz, and its read data toggles like
flop data.

In ``capture`` the same rule applies at the pulses' rate: the flops of
``clk_fl`` and ``clk_lk`` change with probability one half at each 1 ns
pulse, and the SRAMs draw their full-rate load. Every clock branch is
counted as pulsing, gated branches included, so the per-pulse figure is an
upper bound. The clock trees take 28.12 mW of it, against
18.56 mW in ``func`` with the workload's clock gating.

Capture window
--------------

A pattern is loaded in as many ``scan_clk`` cycles as the longest chain
has flops, which is 796 in R17 (each of the ten ``clk_fl`` chains). One
more ``scan_clk`` cycle holds the launch and capture pulses, and the block
only leaks for the rest of it. Over that window of 797 cycles (7,970 ns)
the energy is 173.7 nJ, which averages to 21.80 mW. The two
pulses add 0.40 nJ of it, so the tester's average is the shift
figure, while the supply sees 201 mW for the 2 ns of the pulses.

Static IR drop
--------------

The drop is the worst node of each rail at TT, with the power of the mode
spread over the instances as above. Sign-off's ``ir`` check judges
``func`` only, so the ``shift`` and ``capture`` rows have no sign-off
figure beside them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Rail
     - Power (mW)
     - Drop (mV)
     - Drop (% of 0.7 V)
     - Sign-off
   * - func
     - VDD
     - 92.40
     - 14.20
     - 2.03
     - 2.04% (14.3 mV)
   * - func
     - VSS
     - 92.40
     - 12.20
     - 1.74
     - 1.82% (12.7 mV)
   * - shift
     - VDD
     - 21.77
     - 6.70
     - 0.96
     -
   * - shift
     - VSS
     - 21.77
     - 6.49
     - 0.93
     -
   * - capture, one pulse
     - VDD
     - 200.86
     - 49.30
     - 7.04
     -
   * - capture, one pulse
     - VSS
     - 200.86
     - 58.80
     - 8.40
     -

All rows are run R17, and the sign-off column is sign-off's ``ir`` check
of R17.

The sign-off limit of 2.5% per rail applies to ``func`` and is met there,
and ``shift`` stays well below it. The capture figure is the static drop
that a sustained 1 GHz burst at the per-pulse power would give. Two pulses
last 2 ns, so the grid's capacitance and the package carry much of that
current. No dynamic analysis has been run, and the capture row is given as
a bound for the switch's own supply budget, not as a measured drop.

Each rail is fed at the 144 VDD and 84 VSS points of the sign-off bump
table, as sign-off's ``ir`` check feeds it: every point becomes a 1.6 um
square pin on the M9 strap below it, and the net's own full-height M9 pins
are turned into plain strap wires first, so that they do not feed the
straps end to end. In ``func`` the instance power is sign-off's own table
of R17 with the SRAM loads added, so the two analyses differ only in the
grid's resistance. M8 and M9 take the values of the flow's final stage
(8.4 and 8.9 mohm per um, which are 0.336 and 0.356 ohm per square), while
sign-off uses the kit's 0.401 ohm per square on both. That explains why
the drop here is 0.01 and 0.08 points below sign-off's.

Note that the grid sessions read no Liberty, as sign-off's do not either.
On R05, ``analyze_power_grid`` gave 2.99% on VDD in ``func`` for the same
instance power when the views and constraints were loaded, and 48% when
the views were loaded without constraints, a drop that did not scale with
the power. The power of ``shift`` and ``capture`` is therefore computed in
a session of its own, written as an instance table, and read by the grid
session.

Reproducing the figures
-----------------------

``make power-modes`` runs on the project's own build by default: the
flow's final database and parasitics of ``STAGE`` (``6_eco`` unless
``STAGE=final`` is given), sign-off's output under
``build/signoff/barasat_flc`` and the checkout's constraints. Another run is
given with ``POWER_RESULTS`` (the flow's results folder), ``POWER_SPEF``
(a ``%s`` stands for the corner), ``POWER_SIGNOFF_DIR`` and ``POWER_RUN``.
``POWER_SDC_COMMIT`` takes the constraints of an earlier commit for a run
built before they last changed.

The figures above were made in a clean clone at commit 15524ce whose
``build/`` is R17's build, holding R17's database and sign-off output,
with::

    make power-modes POWER_RUN=R17

which takes the defaults (``6_eco.odb``, ``6_eco.spef`` and sign-off's
output under ``build/signoff/barasat_flc``), since R17 was signed off on
its ECO stage. That extraction is the flow's own, and it serves both
corners, as the kit has one set of rules. The load length is the
target's default of 796 cycles, the longest chain. The case failed as it
must, and the target passed (3 min). ``make power-modes-update`` copies
the table into the committed power table of the hand-off views; here the
table was copied by hand from the same run, which is what that target
does.

The target fails when a file is missing, a session does not finish, a
constraint names an object that the database lacks, a report or a line of
an instance table cannot be read, or the solver's power differs from the
table's by more than 1%. Its case, ``make power-modes-case``, gives it a
sign-off report whose power item names no run, and the target runs it
first.

Open points
-----------

* Glitch power is not counted in any mode.
* The drop is not computed at SS, since sign-off judges it at TT. The
  ``shift`` power at SS is lower than at TT because of the 0.63 V supply.
* The SRAM loads are the sign-off limits' estimates, scaled by clock rate
  in ``shift``. Their current enters the grid at the macros' own pins.
