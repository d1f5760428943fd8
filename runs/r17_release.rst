R17: release 1.3 signed off by one make signoff from a clean checkout
=====================================================================

R17 is the one ``make signoff`` from a clean checkout and an empty build
that the specification's rule asks for (*Barasat-FLC specification*,
section "Sign-off figures"). It signs off release 1.3. Run R16 had built
the same design stage by stage and committed its views (01874ba) before
its sign-off step; R17 makes every step in one target and finds the
same design.

Command
-------

A new clone of main at commit f4914c6 (the release commit; the RTL, flow,
constraints and views are those of R16), with ``build/`` linked to a new
empty folder under /var/cache, from 14:43 UTC::

    make -j6 signoff NUM_CORES=14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record

Nothing else ran beside it except a ``.ci/run`` in another clean clone
(nice 19, 14 min, during synthesis to global route). ``signoff run
signoff/barasat_flc.toml --release -j 8 --out build/signoff/release``
and ``make power-modes POWER_RUN=R17`` (at commit 15524ce, which sets a
load to 796 cycles) then ran on the same build.

Stages
------

==============================  ============  ==================================
Stage (14 threads)              Time          Result
==============================  ============  ==================================
synthesis                       1 min 36 s    51,770 cells (flow count)
floorplan                       1 min 4 s
placement                       4 min 46 s
clock trees                     5 min 16 s    setup +30.1 ps after repair
hold sessions (tree)            2 min 17 s    514 cells in ``shift``
global route                    19 min 45 s   setup -111.4 ps before repair,
                                              +41.1 ps after
hold sessions (route)           4 min 19 s
detailed route                  1 h 15 min    0 violations; passes end at
                                27 s          26,369, 4,223, 3,145, 84, 3, 3
                                              and 0; peak 32,492,424 kB
fill, final report, GDS         4 min 21 s    routed GDS 1 h 58 min 47 s
                                              after the start
ECO                             4 min         setup +17.0 ps, hold +2.5 ps,
                                              above the 2 ps trigger: no
                                              repair, ``6_eco`` copied
picture, views                  4 min 48 s    picture equal to R16's byte
                                              for byte
sign-off                        20 min 34 s   ``SIGNOFF PASS``, 29 checks
own checks                      3 min 32 s    all pass
==============================  ============  ==================================

``make signoff`` exited 0 after 2 h 31 min 41 s (``/usr/bin/time``;
maximum resident set 32.5 GB, the detailed route). Every stage figure
above equals R16's, and the passes of the detailed route end with the
same violation counts. The stages took less time than R16's (detailed
route 2 h 49 min there), on this session's machine, with nothing but
the early CI run beside them.

Sign-off
--------

``runs/r17_signoff.txt`` holds the sign-off step's output in full::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        54 of 54 items passed, 266 s
    PASS  clocks       27 of 27 items passed, 978 s
    PASS  ir           2 of 2 items passed, 1002 s
    SIGNOFF PASS barasat_flc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared the views that R17 built with the committed ones
(R16's, 01874ba) and found them equal; a byte comparison of the six
Liberty models and the abstract gives the same. Every item line of the
sign-off output equals R16's except for the seconds, and the 18 figures
that ``--record`` wrote to ``runs/signoff.csv`` equal those of R16, so
the file is unchanged. ``signoff run --release`` on the same database
read ``SIGNOFF PASS barasat_flc: 30 passed; not applicable: frozen,
antenna, levels, faults`` with ``record`` 20 of 20
(``runs/r17_release.txt``, 19 min, beside ``make power-modes``).

Figures
-------

==========================  ==================================================
Figure                      R17 (release 1.3)
==========================  ==================================================
synthesized cells           51,748 (sign-off)
placed cells                71,211 without fill and taps (sign-off)
hold buffers                11,680: 11,513 ``hold*``, 167 ``holdfix_*``;
                            2,585 drive a scan flop's SI pin
                            (``runs/hold_count.py`` on ``6_eco.v``)
setup (worst)               +17.0 ps, func and capture SS
hold (worst)                +2.5 ps, every mode at FF; +16.6 ps at SS
clock slew                  35.3 ps
static drop VDD / VSS       2.04% (14.3 mV) / 1.82% (12.7 mV)
power (func, TT)            92.40 mW, 42.15 mW of it in the SRAMs
cell area                   10,634 um2
routed wire                 630.5 mm, 797,645 vias
==========================  ==================================================

These are estimates where they include the SRAM macros (typical views
only; *Barasat-FLC specification*, section "Sign-off figures").

Own checks
----------

==================  ==========================================================
Check               R17 (``6_eco``, inside ``make signoff``)
==================  ==========================================================
``clock-check``     clk_fl skew 62.3 ps at SS, 46.4 at FF; 407.6 ps from the
                    port, 328.4 from the controller at SS; clk_lk 33.8 and
                    41.7 ps, 311.2 and 241.3 ps; narrowest phase 469.2 ps
                    (clk_fl, capture, SS)
``occ-sim``         36 runs over both controllers
``scan-sim``        16 chains, 11,962 flops
``capture-sim``     2 of 2 pulses, 10,938 bits in clk_fl and 11,962 in
                    clk_lk, no mismatch
``xcheck``          pass
``vt-share``        SLVT 4.3%
``model-check``     SS and FF: setup and hold within 4.5 ps, clock-to-output
                    within 0.1 ps
``scan-en-check``   379.0 ps at worst (u_occ_lk, SS) against 1,750 ps
==================  ==========================================================

Power by mode
-------------

``make power-modes POWER_RUN=R17`` in a clean clone at 15524ce on R17's
build (3 min, ``views/power_modes.txt``): ``shift`` 21.77 mW at TT and
19.33 mW at SS, ``capture`` 200.85 mW a pulse and 21.80 mW over a
pattern of 796 shift cycles and one capture, static drop in ``shift``
0.96% (VDD) and 0.93% (VSS); ``func`` 92.40 mW as sign-off. The
integration and power pages give these figures.

Hold buffers
------------

``runs/hold_count.py`` counts the hold buffers of ``6_eco.v``: 11,513
``hold<N>`` cells of the flow's hold repair and 167 ``holdfix_<N>``
cells of ``flow/hold_fix.tcl``, 11,680 in all; 2,585 drive a scan flop's
SI pin, and 3,187 reach one through further hold buffers. R16's records
gave 11,513, the ``hold<N>`` cells alone. On a netlist with no hold
buffer the script fails (tried on an empty module).
