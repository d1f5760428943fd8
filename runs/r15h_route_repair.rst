R15H: repairing ECO 1's corner spacings
=======================================

R15K's sign-off of ECO 1 failed ``drc`` and ``routing`` on corner-to-corner
spacings between the ECO's new wires and wires of held nets, and ``equiv``
on 225 undecided registers of the CRC units. R15H is a set of attempts on
the same kept build of R14 (flow inputs hashing as the committed ones),
starting from R15K's edited design and R15K's first route, with the
scripts run on 12 threads (F on 8). None of them ended with a design to sign off,
so the committed ECO flow still makes R15K's design, and the ECO level's
``drc``, ``routing`` and ``equiv`` stay pending.

The route check
---------------

``eco/route_check.tcl`` (``make eco1-route-check``, part of ``make
eco1-checks``) runs the router's own checker, ``drt::check_drc``, over
the whole routed design and fails on any marker that names an ECO-routed
net. Markers between untouched nets are counted only, since release 1.2
already has 722 of them and passes sign-off. On R15K's design (``make
eco1-route-check`` on 8 threads) it fails, as it must::

  [INFO FLW-1041] Router's check of the whole design: 361 s.
  [INFO FLW-1043] 837 markers in all, 126 on ECO-routed nets.
  [ERROR FLW-1045] The ECO route breaks rules against other wires (126 markers, ...).

==========================  =====  =====  =====
Marker on an ECO net         M2     M3     M4
==========================  =====  =====  =====
Corner spacing               39     68     3
EOL keep-out                 .      7      3
EOL spacing                  .      1      1
Metal spacing                .      1      .
Minimum width                .      3      .
==========================  =====  =====  =====

The checker is heavy: one session on 6 threads reached 39 GB, and a
second one beside it was stopped by the kernel for memory, so the route
check should not run beside another large job. The 110 corner spacings are
the 109 of sign-off's ``routing`` check and
one more. The 126 markers name 107 of the 859 routed nets. The attempts
below started from the check's first version, which lost the escapes of
net names with brackets (17 of the routed nets) and so missed 2 of the
markers: they worked from 124 markers on 105 nets.

Attempts
--------

Each attempt is a scratch session from the edited DEF, like the ECO's
route, and each was judged by the router's own count of violations pass
by pass, or by the route check.

=====  ============================================  ==========================================
Try    What was routed and what was held              Result
=====  ============================================  ==========================================
A      the 859 nets; every held net with a shape      pin access 5 min 39 s; violations after
       within 0.2 um of their guides kept as a        passes 0 to 2: 3,233, 1,676, 1,676;
       regular net with its wires and guides drawn    pass 3 at 1,223 when stopped after
       from them (15,044 nets), the other 52,731      68 min; 28.4 GB
       special
B      nothing routed again; the 859 nets and the     0 violations in 23 min, 4 of 957 nets
       101 held nets named beside them in the         changed; route check after it: 812
       markers kept as regular wires                  markers, 99 on ECO nets
C      the 105 nets in markers routed again; the      1,551 violations after pass 0, 1,467
       other 754 ECO nets and the 7,300 held nets     at 40% of pass 1 when stopped
       near their guides kept as regular wires
D      the 105 nets again against special wiring,     blocks grown by 20 nm: 80, 66, 32, 28,
       each marker's box blocked on its layer in      28 (stopped); by 5 nm: 492, 91, 54 and
       the scratch session                            then 7 for 11 passes (shorts against
                                                      two blocks and three held wires)
E      as D at 5 nm, blocks over a pin of the net     744, 375, 336, 36, 29, 27, 26, 26
       left out (18 of 124), the 98 held nets in      (stopped): shorts and EOL keep-outs of
       the markers kept as regular wires that the     the neighbours against the blocks
       router may rip up
F      both nets of every marker routed again (203   652, 64, 28, 2, 2, 0 in 19 min on 8
       nets, 105 ECO nets and 98 neighbours), every  threads; route check after it: 779
       other net special, no blocks                  markers, 71 on ECO nets, 69 of them on
                                                     nets just routed again and 4 the same
                                                     pair as before
=====  ============================================  ==========================================

