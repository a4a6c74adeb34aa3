Node interfaces
===============

This is what the node shows at its pins and its registers. Formats, rates and
the register map are in the Node specification, and this document says how
they behave at the boundary, with the outcome wherever two requests can meet
on one address or resource. Figures marked *assumed* come from no data sheet
of the parts on the other side and must be confirmed before the timing
budgets are signed off.

Pins
----

Banks 2, 3, 6 and 7 run at 2.5 V, and banks 0 and 1 at 3.3 V. Balls fixed by
the board are given here, and every other pin is in the pin constraint file.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 16 44

   * - Port
     - Pins
     - Dir
     - Standard
     - Placement
   * - Digitizer port p, data
     - 5 pairs
     - in
     - LVDS25
     - bank 7
   * - Digitizer port p, clock
     - 1 pair
     - in
     - LVDS25
     - PCLKT7_0 (port 0), PCLKT7_1 (port 1)
   * - Mesh link k, transmit
     - 4 pairs
     - out
     - LVDS25
     - A/B pairs, links 0 and 1 in bank 2, link 2 in bank 3
   * - Mesh link k, receive
     - 4 pairs
     - in
     - LVDS25
     - C/D pairs, links 0 and 1 in bank 2, link 2 in bank 3
   * - ``ref_clk``
     - 1
     - in
     - LVCMOS25
     - C18 (bank 2), *assumed* single-ended
   * - RGMII k, transmit
     - 6
     - out
     - LVCMOS25
     - TXC, TX_CTL, TXD[3:0], ports 0 and 1 in bank 6, port 2 in bank 3
   * - RGMII k, receive
     - 6
     - in
     - LVCMOS25
     - RXC on H2, G2 and L19, RX_CTL and RXD[3:0] in the lowest rows
   * - MDC, MDIO
     - 2
     - out, bidir
     - LVCMOS25
     - bank 6, MDIO pulled up on the board
   * - PHY reset k
     - 3
     - out
     - LVCMOS25
     - bank 6, active low
   * - PPS
     - 1
     - in
     - LVCMOS33
     - bank 0 or 1
   * - Straps
     - 2
     - in
     - LVCMOS33
     - bank 0 or 1, pulled on the board
   * - LEDs
     - 4
     - out
     - LVCMOS33
     - bank 0 or 1, *assumed* active high

Digitizer ports
---------------

Each port receives five lanes and a forwarded 300 MHz clock, data at 600 Mb/s
(1.667 ns unit interval) in both edges. The node expects idle (K28.5) between
frames and the frame of the specification once per block. The lanes may be
skewed against the clock and each other by up to 0.3 unit interval at the
pins (*assumed*), which the per-lane DELAYF set by the host absorbs. A tap is
about 25 ps (*assumed*), so the 128 taps span about two unit intervals.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen at the port
     - What the node does
   * - Power-up, or the clock starts
     - Resets the port's capture domain for 16 of its cycles once the
       supervisor sees the clock run, runs the comma search on idle with the
       lane delays set by the host, then deskews on the next K27.7.
   * - Good frames, one per block
     - Port aligned at the first sync frame after a ``link_clk`` reset, and
       after a bad count at the sync frame that closes the next complete
       interval.
   * - CRC error in one frame
     - That block is void at every node, and the port stays aligned.
   * - Frame missing whole
     - Not counted. Scatter sends a void for its BSN, and the next good
       frame, whose BSN does not follow, drops alignment.
   * - A bad count at a sync, a sync missing, or a BSN that does not follow
     - Port drops alignment, its halves go out as voids, and the port is
       aligned again at the end of the next complete interval.
   * - Lanes skewed by more than 12 ``link_clk`` cycles at K27.7
     - The frame is lost whole and a deskew error counted.
   * - Clock stopped
     - ``clock_sticky`` bit set, the domain held in reset, and the frames
       missing whole. The port's registers, in ``link_clk``, still answer.

Mesh links
----------

