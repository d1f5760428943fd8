R16: release 1.3, the packer and restart repairs laid out from an empty build
===========================================================================

R16 lays out release 1.2's design with two RTL repairs, from an empty
build. The downstream packer held verified messages while the link
idled, and an upstream beat moved while ``fl_restart`` was high. Release
1.2's own bench did not show either, so the bench gained the cases first
(405ad71) and release 1.2 fails them.

Causes and fixes
----------------

==================================  ==========================================
Finding on release 1.2              Cause and fix
==================================  ==========================================
A message that shares its 68-byte   A partly filled buffer left only when
flit with slots of the next half,   every filled slot was verified and its
or of a message not yet complete,   last slot ended a message. The ring is
waits for them: 14.9 ns (bound      now a run of slots with a head slot, and
13), 35 ns with that half failing,  a body is the four slots from the head.
411 ns with the switch pausing      While the link runs short a body leaves
inside the next message             with the verified slots up to the last
                                    message end among them, padded, and the
                                    rest starts the next body (aada38b).
3 or 4 idle flits before the last   Padding waited until at most one flit
flit of a burst                     was unsent, seen late in ``clk_fl``,
                                    while a padded body needs about three
                                    ``clk_fl`` and four ``clk_lk`` cycles to
                                    reach the link; it now pads at up to
                                    five (aada38b).
The idle flit that acknowledges an  The scheduler started flits as soon as
early flit 0 moved on the edge on   the domain left reset; it now starts
which ``fl_restart`` fell, and a    none while ``fl_restart`` is high
beat moved on the first edge of     (aada38b). A reset raises
every reset                         ``fl_restart`` one edge before it clears
                                    the output register, so
                                    ``fl_tx_valid`` is masked with it
                                    (a962264).
First global route of R16 (at       The lane clearing of a padded body ran
a962264): setup -175.1 ps before    from ``filled`` and ``head`` through the
repair at the message queue's       24-slot window select and the take
SRAM write data, 599 endpoints      count into the body (about 17 levels;
                                    placement estimate +35.3 ps at the
                                    clock tree stage). The head window's
                                    flags and lane are now registers loaded
                                    from the ring's next state (8b1998d).
                                    The run was stopped and started again
                                    from an empty build.
==================================  ==========================================

