Barasat-FLC specification
=========================

Barasat-FLC is one downstream port of a CXL 3 switch. It converts the
switch's latency-optimized 256-byte flits into a CXL 2 device's 68-byte
flits and back, at 32 GT/s x8. The block is flat, with top module
``barasat_flc``, on ASAP7 at 1.0 GHz. It holds 22 SRAM macros and about
50,000 cells.

Downstream (fabric to link), the block checks each 128-byte half of a
256-byte flit, unpacks its messages, packs them into 68-byte flits, seals
each with a CRC-16 and hands it to a retry buffer that also carries it into
the link clock. Upstream (link to fabric), it checks each 68-byte flit,
queues its messages into the fabric clock and packs them into 256-byte
flits with a CRC per half, which a second retry buffer keeps for replay.

This document is the plan that the RTL, the testbench and the reference
model are built from. What is seen at the ports and registers is given in
the interface specification (*Barasat-FLC interface*), which a testbench
can be written from alone.

RTL freeze
----------

The RTL is frozen at commit 8fb51ca (``rtl/`` as of that commit). The last
change before the freeze gated ``scan_out`` with ``scan_en`` as well as
``scan_mode``, which the capture-mode crossings of the first full sign-off
run (R04) called for. From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message.
On the frozen RTL the bench covers 100% of its lines and branches and
catches every mutant that sign-off plants (coverage and mutants of run
R05), and CI keeps both checks.

Slots and messages
------------------

Both sides carry 16-byte slots. Bit ``i`` of a slot is bit ``i % 8`` of
slot byte ``i / 8``. A message is one header slot followed by 0, 1, 2 or 4
data slots.

=============  =====================================================
Header byte 0  Meaning
=============  =====================================================
bit 7          1 for a message header. A slot at a message boundary
               with bit 7 at 0 is an empty slot.
bits 6:2       opcode, carried unchanged
bits 1:0       length code: 0, 1, 2 or 3 for 0, 1, 2 or 4 data slots
=============  =====================================================

Header bytes 1 to 15 and every data slot are carried unchanged. Data slots
are never interpreted, so a data slot with bit 7 set is still data.

Messages are packed back to back and may run across halves and flits on
both sides. An empty slot may only stand at a message boundary. Receivers
skip empty slots, and the block never forwards one: empty slots that it
sends are padding that it adds itself, all zero.

CRC definition
--------------

Both CRCs are computed bit-serially over the covered bytes in order, byte 0
first and, within a byte, bit 0 first. With state ``c`` of ``W`` bits,
polynomial ``P`` and ``c = 0`` at the start, each message bit ``b`` does::

    f = c[W-1] ^ b
    c = (c << 1) mod 2^W
    if f: c = c ^ P

The CRC is the final ``c``, stored least significant byte first.

======  ==  ======================  ==============================
CRC     W   P                       Polynomial
======  ==  ======================  ==============================
CRC-48  48  ``48'h0040_0000_0007``  x^48 + x^38 + x^2 + x + 1
CRC-16  16  ``16'h1021``            x^16 + x^12 + x^5 + 1
======  ==  ======================  ==============================

Both start at zero and have no final inversion, so each is linear in the
message bits. The block uses that to change the acknowledge fields of a
68-byte flit at send time with a fixed correction of the CRC.

256-byte flit
-------------

A 256-byte flit travels as 8 beats of 32 bytes. Beat ``k`` carries flit
bytes ``32k`` to ``32k+31``, byte ``j`` of the beat on data bits
``8j+7:8j``. Half 0 is beats 0 to 3 and half 1 is beats 4 to 7.

===============  ==========================================================
Bytes            Content
===============  ==========================================================
0-1              flit header H (byte 0 is ``H[7:0]``)
2-113            slots 0 to 6, slot ``s`` at bytes ``2+16s`` to ``17+16s``
114-121          slot 7, bytes 0 to 7
122-127          CRC-48 of half 0, over bytes 0 to 121
128-135          slot 7, bytes 8 to 15
136-247          slots 8 to 14, slot ``s`` at bytes ``136+16(s-8)`` onwards
248-249          acknowledge field A (byte 248 is ``A[7:0]``)
250-255          CRC-48 of half 1, over bytes 128 to 249
===============  ==========================================================

======== ================================================================
Field    Meaning
======== ================================================================
H[1:0]   flit type: 0 idle (slots ignored, no sequence), 1 payload
H[15:6]  sequence number of a payload flit (10 bits)
A[9:0]   acknowledge sequence: every payload flit numbered below it has
         arrived (modulo 1024)
A[10]    acknowledge valid
A[11]    replay request: resend every payload flit from ``A[9:0]`` on
======== ================================================================

Other bits are zero when sent and ignored when received. Slot 7 is
counted with half 1, because its last 8 bytes are only verified by half
1's CRC. A flit's 15 slots are at fixed places, so unpacking is fixed
wiring. Each beat ends at most two slots (beat 0 ends slot 0, beat 3 ends
slots 5 and 6, beat 4 ends slots 7 and 8, beat 7 ends slots 13 and 14).

68-byte flit
------------