Each link sends three data lanes and a clock lane at 600 Mb/s from ODDRX2F on
``link_eclk``, so the transmitted clock lane is the pattern 1010 in phase with
the data. Skew between the four transmit pairs of one link is within 100 ps
at the pins (*assumed*, same edge clock and matched board traces). The
receiver makes no assumption about the static phase of the incoming lanes,
because the eye scan finds it. It follows drift of up to 24 taps (about
600 ps, *assumed* tap size) from the eye-scan centre, and retrains beyond
that. What is sent in each state is given under Link states in the Node
specification. Every link end sends credit sets in every state, so the
``ready`` and ``ack`` flags reach the peer whatever either state is.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen at the receive pins
     - What the link does, and what it sends
   * - Power-up, reset of ``link_clk`` or ``link_io_clk``, relock, or link
       enabled
     - Down, then training once the clock lane has shown transitions for 256
       character times. Sends training messages and credit sets with
       ``ready`` clear.
   * - Idle and training messages from the expected peer, lanes locked
     - Aligned once the eye scan, character alignment and deskew are done and
       a good training message has arrived. Sends ``ready`` once this node's
       timing is valid and the peer's latest message agrees with it, and
       ``ack`` once the peer's ``ready`` is seen.
   * - Peer's ``ready`` and ``ack`` both set, timing equal on both ends
     - Running. Block and void frames start at the first sync block at or
       after the block being collected, one per BSN, and credit sets go on.
   * - Block or void frame while aligned or running
     - Passed to the reorder buffer by the source alignment rules. A peer
       that runs first loses no sync block.
   * - Peer's ``ready`` clear in a credit set or training message while
       running
     - Back to aligned. The frame on the wire is finished, then training
       messages are sent again.
   * - This node's timing lost while running
     - Own ``ready`` falls and the link goes back to aligned as above. The
       receiver stays up.
   * - Lanes no longer ready (lockstep or lane alignment lost) in aligned or
       running
     - Down, then training again. The frame in progress ends bad.
   * - One direction cut, towards this end
     - More than 8 character times with errors within 1,024 take the link
       down almost at once, and the source's alignment drops. The credit sets
       of this end, which still reach the peer, carry ``ready`` clear, so the
       peer stops sending frames. After the repair the link trains, runs
       again, and the source rejoins at the next complete sync interval.
   * - One direction cut, away from this end
     - The peer goes down and its credit sets show ``ready`` clear, so this
       end goes back to aligned and stops sending frames. Its receiver stays
       up. After the repair both ends run again on the handshake.
   * - Both directions cut
     - Both ends go down and send training messages and credit sets into the
       cut. After the repair both train and run, and both sources rejoin at
       the next complete sync interval.
   * - Peer rebooted, or its ``link_clk`` reset
     - As a two-way cut. The peer takes timing and tables from this end's
       training messages and rejoins at the next complete interval.
   * - Code errors while down or training
     - Counted in ``rx_code_errors`` only. The eye scan and comma search cause
       them by design.
   * - More than 8 character times with errors in one window of 1,024
       received character times, aligned or running
     - Down, then training again. The windows are fixed, so errors that
       straddle two windows may not reach the limit in either.
   * - Training not done within 64 blocks
     - Down, then training again, which starts a new eye scan.
   * - Tracking correction reaches 24 taps
     - Down, then training again. The source rejoins at the next complete
       sync interval. Drift inside 24 taps loses no block.
   * - No good credit set for 2 blocks in running, or 4 in aligned
     - Down, then training again.
   * - Credit set with a bad CRC-8, or from another node
     - Ignored.
   * - Training message with a bad CRC, or from another node than the
       expected peer
     - Ignored, and the training does not advance. ``link_status`` shows the
       node number of a good message from another node.
   * - Peer has another ``deadline``, ``blocks_per_sync`` or sync BSN
     - Link stays aligned with its own ``ready`` clear and counts
       ``training_mismatches``. No frames are sent. The compare is exact and
       made when each message arrives.
   * - Frame with a CRC error, source aligned
     - The block is flagged missing at its expected BSN, and the source stays
       aligned.
   * - Frame whose header BSN is not the expected one, source aligned
     - The header is not passed on, so no slot is touched, and
       ``rx_header_errors`` counts it. With a bad CRC the frame counts at
       the expected BSN, and with a good one the alignment drops.
   * - Frame lost whole, source aligned
     - The next good frame has an unexpected BSN, alignment drops, and the
       source is aligned again at the sync frame that closes the next
       complete interval.
   * - No frame for 4 block times
     - Alignment drops and the count starts afresh, so the source is aligned
       again at the first sync frame it delivers.
   * - Link disabled by the host
     - Down, with idle on the data lanes and the clock pattern on the clock
       lane.

