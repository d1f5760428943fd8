Barasat-FLC interface
=====================

This is what the switch, the PHY, the register host and the tester see of
Barasat-FLC. Flit formats, CRCs and the link and fabric protocols are given
in the specification (*Barasat-FLC specification*, sections "Slots and
messages" to "Fabric protocol"); this page adds the ports, their timing,
the registers, and the outcome wherever two requests meet.

Ports
-----

==========================  ===  ============  =================================================
Port                        Dir  Clock         Function
==========================  ===  ============  =================================================
``clk_fl``                  in                 fabric clock, 1.0 GHz
``clk_lk``                  in                 link (PHY) clock, 1.0 GHz
``clk_reg``                 in                 register clock, 100 MHz
``scan_clk``                in                 test clock, 100 MHz
``rst_fl_n``                in   async         fabric reset, low active
``rst_lk_n``                in   async         link reset, low active
``rst_reg_n``               in   async         register reset, low active
``fl_rx_valid``             in   ``clk_fl``    downstream beat offered
``fl_rx_ready``             out  ``clk_fl``    downstream beat taken
``fl_rx_data[255:0]``       in   ``clk_fl``    downstream beat
``fl_rx_first``             in   ``clk_fl``    the beat is beat 0 of a flit
``fl_tx_valid``             out  ``clk_fl``    upstream beat offered
``fl_tx_ready``             in   ``clk_fl``    upstream beat taken
``fl_tx_data[255:0]``       out  ``clk_fl``    upstream beat
``fl_tx_first``             out  ``clk_fl``    the beat is beat 0 of a flit
``fl_restart``              out  ``clk_fl``    the block is restarting its fabric stream
``phy_tx_data[255:0]``      out  ``clk_lk``    link transmit beat, lane ``n`` on bits ``32n+31:32n``
``phy_tx_valid``            out  ``clk_lk``    transmit beat offered
``phy_tx_ready``            in   ``clk_lk``    transmit beat taken
``phy_rx_data[255:0]``      in   ``clk_lk``    link receive beat
``phy_rx_valid``            in   ``clk_lk``    receive beat present
``phy_link_up``             in   ``clk_lk``    the link is trained
``phy_retrain``             out  ``clk_lk``    take the link down and train again
``reg_req``                 in   ``clk_reg``   register request
``reg_ack``                 out  ``clk_reg``   register acknowledge
``reg_we``                  in   ``clk_reg``   write when high, read when low
``reg_addr[11:0]``          in   ``clk_reg``   byte address, bits 1:0 zero
``reg_wdata[31:0]``         in   ``clk_reg``   write data
``reg_rdata[31:0]``         out  ``clk_reg``   read data, valid while ``reg_ack`` is high
``scan_en``                 in   ``scan_clk``  shift enable
``scan_mode``               in   static        test mode
``scan_in[15:0]``           in   ``scan_clk``  scan chain inputs
``scan_out[15:0]``          out  ``scan_clk``  scan chain outputs, low unless ``scan_mode`` and ``scan_en`` are high
==========================  ===  ============  =================================================

Fabric side
-----------

Both fabric streams are valid/ready: a beat moves on a ``clk_fl`` edge
where valid and ready are both high. A beat that is offered stays stable
until it is taken. A flit is 8 beats, and the first beat is marked by
``fl_*_first``.

The block may hold ``fl_rx_ready`` low on any beat, and holds it low
through a fabric-domain reset, from the edge on which ``fl_restart``
rises. Beats taken before that edge belong to the stream that the reset ends: no half
of them, a half cut short by an early ``fl_rx_first`` among them, is
checked or counted after the reset.
A beat with ``fl_rx_first`` high starts a new flit. The block counts beats
from ``fl_rx_first``. A beat with ``fl_rx_first`` before the count reaches
8 fails the half that it cuts short (half 1 when it follows beat 3) and
half 0 of the flit that it starts. A beat at count 0 without
``fl_rx_first`` fails its half 0. The switch must mark every beat 0.
Both halves have the same CRC form, so a flit cut after exactly four beats
and followed by a flit without ``fl_rx_first`` is taken as one flit.

The block may hold ``fl_tx_valid`` low between beats of one flit, which it
does, for example, inside a message whose next slot has not arrived yet.
The switch may hold ``fl_tx_ready`` low on any beat.

``fl_restart`` is high while the fabric domain is in reset and for 16
``clk_fl`` cycles after. The switch must drop its downstream retry state,
restart its downstream flits at sequence 0, and forget upstream flits and
acknowledges that it holds from before. The block sends its first upstream
flit as sequence 0 after ``fl_restart`` falls. ``fl_tx_valid`` is low
while ``fl_restart`` is high, from its first edge on, and no upstream flit
starts before it falls. ``fl_rx_ready`` may rise while it is still high,
and flits that the switch sends then are taken and acknowledged after it
falls.

The switch acknowledges upstream flits in the ``A`` field of its downstream
flits, and sends idle flits to carry the acknowledge when it has no payload
flit to send. It answers a replay request within 128 ``clk_fl`` cycles,
since the block repeats an unanswered request after 256.

Link side
---------

While the link domain is out of reset, ``phy_tx_valid`` follows
``phy_link_up`` one ``clk_lk`` edge later, and idle flits fill the link
when nothing else is due. A transmit beat moves on a ``clk_lk`` edge where
``phy_tx_valid`` and ``phy_tx_ready`` are high, and stays on
``phy_tx_data`` until it is taken. The PHY holds ``phy_tx_ready`` low
about one cycle in 65 for its 128b/130b framing, and the block takes any
pattern of ``phy_tx_ready``. A receive beat is present on a ``clk_lk``
edge where ``phy_rx_valid`` is high.

When ``phy_link_up`` rises, the first transmit beat taken and the first
receive beat present each start flit 0 at offset 0. Data flit numbering
starts at 0, the credit total at 16, and no retry is under way. The
block expects ``phy_link_up`` to stay high until the next fast-domain
reset. If it falls, the block stops sending and drops what it receives,
and its link state is cleared only by the next fast-domain reset.

``phy_retrain`` is high while the link domain is in reset. The PHY takes
the link down while it is high and raises ``phy_link_up`` once it has
trained again.

The device always accepts downstream data flits. It acknowledges them,
answers retry requests within 128 ``clk_lk`` cycles, and keeps to the
credit that the block grants for upstream slots.

Test modes
----------

``scan_out`` is low unless ``scan_mode`` and ``scan_en`` are both high
(``shift``), whatever ``scan_in`` does, so it is constant in ``func`` and in
``capture``. With both high, each scan chain runs from ``scan_in[i]`` to
``scan_out[i]``. In the RTL the chains have no flops yet, so ``scan_out``
equals ``scan_in`` there, and the scan flops are added by the flow.

In ``shift`` every flop is clocked by ``scan_clk``. When ``scan_en`` falls
(``capture``), each clock controller gives exactly two pulses of its
functional clock, starting within four cycles of that clock. ``clk_fl`` and
``clk_lk`` may run throughout, test mode included. The block relies on
these rules for the test pins:

================  ==============================================================
Signal            Rule
================  ==============================================================
``scan_mode``     changes only while ``scan_en`` is low, at any phase of
                  ``clk_fl`` and ``clk_lk``
``scan_en``       changes only while ``scan_clk`` is low. Rises no earlier than
                  four cycles of both ``clk_fl`` and ``clk_lk`` after
                  ``scan_mode`` rises or after power-up. Stays low for at least
                  eight cycles of both clocks in ``capture``.
``scan_in``       changes only while ``scan_en`` is high, and holds its last
                  shift value while ``scan_en`` is low
``scan_clk``      low outside test mode, and low whenever ``scan_mode`` changes
``clk_reg``       held low by the chip from before ``scan_mode`` rises until
                  after it falls
================  ==============================================================

A change of ``scan_mode`` reaches each fast domain through two flops of its
clock, so the domain sees only whole clock pulses. After ``scan_mode``
rises, the clock stops within three cycles. After it falls, the clock
starts again on the third or fourth edge. The register domain's clock mux
switches without synchronizers, which is why ``clk_reg`` and ``scan_clk``
must both be low when ``scan_mode`` changes.

A fast reset input reaches ``fl_restart`` and ``phy_retrain`` on the third
edge of the domain's clock, through two synchronizer stages and the reset
register, and ``fl_rx_ready`` and ``phy_tx_valid`` fall on the same edge.
The input's release also reaches its domain on the third edge of the
domain's clock, so ``fl_restart`` falls on the 19th ``clk_fl`` edge after
the input rises. With a fast reset input changed while the clocks are
stopped, one capture (two pulses) therefore leaves those outputs
unchanged, and a second capture changes them.

Register port
-------------

The register port uses a four-phase handshake in ``clk_reg``. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
The block performs the access and raises ``reg_ack``, with ``reg_rdata``
valid for a read. The host then drops ``reg_req``, and the block drops
``reg_ack`` in the cycle after it sees ``reg_req`` low. The host may
raise ``reg_req`` again once ``reg_ack`` is low. An access to a
``clk_reg`` register takes at most 3 ``clk_reg`` cycles from ``reg_req`` to
``reg_ack``. An access to a fast-domain register crosses a four-phase
bridge with two-flop synchronizers, as in *A Flexible Readout Board for
HEP Experiments* (section 3.2.2), and takes at most 8 ``clk_reg`` cycles.
Latency counts ``clk_reg`` edges from the one after which ``reg_req`` is
high to the one after which ``reg_ack`` is high.

``rst_reg_n`` reaches the register domain on the third ``clk_reg`` edge,
and ``reg_ack`` is low from the next edge for as long as the domain is in
reset. Reads of an unused address return 0, and writes to it or to a
read-only register are acknowledged and change nothing. An unused address
in 0x100 to 0x2FC is answered through its domain's bridge, within 8
cycles, and any other within 3.

Registers
---------

All counters are 32 bits wide and are cleared by their domain's reset.
Writing a counter sets it, and the counter counts on from the written
value. What an event does to a counter at ``32'hFFFF_FFFF`` depends on the
release:

=====================  ==================================================
Release                Counter at ``32'hFFFF_FFFF`` with an event
=====================  ==================================================
1.2 and 1.3            wraps to 0
ECO 1 (the patch of    holds at ``32'hFFFF_FFFF`` until the counter is
level                  written or its domain is reset
``barasat_flc-eco1``,
not released)
=====================  ==================================================

=======  ======================  ======  ===========  ==================================================
Address  Name                    Access  Domain       Content
=======  ======================  ======  ===========  ==================================================
0x000    ``ID``                  RO      ``clk_reg``  ``32'h464C_4301``
0x004    ``SCRATCH``             RW      ``clk_reg``  any value, 0 after reset
0x008    ``STATUS``              RO      ``clk_reg``  bit 0 fabric domain out of reset, bit 1 link
                                                      domain out of reset, bit 2 ``phy_link_up``
0x100    ``DS_FLITS``            RW      ``clk_fl``   downstream payload flits taken (both halves
                                                      passed with sequence ``E``)
0x104    ``DS_HALF_ERRORS``      RW      ``clk_fl``   downstream halves that failed their check, in
                                                      replay wait only on CRC or framing
0x108    ``DS_REPLAY_REQUESTS``  RW      ``clk_fl``   entries into downstream replay wait
0x10C    ``US_FLITS``            RW      ``clk_fl``   new upstream payload flits sent
0x110    ``US_REPLAYS``          RW      ``clk_fl``   upstream replays that resend at least one flit
0x200    ``LK_TX_DATA_FLITS``    RW      ``clk_lk``   new data flits started toward the device
0x204    ``LK_RETRIES_SERVED``   RW      ``clk_lk``   retry requests from the device that passed their CRC
0x208    ``LK_RX_DATA_FLITS``    RW      ``clk_lk``   data flits taken from the device
0x20C    ``LK_RX_CRC_ERRORS``    RW      ``clk_lk``   flits from the device that failed their CRC
0x210    ``LK_RETRY_REQUESTS``   RW      ``clk_lk``   entries into link retry wait
0x214    ``LK_STATUS``           RO      ``clk_lk``   bit 0 ``phy_link_up``, bit 1 retry wait
=======  ======================  ======  ===========  ==================================================

Where requests meet
-------------------

=====================================================  ===================================================
Case                                                   Outcome
=====================================================  ===================================================
Two register accesses to one address                   The port takes one access at a time, so they
                                                       complete in order.
A counter write in the cycle of its event              The written value stands, and the event is lost.
A counter write at all ones                            The written value stands, and the counter counts
                                                       on from it.
A counter write at all ones in the cycle of its event  The written value stands, and the event is lost.
An access to a fast register while its domain is in    No acknowledge until the reset ends, then the
reset                                                  access is made.
``rst_reg_n`` during an access                         No acknowledge for it. Whether a write took effect
                                                       is free.
The first access after a reset ends                    Served normally; the port waits for the bridge to
                                                       be idle, so no stale acknowledge is seen.
A replay request during a replay (either side)         The replay starts again from the new sequence.
A retry request and a retry acknowledge both due       One link-control flit carries both.
Acknowledge and credit with a retry request            Every flit carries acknowledge and credit, so a
                                                       link-control flit carries them too, and both are
                                                       taken.
A replay request while a flit is going out             A flit whose beat 0 reaches ``fl_tx`` up to eight
                                                       ``clk_fl`` cycles after the last beat of the half
                                                       that carries the request was begun before the
                                                       request was taken and goes out first. The replay
                                                       or the idle answer follows at the next flit
                                                       boundary.
Half 1 passes and half 0 failed                        The acknowledge field is taken, the slots are
                                                       dropped.
A retry acknowledge outside a retry                    ``incoming`` takes its sequence, later duplicates
                                                       are dropped.
=====================================================  ===================================================
