R06: the ECO stage on R05's routed design
=========================================

Command: ``make eco NUM_CORES=12`` in R05's build, commit 7c4461a for
``flow/eco.tcl``. The stage reads ``6_final.odb`` with sign-off's SS and FF
parasitics of R05, repairs against the flow's constraints (func, with the
scan pins free), legalizes only new and resized cells, destroys the wires
of every net on a new, resized or moved cell, and routes again.

Repairs (on sign-off's parasitics)
----------------------------------

Before: setup -62.3 ps, hold +1.1 ps (flow constraints, 10 ps hold
margin), 128 slew misses. ``repair_design`` put in 20 buffers on 22 nets
and resized 2 cells; ``repair_timing -setup`` resized 32 cells (28 of them
to a faster threshold flavour) and reached +0.16 ps on the parasitics it
had (new nets carry none until they are routed); ``repair_timing -hold``
put in 213 buffers; no pin was left for the buffer fallback. In all 264
cells new or resized and 555 nets to route again.

Routing
-------

The detailed route of such a change re-routes the whole design: track
assignment covered every net's guides, and the first pass took about 25
minutes on 10 threads with a 31 GB peak, as long as the flow's own first
pass. A first round ended in its second pass with 2,635 violations left
after the first: the kernel stopped it for lack of memory when a second
sign-off run (R05's ``--record``) was started beside it. The second
round, identical in its repairs, reached 2,635 violations after the first
pass and 980 after the second, and stopped in the third, 65 minutes in,
with::

   [ERROR DRT-1231] Pin u_ds_fabric.u_ds_repack.slot_data\[1\]\[88\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_link.u_us_link_rx.flit\[141\]$_DFFE_PP_/SI does not have access point

Neither pin's net was among the 555 touched. No ECO database, GDS or
sign-off run came of this run, so R05 stays the latest signed-off design.

Change for the next round: since the router re-routes the whole design
anyway, ``flow/eco.tcl`` now destroys every signal net's wires and routes
again from the guides by default (``ECO_REROUTE=all``; ``touched`` keeps
the old behaviour). That version has not been run yet.
