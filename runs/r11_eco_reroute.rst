R11: the ECO stage on R08, with every net routed again
=======================================================

``make eco NUM_CORES=14`` in R08's build, in a clone at 9c26b8a (started
23:20 UTC). The stage reads R08's ``6_final.odb`` and the flow's
extraction of it (``6_final.spef``), runs one openroad session for each
mode's hold repair on that mode's sign-off constraints at SS and FF, then
one session that routes the design. It differs from R10 in two settings,
both now the defaults in the ``Makefile``:

* ``ECO_REROUTE = all``: the route session destroys the wire of every
  signal net and the detailed router routes them all from their guides
  (R08's global-route guides for untouched nets, a new global route for
  the 1,630 nets on touched cells), with its own pin access. With the
  untouched wires kept, each of R10's five rounds stopped on an untouched
  flop pin without an access point (DRT-1231).
* Hold margins of 10 ps in shift and 8 ps in func and capture, against
  R10's 5, 3 and 3 ps, since a route of every net moves hold slack by a
  few picoseconds and the repairs ran on R08's wires.

The flow's own stages were not run again. Their inputs at 034b087 and
later hash as at 97a752c, where R08's stages ran (flow inputs hash
15da1bf, computed by the ``Makefile`` rule over both commits' files), so
the database repaired here is the one that ``make`` builds from the
committed files.

Repairs
-------

==========  ======================  ========================  ===========
Mode        Worst hold before       Repair                    Worst after
==========  ======================  ========================  ===========
shift       -31.6 ps                600 endpoints, 792        +10.0 ps
                                    buffers; both clock
                                    ports buffered
func        +10.0 ps                none                      +10.0 ps
capture     -1.3 ps                 36 cells                  +8.4 ps
==========  ======================  ========================  ===========