RGMII ports
-----------

Every port runs at 1000 Mb/s full duplex only, and the host sets the PHY to
that mode through MDIO. Frames carry a preamble of seven 0x55 bytes and the
SFD, at least 12 bytes of gap, and are padded to 60 bytes before the FCS.

Every PHY must have its RGMII transmit delay off, because the node places
its own TXC edges. PHY 0 must have its receive delay on, and the host never
changes it, because a receive setting of port 0 that fails can only be undone
through port 0. PHYs 1 and 2 can run either receive delay mode, and the host
sets each port's receive trim to match.

.. list-table:: PHY settings required by the node
   :header-rows: 1
   :widths: 24 26 50

   * - Setting
     - Required
     - Timing at the node's pins
   * - RGMII transmit delay
     - off on every PHY
     - TXC edges 2 ns after each change of TXD and TX_CTL
   * - RGMII receive delay, PHY 0
     - on
     - RXC edges 2.0 ns (1.5 to 2.5 ns, *assumed*) after each change of RXD
       and RX_CTL
   * - RGMII receive delay, PHYs 1 and 2
     - on or off
     - on as for PHY 0, off with RXD and RX_CTL changing within 0.5 ns of
       each RXC edge
   * - Speed and duplex
     - 1000 Mb/s full duplex
     - 125 MHz on TXC and RXC

Transmit uses ODDRX1F on ``eth_tx_clk``, and TXC is the 90-degree copy from
PLL1, so TXC edges fall in the middle of the data. At the PHY pins the data
is valid from 1.2 ns before to 1.2 ns after each TXC edge (*assumed* 0.8 ns
of output and board skew against the 2 ns offset). A PHY that added its own
transmit delay would shift the clock a second time.

Receive uses IDDRX1F clocked by RXC through the primary clock network, and
every RXD and RX_CTL input passes a DELAYF first. The host moves the
sampling point of each port with ``rx_delay`` (a tap of 25 ps and the
IDDRX1F pairing, Node specification, section RGMII receive delay trim). The
image default (tap 36, pairing 0) centres the sampling point of a PHY with
its receive delay on for the assumed network delay of 1.0 to 1.5 ns. With
the delay off, a network delay below about 0.8 ns needs pairing 1 and a
large tap, so the trim covers any network delay from 0 to 3 ns in both
modes (I/O timing budgets, section RGMII receive). The host finds the window
by stepping the setting and counting what gets through: on port 0 the
requests that are answered, on ports 1 and 2 frames that it sends there and
the port's frame and FCS counters.

.. list-table:: Frames sent and received
   :header-rows: 1
   :widths: 30 70

   * - Frame
     - Rule
   * - Beamlet packet
     - Block ``n`` on port ``n mod 3``, for every block read while timing is
       valid and started while the port's ``packet_enable`` bit was set, at
       most one every 19.2 us per port. Its sync flag (``app_flags`` bit 0)
       follows the loaded numbering by the rule in the specification,
       section Block sequence number, also for the blocks before the load.
   * - ARP request for the port's IPv4 address
     - Answered from that port with the port's MAC. A reply is pending until
       its FCS is on the wire. A request that arrives while a reply of that
       port is pending waits and is answered after it, and one that arrives
       while another request already waits is dropped and counted in
       ``rx_dropped``.
   * - Register request on port 0
     - Executed and answered as in Register protocol below.
   * - Anything else, or a register request on port 1 or 2
     - Dropped.
   * - Frame with a bad FCS or RX_ER
     - Counted in ``rx_fcs_errors`` and dropped.
   * - Frame longer than 2,047 bytes, destination address to FCS
     - Counted in ``rx_fcs_errors`` and dropped, whatever its FCS.
   * - Frame shorter than 64 bytes with a good FCS
     - Handled as above. An ARP request that ends before the last byte of
       its target address is dropped, and a register request that ends
       inside its datagram is dropped and counted in ``request_malformed``.

