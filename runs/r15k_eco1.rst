R15T and R15K: ECO 1 on release 1.2's routed design
===================================================

ECO 1 makes every event counter stop at ``32'hFFFF_FFFF``. It is made
on release 1.2's routed ``6_eco.odb`` by ``make eco1`` (``eco/eco.mk``).
Both runs here start from run R14's build, kept under ``/var/cache``,
whose flow inputs hash as the committed ones. R15T was the trial on that
database and R15K is ``make eco1`` with the committed patch and scripts,
signed off as ``barasat_flc-eco1``. Neither is run R15, which makes both
levels from an empty build in one ``make signoff``.

.. image:: layout_eco1.png
   :width: 480

The picture is R15K's ``6_eco.gds`` (``make eco1-picture``), metal layers
M2 to M7. At this scale it cannot be told from R14's.

The change
----------

ABC maps each counter as a string of OR gates over the flops' ``QN``
outputs, in which the event register's ``QN`` enters at the start of the
incrementer's carry chain and at three more cells of the bit 0 and bit 1
logic. There is no separate enable net to gate. ``eco/edit.tcl`` therefore
gates the event itself. For each of the ten counters it finds the 32 flops
by name and the event register by walking the flops' fan-in (the one
register named ``*.ev_*``), and adds six ``OR5x1`` and two ``OR4x1`` over
the 32 ``QN`` outputs, a ``NOR2x1`` that is high at all ones, and an
``OR2x2`` that holds the event's ``QN`` high while it is. The four loads
of the event in the counter move to the gate's output, and the scan link
stays on the register. The cells go on fill and decap sites next to what
they read, with every start cell locked, and a site left over is filled
with a one-site filler.

The patched synthesis (``eco1/1_2_yosys.v``, the ECO level's
``files.synth``) restructures each counter's cone (50,073 cells against
release 1.2's 49,429 in the flow's count), so its gates are not copied.
The script takes from it the register names, all 11,917 flops equal to
the start database's by name, and sign-off's ``equiv`` proves the edited
layout against it.

==========================  =============================================
Figure                      R15K
==========================  =============================================
Cells added                 100 logic, 4 one-site fill
Nets new, changed           100 new, 330 changed (320 counter ``QN``,
                            10 event ``QN``)
Contact and access scans    79 nets, 0 nets
Nets over a new cell        350 (M1 to M2 wires over the new cells)
Nets routed                 859, with 67,775 held as special wiring
Route                       19 min 18 s on 10 threads, 0 violations
SLVT swaps                  170 cells (130 start cells, 40 new)
Frozen check                cells_added 100, cells_moved 0,
                            nets_rerouted 802 (before the swaps)
==========================  =============================================

R15T: the trial
---------------

The trial ran the edit and the route on R14's database with a one-line
copy of the RTL change, before the patch was committed.

* The first route held every net that the edit did not name. It went
  from 1,028 violations after the first pass to 3 after the seventh, and
  stayed at 3 through the 21st iteration, when it was stopped. The new
  cells stand where fill stood, under wires of other nets on M1 and M2,
  and a held wire can cover every access point of a new pin. The route
  now also takes every net with a wire on M1, V1, M2 or V2 over a new
  cell (350 nets). The second route ended with 0 violations in 22 min
  40 s on 8 threads, 6 min of it pin access over the whole die.
* The new nets were named as their cells. The extraction then writes a
  node such as ``eco1_counters_lk_1_detector_3:16``, which reads as a pin
  of the cell (STA-1652), and Yosys stopped the frozen check on the name
  clash. Nets now take names of their own (``..._any_zero_N``,
  ``..._all_ones``, ``..._event``).
* The whole design was read back from the spliced DEF, and the frozen
  check counted 46,232 nets rerouted, since a DEF read encodes every wire
  anew. The routed nets' wires are now encoded into the edited database
  from the scratch route's DEF (``eco/wires.py``), and the count is 802.