=========  ===========================================================
Bytes      Content
=========  ===========================================================
0-1        protocol ID P (byte 0 is ``P[7:0]``)
2-65       slots 0 to 3, slot ``k`` at bytes ``2+16k`` to ``17+16k``
66-67      CRC-16 over bytes 0 to 65
=========  ===========================================================

========== ==============================================================
Field      Meaning
========== ==============================================================
P[1:0]     kind: 0 idle, 1 data, 2 link control
P[10:3]    acknowledge sequence: every data flit numbered below it has
           arrived (modulo 256)
P[15:11]   credit total (block to device only): slot credits granted so
           far, in units of 16 slots, modulo 32; zero from the device
========== ==============================================================

Every flit of every kind carries P[15:3], so a flit lost to a CRC error is
repaired by the next one. Data flits are numbered implicitly from 0 after
link-up, one per data flit, modulo 256. A link-control flit carries its
fields in slot 0 and zero in slots 1 to 3.

============  ==========================================================
Slot 0 byte   Meaning (link-control flit)
============  ==========================================================
0             bit 0 retry request, bit 1 retry acknowledge
1             request sequence: the next data flit the sender expects
2             acknowledge sequence: the number of the first data flit
              that follows this flit
============  ==========================================================

Slot 0 bytes 3 to 15 of a link-control flit, ``P[2]`` and the slots of an
idle flit are zero when sent and ignored when received. Bytes 1 and 2 are
filled whatever byte 0 holds.

On the link the 68-byte flits run back to back on the 32-byte beat, so a
flit starts at byte offset 0, 4, ..., 28 of a beat, and 8 flits fill 17
beats. Byte ``j`` of a beat is on bits ``8j+7:8j``, so lane ``n`` carries
bytes ``4n`` to ``4n+3``. After link-up the first beat that the PHY takes
or gives starts flit 0 at offset 0.

Link protocol
-------------

Both ends of the link keep the same rules. The block follows them in
``clk_lk`` alone, and the device model of the testbench follows them too.

Transmitter:

* Every data flit is kept in the retry buffer until an acknowledge
  sequence past it has arrived and any replay under way has sent it. The
  block's buffer holds 128 data flits, and a new data flit waits while it
  is full.
* A retry request that passes its CRC makes the transmitter send a
  link-control flit with a retry acknowledge for the requested sequence
  ``S`` at the next flit start, then every stored data flit from ``S`` on,
  then new ones. A request during a replay starts the replay again from
  its own sequence.
* At each flit start the order is: a pending link-control flit (retry
  request or retry acknowledge, both in one flit if both are pending),
  then a replayed or new data flit, else an idle flit. Only the block's
  upstream queue gives credit, so the device sends a new data flit only
  while it has credit, and the block's data flits need none.

Receiver:

* It counts ``expected``, the next data flit it wants, and ``incoming``,
  the number of the next data flit on the wire.
* A data flit that passes its CRC is taken if ``incoming`` equals
  ``expected`` and dropped as a duplicate otherwise. Either way
  ``incoming`` steps by one.
* A flit of any kind that fails its CRC starts a retry. The receiver drops
  every flit but a passing link-control flit, and sends a retry request
  for ``expected`` at once and again every 256 ``clk_lk`` cycles until a
  retry acknowledge arrives. A request that was due before the retry
  acknowledge arrived still goes out at the next flit start, with the
  current ``expected``. The block counts such entries in
  ``LK_RETRY_REQUESTS``.
* A flit that fails during a retry sends no new request at once. The
  request repeats on its 256-cycle timer.
* A retry acknowledge that passes its CRC sets ``incoming`` to its
  sequence and ends a retry, whether or not one was under way.
* Acknowledge and credit fields are taken from every flit that passes its
  CRC, during a retry too.

Credit. The upstream message queue holds 256 slots. At link-up the credit
total is 16 (256 slots). The total steps by one each time the fabric side
has taken 16 more slots out of the queue. The device counts every message
slot it sends (headers and data, not empty slots) and sends a data flit
only while that count stays within 16 times the credit total it has seen.

Fabric protocol
---------------

Downstream flits come from the switch on ``fl_rx`` and upstream flits go to
it on ``fl_tx``, each numbered from 0 after a restart.

Downstream receive:

* The block keeps ``E``, the sequence of the next payload flit it wants.
* A half passes when its CRC-48 matches. Half 0 also needs flit type 0
  or 1 (types 2 and 3 fail it), and half 0 of a payload flit sequence
  ``E``. Idle flits are checked too, and their slots are ignored.
* When both halves of a payload flit pass, ``E`` steps by one.
* A failing half discards its own slots and those of every later half
  until the replay. A half 0 of flit ``E`` that starts within three
  ``clk_fl`` cycles after the last beat of the half whose failure began
  replay wait is dropped as well. The block enters replay wait and sets
  the replay request in the next upstream flit, with acknowledge sequence
  ``E``. It repeats the request every 256 ``clk_fl`` cycles until half 0
  of flit ``E`` passes.