``rx_frames`` counts every frame with a good FCS, register and ARP requests
included.

A port sends one frame at a time and never interrupts a frame. When the wire
is free, the arbiter grants the next waiting source after the one it served
last, among beamlet packets, ARP replies and, on port 0, register replies. A
beamlet frame takes 1,362 byte times (10.9 us) of every
19.2 us on its port, which leaves 8.3 us. The longest register reply (64
entries) takes 838 byte times (6.7 us) and an ARP reply 84 (0.7 us), so both
fit into one gap. A reply therefore waits at most one beamlet frame, and a
beamlet packet waits at most one reply plus one ARP reply (7.4 us), which the
packet FIFO absorbs.

MDIO and PHY resets
-------------------

MDC runs at 2.5 MHz (``bus_clk`` / 20) only during a transaction. The node
sends a clause 22 frame with a preamble of 32 ones, drives MDIO on the
falling edge of MDC and samples it on the rising edge. A transaction takes 64
MDC cycles (25.6 us). The PHY reset pins follow ``phy_reset`` and are
released at reset.

PPS, reference and straps
-------------------------

The 10 MHz reference enters PLL0 and, over the primary clock network, PLL1
(and PLL2 on the 110 MHz build). The PPS is sampled in ``link_clk`` by two
flops and an edge detector, and the block strobe of the first block of an
interval follows its rising edge by about three cycles. It must be high for at least 1 us (*assumed*). The straps are sampled
continuously, and the node number is taken from them at the end of a node
reset. A strap change while running shows in ``straps`` and has no other
effect.

LEDs
----

Four LEDs show, from LED 0, timing valid, every mesh link running, both
digitizer ports aligned, and any
``clock_sticky`` bit set, unless the host takes them over through ``leds``.
They are driven from ``osc_clk``, so they keep their state while ``bus_clk``
is stopped.

Register protocol
-----------------

A request is an IPv4 UDP datagram to port 0's own MAC and IPv4 address
(``eth_src_mac`` and ``ip_src_addr`` of region 0x0B) and UDP port 4000. It is
well formed when the IPv4 header has IHL 5, no fragment, protocol 17 and a
correct checksum, the IPv4 total length equals the UDP length plus 20, the
UDP payload is 4 + 12N bytes with N from 1 to 64, and the frame holds the
whole datagram. The UDP checksum of a request is not checked. A request that
is not well formed is dropped and counted in ``request_malformed``. A request
that finds the command FIFO without room for all of its commands, or ends
while the bus side is in reset or ``bus_clk`` has been quiet for 15 receive
cycles, is dropped whole and counted in ``request_dropped``. No request is
ever half executed.

Requests are executed one after the other, and each request's commands in
order. A command starts only after the previous one has ended, so every
command sees the effect of all commands before it. An access to a domain
that is running ends within 64 ``bus_clk`` cycles (1.28 us). The reply goes
out from port 0 once all its entries are in, with port 0's MAC and IPv4
address as source, UDP source port 4000, TTL 64, an identification that
counts replies, 0 in the first reply after an ``eth_tx`` reset, the DF flag,
and a UDP checksum of zero. Replies leave in the order of the requests.

The status of a command is decided in this order:

1. an opcode other than 1 or 2, or an address that is not 32-bit aligned,
   has any of bits 31:20 set or lies in no built region, gives status 3;
2. a target domain behind a bridge without a clock gives status 5;
3. a target domain behind a bridge in reset gives status 1;
4. otherwise the access goes to the target, which answers 0, 3 or 4. The
   far end of the bridge gives status 2 if the target has not answered in 16
   of its cycles, and the executor gives status 2 after 256 ``bus_clk``
   cycles.