Worst setup stayed at +16.0 ps in func and capture at SS (the stage's
view, R08's wires). 830 cells were new or moved in all.

Routing
-------

The route session global-routes the 1,630 nets on touched cells (6 s),
keeps R08's guides for the rest, destroys 68,930 wires and runs the
detailed router on 14 threads: pin access 5 min, then passes of 35, 32,
27 and 17 minutes with 23,212, 3,445, 2,662 and 65 violations after them,
four short passes at 12 and 11, and a stubborn-tiles pass of about 35
minutes that ended with none (02:22 UTC, about 2 h 40 min after the
route session began, against 4 h 11 min on 8 threads for R08's route).
No pin stopped the router. The flow's final report and GDS steps then
ran on the variant (``do-6_report do-gds``), and the stage copied the
result beside R08's as ``6_eco.*``. The copy of the SDC failed, since
the flow writes ``6_final.sdc`` from ``5_route.sdc``, which the ECO
variant does not have; it was copied by hand from the route step's
``6_1_fill.sdc``, and the stage now does so itself (3d0ce23).

Clock arrivals
--------------

OpenSTA on ``6_eco.odb`` with ``6_eco.spef``, func constraints at SS,
arrival at each of the 7,916 clk_fl register clock pins outside the
controllers (script run by hand, as in the R08 analysis below):

=========================  ===================  ===================
clk_fl                     R08                  R11
=========================  ===================  ===================
earliest                   315.0 ps             328.2 ps
latest                     411.1 ps             425.1 ps
spread                     96.1 ps              96.9 ps
=========================  ===================  ===================

Every register came 9.2 to 16.0 ps later than in R08 (13.6 ps on
average): the port buffer that the ECO adds at ``clk_fl``, and the new
route of every clock net. The spread is unchanged, so the cause found in R08 stands. Under ``delaybuf_17_clk_fl``
(a latency-balancing buffer of the tree builder at 54, 92 um), the next
delay buffer ``delaybuf_16_clk_fl`` drives eight loads spread over 82 by
46 um: seven leaf buffers and one clock gate. In R08 its net carried
249 um of wire (M5 149 um, M6 66 um, M4 26 um), and its wire delay from
the driver's output (212.1 ps) to the loads was 34 to 75 ps: 246.4 ps at
``clkbuf_leaf_13`` (63, 121 um), 280 to 281 ps at ``clkbuf_leaf_10`` to
``_12`` (34 to 38, 111 to 113 um) and 287.0 ps at the gate ``_80864_``
(9, 75 um). The 1,260 registers below it arrive at 360 to 411 ps in R08
(372.7 to 425.1 in R11), while the other 6,656 lie within 315 to 382 ps.
A stronger driver does not help: with BUFx16f the latest register read
411.5 ps, with BUFx24 414.8 ps, since the net's own resistance and
capacitance make the delay. The tree builder balanced this branch on the
placement estimate, which gives the net its Steiner length, not the
routed 249 um.

The fix belongs to the clock tree stage of the next full run: no
latency-balancing buffer may drive loads that far apart, so the loads of
such a net are split by distance, each group with its own buffer near
it, before the branches are balanced again. The leaf buffers
``clkbuf_leaf_10`` to ``_12`` sit 7 to 25 um from ``clkbuf_leaf_7`` to
``_9``, which ``delaybuf_17`` drives directly and which arrive 75 ps
earlier at their inputs, so moving those three leaves to
``delaybuf_17``'s net alone would take their 384 registers about 75 ps
earlier. Neither change can be made on the routed database without a
route of the clock nets and a new hold repair, so R11 keeps the spread.

Sign-off
--------

The views and the picture were made from the ECO result (``make views``,
``make views-update``, ``make picture``) and committed at 50298c7. A
new clone of that commit, with the build folder holding R08's stages and
R11's ECO, ran ``make -j6 signoff SIGNOFF_ARGS=--record``: the
``restamp`` rule found the flow's inputs and the ECO's inputs as they
were made (``Flow inputs unchanged ... its results are kept``, ``ECO
inputs unchanged as well``), every stage and the ECO had nothing to do,
and the picture, views, sign-off and own checks ran. The ECO's stamp was
written by hand after the stage ended, with the ``Makefile``'s own
formula, since the ECO ran at 9c26b8a before the stamp existed; its
inputs (``flow/eco.tcl``, ``flow/hold_fix.tcl``, ``flow/scan_sizes.tcl``,
the mode constraints and the ECO settings) are the same there and at
da3ca0e.

That first sign-off was stopped after its timing groups: hold, the port
buffers and the clock tree passed, and only the pending rows of R08's
misses failed, since nothing failed under them any more. The rows were
taken out (da3ca0e), and ``make signoff`` ran again in the same clone at
that commit:

``SIGNOFF PASS barasat_flc: 29 passed; not applicable: frozen, antenna,
levels, faults, record`` (``runs/r11_signoff.txt``; 2,515 s with ``-j
7``).

===========================  ===============================================
Item                         R11
===========================  ===============================================
worst setup                  +17.6 ps (func and capture, SS:
                             ``u_us_half_crc_gen.beat_index[1]`` to
                             ``u_us_fl_tx.skid_data[219]``); +191 ps at TT,
                             +262 ps at FF; shift +558 ps
worst hold                   +6.0 ps at FF in every mode (an SRAM write data
                             pin of ``u_ds_retry``); +14.7 ps at SS in func
                             and capture, +14.8 ps in shift
electrical, clocks           19 of 19 and 27 of 27 items: the port buffers
                             and the clock tree items of R08 pass
IR, power                    pass; func power 84.95 mW at TT
DRC, LVS, routing            pass (DRC on 69 of 345 windows)
equiv, rtl, gatesim          pass (gatesim 24 of 24 runs)
cell area                    10,238 um2 (R08 10,177)
wire length                  572,231 um
===========================  ===============================================

Own checks
----------

The same ``make signoff`` ran every own check after sign-off, with ``-j6``
(``make -k checks``):

=================  ======  ===================================================
Check              Result  Figures
=================  ======  ===================================================
occ-sim            pass    36 runs over both controllers
xcheck             pass    synthesized netlist
scan-sim           pass    ``6_eco.v``: 16 chains, 11,905 flops
capture-sim        pass    2 of 2 pulses per domain; 11,377 bits compared in
                           clk_fl and 11,738 in clk_lk, no mismatch
vt-share           pass    SLVT 3.3%; utilization 54.54% at floorplan, 55.20%
                           placed, 60.63% routed
clock-check        fail    clk_fl skew 96.9 ps at SS and 82.3 ps at FF over
                           80; 425.1 ps from the port at SS over 420;
                           clk_lk skew 36.3 ps, 341.0 ps from the port;
                           315.7 and 242.5 ps from the controllers; narrowest
                           phase 474.4 ps
scan-en-check      pass    423.1 ps at worst (u_occ_fl, SS) against 1,750
model-check        pass    SS and FF: setup and hold within 4.5 ps,
                           clock-to-output within 0.1 ps
=================  ======  ===================================================

So ``make signoff`` ended with an error, on ``clock-check`` alone. The
clock check's figures equal the hand analysis above (latest register
425.1 ps, spread 96.9 ps). The miss stands as a project row in
``signoff/pending`` (``own:clock-check:clk_fl``), with its cause.

Release run
-----------

``signoff run signoff/barasat_flc.toml --release -j 6 --out
build/signoff/release``, started beside the second ``make signoff`` once
its sign-off had begun, on the same database and commit: ``SIGNOFF PASS
barasat_flc: 30 passed; not applicable: frozen, antenna, levels, faults``
(``runs/r11_release.txt``); its ``record`` check compared 20 of 20
figures with those that ``make signoff`` had just written. This is
release 1.0. Both runs read a build folder that kept R08's stages and the
ECO's result; neither started from an empty build, which would take
about ten hours with the two full detailed routes. A first pair of runs at 50298c7 was stopped once the stale
pending rows showed (above); a first release run beside it was stopped
too, unfinished.

Power by mode was made again on R11 in the same clone after sign-off
(``make power-modes-update POWER_RUN=R11``): func 84.95 mW at TT, shift
20.86 mW, capture 193.18 mW a pulse and 20.88 mW over a pattern; static
drop in func 2.13% (VDD) and 1.76% (VSS) against sign-off's 2.14% and
1.84%. The chain map made from ``6_eco.v`` equals R08's but for its
header.

CI
--

``.ci/run`` with an empty ``HOME`` in clean clones passed at 2e50eed
(21 min 18 s) and at 3749af6 (22 min 40 s), after R11's records.