* In replay wait, halves of every flit but flit ``E`` are dropped, and
  ``DS_HALF_ERRORS`` counts them only when they fail their CRC or
  framing. A failure in replay wait raises no new request at once. An
  idle flit that answers the request does not end replay wait, so the
  request repeats every 256 cycles until half 0 of flit ``E`` passes.
* The acknowledge field of every downstream flit whose half 1 passes is
  taken, in replay wait too.

Upstream transmit:

* Payload flits are stored in the 256-byte retry buffer (32 flits) until
  acknowledged and passed by any replay under way. A new payload flit
  waits while it is full.
* A replay request that passes its check resends every stored flit from
  its sequence on, starting at the next flit boundary. A flit whose beat 0
  reaches ``fl_tx`` up to eight ``clk_fl`` cycles after the last beat of
  the half that carries a replay request was begun before the request was
  taken and goes out first, and the replay or the idle answer follows at
  the next flit boundary. A request during a replay starts it again. A
  request with nothing stored from its sequence on is answered with an
  idle flit, so the acknowledge that it carries is repeated. Such an
  answer keeps the idle flit spacing of 16 cycles. The switch answers the
  block's requests the same way.
* Every upstream flit carries acknowledge valid, acknowledge sequence
  ``E``, and the replay request bit while one is due. The acknowledge
  field and half 1's CRC are taken when the block forms beat 7, up to
  three beats before ``fl_tx`` offers it, and not updated while
  ``fl_tx_ready`` holds the flit, so a replayed flit carries current
  values.
* With no payload flit to send, the block sends an idle flit when a replay
  request is due, or when ``E`` has moved since the last flit it sent, at
  most one idle flit in 16 ``clk_fl`` cycles. That spacing is counted
  where the block forms its flits, so ``fl_tx_ready`` stalls can bring two
  idle flits closer at ``fl_tx``.
* A payload flit is sent only when the message queue holds at least one
  message. A payload flit also starts on the rest of a message that the
  previous flit left open. Its slots are filled from the queue in order.
  At a message boundary with the queue empty, the rest of the flit is
  padded. The queue is judged when a beat is formed, so a new flit whose
  first beat was formed before a replay or a full retry buffer held it
  back keeps that padding. Inside a message, the flit waits for the next
  slot, with ``fl_tx_valid`` low.

The switch, for its part, sends acknowledges for upstream flits in its
downstream flits, sending idle flits to carry them when it has no payload.

Downstream pipeline
-------------------

========================  ====================================================
Unit                      Function
========================  ====================================================
``ds_rx``                 input register, beat and half counters, header and
                          acknowledge field parse
``ds_half_check``         CRC-48 at 256 bits a cycle, verdict registered one
                          cycle after the half's last beat
``ds_unpack``             slot extraction at fixed places, message parse
                          (up to two slots a cycle)
``ds_repack``             ring of slots filled before their half is
                          checked, 68-byte bodies from its head, one
                          checkpoint per unverified half, one-cycle cancel
``ds_rollback``           rollback log: per half, the first slot not yet
                          forwarded and the message state there
``ds_msg_queue``          queue of verified 68-byte flit bodies, flop bypass
                          when empty
``ds_crc68_gen``          CRC-16 over 66 bytes, two stages
``ds_retry``              68-byte retry buffer: write side in ``clk_fl``;
                          read, replay and acknowledge side in ``clk_lk``
``ds_link_tx``            link-control and idle flits, acknowledge and
                          credit fields with CRC correction, 544-to-256
                          gearbox, ``phy_tx`` register
========================  ====================================================

Speculative packing. Slots leave ``ds_unpack`` straight from the input
register and are placed into a ring of ``8*SPEC_HALVES`` slots before
their half is checked. ``SPEC_HALVES`` is 3 (the plan allows 2 to 4), so
the ring holds 24 slots. At the first slot of each half the packer records
a checkpoint: ring position and message state (data slots still owed by
the message in progress). A slot is verified when its half passes, and
each slot also keeps a flag that tells whether a message ends with it.

A 68-byte flit body is the four slots from the ring's head. It leaves when
all four are verified. It also leaves, padded with empty slots, when the
link backlog is low and the slots from the head up to one that ends a
message are verified. The link backlog is low when the 68-byte retry
buffer holds at most five flits not yet sent, as seen in ``clk_fl``, and
the message queue is empty. Such a body takes the verified slots up to the
last message end among the four, and the head moves on by the slots taken,
so the slots after it (unverified, or of a message not yet complete) start
the next body. For example, with a message of two slots followed by the
header and first data slot of a longer message, the first body carries the
two slots and two empty ones as soon as their half passes, and the longer
message starts the next body. A padded body needs about three ``clk_fl``
and four ``clk_lk`` cycles to reach the link, and the count of unsent
flits is seen a few cycles late, so five flits keep the link busy until
it arrives. So a verified message never waits behind an unverified slot or
an unfinished message while the link idles, and under load, when the
backlog stays above five flits, the flits stay full.

