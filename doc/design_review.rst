Barasat-FLC design review
=========================

Each row below is a case where the plan of Barasat-FLC was wrong or
incomplete. It gives the design's answer and the run that shows the answer
holds. A high finding would lose, duplicate or corrupt traffic, hang the
port, break the scan test or let sign-off pass on a wrong result. A medium
finding costs area, routing or timing margin.

Plan findings
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Case
     - Severity
     - Answer
     - Covered by
   * - R1
     - Acknowledge fields and link-control flits were sealed by a CRC made
       in ``clk_fl``, while their contents are decided in ``clk_lk``.
     - high
     - Data flits are stored with acknowledge and credit at zero, and the
       fields are written at send time with a fixed CRC correction. Control
       and idle flits get their own CRC-16 in ``clk_lk``.
     - bench +test=workload (acknowledges both ways), bench +test=link_errors
   * - R2
     - A glitch-free clock mux needs both of its clocks running to switch,
       so it cannot hand over between shift and capture.
     - high
     - The clock gate sits on the functional branch only, and plain muxes
       switch while their inputs are quiet.
     - make occ-sim (two pulses per capture, no lost shift edge, random and
       all-ones starts)
   * - R3
     - Holding a clock gate open by case analysis stops OpenSTA from
       propagating clock edges through it.
     - high
     - The R2 structure needs no case analysis on the gate.
     - signoff --early, with no unconstrained endpoint in ``func``,
       ``shift`` or ``capture``
   * - R4
     - A rollback log that counts forwarded messages cannot restart a
       message whose header has left and whose data failed.
     - high
     - The log keeps the first slot not yet forwarded and the message state
       at that slot.
     - model/murphi/flc_ds_pipeline.m, bench +test=half_errors (A, B and M
       in half 0, half 1 failed)
   * - R5
     - A reset of one fast domain left the other with retry and queue state
       from the old stream.
     - high
     - Either fast reset resets both domains, the link trains again and the
       fabric stream restarts at sequence 0.
     - bench +test=resets (among its cases, a fabric reset on an early
       first beat, taken one edge before and on the edge on which
       ``fl_restart`` rises, with ``DS_HALF_ERRORS`` at 0 after the
       restart; sign-off fault ``ds_rx_beat_cut_kept_in_reset``)
   * - R6
     - Verified messages waited behind an unverified slot in their buffer.
     - high
     - While the backlog is low, a body leaves padded with the verified
       slots from the ring's head up to the last message end among its
       four, and the slots after it start the next body.
     - bench +test=latency (15 one-slot messages per flit, single messages
       on an idle link, a message sharing its 68-byte flit with slots of
       the next half, that half failing, the switch pausing inside the
       next message)
   * - R7
     - The latency budget had no room for the flit boundary, the bypass or
       the synchronizer phase.
     - high
     - Five ``clk_fl`` and four ``clk_lk`` stages, two ``clk_fl`` cycles for
       the synchronizer phase and up to two ``clk_lk`` cycles for the flit
       already on the link.
     - bench +test=latency (every beat phase, random clock phases)
   * - R8
     - Queue pointers stepping by two could be caught between two Gray
       codes by the synchronizer.
     - medium
     - One Gray pointer pair per bank, each stepping by at most one.
     - bench +test=clock_offset
   * - R9
     - The macro orientation put the upstream queue's read data on the
       wrong band.
     - medium
     - Upstream queue macros in MX and R180, retry buffer macros in R0 and
       MY.
     - CI floorplan check
   * - R10
     - IR analysis counted macro power twice, from the Liberty views and
       from the added loads.
     - high
     - Power is read from run-time copies of the macro Liberty files without
       power groups.
     - sign-off ``power`` and ``ir`` (run R04: macros 42.2 of 84.3 mW, drop
       2.11%)
   * - R11
     - The north-west quadrant was overfull.
     - medium
     - Bands of about 70, 36 and 23 um, set from the first density map.
     - runs/ trial placement (density per band)
   * - R12
     - The cell-count limit is three times the planned size.
     - medium
     - Kept, because synthesis settings alone move the count by half.
     - runs/ first synthesis (count recorded with ``SPEC_HALVES``)
   * - R13
     - The insertion-delay budget left out the clock controllers.
     - medium
     - The tree is budgeted at 300 ps below the controller and built from
       SLVT clock buffers (``BUFx12f``), and duty-cycle distortion is
       measured.
     - make clock-check (insertion from the controller and the port, pulse
       widths in ``func`` and ``capture``; run R04)
   * - R14
     - The interface let ``scan_mode`` change while ``scan_en`` is low and
       the fast clocks run, and the plain mode mux of each controller then
       cut a pulse of 0 to 500 ps to every flop, reset synchronizer and
       SRAM of the domain.
     - high
     - The functional clock reaches the output only through the clock
       gate, whose func enable is ``scan_mode`` taken through two flops of
       that clock, so the gate opens and shuts between pulses. The mode mux
       is gone. The register clock mux stays plain, and the interface holds
       ``clk_reg`` and ``scan_clk`` low whenever ``scan_mode`` changes.
     - make occ-sim (mode changes at random phases, every output phase at
       least 450 ps); make occ-sim-case (the R05 controller,
       tests/cases/occ_mode_change_runt.v, fails with runt pulses)
   * - R15
     - Slots were steered into their slot registers in the cycle of
       placement, so ``beat_number[2]`` of ``ds_rx`` reached the 3,072
       ``slot_data`` bits of ``ds_repack`` through the unpacker's muxes and
       a tree of buffers. Run R05 missed setup at SS by 62.3 ps in
       ``func`` and ``capture`` (155 endpoints, -3.41 ns in all), worst
       from ``u_ds_rx.beat_number[2]`` to
       ``u_ds_repack.slot_data[2][1005]``. 129 of the endpoints were
       ``slot_data`` bits and their clock gates, and 5 were SRAM data pins
       of the message queue behind the head pointer, which steered the
       body multiplexer with over 500 loads.
     - medium
     - Placed slots are loaded into two staging registers by slot parity
       and written into their slot registers a cycle later, and the head
       body reads a slot from staging while it waits there. Every
       ``slot_data`` data pin is driven by one staging bit with 12 slot
       loads, and every enable by one staging flag. The body multiplexer
       is steered by per-slot selects registered from the ring's next
       state.
     - sign-off ``slack`` (setup in ``func`` and ``capture`` at SS) on the
       next routed run, not measured yet; bench, all runs (latency and
       rates unchanged)
   * - R16
     - The flow repaired setup on the global-route estimate with no margin,
       and run R05 read -1.9 ps there against -62.3 ps at sign-off.
     - high
     - Run R07 timed the same endpoints in both views. Derates, corners,
       clocks and extraction agree exactly; the estimate misses 54 ps of
       net delay and 23 ps of slew-driven cell delay on repair buffer trees
       of fan-out 43 to 92, and 7.7 ps on average elsewhere. The flow's
       view now limits fan-out to 16 and repairs with 30 ps of setup margin
       and 25% of slew and capacitance margin.
     - run R07 (comparison); sign-off ``slack`` on run R08
   * - R17
     - In ``shift`` every tree runs from ``scan_clk``, but the trees were
       balanced from their own ports, and nothing in the flow timed the
       paths between domains for hold. Run R05 missed hold in ``shift`` by
       219 ps (register bridges into ``clk_fl``) and ``reg_rdata`` output
       hold by 74 ps.
     - high
     - Each controller's ``scan_clk`` leg gets delay buffers until the
       shift arrivals of the three domains match, and the flow's view
       restores the hold checks between domains, which ``func`` leaves
       false, so that repair pads them.
     - sign-off ``slack`` (hold in ``shift``) on run R08 (-31.6 ps at SS,
       against -219 ps in R05); the rest repaired by the ECO stage on
       sign-off's shift view (review finding R22): hold in ``shift``
       +14.8 ps at SS and +6.0 ps at FF in run R11 (``SIGNOFF PASS``)
   * - R18
     - ``scan_en`` is a constant in every mode, so nothing timed its fall
       against the first capture pulse.
     - high
     - ``make scan-en-check`` times it with ``scan_en`` free against each
       controller's wait (limit 1,750 ps after the synchronizer). The case
       held: R05 fails at SS (2,326 ps), since repair had built the net as
       a chain of about 30 buffers. The flow now bounds ``scan_en`` to
       1,000 ps from its port, so repair builds a tree.
     - make scan-en-check, make scan-en-check-case
       (tests/cases/scan_en_long_wire); run R08
   * - R19
     - The ECO stage's detailed route stopped with DRT-1231 on pins of
       untouched nets (run R06), so the stage made no database.
     - medium
     - The stage routes the touched nets again, collects the pins of any
       DRT-1231 from the log and runs again with their nets routed afresh
       too, up to three rounds, and writes its result as ``6_eco``. The
       case held again on R08: five rounds stopped, each on one or two
       untouched flop pins, in the first to third pass, the fifth with the
       router on access points searched before routing. The stage now
       routes every signal net again from its guide (``ECO_REROUTE =
       all``, the default), with the router's own pin access on a
       design without wires: R11 routed in one round to no violation in
       about 2 h 40 min on 14 threads, and no pin stopped it. Why kept
       wires leave a pin without access was not found; an ECO that keeps
       them is not used.
     - run R10 (rounds 1 to 5 stopped); run R11 (one round, clean)
   * - R20
     - The ``rtl`` check paired 640 registers of ``ds_repack``'s
       ``slot_data`` with the wrong RTL bits, and the pending row called it
       a fault of the command without evidence.
     - medium
     - The case of a command fault did not hold. Synthesis had inferred the
       unpacked array as a memory of 4 words of 1,024 bits and flattened it
       into names that the RTL does not have. ``slot_data`` is now a packed
       array, and each synthesized register carries its RTL bit number
       (3,072 of 3,072 traced to their staging bits).
     - sign-off ``rtl``, ``equiv`` and ``gatesim`` on run R08
   * - R21
     - Netlist simulation from the all-ones start failed every run at
       5.5 ns (``fl_rx_ready`` high while the fabric domain is in reset)
       since the clock controllers were rebuilt (run R08).
     - medium
     - The RTL fails the same way under Verilator's all-ones start, so the
       netlists were not at fault. From all ones the controller's
       ``scan_mode`` synchronizer holds the clock gate shut for two edges,
       so the domain's clock starts on the third port edge, as the
       specification allows a controller from any start state, and the
       reset reaches ``fl_rx_ready`` on the sixth. The bench held the
       power-up reset to the bound of a running clock (five edges). It now
       adds the controller's three start edges to the power-up reset only,
       and the specification states the power-up case.
     - sign-off ``gatesim`` (24 of 24 items on R08's netlists); bench, 24
       RTL runs from the all-ones and a random start
   * - R22
     - The ECO stage's shift view read worst hold -14.3 ps where sign-off
       read -31.6 ps, on other endpoints.
     - high
     - The kit's clock gate views condition the falling ``CLK`` to
       ``GCLK`` arc on ``ENA + !ENA SE``. With ``scan_en`` held at 1 in
       shift, OpenSTA then passes no clock edge through any functional
       clock gate, and every register behind one goes untimed. Sign-off
       reads copies without that condition. The ECO reads copies made the
       same way (``build/views/gates``, by the Makefile), and then agrees
       with sign-off to the tenth of a picosecond before repair.
     - ECO log of run R10 (shift before repair: -31.6 ps)
   * - R23
     - The at-speed capture simulation found no capture pulse in its
       prediction on the rebuilt controllers, so it compared nothing
       useful (run R08).
     - medium
     - The prediction gave two edges straight from the port after
       ``scan_mode`` fell, which the rebuilt controller does not pass,
       since it takes ``scan_mode`` through two flops of that clock. It now
       gives four port edges, of which the controller passes the third and
       fourth. The harness powers up in test mode with ``scan_en`` rising
       after eight cycles, and counts the shift edges of each domain. The
       scan test procedure was corrected to match.
     - make capture-sim (R08's netlist: 2 of 2 pulses, 11,377 and 11,738
       bits compared, no mismatch); make capture-sim-case
   * - Q1
     - The README called the design signed off after run R11, while
       ``make signoff`` exited with an error: the sign-off command read
       ``SIGNOFF PASS`` and the project's own clock check failed in the
       same run.
     - high
     - The case held. By the specification's rule both must pass in one
       run. The README, run table, release notes and integration page now
       say that R11's sign-off command passed and its clock check failed,
       so the design is not signed off.
     - README at 32c44d5
   * - Q2
     - ``clk_fl`` skew (96.9 ps against 80) and insertion from the port
       (425.1 ps against 420) missed on R11 with a known cause, a balancing
       buffer whose loads spread over 82 by 46 um, that no run had fixed.
     - high
     - The case held, and the cause was wider than one net. Four trees were
       tried on R08's placement. The port buffers now go in before the
       tree; wide tree nets below the top two levels are split, with the
       copies beside their driver, before and after the balancing rounds;
       a delay chain of the tree builder whose every branch is late is
       taken out; far flops move by distance too; and the branches are
       balanced again on the global route, within 30 ps of the latest and
       no later than 385 ps from the port at SS.
     - runs R12 and R13, ``make clock-check`` on the routed design: R13
       (release 1.1) ``clk_fl`` skew 49.0 ps at SS and 42.2 ps at FF,
       384.4 ps from the port and 302.8 ps from the controller at SS;
       ``clk_lk`` 42.4 ps, 31.7 ps and 295.7 ps (R12: 49.7 and 386.2 ps; on
       R12's global route 56.3 ps and 412.1 ps; R08's global route 106.6 ps
       and 455.8 ps, routed 96.1 ps and 411.1 ps)
   * - Q3
     - No clean rebuild fit in a session: the flow's hold repair did not
       see ``shift`` as sign-off does, so the ECO had hold to repair and
       routed every net again (two full detailed routes, about ten hours).
     - high
     - The case held. After the clock tree stage and after global routing
       the flow repairs hold in ``shift``, ``func`` and ``capture`` on
       sign-off's constraints and gate views, with margins from R08's
       global-route-to-routed correlation (10 ps, 14 ps on SRAM pins). The
       ECO routes only the nets of the cells it changes, and copies the
       routed design when it changes none.
     - runs R12 and R13: the routed design met hold in every mode without
       the ECO (sign-off +3.2 ps and +1.5 ps at worst, ``shift`` at FF), so
       the hold part of the case is shown. The rebuild in one session is
       not: R13's ``make signoff`` from an empty build reached the routed
       GDS in 3 h 25 min, but its ECO read +1.9 ps in ``shift``, under its
       2 ps trigger, put in 117 buffers, and its route stopped on DRT-1231
       on an untouched pin (R12: 125 buffers, 69 min, the same stop). The
       routed design was signed off in the ECO's place. The case turned out
       wider than stated: an ECO route of a few nets costs as much as the
       router's full passes here, and it stops on pins it did not touch.
   * - Q4
     - Hold buffers were about a sixth of the placed cells (12,401 in
       R08, over 5,000 on scan links).
     - medium
     - The case held. The scan order by hold skew, reverted after R09, is
       back: R09's worse global route came from the router's detours of
       four clock trunk nets, not from the order, which alone ended
       global route repair with 8,282 ``hold*`` cells against R08's
       12,401 on the same tree.
     - probe in the R12 record; runs R12 and R13 (5,788 hold buffers at
       the clock tree stage against R08's 7,398; R13's routed design holds
       9,433 ``hold*`` cells, 1,586 on scan links, against R08's 12,401 and
       3,305)
   * - U1
     - ``make signoff`` did not end, because the ECO's route stopped on
       DRT-1231 on pins of nets it had not been given, and four runs
       retried rounds without finding the cause.
     - high
     - The case held, and the cause lay elsewhere than suspected. Neither
       the ECO's clearing of preferred access points nor its pin access
       with the routed wires in place loses the pin: both give back the
       same access points. The flow's own route leaves wires that land on
       a pin's shape exactly on a gcell line, away from every access
       point of that pin (``head_flit[475]`` ``SE``: an M2 wire ends at
       x = 107.730 um on the bar's first 5 nm, the nearest access point is
       at 107.739 um). A worker whose box ends on that line takes the pin
       and finds no access point inside. The ECO now routes the nets of
       such contacts afresh with the repaired ones
       (``flow/eco_contacts.tcl``).
     - ``runs/r13e_eco_route.rst``: the scan lists every pin that stopped
       R10's, R12's and R13's ECO routes on their inputs, and R13's repair
       (372 nets) routed in one round with no violation in 2 h 0 min at a
       peak of 31.4 GB (run R13E); R14's ``make signoff`` from an empty
       build ended in one run with ``SIGNOFF PASS``
       (``runs/r14_release.rst``), its ECO having nothing to repair
   * - U2
     - The flow's shift hold margin at global route (10 ps) was smaller
       than its measured loss to the routed design (8.1 ps in R13) plus
       the ECO's trigger.
     - high
     - The case held. Among endpoints within 20 ps of their limit on the
       global route, shift lost up to 10.0 ps on scan links, 8.8 ps on
       fabric input ports and 15.6 ps on SRAM pins (R12 and R13), mostly
       in cell delays over short nets that the global route estimate
       takes as longer and more coupled than they extract. The global
       route stage now keeps shift 14 ps above its limit and its SRAM
       pins 20 ps; func and capture keep 10 and 14 ps.
     - ``runs/r13g_margins.rst``: run R13G from R13's clock trees read
       +8.0 ps in ``shift`` routed (R13 +1.9, R12 +4.0), above the trigger
       in every mode, so its ECO copied the routed design, for 1,450 more
       hold buffers; ``runs/r14_release.rst``: R14 from an empty build
       read the same, +8.0 ps in ``shift`` in the ECO's session and at
       sign-off (FF), +7.9 ps in ``func`` and ``capture``, 10,883
       ``hold*`` cells (R13: 9,433)
   * - U3
     - Setup fell 9.5 ps from R12 to R13 with no timing setting changed,
       and the path was not read.
     - medium
     - The case held. The worst 100 endpoints are the same in both runs,
       and R13's two worst pass an XNOR2x2 that R12's global route repair
       had made SLVT and R13's left RVT (35 and 42 ps). The taps' status
       moved 2,618 cells in R12's global route stage, so the repair,
       aiming 30 ps above the limit, saw other paths, while routing took
       up to 31 ps on these long M4 nets. The global route stage now
       repairs setup to 40 ps.
     - ``runs/r13g_margins.rst``: R13G's routed setup +20.5 ps in func and
       capture (flow's timing; R13 +7.7, R12 +17.2); R14's sign-off read
       +20.5 ps (``runs/r14_signoff.txt``)
   * - U4
     - The ECO's later mode sessions timed new buffers without parasitics.
     - medium
     - The case held, and it was wider: the session that made the buffers
       timed them without parasitics too, since nothing estimates a net
       after a SPEF is read. Every net is now estimated before the SPEF is
       read, which then replaces the estimate where it holds the net, so a
       repair's own nets keep an estimate, and a later mode estimates the
       nets of the cells that earlier modes changed. After the ECO route
       every mode is timed again on the ECO's own extraction, which must
       hold no STA-1651.
     - R13's repair replayed (``shift`` 149 cells, then ``func`` and
       ``capture`` with 298 nets estimated, worst slacks as before); run
       R13E's ECO timed in every mode on its own extraction with no
       STA-1651 (hold +8.5 ps at worst, setup +7.3 ps); R14's ECO
       sessions, which repaired nothing, hold no STA-1651 either
   * - V1
     - The ECO route cost a full detailed route, since each of the
       router's passes covers the whole die (R13E: 372 nets in 2 h 0 min).
     - high
     - The ECO's nets are routed in a scratch session from the edited DEF
       in which every other signal net is held as special wiring, and
       their wires are encoded back into the edited database. Nets with a
       wire on M1 or M2 over a new cell are routed with them.
     - ``runs/r15k_eco1.rst``: R15K routed 859 nets in 19 min 18 s with no
       violation, 802 counted as rerouted by the frozen check; run R15's
       stage times are later work. The held wiring costs corner spacing:
       the router applies none between its new wires and held ones, and
       R15K's design has 126 markers on ECO nets by the route check
       (``make eco1-route-check``), which six repairs in
       ``runs/r15h_route_repair.rst`` did not clear; open
   * - V2
     - Release 1.2 holds no spare cells, so no fix after tape-out can be
       metal-only.
     - medium
     - Later work: a revision that places spare-cell groups after global
       placement. ECO 1's hand-off note states that it changes the base
       layers.
     - ``views/eco1/README.rst``
   * - V3
     - 10,883 hold buffers, a sixth of the placed cells.
     - medium
     - Later work: a power and area recovery release traces the hold paths
       to their cause. ECO 1 adds no hold buffer.
     - none yet
   * - W1
     - ``make signoff`` with both levels could not end in a session with
       an ECO route like R13E's.
     - high
     - The route of V1, and ``make signoff`` runs release 1.2's views,
       sign-off and checks beside the ECO's edit and route, each on about
       half of the cores.
     - R15K's ECO steps (edit, 19 min route, layout, ECO stage) on the kept
       build; run R15 from an empty build is later work
   * - W2
     - Routing only the new and changed nets leaves out the nets that
       stopped four earlier ECO routes with DRT-1231.
     - high
     - The route set takes the contact and access scans' nets as well (79
       and 0 on release 1.2), and the nets over the new cells, and the
       ``nets_rerouted`` goal is twice the frozen check's count on
       release 1.2's kept build.
     - ``runs/r15k_eco1.rst``; goal 1,604 in
       ``signoff/barasat_flc_eco1.toml``
   * - W3
     - An ``except`` entry for removed fill would match no change and fail
       the frozen check.
     - medium
     - ``[frozen]`` has no ``except``. The check passed 9 of 9 items on
       R15K's design with fill removed under the new cells.
     - R15K's sign-off (``runs/r15k_signoff.txt``)
   * - W4
     - A goal on the ECO's run time has no figure in the sign-off run.
     - medium
     - Goals bound only ``cells_added``, ``cells_moved`` and
       ``nets_rerouted``. The route time is in the run record.
     - R15K's goals check
   * - W5
     - The patched testbench would still expect wrapped counters after
       ``32'hFFFF_FFF0`` and the traffic.
     - medium
     - ``counter_expect`` takes the saturating sum, the error counters stay
       unsaturated, and the registers run adds saturation, a write at all
       ones, a write in the cycle of an event at all ones and a reset after
       saturation in both domains. The interface page gives each
       release's rule.
     - bench +test=registers on the patched RTL (``make eco1-function``)
       and on the ECO netlist (R15K's gatesim); faults
       ``fabric_counters_wrap`` and ``link_counters_wrap`` caught
   * - S1
     - Cancel and rollback missed slots already in the downstream message
       queue when the link was loaded.
     - high
     - The queue holds only verified flit bodies, so a cancel never reaches
       into it.
     - bench +test=half_errors (saturated link),
       model/murphi/flc_ds_pipeline.m
   * - S2
     - Credits and retry requests rode in control flits that are never
       resent, so one CRC error lost them.
     - high
     - Every flit carries the acknowledge and credit totals, and a retry
       request repeats every 256 cycles until it is answered.
     - bench +test=link_errors, model/murphi/flc_messages.m
   * - S3
     - A fast-domain reset restarted both streams with no signal to the
       switch or the PHY.
     - high
     - ``fl_restart`` and ``phy_retrain``. ``fl_rx_ready`` and
       ``phy_tx_valid`` are low from the edge on which they rise, and
       ``fl_tx_valid`` while ``fl_restart`` is high, so no beat moves at
       a port while the domain behind it is in reset.
     - bench +test=resets (fast resets with beats offered back to back
       and ``phy_tx_ready`` high, ``rst_fl_n`` and ``rst_lk_n`` in turn;
       monitors at every reset fail an ``fl_rx`` or ``phy_tx`` beat that
       moves while the domain behind the port is in reset)
   * - S4
     - The padding rule held a verified message back behind a flit that was
       not yet sent.
     - medium
     - Padding applies while at most five flits are unsent, which covers
       a padded body's way to the link, and the message queue is empty.
     - bench +test=latency (end of a burst: no idle flit before the flit
       of the last message)

Model findings
--------------

The two Murphi models under model/murphi/ check the link and fabric
protocols and the downstream pipeline against the specification
(*Barasat-FLC specification*, sections "Link protocol", "Fabric protocol"
and "Downstream pipeline"). Their counterexamples are listed after the
table as cases for the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Case
     - Severity
     - Answer
     - Covered by
   * - M1
     - The rollback point was written by every failing half (slot 0 for
       half 0, slot 7 for half 1), so a later failure overwrote it. Messages
       of half 0 were then forwarded twice, or skipped.
     - high
     - The rollback point belongs to flit ``E``. It moves to slot 7 when
       half 0 of flit ``E`` is forwarded and back to 0 when ``E`` steps, and
       no failure writes it.
     - model/murphi/flc_messages.m, model/murphi/flc_ds_pipeline.m,
       bench +test=half_errors (cases 1 to 3)
   * - M2
     - A replay request for a sequence with nothing stored got no flit
       back, so a lost acknowledge was never repeated and the other side
       kept its flits for good.
     - high
     - Every replay request that passes its check is answered by at least
       one flit, an idle flit when nothing is stored from its sequence on.
       The switch does the same.
     - model/murphi/flc_messages.m, bench +test=half_errors (cases 4 and 5)
   * - M3
     - A repeated request restarted a replay below an acknowledge that
       arrived afterwards, so a transmitter resent flits it had already
       released. Both retry buffers were affected.
     - high
     - A flit is released only once it is acknowledged and the replay has
       passed it.
     - model/murphi/flc_messages.m, bench +test=half_errors (case 6),
       bench +test=link_errors (case 7)
   * - M4
     - A checkpoint taken at a half's first beat, when the half places no
       slot there, can point into a buffer that close-and-pad sends out
       before the verdict.
     - medium
     - The checkpoint is taken when the half's first slot is placed, as the
       specification states.
     - model/murphi/flc_ds_pipeline.m, bench +test=half_errors (case 8)
   * - M5
     - No rule said when ``fl_rx_ready`` drops. Room for a single beat lets
       the assembly ring overflow under a saturated link.
     - medium
     - ``fl_rx_ready`` is low while fewer than six ring positions are free
       at the start of the cycle.
     - model/murphi/flc_ds_pipeline.m, bench +test=half_errors (case 9)

Cases for the bench
-------------------

"Corrupted" means that the bench flips a bit in the named half or 68-byte
flit. In every case each message must reach the far side exactly once and
in order, and every retry buffer must drain once traffic stops.

1. The switch sends flits 0 and 1 back to back. Half 1 of flit 0 and half 0
   of flit 1 are corrupted. The switch then replays from 0 with nothing
   corrupted.
2. Flit 0 carries A (slots 0 to 4), B (slot 5) and M (header in slot 6,
   data in 7 and 8). Half 1 of flit 0 is corrupted. The first replay of
   flit 0 has half 0 corrupted and the second replay is clean. A, B and M
   leave once each, in that order.
3. Before flit 0, the switch sends an idle flit with half 1 corrupted.
   Flit 0 follows unchanged, and the replay of flit 0 follows later.
4. With all traffic sent, the block's last upstream flit, an idle flit
   that carries the final ``E``, reaches the switch with a failing half.
   The switch requests a replay from its own next sequence. The block must
   answer with an idle flit carrying ``E``, and the switch must then
   release every downstream flit.
5. The mirror of case 4. The switch's last idle flit, which acknowledges
   the block's last upstream flit, is corrupted in both halves. The bench's
   switch must answer the block's replay request with an idle flit, and
   the upstream retry buffer must then empty.
6. The block sends upstream flits 0 and 1. The switch sends two replay
   requests for 0 in consecutive downstream flits, and in the flit right
   after them acknowledges flit 0, before the block has resent it a
   second time. The second replay must still carry flit 0 unchanged.
7. The device sends data flits 0 and 1 back to back and both arrive
   corrupted, so the block requests a retry for 0 twice. In the other
   direction the bench device does the same to the block: it requests a
   retry for ``S``, requests again while the first replay is under way,
   and right after the second request acknowledges past ``S``. The block
   must resend from ``S`` with the stored contents and no CRC error, and
   ``LK_RETRIES_SERVED`` must count 2.
8. A flit whose half 0 ends at a message boundary (slot 7 starts a
   message) has half 1 corrupted. The link is idle while the replay
   arrives, so close-and-pad sends the last buffer during the replay's
   half 0. Half 1 of the replay is corrupted again, and the second replay
   is clean.
9. ``phy_tx_ready`` is held low for 2,000 cycles while the switch streams
   payload flits of short messages, with one half corrupted near the end.
   Then the link is released.