The first three are decided on the bus side and need no answer from the
target, so they end within 4 ``bus_clk`` cycles. An offset with no register
inside a region gets status 3 from the target.

Repeated requests
~~~~~~~~~~~~~~~~~

A request from the same source IPv4 address and UDP port with the same
sequence number as the last request executed for that source is answered
with the reply of that execution and is not executed again, as long as the
node still holds it. The node holds the last executed request of each of 4
sources. A fifth source replaces the one least recently executed or
matched, and a ``bus`` or node reset forgets them all. An ``eth_rx[0]``
reset and every other reset keep them. Such a reply goes to the MAC of the
resend and has byte 2 of every entry set to 0x01, and each one steps
``requests_repeated`` (0x024). Its commands are not compared with the
earlier ones, so a resend with other commands also gets the earlier reply
and none of its commands runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - new source, or a new sequence number from a held source
     - executed; the reply is held once all its entries are in
   * - held source and its held sequence number
     - not executed; the held reply is sent again, flagged
   * - sets ``domain_reset`` bit 4, 5 or 31
     - executed, no reply, not held (a resend is executed again)
   * - cut by an ``eth_rx[0]`` reset before its last command
     - executed up to the cut, no reply, not held
   * - resend after the source was replaced or after a ``bus`` reset
     - executed again

Register behaviour
------------------