Slot storage. A placed slot is written into its slot register one cycle
after placement. In the cycle of placement it is loaded into one of two
staging registers by slot parity. The two slots placed in one cycle are
neighbours, so they never share a parity. In the next cycle the slot
register loads from that staging register alone, with its own enable.
While a slot waits in staging, the head body takes it from there, so a
body still leaves in the cycle after its last slot is placed and the
packer's outputs keep their cycle timing. The unpacker's steering (beat
number, message state, ring position) thus ends at the 256 staging bits
and never reaches the 3,072 slot bits, which have no logic in front of
their data pins. Slot ``q`` sits in lane ``q`` mod 4 of the raw body,
which is steered by one registered select per slot and one per lane for
staging, each loaded from the ring's next state. The raw body is then
turned by the head's lane, so the head slot comes first, and lanes after
the slots taken are cleared.

=================================  ==========  ===============================
Register                           Bits        Loaded
=================================  ==========  ===============================
``staged_even``, ``staged_odd``    128 each    when slots are placed, each
                                               slot into the register of its
                                               slot's parity
``staged_write``                   24          every cycle, one flag per slot
                                               placed in that cycle
``slot_data``                      24 x 128    from staging, one cycle after
                                               placement
``body_from_slot``                 24          every cycle, set for each slot
                                               of the next head's four that
                                               is stored and not being placed
``body_from_staging``              4           every cycle, set for each lane
                                               of the next head's four that
                                               is being placed
``ends``                           24          when slots are placed, set
                                               for a slot that ends a message
=================================  ==========  ===============================

A failing verdict restores the failed half's checkpoint in one cycle:
registered verdict, ring position restore, slot steering and the 544
assembly bits. Verified slots stay where they are. The packer takes no
slot of a later half until the replay.

The rollback point belongs to flit ``E``: the first slot of flit ``E``
not yet forwarded, and the message state there. It is slot 0 when ``E``
steps, moves to slot 7 when half 0 of flit ``E`` passes, and no failure
changes it, whichever half or flit fails and however often. The rollback
log keeps it with the packer state of each half. When half 0 of flit
``E`` comes again, the packer skips the slots below the rollback point and
restores the message state there, so every message is forwarded once and
in order, even when its header left before its data failed (finding R4),
and when a replay fails again.

``fl_rx_ready`` is low while fewer than six ring positions are free at the
start of the cycle, which covers the beat in the input register and one
more (finding M5 of the design review).

"Forwarded" means verified and kept by the packer. The message queue holds
only verified flit bodies, so a cancel never has to take anything back out
of it.

Downstream latency. From the last beat of a half at ``fl_rx_data`` to the
first beat of the 68-byte flit that completes the first message ending in
that half, at ``phy_tx_data``, the bound is 7 ``clk_fl`` plus 6 ``clk_lk``
cycles (13 ns at 1.0 GHz), without contention. The bound counts from the
start of the ``clk_fl`` cycle in which the half's last beat is on
``fl_rx_data`` to the ``clk_lk`` edge after which the flit's first beat is
on ``phy_tx_data``.

==========  =======  ========================================================
Domain      Cycles   Stage
==========  =======  ========================================================
``clk_fl``  1        input register
``clk_fl``  2        verdict register; the beat's slots are placed straight
                     from the input register
``clk_fl``  3        body leaves the ring into CRC-16 stage 1
``clk_fl``  4        CRC-16 stage 2
``clk_fl``  5        retry buffer write, with its Gray write pointer on the
                     same edge
``clk_lk``  1-2      write pointer synchronizer, the head entry read every
                     cycle
``clk_lk``  3        SRAM data register and compare
``clk_lk``  4        gearbox into the ``phy_tx`` register
``clk_lk``  up to 2  end of the idle or link-control flit already on the link
==========  =======  ========================================================

The two spare ``clk_fl`` cycles cover the synchronizer's phase.

Upstream pipeline
-----------------

========================  ====================================================
Unit                      Function
========================  ====================================================
``us_link_rx``            ``phy_rx`` register, 256-to-544 gearbox, flit
                          alignment from link-up
``us_crc68_check``        CRC-16 check, link receive rules, retry request
``us_unpack``             messages into the upstream queue, two slots per
                          ``clk_lk`` cycle, one to each bank
``us_msg_queue``          two-clock queue of 256 slots, read two slots per
                          ``clk_fl`` cycle, a Gray pointer pair per bank
``us_pack``               15 slots into 8 beats and the flit header
``us_retry``              256-byte retry buffer, replay on request
``us_half_crc_gen``       acknowledge field and CRC-48 of each half as its
                          beats are formed
``us_fl_tx``              ``fl_tx`` output register, valid/ready
========================  ====================================================

Upstream slots are written to the queue only after their 68-byte flit has
passed its check, so the upstream side never speculates. Empty slots are
dropped, and each queued slot carries a header bit. Each bank's write and
read pointers step by at most one a cycle, so their Gray copies change one
bit at a time (finding R8).

Memories
--------

=====================  ======================  =====  =========================  =====================
Group                  Macro                   Count  Organization               Clocks
=====================  ======================  =====  =========================  =====================
68-byte retry buffer   ``fakeregfile_128x64``  9      128 flits of 576 bits      write ``clk_fl``,
                                                      (544, sequence, spare)     read ``clk_lk``
