R10: the ECO stage on R08's routed design
=========================================

``make eco NUM_CORES=8`` in R08's build (clone at 0015820 and later ECO
commits, up to 5edcf14 for the route rounds), then the flow's final report
and GDS steps on its result, the views and picture, sign-off and the own
checks. The stage reads R08's ``6_final.odb`` and the flow's extraction of
it (``6_final.spef``, equal to sign-off's SS, TT and FF files but for their
date line), and runs one openroad session for each mode's hold repair on
that mode's sign-off constraints, then one session that routes the touched
nets. The flow's own stages were not run again.

Repairs
-------

The first session reads the shift constraints and buffers both fast clock
ports, so that each port drives one BUFx12f beside its controller's gate
and the buffer drives the gate and the six controller registers. Hold is
repaired to 5 ps in shift and 3 ps in func and capture, at SS and FF; TT is
not loaded in the stage.

==========  ======================  ========================  ===========
Mode        Worst hold before       Repair                    Worst after
==========  ======================  ========================  ===========
shift       -31.6 ps                251 endpoints, 355        +5.0 ps
                                    buffers
func        +5.1 ps                 none                      +5.1 ps
capture     -1.3 ps                 11 endpoints, 10 buffers  +3.1 ps
==========  ======================  ========================  ===========

The shift repair's first attempt read -14.3 ps, on other endpoints than
sign-off's. The kit's clock gate views condition their falling clock arc on
``ENA + !ENA SE``, and with ``scan_en`` at 1 in shift OpenSTA then passes no
clock edge through any functional clock gate, so every register behind one
went untimed. The stage now reads copies of the register views without that
condition, made by the Makefile as sign-off makes its own, and its figure
before repair equals sign-off's (review finding R22). A margin of 10 ps in
shift took 792 buffers for 600 endpoints, so 5 ps is used.

The func repair found nothing: the scan links inside ``u_ds_crc68_gen``
that missed hold at FF in R08 (-4.9 ps) are shift paths as well, and the
shift repair had padded them. Worst setup stayed at +16.0 ps in func and
capture at SS. In all, 367 cells were new, and 719 nets were routed again.

Routing
-------

The route session destroys the wires of every net on a touched cell, global
routes those nets alone (7 s) and runs the detailed router on the whole
design. Each pass covers every region, as in the flow's own route: about 35
minutes a pass on 12 threads with a 29 GB peak, after 6 to 9 minutes of
pin access. The router stopped five times with DRT-1231 (no access point)
on a pin of a flop that no repair had touched and that stood more than
2 um from any new cell:

=====  =====================================================  ================
Round  Stopped on                                             After
=====  =====================================================  ================
1      ``u_link.u_ds_retry.head_flit[475]`` SE                first pass, 65%
2      ``u_us_fabric.u_us_fl_tx.fl_tx_data[151]`` SE          first pass, 65%
3      ``u_link.u_ds_link_tx.skid_data[168]`` SI              second pass, 80%
4      ``u_ds_fabric.u_ds_repack.slot_data[2803]`` D and      second pass
       ``u_us_fabric.u_us_fl_tx.skid_first`` SE
5      ``u_ds_fabric.u_ds_repack.slot_data[508]`` SI          third pass, 90%
=====  =====================================================  ================

After each, the stage adds the pin's net to those routed afresh and routes
again. Round 2 was first cut short by a fault in the lookup of an escaped
instance name (FLW-0957, fixed in 5edcf14's parent) and was then run, like
the later rounds, by hand with the stage's own commands. The first pass of
round 3 ended with 967 violations.

Before the fourth round the stage was given a search for such pins: pin
access runs before routing, and the net of every cell pin left without a
preferred access point is routed afresh. It found none (FLW-0956, SRAM
pins left out, since they keep no preferred access point), while the
router's own pin access, run again inside ``detailed_route`` on the same
database, left two pins without one. The fifth round therefore has the
router take the access points of the search (``-no_pin_access``); the
nets of the five pins above are routed afresh as well. That round started
at 6f7c56f. Without its own pin access the router's passes took 15 to 20
minutes on 14 threads instead of about 35, and the first two passes ended
with 979 and 765 violations and no DRT-1231, where rounds 1 to 4 had
stopped in the first or second pass. Its third pass then stopped at 90% on
``u_ds_fabric.u_ds_repack.slot_data[508]`` SI, so taking the searched
access points makes the passes faster but does not keep the router from
DRT-1231. A sixth round, with that pin's net routed afresh too, was
running when this record was last written. R10 has no routed database,
GDS or sign-off yet, and R08 stays the latest signed-off design.

The pins that stopped the router (SE, SI and D of SDFHx1 flops) lie far
from every change, so the cause is in how the router treats an untouched,
routed net that it rips up inside a pass, not in the repairs. The next
step is to find what these pins share (their access points against the
routed neighbours) before another round is spent; five rounds of over an
hour each were spent here. The stage now also offers ``ECO_REROUTE=all``,
which routes every signal net again from its guide, as the flow's own
route does (R08's database holds guides for 69,730 of its 69,819 signal
nets). That costs a full detailed route, 4 h 11 min on 8 threads in R08,
and has not been run.

Each round costs over an hour, since every pass covers the whole design.
The ECO stage is worth its time only once the route ends in one round.