The bench cases came first: release 1.2 fails ``latency`` and ``resets``
in both seeds, and the repaired RTL passes all 12 runs. The function
sign-off on 8b1998d (``runs/r16_function.txt``) reads bench 18 of 18,
coverage 100% of 1,106 lines and 518 branches, and mutants 30 of 30 and
20 of 20. The lines behind the stopped first try and the second global
route::

    a962264  0* | ... | -175.087 | -14429.6 | -18209.4 | 599 | u_ds_fabric.u_ds_msg_queue.u_ram_2.u_macro/wdata_in[30]
    8b1998d  0* | ... | -111.422 |  -1377.1 |  -6843.1 | 469 | u_ds_fabric.u_ds_msg_queue.u_ram_2.u_macro/wdata_in[63]
    8b1998d  worst slack max 41.06, worst slack min 9.73 (after repair and the hold sessions' clock branches)

Commands
--------

In main's checkout with ``build/`` linked to a new empty folder under
/var/cache, from 22:24 UTC::

    make -j4 final NUM_CORES=14 && make -j4 eco NUM_CORES=14
    make picture PICTURE_GDS=build/flow/results/asap7/barasat_flc/base/6_eco.gds
    make views && make views-update     # committed as 01874ba
    make signoff-run SIGNOFF_CORES=10 SIGNOFF_ARGS=--record
    make -k clock-check occ-sim scan-sim capture-sim xcheck vt-share NUM_CORES=4
    make model-check scan-en-check

The own checks that need no sign-off output ran beside the views. A
``.ci/run`` in a clean clone (nice 19) ran beside the detailed route and
beside the sign-off step. The views were built with the six model
sessions split over two ``make`` calls after the first ran one at a time;
the sessions are the same.

Stages
------

==============================  ============  ==================================
Stage (14 threads)              Time          Result
==============================  ============  ==================================
synthesis                       3 min 6 s     51,770 cells (flow count)
floorplan                       2 min 21 s    utilization 55.3%
placement                       8 min 42 s    timing-driven
clock trees                     10 min 54 s   setup repaired to +30.1 ps
hold sessions (tree)            4 min 44 s    shift -28.2 to 0.0 ps (514 cells)
global route                    32 min 51 s   setup -111.4 ps before repair,
                                              +41.1 ps after; no overflow
hold sessions (route)           7 min 58 s    shift -15.8 to +13.9 ps, capture
                                              -0.8 to +10.0 ps, func +13.9 ps
detailed route                  2 h 49 min    0 violations; pin access 3 min
                                              55 s, passes of 35 min 22 s
                                              (26,369 violations), 49 min 40 s
                                              (4,223), 37 min 59 s (3,145),
                                              23 min 24 s (84), 8 min 59 s (3),
                                              1 min 22 s (3) and 12 min 14 s
                                              (0); router peak 32,702 MB
fill, final report, GDS         6 min 34 s    routed GDS 4 h 12 min after the
                                              start
ECO                             6 min 26 s    setup +17.0 ps, hold +2.5 ps in
                                              every mode, above the 2 ps
                                              trigger: no repair
views                           18 min        committed (01874ba)
sign-off                        34 min 29 s   ``SIGNOFF PASS``, 29 checks
==============================  ============  ==================================

The detailed route took 39 min longer than R14's, with a CI run beside
its first passes.

Sign-off
--------

``runs/r16_signoff.txt`` in full::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  slack        54 of 54 items passed, 449 s
    PASS  clocks       27 of 27 items passed, 2055 s
    PASS  ir           2 of 2 items passed, 1361 s
    SIGNOFF PASS barasat_flc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path runs from ``u_ds_half_check.header_passed`` through
the verdict into a message queue SRAM's write data (+17.0 ps, func and
capture SS), so the body path of the packer is still the tightest one.
The worst hold is +2.5 ps at FF from ``u_us_retry.ram_beat[233]`` to
``u_us_half_crc_gen.beat_data[233]``. Both are estimates (typical SRAM
views). ``signoff run signoff/barasat_flc.toml --release -j 12 --out
build/signoff/release`` then ran on the same database and read ``PASS
record 20 of 20`` and ``SIGNOFF PASS barasat_flc: 30 passed; not
applicable: frozen, antenna, levels, faults`` (``runs/r16_release.txt``,
35 min).

Before and after
----------------

==========================  ==============  ==============
Figure                      R14 (1.2)       R16 (1.3)
==========================  ==============  ==============
synthesized cells           49,407          51,748
hold buffers                10,883          11,513
setup (worst)               +20.5 ps        +17.0 ps
hold (worst, FF)            +7.9 ps         +2.5 ps
clk_fl skew SS / from port  48.7 / 384.0    62.3 / 407.6
static drop VDD / VSS       2.06 / 1.80%    2.04 / 1.82%
power (func, TT)            85.98 mW        92.40 mW
cell area                   10,122 um2      10,634 um2
latency figure              10.276 ns       12.964 ns
==========================  ==============  ==============

R16's latency figure starts one cycle earlier than R14's and includes the
new packing cases. Power by mode (``make power-modes``) and the integration
page's figures were not remade for R16. The chain map was (``make
chain-map``).

Own checks
----------

==================  ==========================================================
Check               R16 (``6_eco``)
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
``vt-share``        SLVT 4.3%; 55.51% at floorplan, 56.21% placed, 61.96%
                    routed
``model-check``     SS and FF within 5 ps
``scan-en-check``   379.0 ps at worst (u_occ_lk, SS) against 1,750 ps
==================  ==========================================================