Upstream queue         ``fakeregfile_128x64``  4      2 banks of 128 slots of    write ``clk_lk``,
                                                      128 bits                   read ``clk_fl``
Downstream queue       ``fakeregfile_128x64``  4      64 flit bodies of 512      ``clk_fl``
                                                      bits, two rows each
256-byte retry buffer  ``fakeram_256x64``      4      32 flits x 8 beats x 256   ``clk_fl``
Rollback log           ``fakeregfile_64x64``   1      64 halves x 64 bits        ``clk_fl``
=====================  ======================  =====  =========================  =====================

Every macro sits behind a wrapper (``flc_rf128x64``, ``flc_rf64x64``,
``flc_ram256x64``) whose instance is ``u_macro``. The wrappers in each
group are ``u_ram_0`` upwards inside ``u_ds_retry``, ``u_us_msg_queue``,
``u_ds_msg_queue`` and ``u_us_retry``, and ``u_ram`` inside
``u_ds_rollback``. The floorplan finds them by these names.

Clocks, resets and modes
------------------------

============  ================  =======  ===================================
Clock         Source            Period   Domain
============  ================  =======  ===================================
``clk_fl``    switch core       1.0 ns   fabric side, through ``u_occ_fl``
``clk_lk``    PHY               1.0 ns   link side, through ``u_occ_lk``
``clk_reg``   chip              10 ns    register port
``scan_clk``  test controller   10 ns    every flop in shift, and the
                                         register domain in capture
============  ================  =======  ===================================

All four clocks are asynchronous to each other. Each domain has an
active-low reset taken through a two-flop synchronizer and used as a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset.

Either fast reset (``rst_fl_n`` or ``rst_lk_n``) resets both fast
domains whole, because the retry and queue state spans them. Each fast
domain synchronizes both fast resets and is held in reset while either is
asserted. While in reset, the block raises ``fl_restart`` toward the
switch and ``phy_retrain`` toward the PHY. A fast reset input reaches
them on the third edge of the domain's clock, and ``fl_rx_ready`` and
``phy_tx_valid`` are low from the edge on which ``fl_restart`` and
``phy_retrain`` rise. Beats taken before that edge belong to the stream that
the reset ends, and no half of them, a half cut short by an early first
beat among them, gives a verdict or a count after the reset. The input's
release also reaches its domain on the third edge of
the domain's clock, so ``fl_restart`` falls on the 19th ``clk_fl`` edge
after the input rises. ``fl_tx_valid`` is low while ``fl_restart`` is
high, and the fabric stream restarts at sequence zero after it falls. The
link is trained again before ``phy_link_up`` rises. ``rst_reg_n`` resets only the register port and the ``clk_reg``
side of the two register bridges. An access in flight is then dropped
without an acknowledge.

=============  =====================================================
Reset          Minimum assertion
=============  =====================================================
``rst_fl_n``   16 cycles of the slower of ``clk_fl`` and ``clk_lk``
``rst_lk_n``   16 cycles of the slower of ``clk_fl`` and ``clk_lk``
``rst_reg_n``  4 ``clk_reg`` cycles
=============  =====================================================

Every clock runs during a reset. Sixteen cycles cover the two synchronizer
stages in each fast domain and the flush of every pipeline, and leave the
register bridges' fast side idle.

===========  =============  ===========  ===========================================
Mode         ``scan_mode``  ``scan_en``  Clocks at the flops
===========  =============  ===========  ===========================================
``func``     0              0            ``clk_fl``, ``clk_lk``, ``clk_reg``
``shift``    1              1            ``scan_clk`` everywhere
``capture``  1              0            two ``clk_fl`` and two ``clk_lk`` pulses,
                                         ``scan_clk`` in the register domain
===========  =============  ===========  ===========================================

On-chip clock controller (``u_occ_fl``, ``u_occ_lk``). Each fast domain
takes its clock from one controller, built from kit cells so that the flow
keeps its structure. The functional clock passes the same two cells in
``func`` and in ``capture``, and ``scan_clk`` joins at the second one:

====================  ======================  ===========================================
Instance              Cell                    Function
====================  ======================  ===========================================
``u_clock_gate``      ``ICGx2_ASAP7_75t_L``   gates the functional clock, enabled by
                                              ``ENA`` (func mode) or ``SE`` (capture
                                              window)
``u_clock_out``       ``AO21x2_ASAP7_75t_L``  ORs the gated clock (``B``) with
                                              ``scan_clk`` (``A1``) while ``scan_mode``
                                              and ``scan_en`` are both high (``A2``)
``u_sync_scan_mode``  two flops               ``scan_mode`` in the functional clock
``u_sync_scan_en``    two flops               ``scan_en`` in the functional clock
``pulses_left``       two flops               capture pulse count
====================  ======================  ===========================================

The output drives the root buffer of the domain's clock tree. On the
synthesized netlist at SS, with that buffer as the only load and no wires,
the controller adds 41 ps from the clock port (19 ps in the gate, 22 ps in
the AO21) in both ``func`` and ``capture``. The earlier controller added
41 ps in ``func`` and 94 ps in ``capture``, where the gated clock also
passed a shift mux.