* Setup fell from +20.5 ps to -70.1 ps at SS in ``func`` and
  ``capture`` on the trial's extraction, and to -129.0 ps on R15K's,
  where the detector nets carry their parasitics. The worst path, from
  ``u_counters_fl.count[143]`` to ``count[158]``::

      u_counters_fl.count[143]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)   104.8  470.0
      eco1_counters_fl_4_detector_2/Y (OR5x1_ASAP7_75t_R)              58.0  528.1
      eco1_counters_fl_4_detector_6/Y (OR4x1_ASAP7_75t_R)              27.8  555.9
      eco1_counters_fl_4_saturated/Y (NOR2x1_ASAP7_75t_R)              16.5  572.5
      eco1_counters_fl_4_event_gate/Y (OR2x2_ASAP7_75t_R)              46.3  618.8
      _72180_/Y (OR5x1_ASAP7_75t_L)                                    71.6  690.4
      ... eleven more OR and XOR gates of the carry chain ...
      u_counters_fl.count[158]$_SDFFE_PP0P_/D                               1366.5

  The detector costs 150 ps ahead of a carry chain that was already
  within 80 ps of its limit. ``eco/setup_swap.tcl`` swaps every cell on
  a path below 15 ps to its SLVT twin, which has the same footprint and
  pins, so nothing moves and no wire changes. On R15K ten rounds swapped
  170 cells and brought setup back to +20.5 ps, the design's worst path
  before the ECO.
* The first sign-off of R15K failed ``drc`` (18,110 ``V1.M2.EN.2``,
  1,766 ``M3.S.6`` and four more rules), ``lvs`` and ``routing`` (corner
  spacing on nets far from the ECO, such as ``VDD`` and ``net11815``) in
  ``gds/wires`` all over the die. The swap session had saved the
  database after its extraction, and the extraction puts every wire in
  order, which moves a default extension off a point that ends inside a
  path. The DEF and GDS written from that database then lose those ends.
  ``eco/setup_swap.tcl`` now only lists the swaps, and
  ``eco/apply_swaps.tcl`` makes them on the database before extraction.
  That sign-off passed ``slack`` (54 of 54), ``frozen``, ``rtl``,
  ``gatesim``, ``mutants``, ``power`` and ``ir`` before it was stopped,
  with ``equiv`` still running.

Route
-----

R15K's route, on 10 threads (``make eco1``'s log; the flow's own
``eco1_route.log`` was later overwritten by a route that was stopped
while it read the DEF)::

    [INFO FLW-1014] Nets with wires on M1 to M2 over a new cell, routed again: 350.
    [INFO FLW-1012] 67775 nets held as special wiring (1304401 shapes), 859 nets to route.
    [INFO DRT-0267] cpu time = 00:54:36, elapsed time = 00:05:31, ...   (pin access)
    [INFO DRT-0199]   Number of violations = 1243.
    [INFO DRT-0199]   Number of violations = 203.
    [INFO DRT-0199]   Number of violations = 199.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:46:51, elapsed time = 00:12:29, memory = 14404.90 (MB), peak = 16290.27 (MB)
    [INFO FLW-1013] Detailed route ended with 0 violations.
    ECO 1 route: 1158 s

The first three passes cover the whole die, at about 5 min each, though
only the ECO's nets are routed: each worker still loads its box's held
shapes. The later passes take the boxes around violations only.

Timing after the ECO
--------------------

The release's ECO stage ran on the ECO's design as a flow variant
(``make eco FLOW_VARIANT=eco1``), on the ECO's own extraction:

========  ================  =====================================
Mode      Worst hold        ECO stage
========  ================  =====================================
shift     +6.9 ps           above the 2 ps trigger, no repair
func      +7.9 ps           above the 2 ps trigger, no repair
capture   +7.9 ps           above the 2 ps trigger, no repair
========  ================  =====================================

Release 1.2 read +8.0, +7.9 and +7.9 ps in the same sessions (R14).

Sign-off
--------

``make eco1-signoff-run SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on
R15K's ``6_eco`` (``runs/r15k_signoff.txt``):

::

    SIGNOFF FAIL barasat_flc-eco1 (not signed off): 28 passed; failed: equiv, routing, drc; not applicable: antenna, levels, record

``frozen`` passed 9 of 9 items (cells_added 100, cells_moved 0,
cells_resized 130, nets_rerouted 802) and ``goals`` 6 of 6, the ECO's
three goals among them. ``slack`` passed 54 of 54 (setup +20.5 ps in
``func`` and ``capture`` at SS, hold +6.7 ps in ``shift`` at FF and
+7.9 ps in ``func`` and ``capture`` at FF), ``lvs`` 7 of 7, ``rtl`` 7
of 7, ``gatesim`` 24 of 24, ``bench`` 18 of 18, ``faults`` 2 of 2 and
``rebuilt`` 7 of 7. Three checks failed:

* ``drc``: 16 ``M2.S.6`` and 34 ``M3.S.6`` corner-to-corner spacings in
  the 69 windows drawn.
* ``routing``: 109 corner spacings (39 on M2, 68 on M3, 2 on M4).
* ``equiv``: 225 of 11,919 registers' next states undecided, all in the
  CRC units, which the ECO does not touch. The ECO's netlist keeps
  release 1.2's mapping of their XOR trees, the patched synthesis maps
  them anew (ABC maps the whole flat design at once), and the proof
  stops at its conflict limit (``&fraig -x -C 50000``). ``rtl`` proves
  the same netlist against the patched RTL, with random runs where its
  proof is incomplete.

Every failure in ``drc`` and ``routing`` is a corner-to-corner spacing
between a wire of one of the 859 routed nets and a wire of a held net: of
the 109 in the routing check's list, each pair has exactly one routed
net. For example, ``_37378_`` (routed) ends on M2 at (11.214, 50.886) um
and the held ``_37444_`` starts at (11.232, 50.904) um, 18 nm away
corner to corner. The router takes the held nets' special wiring as
fixed metal but applies no corner spacing to it, so it neither saw nor
repaired these. The planned fix is to keep the held nets that come near
the ECO's nets routable in the scratch session, as wires that the router
may rip up, and to encode back only the nets whose wires changed. The
router's own checker can find what is left: ``drt::check_drc`` over the
whole of R15K's design took 9 min 44 s on 4 threads and listed 837
markers, 168 of them corner spacings (``Corner Spacing`` between, for
example, ``_00718_`` and ``net10613`` on M2). On release 1.2's ``6_eco.odb`` the
same command lists 722 (9 min 59 s), so the ECO adds 127 markers and
clears 12: 110 corner spacings, 10 ``Lef58EolKeepOut``, 3 ``Min Width``,
3 ``Lef58SpacingEndOfLine`` and 1 metal spacing. The new markers against
release 1.2's can gate the ECO route in the flow.

Own checks
----------

``make eco1-checks`` on the ECO's design, with the sign-off's
parasitics and the ECO's views (all pass):

=================  ==========================================================
Check              R15K
=================  ==========================================================
clock-check        clk_fl skew 48.8 ps SS, 41.8 ps FF, 384.1 ps from the
                   port, 302.4 ps from the controller; clk_lk 42.9 and
                   31.1 ps, 296.0 and 224.8 ps; pulses 473.7 ps low at worst
                   (R14: 48.7, 41.8, 384.0, 302.4; 42.9, 31.1, 296.0, 224.8;
                   473.7, so within 0.1 ps, since the trees are unchanged)
occ-sim            36 runs on the patched synthesis
scan-sim           16 chains, 11,905 flops on ``6_eco.v``
capture-sim        2 of 2 pulses; 11,169 bits in clk_fl, 11,905 in clk_lk;
                   no mismatch
xcheck             pass on the patched synthesis
vt-share           SLVT 3.9% (R14 3.6%); 54.54% at floorplan, 55.20%
                   placed, 60.27% routed
scan-en-check      460.3 ps at worst (u_occ_fl, SS), against 1,750
model-check        SS and FF within 5 ps, with the ECO's views
=================  ==========================================================

Before and after
----------------

==============================  ===============  ==================
Figure                          R14 (1.2)        R15K (ECO 1)
==============================  ===============  ==================
Synthesized cells (sign-off)    49,407           50,051
Placed cells                    67,475           67,575
Cell area                       10,122 um2       10,133 um2
Wire length                     577.7 mm         579.5 mm
Setup, func and capture SS      +20.5 ps         +20.5 ps
Hold, shift FF                  +8.0 ps          +6.7 ps
Hold, func and capture FF       +7.9 ps          +7.9 ps
Clock slew                      38.8 ps          38.8 ps
IR drop, VDD                    2.06%            2.06%
Power, func                     85.98 mW         85.99 mW
SLVT share                      3.6%             3.9%
==============================  ===============  ==================

Not done
--------

* Run R15: ``make signoff`` from an empty build with both levels, and
  ``--release`` on both.
* The fix of the corner spacings, so the ECO level is not signed off.
* The paths behind the capture-mode model changes of up to 18 ps.