The register map of the Node specification gives addresses, fields and
reset values. The table below gives, for every register with more than a
plain read and write, when a write takes effect and when it is refused.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Behaviour
   * - ``domain_reset``
     - Setting a bit holds that domain in reset. The write ends once the
       domain is in reset, so a later command of the same request to that
       domain gets status 1. Clearing a bit ends once the release has reached
       the domain, or at once if the domain has no clock or the supervisor
       holds it, so a later command gets status 0 (or 5, or 1). A request
       that sets bit 4 (bus) or bit 31 (node) gets no reply, and the bus
       reset clears every bit. A request that sets bit 5 (eth_tx) gets no
       reply either, because its reply is built in the reply buffer, which
       that reset clears. Its later commands still run, so the same request
       can clear the bit again.

       Bit 8 (eth_rx[0]) clears itself, because every request arrives
       through that domain. The hold ends 16 ``bus_clk`` cycles after the
       write ends, and port 0 takes frames again once the release has passed
       the 16 ``eth_rx_clk[0]`` cycles of its synchronizer, about 0.5 us
       after the write ends. The reset clears the receive side of port 0
       and both ends of the command FIFO, so the commands after the write
       in the same request are lost and that request gets no reply. A write
       that is the last command of its request is answered. That reply
       starts only after the write has ended and takes at least 0.58 us on
       the wire (72 byte times), so a host that sends its next request after
       the reply has arrived is answered, and the bit then reads 0. A frame
       that arrives before the release is dropped.
   * - ``clock_sticky``
     - Writing 1 clears a bit. The clear is posted to ``osc_clk``, and until
       it has landed the bits being cleared read as zero. An event in the
       same cycle as the clear leaves the bit set.
   * - ``mdio_command``
     - Starts a transaction. Refused (4) while ``mdio_status`` shows busy.
   * - ``rx_delay`` (port 0)
     - A write makes a tentative setting and starts the revert timer of
       1.0 s (50,000,000 ``bus_clk`` cycles). The taps start to move and the
       pairing changes within a few cycles, so the reply to the write, and
       every later request, already passes the new setting. A read gives the
       setting in use. When the timer ends without a confirmation, or a
       ``bus`` or node reset comes first, the last confirmed setting returns
       and the revert count in ``rx_delay_status`` steps. A write while a
       setting is tentative replaces it and restarts the timer. Bits other
       than 6:0 and 8 are ignored.
   * - ``rx_delay`` (ports 1 and 2)
     - Takes effect at once and stays until a node reset, which returns the
       image default. Bits other than 6:0 and 8 are ignored.
   * - ``rx_delay_status``
     - Bit 16 is set while the taps walk to the target, one tap every four
       ``bus_clk`` cycles (80 ns), and bit 8 shows the pairing once it has
       reached the port's receive clock, so it follows only while that RXC
       runs. Bit 8 reads 0 until that port's RXC has run. The revert
       count (port 0) wraps at 255 and is cleared only at configuration.
   * - ``rx_delay_confirm``
     - Writing 1 to bit 0 makes port 0's tentative setting the confirmed
       one, which survives every reset but reconfiguration. Refused (4)
       when no setting is tentative, also after the timer has ended. A
       write of 0 does nothing. A host should confirm in the request after
       the one that wrote the setting, so that the confirmation itself has
       passed the new setting.
   * - ``next_sync_bsn_high``
     - Loads the pair and sets load pending. The BSN is taken at the first
       PPS edge seen in ``link_clk`` in a cycle after the write, wherever it
       falls, and timing is valid from that PPS. A load while timing is valid
       changes the numbering at that PPS, and every source then realigns.
   * - ``blocks_per_sync``, ``deadline``
     - Refused (4) while timing is valid, so the host stops the timing to
       change them. ``blocks_per_sync`` below 4 is refused too, because a
       shorter interval leaves no block in which a training message may carry
       the next sync BSN, and a peer's training message with such a value
       loads the rest of its timing but keeps the node's own
       ``blocks_per_sync``.
   * - ``timing_control``
     - Stop clears ``timing_valid`` at once, clears a pending load, and
       allows the node to take timing from a peer again. Scatter stops after
       the block in progress, and no block is read or packet formed until
       the next load.
   * - ``current_bsn_low``
     - Latches ``current_bsn_high``, so reading low then high gives one BSN.
   * - ``link_control``
     - Clearing enable takes the link down at once and holds it there with
       idle on the lanes. Retrain takes it down once and lets it train again.
       A frame on the wire is cut short, and the peer ends it bad and counts
       it at its expected BSN. The register has no reset, so enable keeps
       its value through a reset of ``link_clk`` and a node reset.
   * - ``table_entry``, ``table_version``, ``table_switch_*``
     - Refused (4) from an arm until its switch is done and the shadow holds
       the new table, while a copy from a peer owns the table, and while the
       shadow is filled after that copy. An entry write with a value above
       127 is refused too. The first accepted write, like an accepted arm,
       makes the table not adoptable until configuration. After a switch the
       shadow starts as a copy of the new active table, so a host may change
       a few entries and arm again.
   * - ``table_control``
     - Writing 1 arms. The reply to the arm carries the decision: status 0
       when ``link_clk`` has taken the arm, and 4 when the arm is refused,
       either at once because an earlier switch is armed or the crossing is
       in reset, or in ``link_clk`` for the cases listed under Table in the
       Node specification. The answer is a round trip through two
       synchronizers each way, at most 12 ``bus_clk`` cycles, well inside
       the register timeout. A ``link_clk`` reset during the round trip
       gives 0 if the arm was taken before it and 4 if not. A ``link_clk``
       without a clock gives status 2 after 64 ``bus_clk`` cycles, and the
       arm is decided when the clock returns, so the host reads
       ``table_control`` to learn the outcome. Refused (bit 3) is set with
       the decision and stays set until the next arm or a reset of
       ``bus_clk``, so a host whose reply was lost can read it. After a taken
       arm, armed stays set until local BSN ``S + D`` and the shadow copy
       that follows (5.1 us), when it is cleared and done set. Bit 2 reads 1
       once a table copied from a peer has been committed.
   * - ``active_version``, ``active_since_*``, ``active_entry``
     - Read only, refused (4) on write. They show the table that scatter
       uses for block ``L``, which turns to the new table at the strobe of
       block ``S``, and follow ``link_clk`` within about 10 ``bus_clk``
       cycles. Reading ``active_since_low`` latches the high half.
   * - ``weight_row_write``
     - Copies staging into shadow row ``r`` in one cycle. Refused (4) while a
       switch is armed, while a row read is busy, or for ``r > 639``. Both
       banks hold zero weights at configuration, so beamlets are zero until
       a loaded bank is switched in.
   * - ``weight_row_read``
     - Copies row ``r`` of the shadow bank (bit 16 clear) or of the active
       bank (bit 16 set) into the 24 staging words. Refused (4) while a
       switch is armed, while an earlier read is busy, and for ``r > 639``.
       Bit 31 reads 1 until the copy is done, at most one block (6.4 us)
       while blocks are formed, and staging writes and row writes are
       refused (4) meanwhile. Staging reads return the row once bit 31 is
       clear.
   * - ``weight_control``
     - Writing 1 arms, and is refused (4) while armed. Done is cleared by the
       arm and set once the bus side has seen the switch, together with
       ``weight_switch_*`` and the new active bank.
   * - ``requant_shift``
     - A value above 23 is refused (4). The value is taken one cycle after
       the write, and a block uses the value held in the cycle after its
       ``in_block_start``. Kept through a reset of ``bf_clk``.
   * - Packetizer fields, ``field_select``
     - A packet uses the values held while its header is written, after its
       last beamlet. The two halves of a 48-bit or 64-bit field are written
       on their own, so a packet can carry a half-changed field.
   * - ``packet_enable``
     - Taken when a block starts. Clearing it lets a block already started
       finish, and setting it takes effect from the next block start. A
       write that lands in the cycle of the block start applies from the
       next block, so a clear in that cycle still lets the block be sent.
       Kept, with the header fields, through a reset of ``bf_clk``, so a
       port that was sending goes on sending after the reset or after a
       relock.
   * - ``lane_delay``, ``dig_control``
     - The target is taken one cycle after the write, and the tap moves
       toward it one step every four ``link_clk`` cycles. A reset of
       ``link_clk`` puts the tap back to 0 and keeps the target, so the tap
       walks back to it without a host write.
   * - ``test_source``
     - The selection (bits 1:0) is taken one cycle after the write and acts
       at the next local block strobe. A write of 3 is refused (4) and
       changes nothing. Bits 9:8 read the source in use, which changes only
       at a strobe, so a read just after a write still shows the old source.
       A switch to a test source costs the blocks whose digitizer frames
       arrive after the strobe, plus one more when a frame is in progress at
       that strobe, and those BSNs go out as voids. After a switch back the
       frames that started before the strobe are not passed. Kept through a
       reset of ``link_clk``, after which the source in use reads 0 until the
       first strobe.
   * - ``test_constant``
     - Taken one cycle after the write. Each test block reads the six
       constants just after its strobe, so a write reaches the next block
       and never changes part of a block. Kept through a reset of
       ``link_clk``.
   * - Counters
     - A read returns the count at the time of the access. An event in the
       same cycle may or may not be included.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Weight arm against the sync block
     - The switch happens at the first sync block for which the arm has
       passed its ``bf_clk`` synchronizer by the cycle after
       ``in_block_start``. A later arm waits for the next sync. Either way
       ``weight_switch_*`` gives the BSN, and no packet mixes banks.
   * - Table arm against the switch BSN
     - Decided in ``link_clk`` in the cycle the arm arrives. If ``L`` has
       reached ``S`` by then, the arm is refused, and the reply to the arm
       carries status 4 (see ``table_control``).
   * - Active table read against the switch block
     - A read that reaches the table before the state of block ``S`` has
       crossed to ``bus_clk`` returns the old table, one after returns the
       new. Each read returns one table, and ``active_entry`` reads of one
       request may straddle the switch, so a host compares
       ``active_version`` before and after.
   * - Shadow read or write against the shadow copy after a switch
     - A write is refused (4) until the copy has finished. A read during the
       copy returns the entry the shadow will hold, and delays the copy by
       a few cycles.
   * - Weight row read against a block
     - The read waits for a cycle in which the beamformer does not read the
       weight memory, and never delays or changes a beamlet.
   * - ``test_source`` written at a local block strobe
     - A write that reaches the port in the cycle of the strobe, or later,
       is taken at the following strobe, so the switch comes one block
       later. Either way no block mixes the sources.
   * - ``requant_shift`` written at a block start
     - A write that lands in the cycle of ``in_block_start`` or later
       applies from the next block, because the value is taken one cycle
       after the write. Each block uses one value.
   * - Header field written while a packet is built
     - Free. The packet carries the old or the new value of each word
       according to when its header is written.
   * - ``next_sync_bsn_high`` against the PPS
     - A write that reaches ``link_clk`` in the cycle of the PPS, or later,
       is taken at the following PPS. ``timing_status`` bit 1 shows it
       pending.
   * - Two accesses to one register in one request
     - Executed in order. A read after a write returns the written value,
       two writes leave the second, and each entry of the reply shows the
       data of its own access. This includes ``_low`` and ``_high`` pairs
       and command registers (two row writes write twice).
   * - Weight row write while a switch is armed
     - Refused (4), the row is unchanged. Staging writes are allowed.
   * - Table switch against a block in flight
     - Each block is handled by its own BSN. Scatter fills block ``n`` from
       the old table while ``n < S``, whatever the local time, and the
       reorder buffer expects the old version for ``n < S`` until local BSN
       ``S + D``. No block mixes tables, and a block from a skewed source is
       never dropped for arriving after the local switch.
   * - Table adoption against a host table write
     - The first to reach the table in ``bus_clk`` wins. A host write to the
       table before the bus side has agreed to the copy makes the table not
       adoptable, so no copy is made until configuration. A host write
       during the copy is refused (4).
   * - Table copies offered by two links at once
     - The subband table grants one link at a time, the lowest-numbered of
       those asking. After the first copy is committed the table is no
       longer adoptable, so the other link's offer is never granted.
   * - Table copy against a scatter emission
     - The grant waits for the emission in progress, and no emission starts
       until the copy is committed or withdrawn, so no block reads a table
       being copied.
   * - Timing loads offered by two links in one cycle
     - The lowest-numbered link wins. The others offer again with their next
       agreeing message, which block timing ignores once a load is
       pending.
   * - Peer timing load against a host timing write
     - A host write in the same cycle wins, and once the host has written a
       timing register no peer load is taken until the next ``link_clk``
       reset or stop.
   * - Access to a domain in reset
     - Status 1 within 4 ``bus_clk`` cycles, nothing done, for a domain
       behind a bridge. The ``bus_clk`` regions are never in reset while the
       bus runs.
   * - Access to a domain without a clock
     - Status 5 within 4 ``bus_clk`` cycles, nothing done.
   * - Access in the first cycle after a reset ends
     - The bus learns of the release through a synchronizer. An access it
       starts before then gets status 1, and one after is performed. A unit
       answers a register access in the first cycle its reset is low. After
       a ``domain_reset`` release in the same request, the access is always
       performed.
   * - Domain reset while an access to it is under way
     - The access ends with status 2, at once or by the timeout, and a write
       may have been done.
   * - Register reply while a beamlet packet is sent on port 0
     - The reply starts after that frame and its gap. When both wait, the
       arbiter serves them in turn, so a beamlet frame waits at most one
       reply and one ARP reply.
   * - ARP request arriving during a register request
     - The two are handled apart, and the order of the two replies on port
       0 is free. Usually the ARP reply goes first, because the register
       reply waits for all its entries.
   * - Request arriving while another executes
     - Queued in the command FIFO if all its commands fit, else dropped
       whole. Replies keep the order of the requests.
   * - Request arriving while ``bus_clk`` is stopped
     - Dropped whole and counted in ``request_dropped``, no reply.
   * - Bus reset during a request
     - No reply. Commands already executed stay done, the rest are lost.
   * - Credit set against a frame
     - Never meet, because credit sets are sent only between frames.
   * - Frame from a peer that starts running while this end is aligned
     - Passed to the reorder buffer, so no sync block is lost.
   * - Peer's ``ready`` clear while a frame is on the wire
     - The frame is finished, and the link end then leaves running.
   * - Credit limit against a block waiting for it
     - A block is sent once a limit at or above its BSN has arrived. If none
       has arrived when the next block is complete, the block goes out as a
       void frame and ``tx_no_credit`` counts it.
   * - Stale flags against a retrain
     - A link end forgets the peer's flags when it starts training, and flags
       from messages sent before the peer saw this end go down are replaced
       by the next credit set within a fraction of a block.