Both enables of the gate come from flops of the functional clock, and the
gate's latch takes them only while the clock is low. The gate therefore
opens and shuts between pulses, and every high and low phase at the output
is a whole phase of the clock. ``ENA`` is high while the synchronized
``scan_mode`` is low. ``SE`` is high while ``pulses_left[1]`` is set and
the synchronized ``scan_en`` is low. The counter is loaded with ``11``
while the synchronized ``scan_en`` is high and shifts a zero in on every
edge after that.

A capture runs as follows, counting edges of the functional clock after
``scan_en`` falls:

=====  ===============================================  ===============
Edge   Controller                                       Output
=====  ===============================================  ===============
1      first synchronizer stage takes the low           none
2      synchronized ``scan_en`` falls, ``SE`` rises     none
3      counter holds ``10``                             launch pulse
4      counter holds ``00``, ``SE`` falls               capture pulse
=====  ===============================================  ===============

In ``shift`` both enables are low, so only ``scan_clk`` reaches the
output. The tester changes ``scan_en`` only while ``scan_clk`` is low and
the gate is shut, so the ``A2`` input of the AO21 never cuts a
``scan_clk`` pulse.

A change of ``scan_mode`` while ``scan_en`` is low leaves ``A2`` low and
reaches the gate through ``u_sync_scan_mode``. After ``scan_mode`` rises
the clock stops after the second or third edge, and after it falls the
clock starts again on the third or fourth edge, whatever the phase of the
change. The controller flops have no reset. From any start state they
settle within three cycles, which is why ``scan_en`` rises no earlier than
four cycles after ``scan_mode`` (*Barasat-FLC interface*, section "Test
modes"). The controller flops stay off the scan chains, because shifting
them would open the gate.

At power-up the controller flops hold any value, as after a fall of
``scan_mode``: the domain's clock starts on the third or fourth edge of
its port clock. The power-up reset therefore reaches ``fl_restart`` and
``phy_retrain`` by the sixth port edge and clears ``fl_rx_ready`` and
``phy_tx_valid`` on the same edge, well inside the 16-cycle minimum
assertion. The bench allows those three edges for the power-up reset
only; every later reset is held to the bound of a running clock. The
netlist simulation from the all-ones start (every controller flop at 1)
runs this case, in which the clock starts on the third port edge.

Register clock mux (``u_clock_mux_reg``). An ``AO22`` selects ``clk_reg``
or ``scan_clk`` with ``scan_mode``. It has no gate and no flops, since the
chip holds ``clk_reg`` low throughout test mode and ``scan_clk`` is low
whenever ``scan_mode`` changes, so both inputs are quiet at every switch.

Scan outputs (``u_scan_out``). Each ``scan_out[i]`` is an AND of its
chain's end with ``scan_mode`` and ``scan_en``, so the outputs move only
in ``shift``. In ``capture`` the chain ends run on the capture pulses,
which the tester never strobes at ``scan_out``; with the outputs constant
there, no path runs from a capture clock to ``scan_out``.

Fall of ``scan_en``. After ``scan_en`` falls, it must reach every scan
flop's SE pin and every functional clock gate's test enable before the
first capture pulse. The controller allows exactly two fast periods for
this. Call E0 the first functional clock edge at which the first stage of
``u_sync_scan_en`` takes the low level. At E1 the second stage goes low
while the counter loads ``2'b11``, so the gate enable rises after E1 and
the clock gate passes its first pulse at E2. In the worst case ``scan_en``
reaches the first stage's D pin exactly at E0, so the wait from that pin to
the first capture edge is 2 x 1,000 ps = 2,000 ps. Part of the wait is kept
as a margin for what each pin needs:

===========================================================  ========
Item                                                         ps
===========================================================  ========
Wait from the first stage's D pin to the first capture edge  2,000
SE setup of a scan flop or clock gate at SS                  100
Setup uncertainty                                            30
Synchronizer clock later than the clock at the pin           120
Margin                                                       250
Limit                                                        1,750
===========================================================  ========

The rule is that the latest fall of ``scan_en`` at any SE pin, less its
earliest fall at the first stage's D pin of each controller, is at most
1,750 ps at SS and at FF. It is measured with sign-off's parasitics and
derates in the capture constraints, with ``scan_en`` free
(``make scan-en-check``). The check also fails if a pin needs more than
the 250 ps margin. For example, the worst pin on the routed database of run
R05 at SS is a clock gate on ``clk_lk`` with 83 ps of setup, where the
synchronizer's clock (353 ps) lags the gate's clock (255 ps) by 97 ps, so
that pin needs 210 ps. The implementation flow bounds ``scan_en`` to
1,000 ps from its port, which makes repair build it as a tree.

Timing exceptions
-----------------

Every exception in the mode constraints is a listed crossing of the
sign-off configuration, or one of the rows below. The rows apply in
``capture`` only.

=====================================  =====================================
Exception                              Reason
=====================================  =====================================
``scan_in`` to ``clk_fl`` and          A chain head's SI pin is timed by the
``clk_lk``: maximum delay 5,000 ps     library whatever SE holds, but in
without clock latency, no hold check   ``capture`` SE is low at every scan
                                       flop before the first pulse, so SI
                                       cannot reach a captured state
=====================================  =====================================

The proof of the ``scan_in`` row has two parts. The tester holds
``scan_in`` from the last shift edge until ``scan_en`` rises again (see
the interface's test modes), so the pin is static while the capture pulses
run. The fall of ``scan_en`` reaches every SE pin at least 250 ps before
the first capture pulse (the rule above, measured by ``make
scan-en-check``), so during both pulses each scan flop's mux selects D.
The bound of 5,000 ps is the tester's 4,000 ps budget of the input delay
plus one fast period on chip, which keeps the pins constrained. The head
of the register domain's chain runs on ``scan_clk`` in ``capture`` and is
timed normally, with two hold cells in front of it as in every chain.

Unit boundaries
---------------

The RTL is split in three parts that meet at these signals, all active
high. Every unit takes its domain's clock and a synchronous reset ``rst``.
``ds_rx`` and ``ds_link_tx`` also take ``rst_next``, the value that
``rst`` takes on the next edge, which clears the ``fl_rx_ready`` and
``phy_tx_valid`` registers, so that both are low from the edge on which
``rst`` rises.

Downstream fabric side to the 68-byte retry buffer (``clk_fl``):

========================  ===  ==================================================
Signal                    Dir  Meaning
========================  ===  ==================================================
``ds_flit_valid``         ->   a sealed data flit is written this cycle
``ds_flit_data[543:0]``   ->   flit bytes 0 to 67, ack and credit fields zero,
                               CRC-16 computed with them zero
``ds_retry_free[7:0]``    <-   free entries as seen in ``clk_fl``, not counting
                               this cycle's write
``ds_retry_unsent[7:0]``  <-   entries written and not yet sent for the first
                               time, as seen in ``clk_fl``
========================  ===  ==================================================

Upstream queue to the upstream fabric side (``clk_fl``):

=========================  ===  ===============================================
Signal                     Dir  Meaning
=========================  ===  ===============================================
``us_q_valid[1:0]``        ->   the two oldest slots are present (bit 1 only
                                with bit 0)
``us_q_slot0[127:0]``      ->   oldest slot
``us_q_slot1[127:0]``      ->   next slot
``us_q_header[1:0]``       ->   the slot is a message header
``us_q_pop[1:0]``          <-   0, 1 or 2 slots taken this cycle, oldest first
=========================  ===  ===============================================

Downstream receive to upstream transmit (``clk_fl``):

===========================  ===  ============================================
Signal                       Dir  Meaning
===========================  ===  ============================================
``ds_ack_seq[9:0]``          ->   ``E``
``ds_replay_due``            ->   a replay request is due
``ds_replay_taken``          <-   a flit carrying the request has started
``us_ack_valid``             ->   half 1 of a downstream flit passed
``us_ack_seq[9:0]``          ->   its acknowledge sequence
``us_replay_request``        ->   with ``us_ack_valid``: its replay bit
===========================  ===  ============================================

Counter events are one-cycle pulses in their own domain, named after their
register. In each fast domain's counter bank (``flc_counter_bank``) a write
takes priority over the event of the same cycle, which is lost. In
releases 1.2 and 1.3 a counter wraps from ``32'hFFFF_FFFF`` to 0. With the
ECO 1 patch (not released) the event is taken only while the count is not
all ones, so a counter at all ones holds until it is written or its domain
is reset. A write at all ones sets the counter, and one in the cycle of an
event at all ones keeps the written value, as every write in the cycle of
an event does.

Floorplan
---------

The outline follows from the synthesized area at 56% starting
utilization. Synthesis gives about 8,000 um2 of standard cells and
7,660 um2 of SRAM (seventeen 128x64 register files of 8.36 x 33.6 um, four
256x64 SRAMs of 16.72 x 42 um and one 64x64 register file of
8.36 x 28 um). At 56% that asks for a core of about 29,800 um2. The flow
sets it with a 0.625 aspect ratio (1.6:1) and margins of 2.16 um on the
south and north and 3.456 um on the west and east, rounded to whole rows
and track pitches. The outline, as sign-off measures it on the routed
design of the frozen RTL (run R05, ``make signoff``), is:

==========  =======================  ==========
Outline     Size                     Area
==========  =======================  ==========
Die         225.39 x 140.87 um       31,750 um2
Core        218.43 x 136.35 um       29,783 um2
==========  =======================  ==========

(R04, before the freeze, measured a die of 225.36 x 140.85 um.)

This is the outline that joins the limits as the goal on
``die_area_um2`` at RTL freeze, and the flow has fixed it since. Run R08
starts at 54.54% of the core at floorplan and reaches 55.20% after
placement, since placement adds buffers; its routed design, with the clock
trees and hold buffers, fills 60.42% of the core. R14's, release 1.2,
fills 60.77% by sign-off's count, the larger hold margin of its global
route stage adding 1,450 hold buffers (R05: 56.3%, 57.0% and 61.6%,
before the RTL changes of R08).

The core is cut into three bands that follow the clocks. The middle band
holds the two-clock SRAMs and is 36.18 um tall, which is one upright
128x64 register file (33.6 um) and a row to spare on each side. The rest
is split 70:23 between the ``clk_fl`` band in the north (75.3 um) and the
``clk_lk`` band in the south (24.8 um), because about three quarters of
the logic runs on ``clk_fl``. The first placement put 45% of the free area
of the north band under cells, 24% in the middle band and 48% in the south
band (run R02), so the split stands.

Every SRAM signal pin lies on one long edge in M4. SRAMs stand upright in
pairs whose pin edges face a shared channel of 6 um, and the backs of two
pairs are 2.16 um apart. The channels are kept free of logic by placement
blockages so the pins can be reached, and M5 to M7 run over the SRAMs.

================  ======================================  ===========
Group             Place                                   Orientation
================  ======================================  ===========
68-byte retry     middle band, from 16.2 um east of the   MY, R0
buffer (9)        core's west edge
Upstream queue    middle band, flush with the east edge   R180, MX
(4)
Downstream queue  north band, 4.32 um above the middle    MY, R0
(4) and rollback  band, over the retry buffer's first
log (1)           columns so the channels line up
256-byte retry    north-east corner against the east      MY, R0
buffer (4)        edge, under a 10.8 um free strip
================  ======================================  ===========

The retry buffer's read data (at the macro's south end in R0 and MY) faces
the link band, and the upstream queue's read data (turned MX and R180)
faces the fabric band. The west half carries downstream traffic from north
to south and the east half upstream traffic from south to north, so no
256-bit bus crosses another. The strip along the north edge holds the
``fl_tx`` output registers and port buffers.

Pins come from the pin-order files in ``flow/pins``: ``fl_rx_data`` on the
west half of the north edge and ``fl_tx_data`` on the east half,
``phy_tx_data`` on the west half of the south edge and ``phy_rx_data`` on
the east half, the register port, test pins, ``clk_reg``, ``scan_clk`` and
the resets on the west edge, ``clk_fl`` near the middle of the north edge
and ``clk_lk`` near the middle of the south edge.

Power uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch (M5 crosses
every SRAM's M4 supply pins) and an M7 to M9 mesh at 10.8 um. The bumps
stand on a 40 um grid for each supply, VSS offset by half a pitch, with
16 um pads, and feed the M9 straps under them. The SRAMs load the grid
with the specification's 42 mW, and the drop limit of 2.5% (17.5 mV at
0.7 V) is judged by sign-off on the routed design with the bench's
workload activity.

Signals use M2 to M7, and M8 and M9 carry only power.

Sign-off figures
----------------

The design is signed off when one ``make signoff`` from a clean checkout
and an empty build gives ``SIGNOFF PASS`` from the sign-off command at
every level and every own check passes in the same run.

Release 1.3 is signed off by that rule in run R17 (``make signoff``
from a clean checkout at commit f4914c6 and an empty build), which reads
``SIGNOFF PASS`` from the sign-off command, passes every own check, and
rebuilt the design of run R16 with the same figures. It gives against
this specification's limits: 2.1583 clk_lk per flit each way (limit
2.2), a worst downstream latency of 12.964 ns (7 clk_fl + 6 clk_lk, 13
ns), worst setup +17.0 ps and worst hold +2.5 ps over ``func``,
``shift`` and ``capture`` at SS, TT and FF (estimates), static drop of
2.04% on VDD and 1.82% on VSS in ``func`` (2.5%, estimates), a die of
31,750 um2 (31,800), within ``clk_fl`` a skew of 62.3 ps at SS (80) and
407.6 ps from the port (420), and every cell within 12.42 um of a tap
(30). The README gives every figure with its run, and those of release
1.2 (run R14, also signed off by the rule).