B shows the cause more exactly than R15K did. The router applies no
corner spacing between a wire that it routes and a wire that it did not
route in the same run, whether that wire is special or a kept regular
wire, and it does not flag one between two kept wires either. It reports
shorts and end-of-line spacing against such wires in D and E, though
R15K's route still left 16 markers of those kinds. Between wires that it
routes in one run it applies corner spacing, and sign-off's ``routing``
check finds none in release 1.2's full route. Every repair that routes a
net again therefore exposes its new wires to the same blind spot, at
about R15K's rate (126 markers on 859 nets).

Keeping neighbours regular (A and C) lets the router route through them
and rip them up, which takes many passes in a region that dense, and
blocks (D and E) end in shorts where a block or a held wire closes the
only way to a pin. The scripts of A and E are kept with this record
(``runs/r15h_route_halo.tcl``, ``runs/r15h_route_repair.tcl``); neither
is part of the flow.

F fixes the pairs it routes again but makes new ones at about a third of
a marker for each net routed (67 new on 203 nets, against R15K's 126 on
859), so rounds of it shrink the count by only about a third each, some
ten rounds of 20 min. F's three nets with brackets in their names were
not routed again, since its marker list had lost the escapes.

What comes next
---------------

Two ways are left. One is the hold-repair ECO's route on the whole
database (R13E: every net regular, the ECO's nets routed in one run,
2 h 0 min for 372 nets), with the route check to show whether the router
then checks its new wires against kept ones. The other is to mend each
marker's wire end by script, lengthening or shortening the ECO wire at a
corner so that the two ends overlap or stand 20 nm apart, behind the
route check.

The equivalence proof
---------------------

Sign-off 1.6d was asked for ``equiv`` alone on R15K's design again
(``signoff run signoff/barasat_flc_eco1.toml --only equiv -j 1``,
2,484 s). It left the same 225 registers undecided, all in the CRC units,
which the ECO does not touch. Release 1.2's ``rtl`` check, of its
netlist against its RTL, rests the same 225 registers on random runs, so
the prover does not decide these parity trees between two mappings even
without the ECO. The ``equiv`` row is therefore a tool row, and
``make eco1-cone-equiv`` (``checks/cone_equiv.py``) stands in for those
registers. It compares the next state of every register of the five CRC
units in the ECO's netlist with the patched synthesis's as algebraic
normal forms (XOR of AND terms), which suit parity trees. A product of
large sums is cut to a variable keyed by its factors, the same key in
both netlists giving the same variable; a register passes only if the
two forms are equal, or their difference vanishes once the cuts are put
back, and otherwise up to four case splits are tried::

  elapsed 237.4 s, largest ANF 89430 monomials (gold net _41360_), 4216 cut variables in 32 cases; equal only with cuts undone 73, with a case split 15
  FAIL: 5 of 2098 registers' next states not proven equal, 0 patterns match nothing (...)

It proves 2,093 of 2,098 registers equal, 222 of the 225 that sign-off
left, and finds no difference. Five stay undecided (``crc_ok``,
``crc_state[16]`` and ``crc_state[25]`` of ``u_ds_half_check``,
``in_flight[3]`` of ``u_ds_crc68_gen`` and ``incoming[7]`` of
``u_us_crc68_check``): their forms still differ over cut variables after
the splits, and putting the cuts back passes the 100,000-monomial limit.
A run on those five alone with the limits raised to 3,000 and
1,000,000 monomials (``--limit 3000 --expansion 1000000``, 731 s,
4.8 GB) proved ``crc_state[16]``, ``crc_state[25]`` and ``in_flight[3]``
and left ``crc_ok`` and ``incoming[7]``. The check therefore fails, and
stands as a pending row of its own. Its
fault case (``make eco1-cone-equiv-case``) makes one ``XOR2x2`` in the
cone of ``stage2_crc[3]`` an ``XNOR2x2``, and the check names that
register::

  u_ds_fabric.u_ds_crc68_gen.stage2_crc[3]: mismatch: 1 monomials differ (239 in gold, 240 in gate)
  CASE PASS: failed as it must (exit 1)

Not done
--------

No new ECO design was made, so sign-off was not run again beyond
``equiv``. R15K's design was rebuilt on the kept build by ``make eco1``
with the committed scripts after the attempts, for the own checks.
