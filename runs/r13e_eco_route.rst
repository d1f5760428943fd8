R13E: the ECO route's DRT-1231 at its cause
============================================

The ECO route stopped with DRT-1231 on a pin of a net it had not been
given in R06, R10, R12 and R13, and ``u_link.u_ds_retry.head_flit[475]``
``SE`` stopped both R10's first round and R13's. R13E reads where the
router raises the error, finds the pins that raise it on the ECO's input
before routing, and routes R13's own repair (117 buffers in ``shift``,
149 cells changed) on R13's routed database with them routed afresh.

Cause
-----

The router raises DRT-1231 in ``FlexDRWorker::initNet_term_helper``
when a worker takes a pin into a net and none of the pin's access points
lies inside the worker's box. In a pass over routed wires a worker takes
every pin on which one of the net's segment ends or vias lands
(``initNets_searchRepair_pin2epMap``). Worker boxes are made of whole
gcells, 570 nm here.

``SE`` of an ``SDFHx1`` is an M2 bar from x = 0.211 to 1.229 um in the
cell, with its M1 legs at either end. On R13's routed design the wire of
``net14250`` reaches it on M2 from the left and ends exactly on a gcell
line, on the bar's first 5 nm::

    NEW M2 ( 107469 25875 ) ( 107730 * 0 )
    NEW M2 ( 107730 25875 ) ( 107757 * 0 )

The cell stands at x = 107.514 um, so the bar starts at 107.725 um, and
107.730 um is the line between gcells 188 and 189. The 124 access
points of ``SDFHx1_ASAP7_75t_L``'s ``SE`` over all its patterns (read
from ``6_final.odb``, before the ECO ran pin access; the instance uses
pattern 2) start at x = 0.225 um in the cell, 107.739 um on the die, on
M1 and on M2. The instance's preferred one is at the right end (1.215,
0.081 um, M1). A worker whose box ends on
x = 107.730 um therefore holds the net's segment end on the pin and none
of its access points, and stops::

    [ERROR DRT-1231] Pin u_link.u_ds_retry.head_flit\[475\]$_DFFE_PP_/SE does not have access point

The flow's own route made that wire, and its later passes route again only
the boxes around violations, so the contact stands in the routed design
without harm. The ECO route's first pass covers the whole die in boxes of
seven gcells, and 189 is a multiple of seven. Neither the ECO's clearing
of preferred access points nor its pin access with the routed wires in
place loses the pin. Run on R13's ECO input as ``flow/eco.tcl`` runs them
(every preferred point cleared, then ``pin_access``), they give back the
same 124 access points, starting at the same x = 0.225 um, and the same
preferred one. No access point of any pattern of that pin ever lay on
the contact.

Check and fix
-------------

``flow/eco_contacts.tcl`` lists every pin of a kept signal net whose
wire has a segment end or a via on the pin's shape, on the same layer,
exactly on a gcell line. It reads no access points, so it lists some
contacts that would not stop the router, and their nets are only routed
again from their guides. ``flow/eco.tcl`` routes those nets afresh with
the repaired ones (FLW-0962). On the ECO inputs of three runs it lists
every pin that stopped an ECO route there, in 15 to 19 s:

=====================  ======  ================================================
ECO input              Listed  Pins that stopped the run's ECO route
=====================  ======  ================================================
R10 (on R08's design)  68      all six: ``head_flit[475]`` SE,
                               ``fl_tx_data[151]`` SE, ``skid_data[168]`` SI,
                               ``slot_data[2803]`` D, ``skid_first`` SE,
                               ``slot_data[508]`` SI
R12                    75      both: ``skid_data[168]`` SI, ``hold[521]`` SE
R13                    74      ``head_flit[475]`` SE
=====================  ======  ================================================

Of R13's 74, 57 are flop pins and 17 SRAM pins.

Route
-----

The ECO route ran ``flow/eco.tcl`` at commit 3921f23 on R13's
``6_eco_capture.odb`` (R13's three mode sessions, 117 buffers and 149
cells changed in ``shift``), with R13's ``6_final`` as the source, on 14
threads, in a clone whose ``build/`` held a new folder under /var/cache
with R13's SRAM and clock gate views::

    [INFO FLW-0962] Kept wires on a pin on a gcell line, their nets routed afresh: 74 (...)
    [INFO FLW-0956] Pins without an access point, their nets routed afresh: 0 ().
    [INFO FLW-0955] 372 nets to route again.

It routed in one round with no violation and no DRT-1231:

================================  ===========  ==========
Step                              Time         Violations
================================  ===========  ==========
pin access                        5 min 14 s
pass 0 (whole die)                34 min 18 s  1,026
pass 1                            32 min 10 s  723
pass 2                            18 min 15 s  714
pass 3                            23 min 33 s  25
passes 4 and 5                    5 min 52 s   4
pass 6                            6 min 12 s   0
detailed route                    2 h 0 min    0
whole session                     2 h 7 min
================================  ===========  ==========

The picture is the ECO's routed GDS (``runs/r13e_layout.png``, the
layout picture script on its ``6_final.gds``).

.. image:: r13e_layout.png
   :width: 480

The router's peak was 31,371.8 MB and the session's largest resident
size 32,124,728 kB. ``[INFO DRT-0198] Complete detail routing.`` The
whole die passes are what cost the time: with 372 of 67,233 nets to
route, the ECO route took about as long as the flow's full detailed
route of R13 (2 h 12 min) and less than R11's route of every net from
its guide (2 h 40 min).


The flow's final report and GDS steps then ran on the result (5 min 48 s
on 4 threads), and every mode was timed again on that report's own
extraction (``HOLD_REPORT_ONLY``, as ``make eco`` now does after its
route), with no STA-1651 in any of the three logs:

=======  ======  =========  ========
Mode     Corner  Setup      Hold
=======  ======  =========  ========
func     SS      +7.3 ps    +10.9 ps
func     FF      +267.0 ps  +8.5 ps
capture  SS      +7.3 ps    +10.9 ps
capture  FF      +266.7 ps  +8.5 ps
shift    SS      +577.6 ps  +11.3 ps
shift    FF      +765.5 ps  +8.7 ps
=======  ======  =========  ========

The repair aimed ``shift`` at 10 ps and kept 8.7 ps once its buffers were
routed. func and capture lost 0.1 ps of hold and 0.4 ps of setup against
R13's routed design, which their sessions had read before the repair.

Not done
--------

R06's ECO input is not kept, so its stop was not checked against the
scan. The sign-off command did not run on this ECO's database, since the
session's time went to the run from the global route stage
(``runs/r13g_margins.rst``). The ECO route still costs a full detailed
route's time, because each of its passes covers the whole die; a faster
ECO route was not tried.