The RTL since commit f55f394, where ``fl_rx_ready`` and ``phy_tx_valid``
fall on the edge on which ``fl_restart`` and ``phy_retrain`` rise, has no
layout signed off by that rule: run R19 laid it out and failed sign-off,
and release 1.3's layout keeps the earlier edge, one clock later.

ECO 1 (the saturating counters, level ``barasat_flc-eco1``) was made on
release 1.2's routed design and is not signed off. Its layout steps run
at commit 550e8be.

The SRAM macros have Liberty views at TT (``tt_1.0_25.0``) only, and the
flow and sign-off read the same views at SS and at FF. At those corners
the macros' clock-to-output is typical, with their cell delays derated by
0.90 early and 1.10 late in all three mode constraints, in place of the
0.95 and 1.05 of the other cells. We allow that 10% for the missing SS and
FF data. It is not corner data, and it does not reach the macros' own
setup and hold checks, which stay typical (50 ps of setup and of hold at
every macro input). Power and IR drop take each macro at the fixed load
of the sign-off limits (2.0 mW for a 1R1W macro, 1.5 mW for a
single-port one, 42 mW in all), in place of the views' internal and
leakage power, which the flow removes. The worst setup and hold figures
include paths at the macros, so they are estimates, and so are the power
and IR drop figures.
