Node specification
==================

The node takes the subbands of its own six dual-polarization antennas from the
digitizer, keeps the 32 subbands that the subband table gives it, and trades
the rest with its three peers over the mesh. Each of the four reorder buffers
lines up one source by block sequence number, and the beamformer then forms
10 beams per polarization from all 24 station antennas. Beamlets leave as UDP
packets on three gigabit ports, and the host controls the node through
registers reached over UDP on port 0.

This is the node as designed. Where it departs from the architecture it says
so and why. Sizes used by the RTL are in ``rtl/common/node_pkg.sv``.

.. list-table:: Streams per 6.4 us block
   :header-rows: 1
   :widths: 34 30 14 12

   * - Stream
     - Contents per block
     - Bits
     - Rate
   * - One digitizer port
     - 6 inputs x 128 subbands
     - 12,288
     - 1.92 Gb/s
   * - Node share of one source
     - 12 inputs x 32 subbands
     - 6,144
     - 0.96 Gb/s
   * - Beamlets of the node
     - 10 beams x 2 pol x 32 subbands
     - 10,240
     - 1.60 Gb/s

Numbering
---------

The station has four nodes, numbered 0 to 3 from the two strap pins. Each node
has six dual-polarization antennas. Digitizer port 0 carries antennas 0 to 2
and port 1 antennas 3 to 5. The station antenna number of antenna ``a`` of
node ``m`` is ``6m + a`` (0 to 23). Polarization 0 is X and 1 is Y.

Mesh link ``k`` (0 to 2) of node ``n`` connects to node ``(n + k + 1) mod 4``,
where it arrives on that node's link ``2 - k``. For example link 0 of node 3
goes to node 0 and arrives there on link 2. The source of a block is the node
that digitized it, and reorder buffer ``m`` holds source ``m``, including the
node's own.

Samples
-------

A sample is 16 bits: the real part in bits 7:0 and the imaginary part in bits
15:8, both 8-bit two's complement. Wherever samples travel as bytes, the real
part goes first.

Block sequence number
---------------------

The BSN counts 6.4 us blocks since 1970-01-01 00:00:00 UTC. It is 64 bits
wide inside the node. Digitizer frames, mesh frames and the reorder tags carry
only its low 32 bits, and every comparison is made modulo the width in use
(a difference taken modulo 2^32 and read as a signed number).

The width follows from the date. At 156,250 blocks a second, 2^48 blocks last
1,801,439,851 s, so a 48-bit BSN wraps on 2027-01-31 at 23:57:31 UTC. In
December 2026 the BSN is already above 0xFF7B_0000_0000. A 64-bit count lasts about
3.7 million years. The low 32 bits wrap every 27,488 s (7.6 hours), so every
unit meets that wrap in normal running, and a window of 2^31 blocks (3.8
hours) is the limit for any comparison of 32-bit values.

The host writes the BSN of the next sync into the timing registers. It is
taken at the next PPS, and every later PPS adds ``blocks_per_sync``. A block
is a sync block when it is the first block of an interval. The sync flag
that a block carries follows from its BSN alone: with ``S`` the sync BSN of
the latest load, block ``n`` has the flag exactly when ``n - S`` is a
multiple of ``blocks_per_sync``. This holds for blocks numbered before the
load as well, such as the ``D`` blocks that a node reads just after it takes
its timing (see Reading a block).

Block timing
------------

Block timing runs in ``link_clk`` and is carried to ``bf_clk`` (see Clock
crossings). A block is exactly 480 ``link_clk`` cycles. The host writes the
BSN of the next sync block, and the write of ``next_sync_bsn_high`` sets a
load pending. The first PPS edge after that starts a sync block with that
BSN, wherever it falls, and timing is valid from then on. The PPS passes a
two-flop synchronizer and an edge detector, and the block strobe is
registered, so the strobe follows the PPS edge at the pin by about three
``link_clk`` cycles.

After a load the timing runs on its own count and uses the PPS only as a
check. A PPS edge within 4 ``link_clk`` cycles either side of the expected
interval start is regular, and the block grid restarts from it, so a slow
drift of the reference against the PPS never builds up. Any other PPS edge is
counted in ``pps_misplaced`` and ignored. When no regular PPS has arrived by 4
cycles after the interval start, the interval is counted in ``pps_missing``,
so a misplaced PPS counts in both. After three missing in a row
``timing_valid`` is cleared. A stop command and a reset of the ``link_clk``
domain clear it too. The block count runs on, but no unit uses it until the
next load.

Because all four nodes load the same sync BSN at the same PPS and their
clocks all derive from the 10 MHz station reference, they number every block
alike. ``next_sync_bsn`` moves on by ``blocks_per_sync`` at every interval
start, so reading it gives the BSN of the coming sync.

A node whose timing is not valid can take its timing from a peer's training
message (see Training message). Block timing takes such a load only while no
load is pending and the host has written none of ``blocks_per_sync``,
``next_sync_bsn`` and ``deadline`` since the last ``link_clk`` reset or stop,
and it shows the latter to the links as ``timing_from_host``. A host write in
the same cycle as a peer load wins. A peer's ``blocks_per_sync`` below 4 or
``deadline`` outside 4 to 32 is not loaded, and the node keeps its own value
of that register.

``blocks_per_sync`` is 156,250 for a 1 s PPS and at least 4, because of the
blocks in which a training message may start (see Training message).
Simulation uses small values (16 is typical), with a PPS every
``16 x 6.4 us``.

Digitizer port
--------------

Frame
~~~~~

The digitizer frame format is assumed, because the digitizer is outside this
design. Each of the five lanes runs 8b/10b at 600 Mb/s, which gives 384
character times per lane per block. Every lane carries 8b/10b code-groups as
in IEEE 802.3 clause 36, bit a first. Between frames every lane sends idle
(K28.5), on which the receiver finds bit and character alignment.

A frame starts with K27.7 on all five lanes in the same character time, which
also deskews the lanes. Then byte ``j`` of the frame goes to lane ``j mod 5``
as its character ``1 + j div 5``. After the last byte every lane sends K29.7.
A frame is 1,550 bytes, so 312 characters per lane including K27.7 and K29.7,
and at least 72 idle characters follow in every block.

===========  =======  ===============================================
Bytes        Field    Contents
===========  =======  ===============================================
0 to 3       bsn      BSN bits 31:0, least significant byte first
4            flags    bit 0 sync, others zero
5            port     digitizer port number (0 or 1)
6 to 9       spare    zero
10 to 1545   payload  128 subbands x 6 inputs x 2 bytes
1546-1549    crc      CRC-32 of bytes 0 to 1545
===========  =======  ===============================================

The payload is ordered by subband, and within a subband by input: antenna 0
X, antenna 0 Y, antenna 1 X, and so on, each sample real byte first. The CRC
is the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected, initial value and
final XOR 0xFFFFFFFF), sent least significant byte first, so a receiver that
runs the CRC over bytes 0 to 1549 ends on the residue 0xDEBB20E3.

A lane is loaded to 312 / 384 = 81 % with delimiters, or 80 % counting
payload alone (12,288 bits against 5 x 384 x 8 = 15,360).

Alignment
~~~~~~~~~

Each lane passes a DELAYF whose tap the host sets through ``lane_delay``.
The tap moves toward the written target one step every four ``link_clk``
cycles, all lanes together, so the host can scan the eye on the idle pattern
by stepping the tap and reading ``code_errors``. A reset of the ``link_clk``
domain returns every tap to 0 and keeps the targets, so the taps walk back to
them on their own, which takes at most 127 steps (6.8 us).

Character alignment is a comma search in ``dig_clk``. The gearbox cuts
10-bit characters at one of ten bit offsets and looks for K28.5 of either
disparity at that offset. A lane locks after 4 commas at one offset, with
fewer than 512 characters between one comma and the next. When 512
characters in a row pass without a comma, a lane that is not locked slips
its offset by one bit and starts again, and a locked lane loses lock. A frame
(312 characters) therefore never costs lock, and idle tries every offset in
turn. Only a locked lane writes characters into its FIFO. Code and disparity
errors are counted in ``code_errors`` (at most one per character time over
the five lanes) and do not affect lock.

Between frames every lane discards characters up to its next K27.7, where it
waits for the other lanes. The frame is taken in lockstep once all five
lanes show K27.7. A lane that shows K27.7 more than 12 ``link_clk`` cycles
(9.6 character times) after the first one is too late: the waiting K27.7s
are discarded, ``deskew_errors`` counts one, and the frame is lost whole.
The late lane's own K27.7 of that frame is discarded when it comes, without
a wait of its own. That holds for one frame length (390 ``link_clk``
cycles) after the time-out, so a lane whose K27.7 of the lost frame never
came waits at its next K27.7 as usual, whether it leads or trails.
Inside a frame, a lane that has no character for 8 ``link_clk`` cycles aborts
the frame, which also counts a deskew error.

The port reports ``dig_clk`` as stopped when its heartbeat, a divider in
``dig_clk`` sampled by two flops, has not changed for 63 ``link_clk``
cycles. Every lane then reads as unlocked.

Block count and BSN
~~~~~~~~~~~~~~~~~~~

A frame is announced on ``dig_block_start`` once its header is in, and
counted when it ends, whether it ends good, with a CRC error or aborted. It
ends good (``dig_block_good``) only if all of these hold:

* the CRC runs to the residue, no data character is a control character or
  has a code or disparity error, and all five lanes close with K29.7;
* its BSN follows the previous frame (always true while not aligned);
* its ``port`` byte equals ``dig_control`` bit 0;
* the port is aligned after the frame, by the rules below.

The port counts frames between sync frames and aligns (``dig_aligned``) by
these rules.

* After a reset of the ``link_clk`` domain, the first sync frame aligns the
  port, because there is no earlier interval to judge.
* After that, a sync frame aligns the port, or keeps it aligned, only if it
  closes an interval of exactly ``blocks_per_sync`` frames.
* A sync frame that comes early (a bad count) drops alignment, and so does a
  frame that is not a sync frame where the count expects one, which also
  closes the interval. The port is aligned again at the sync frame that
  closes the next complete interval.
* A good frame whose BSN does not follow the previous one drops alignment,
  because it shows that a frame was lost whole. A frame lost whole is not in
  the count. The port then waits for the next complete interval as after a
  bad count.
* No frame aligns the port while ``timing_valid`` is low.

A frame with a CRC error or an abort counts at its place, and while the port
is aligned its sync flag comes from the count rather than from its damaged
header. One bad frame therefore costs one block. While the port is not
aligned, such a frame counts as a frame without the sync flag, so it never
aligns the port and never opens an interval. If its flag was in fact set, the
interval in progress comes out long and the port aligns at the end of the
next complete interval. A port mismatch makes the frame bad but leaves
alignment alone.

While the port is not aligned, each frame's 64-bit BSN is restored from the
local BSN at its header: ``dig_bsn`` is the value within -2^31 to 2^31 - 1
blocks of the local BSN whose low 32 bits equal the frame's ``bsn`` field,
and ``dig_sync`` is the frame's sync flag. While aligned, ``dig_bsn`` counts
on by one per frame over all 64 bits, so it carries into bit 32 exactly at
the 32-bit wrap, and the frame's field is only checked against the low 32
bits.

The block count and the BSN restore follow the reference document
"reorder_transpose" VHDL source, section Description, parts "SYNC Period" and
"SYNC and BSN". Ours restores from the local BSN rather than from a FIFO of
BSNs captured at the input.

Test source
~~~~~~~~~~~

Each port has a test source that can stand in for its digitizer, so that a
station can be checked end to end without digitizers. The source makes one
block at every local block strobe while ``timing_valid`` is high, on the
node's own block grid, and hands it to scatter on the port's output signals in
place of the decoded frames. Everything after the port runs as in operation.
The block carries the local BSN of its strobe as ``dig_bsn``, that block's
sync flag as ``dig_sync``, and 128 words, one every second ``link_clk`` cycle
from about 8 cycles after the strobe, so it ends about 265 cycles into its
block. It ends with ``dig_block_good`` set, and ``dig_aligned`` follows
``timing_valid`` while a test source is in use. The decoded frames and the
test blocks both pass one output register on their way to scatter, so the
port's outputs come one cycle after the decoder's.

``test_source`` selects the source: 0 the digitizer, 1 the pseudo-random mode
and 2 the constant mode. In the constant mode every word carries the six
samples of ``test_constant``, input ``i`` in bits ``16i + 15 : 16i``, so equal
values on every input and unit weights drive the requantizer to its limits.
In the pseudo-random mode the sample of node input ``j`` (``j = 6p + i`` for
input ``i`` of port ``p``, 0 to 11) in subband ``s`` of block ``b`` at node
``n`` is a 16-bit word ``z3`` worked out as follows, with every shift kept to
16 bits.

.. code-block:: text

   a  = b[15:0] xor b[31:16]
   k  = 2048 n + 128 j + s                 (13 bits)
   z0 = a xor (k << 3)
   z1 = z0 xor (z0 << 7)
   z2 = z1 xor (z1 >> 9)
   z3 = z2 xor (z2 << 8)

The real part of the sample is ``z3[7:0]`` and the imaginary part
``z3[15:8]``. For example node 2, input 5, subband 9 of block 0x10003 gives
``a`` = 0x0002, ``k`` = 4745, ``z0`` = 0x944A, ``z1`` = 0xB14A, ``z2`` =
0xB112 and ``z3`` = 0xA312, so the sample is 18 - 93j. Every step is linear,
so the port works out the part of the BSN and node once per block, holds the
part of each input as a constant, and adds the part of the subband word by
word.

The port takes the selection at every local block strobe, and ``test_source``
bits 9:8 show the source in use from that strobe on. A decoded frame is
passed only if it started while the digitizer was in use, so a frame that
started before a switch back to the digitizer is not passed. A frame that
starts in the cycle of a strobe counts as started before it. No test block
starts while a decoded frame is still passed, so at a switch to a test source
with a frame in progress at the strobe, the test source starts at the
following strobe. A block therefore never mixes the sources. Which BSNs a
switch costs follows from where the digitizer's frames fall against the
strobes. With the frame of block ``n`` arriving in block ``n + 1``, as in the
top-level testbench, a switch to a test source at the strobe of block ``L``
loses block ``L - 1`` (scatter sends a void), and a switch back at ``L``
passes the frame of block ``L - 1`` after scatter has sent the test block of
``L - 1``, so scatter drops that frame, unless the other port's half of
``L - 1`` is still a digitizer frame, in which case that frame replaces the
test block. The drop also relies on scatter starting to emit ``L - 1`` at
once, which a table copy holding the table can delay. A host that switches
both ports of a node in one block avoids the first case.

The decoder runs on while a test source is in use. It counts frames, checks
CRC, block count and BSN and keeps its alignment on the digitizer's frames,
and ``dig_status``, the error counters and ``frames`` report them as usual,
so the port is already aligned when the host switches back. The test source
itself has no block count, BSN or alignment check.

``test_source`` and ``test_constant`` are host settings, cleared only by a
node reset. A ``link_clk`` reset stops the block in flight and sets the
source in use to the digitizer, and the selection is taken again at the first
strobe after the reset. A constant written in the middle of a block reaches
the next block, because the port reads the six constants just after each
strobe. A strobe that comes while a test block is still being sent, which a
timing load can cause, or a fall of ``timing_valid``, ends that block bad, and
one that comes before the block has started cancels it.

Subband table and scatter
-------------------------

Table
~~~~~

The table holds, for each node, a list of exactly 32 subband numbers (0 to
127). It has four banks of 128 entries. At any time one bank is in use, a
second is the shadow the host writes, and the other two take a copy from a
peer (see Table copy). Each ``link_clk`` reader (scatter and the training
message port of each link) has its own EBR holding all four banks, so the
table takes four EBRs, and the bus writes all four at once. At configuration
every bank holds the default table, version 0, which gives node ``m``
subbands ``32m`` to ``32m + 31``. The banks, the versions and the switch
state have no reset at all, so the table in use survives every reset, a node
reset included.

Because every node holds exactly 32 entries per list, no node can get more or
fewer subbands than a slot holds. A subband may appear in more than one list,
and a list may repeat a subband. Version 0 is kept for the default table, so
a host-loaded table has a version from 1 to 255.

The host writes the shadow entries, the shadow version and a switch BSN
``S``, then arms by writing 1 to ``table_control`` bit 0. The arm crosses to
``link_clk``, where it is decided in the cycle it arrives, and the arm write
ends only when the decision is back in ``bus_clk``, with status 0 when the
arm is taken and 4 when it is refused. It is taken only if all of these
hold:

* ``timing_valid`` is set;
* ``S`` is later than the local BSN ``L`` and ``S - L < 2^31``, compared over
  64 bits;
* the shadow version is not 0 and differs from the newest version held;
* no switch is pending in ``link_clk``.

The round trip passes two synchronizers each way. In the scatter testbench
(group ``arm``) the answer comes 5 ``bus_clk`` cycles after the access, and
the testbench allows at most 12. A refusal also sets ``refused`` in
``table_control``, so a host whose reply was lost can read it back.

A reset can cut the round trip. An arm written while the crossing is in reset
(``link_clk`` held in reset, or the first 3 ``bus_clk`` cycles after either
reset ends) is refused at once. When a ``link_clk`` reset starts while the
arm is in flight, ``bus_clk`` waits 3 cycles for the synchronized pending
flag to settle and answers 0 if ``link_clk`` took the arm before the reset
and 4 if not. A ``bus_clk`` reset loses the reply with the rest of the bus.
An arm that had not reached ``link_clk`` is then cancelled, and one that had
goes on, so ``table_control`` shows armed again a few cycles after the
reset. If ``link_clk`` has no clock and no reset, the arm write ends after 64
``bus_clk`` cycles with status 2, well inside the register timeout, and the
arm is decided once the clock runs again. ``table_control`` bit 0 stays set
meanwhile.

The host should choose ``S`` as a sync BSN and arm the weight switch for the
same block (see Weight switch). Every node must be loaded with the same shadow
table, version and ``S``. A node that missed its arm keeps the old version,
so its peers flag its blocks and it flags theirs, and frequencies never mix.

The old table stays in use by BSN. Scatter fills block ``n`` from the old
table while ``n < S`` and from the new one from ``S`` on, whatever the local
time, so a block in flight at the switch is never mixed. The reorder write
side expects the old version for ``n < S`` and the new one from ``S`` on.
Both versions are kept until local BSN ``S + D`` (``D`` from the timing
registers, taken as 4 when smaller and 32 when larger), when the last old
block has passed its deadline. The old copy is then retired and the switch
is done. Retirement waits while timing is not valid, and happens at once if
the local BSN has moved back from ``S`` by more than 2^31 after a new load.
The switch BSN is cleared at retirement, so the training message carries a
switch BSN of 0 whenever no switch is pending.

The active table is the one scatter uses for the newest block, block ``L``.
It is the old table while ``L < S`` and the new one from the strobe of block
``S`` on, although the old copy is kept until ``S + D`` for late blocks. The
host reads it back as ``active_version``, ``active_entry`` and
``active_since``, the first BSN of the active table. ``active_since`` is 0
for the table of configuration, and also for a table copied from a peer
before its switch BSN, because the training message does not carry the BSN
at which the peer's table took effect. Note that the training message names
its tables differently. There the active table is the old copy until the
switch is done, and the pending table is the new one.

For example, with ``D = 32`` and a switch armed at ``L = 1000`` for
``S = 1008``, the read-back shows the old table up to block 1007 and the new
one from block 1008. The old copy is retired at the strobe of block 1040, and
``table_control`` shows armed until the shadow copy described below has
finished, about 5 us later.

Once a switch is done, ``bus_clk`` copies the new active table into the
shadow bank, one entry every two cycles, 256 ``bus_clk`` cycles (5.1 us) in
all. The shadow therefore always starts from the table in use, so the host
can change a few entries, write a new version and ``S``, and arm again. The
same copy follows a table taken from a peer. Shadow writes and arms are
refused from the arm until the switch is done and the copy has finished,
and ``table_control`` shows armed for that whole time, so ``done`` means that
the shadow is ready. A shadow read during the copy returns the entry it will
hold. A ``bus_clk`` reset during the copy starts it again from the first
entry.

Table copy
~~~~~~~~~~

A node that lost its table (after a reboot) takes it from a peer's training
message. The table is adoptable while both its versions are 0, no copy has
been committed, and the host has written nothing to region 0x04 since
configuration. Any accepted write counts, an arm included, and the flag that
records it has no reset, so only configuration makes the table adoptable
again. A link that holds a qualifying message raises ``copy_request``
(see Training message). The table grants one link at a time, the
lowest-numbered link first when two ask in the same cycle.

Before the grant the link side asks the bus side to own the table. The bus
side agrees only if the host has not written the table, and from then on it
refuses every host write to the region (status 4) until the copy has ended.
The grant also waits for the emission in progress in scatter, and scatter
starts no new emission while the copy holds the table. The link then writes
all 256 entries into the two banks that are neither in use nor the shadow
and commits the versions, the armed flag and the switch BSN. Only the commit
changes the table in use. A copy cut short by a reset leaves the old table in
place, and a granted copy runs to its commit even if the link goes down. Bit 2
of ``table_control`` shows that a copy has been committed.

A grant is withdrawn if it is still held 512 ``link_clk`` cycles after it
was given. A link raises ``copy_commit`` 259 cycles after its grant (one
cycle to start, 256 entries at one a cycle and two register stages), so the
limit is about twice the longest legitimate copy. The withdrawal acts like a
drop: the entries written so far stay in the spare banks, a later commit is
ignored and scatter may start emissions again in the next cycle. The link
that held the grant is then passed over until it lowers ``copy_request``, so
it cannot take the table again while it hangs, and another link can copy in
its place. With the withdrawal the subband table pulses ``copy_withdrawn``
for that link for one cycle, and the link counts it in
``copy_grants_withdrawn`` (0x03C of its region). Our own link ends every grant by
its commit or, through its reset, by a drop, so the limit only guards the
other destinations against a link that does neither. Scatter starts no
emission while a grant is held, so a withdrawn grant holds every destination
back by 513 cycles, a little over one block (480 cycles at 75 MHz). Blocks
are then sent late, not lost, as long as they stay within the void limit.

Scatter
~~~~~~~

Scatter joins the two port halves of a block by BSN and writes, for each node
``m``, a 6,144-bit block: word ``w = 2k + p`` holds the six antennas of this
node for subband ``table[m][k]``, polarization ``p`` (see Reorder slot word).
Port 0 gives antennas 0 to 2 and port 1 antennas 3 to 5. The local block goes
to the node's own reorder buffer, and the others to the mesh transmitters,
link ``k`` taking node ``(m + k + 1) mod 4`` for a node ``m``.

Each port has a frame buffer of 8 slots, a ring in which block ``n`` goes to
slot ``n mod 8`` and every slot keeps the BSN it holds. A port writes its half
of block ``n`` if ``n`` lies from the next BSN to emit up to 31 blocks beyond
it and its slot is free or already holds ``n``. A frame more than 7 blocks
ahead is therefore taken only when the block 8 earlier has left its slot.
Other frames are dropped without a count. Scatter emits the BSNs in order,
each exactly once, as a block or as a void:

* a block, once both halves of ``n`` have ended good and the local BSN is past
  ``n``;
* a void, once either half has ended bad and the local BSN is past ``n``;
* a void, once a port shows that its half of ``n`` is gone, because it has
  started a frame with a later BSN, and the local BSN is past ``n``;
* a void, at the latest when the local BSN reaches the void limit
  ``n + max(D - 4, 1)`` (``D`` clamped to 4 to 32 as in the reorder buffer).

A block whose halves are both complete when it is considered goes out as
data, even at the void limit, so ``D`` of 4 or 5 (limit ``n + 1``) still
carries data. A void for a half that ended bad or is gone is an early void.
It leaves as soon as the evidence is there and does not wait for the limit.

Scatter makes these decisions from registered copies of the age of the next
BSN and of the state of its slot at each port, so every copy is one cycle
old. To avoid acting on an old copy, it takes no decision in the cycle after any
event that can change one: a block strobe, a reload of the next BSN, the end
of an emission, a frame start or end at either port, a change in a port's
evidence of a later header, a new void limit, or a cycle without
``timing_valid``. A block can therefore start no earlier than two cycles
after the end of its later half, and the next block no earlier than two
cycles after the emission before it ends. A data emission takes about 270
cycles, so these rests cost little of the 480 cycles of a block at 75 MHz.

Scatter waits so long for a late block because a node whose digitizer runs
150 us behind the others delivers block ``n`` at about ``n + 25.3`` plus the
digitizer latency (see Window and deadline), and a block emitted by
``n + D - 4`` still reaches its last peer before the window closes. Scatter
keeps the sync flag of the last 32 local blocks, so it can label a
block that late.

Emission starts at the strobe of block ``S``, the sync block of the load, at
which ``timing_valid`` rises, and it never stops while timing is valid. A port
that is not aligned ends its frames bad, so its node's blocks go out as voids
and every peer keeps counting the interval. When timing is lost, scatter
finishes the emission in progress and stops. If the next BSN to emit falls
more than 31 blocks behind the local BSN, or ahead of it after a new load,
scatter empties both frame buffers and starts again at the local BSN.

An emission sends the local destination first and then links 0 to 2. A
block is ``blk_start``, 64 words and ``blk_end`` with ``blk_good`` high, and
a void is one ``blk_void``. Each carries the low 32 bits of ``n``, the table
version chosen by ``n`` and the sync flag that local block timing gave block
``n``. Each destination is served on its own. Scatter looks at a link's
``tx_ready`` only in the cycle of the block start. A block for a link whose
``tx_ready`` is low then goes to that link as a void instead, the words and
end of that block are held back from it, and neither the local destination
nor the other links wait. Scatter pulses that link's ``tx_skipped`` output in
the cycle of such a void and never with a void that it meant to send, and
the link counts the pulses in its ``tx_skipped`` register.
A void is taken by a link in every cycle, so it never waits either. No
emission starts while a table copy holds the table (see Table copy), and a
copy waits for the emission in progress.

Mesh link
---------

Every mesh link is full duplex with three data lanes and a forwarded clock in
each direction, at 600 Mb/s a lane with 8b/10b, which is 384 character times
per lane per block. Every lane carries 8b/10b code-groups as in IEEE 802.3
clause 36, bit a first. The same character time carries one character on each
of the three lanes, so the link moves 3 bytes per character time. Byte ``j``
of any frame or message goes to lane ``j mod 3`` as its character
``1 + j div 3``, after the opening control character.

Each link end is one ``mesh_link`` unit with its own I/O cells, so two units
can be wired pin to pin. Its front end holds the IDDRX2F, ODDRX2F and DELAYF
cells, and only a thin gearbox runs in ``link_io_clk``. On receive it joins
two 4-bit words of each lane (the clock lane included) into 8 bits, which
cross to ``link_clk`` in one FIFO entry. On transmit a FIFO entry carries
two encoded character times of each lane the other way. The rest of the
front end runs in ``link_clk``: DELAYF control, eye scan and tracking, comma
search and character alignment, 8b/10b code and lane deskew. The core, also
in ``link_clk``, holds the framing, the credits, the link states, training
and the registers. The core never sees a raw bit, and the front end never
sees a frame.

Characters
~~~~~~~~~~

========  ==============  ===================================================
Code      Name            Use
========  ==============  ===================================================
K28.5     idle            between frames, comma for character alignment
K27.7     start of frame  opens a block or void frame on all three lanes
K29.7     end             closes a frame or training message on all lanes
K28.1     credit          opens a credit set on all three lanes
K23.7     training        opens a training message on all three lanes
========  ==============  ===================================================

The forwarded clock is sent as the data pattern 1010 on its own ODDRX2F, so it
is a 300 MHz clock in phase with the data lanes. It runs in every state,
including a link disabled by the host.

Block frame
~~~~~~~~~~~

=========  ========  ======================================================
Bytes      Field     Contents
=========  ========  ======================================================
0          source    node number of the sender in bits 1:0, others zero
1          flags     bit 0 sync, bit 1 void, others zero
2          version   subband table version that filled the block
3          spare     zero
4 to 7     bsn       BSN bits 31:0, least significant byte first
8 to 775   payload   words 0 to 63 of the reorder slot, 12 bytes each,
                     least significant byte first
776-779    crc       CRC-32 of bytes 0 to 775, as in the digitizer frame
=========  ========  ======================================================

A void block has the void flag set and no payload, so its CRC covers bytes 0
to 7 and sits in bytes 8 to 11. Its version byte is ignored. The frame uses
characters as follows.

==============  ===========  ===========  ===========
Character time  Lane 0       Lane 1       Lane 2
==============  ===========  ===========  ===========
0               K27.7        K27.7        K27.7
1               source       flags        version
2               spare        bsn 7:0      bsn 15:8
3               bsn 23:16    bsn 31:24    payload 0
4 to 258        payload      payload      payload
259             payload 766  payload 767  crc 7:0
260             crc 15:8     crc 23:16    crc 31:24
261             K29.7        K29.7        K29.7
==============  ===========  ===========  ===========

Payload byte ``i`` is frame byte ``8 + i``. A block frame takes 262 character
times, and a void frame 6 (its CRC in character times 3 and 4, K29.7 in 5).

Credit set
~~~~~~~~~~

A credit set is K28.1 on all lanes followed by six bytes in two character
times, so it takes 3 character times.

======  ======  ===========================================================
Byte    Field   Contents
======  ======  ===========================================================
0 to 3  limit   credit limit, BSN bits 31:0, least significant byte first
4       flags   bits 1:0 sender's node number, bit 2 ``ready``, bit 3
                ``ack``, bit 4 limit valid, bit 5 timing valid
5       crc     CRC-8 of bytes 0 to 4
======  ======  ===========================================================

The CRC-8 has polynomial 0x07, initial value 0, no reflection and no final
XOR, which gives 0xF4 for the ASCII string "123456789". A set with a bad
CRC-8 or another node number than the expected peer is ignored.

Both ends send credit sets in every link state, down and training included,
once in every gap between frames and at least once in every 64 character
times of idle. The flags therefore reach the peer within a fraction of a
block whatever the state of either end, and a lost set is replaced by the
next one.

The credit limit is absolute. While this node's timing is valid it is the
top of the receiver's window, the highest BSN that its reorder buffer for
this source will take now, which is ``L - 1`` at local BSN ``L`` whatever the
deadline, and limit valid is set. Otherwise the limit is zero, limit valid is
clear, and the sender ignores the limit. A lost, repeated or late credit set
therefore does no harm, and a peer that restarts needs no credit
resynchronization.

Ready and ack
~~~~~~~~~~~~~

Two flags carry the handshake between the link ends, in every credit set and
every training message.

* ``ready`` is set while this end's receiver has its lanes ready (eye scan,
  character alignment and deskew done on every lane), has received a good
  training message from the expected peer since training last started, this
  node's timing is valid, and the latest such message agrees with this
  node's timing (see Link states).
* ``ack`` is set while the peer's ``ready`` was set in the latest good credit
  set or training message received from it.

A link end forgets the peer's flags, its message and the agreement while it
is down, so a flag received before training started never counts. A link end
runs only once it has seen its peer's ``ready`` and ``ack`` both set, which
tells it that the peer's receiver is up and that the peer has heard this
end's ``ready`` in turn.

The agreement is part of ``ready`` to avoid a deadlock. Without it, an end
whose timing became valid could run on the peer's flags while the peer still
held a message from this end sent before that timing was valid. The running
end sends no more training messages, so the peer would keep the
disagreeing message and wait in aligned for ever. With the rule the peer
keeps its ``ready`` clear until a message of this end agrees, so this end
cannot run before then and goes on sending messages until one gets through.

Training message
~~~~~~~~~~~~~~~~

The message carries the sender's timing and both of its subband tables, so
that a node that has lost them (after a reboot, or a reset of its
``link_clk`` domain) can take them over.

==========  ===============  ================================================
Bytes       Field            Contents
==========  ===============  ================================================
0           source           node number in bits 1:0
1           flags            bit 0 timing valid, bit 1 ``ready``, bit 2
                             switch armed, bit 3 ``ack``
2           active_version   version of the active table
3           pending_version  shadow version while armed, else zero
4 to 11     next_sync_bsn    64-bit BSN of the sender's next sync block
12 to 19    switch_bsn       64-bit switch BSN while armed, else zero
20          deadline         D in blocks
21 to 23    blocks_per_sync  24 bits, least significant byte first
24          spare            zero
25 to 152   active table     byte ``25 + 32m + k`` is entry ``k`` of node ``m``
153 to 280  pending table    same layout, zero unless armed
281-284     crc              CRC-32 of bytes 0 to 280
==========  ===============  ================================================

The message opens with K23.7 and closes with K29.7, 97 character times in all.
All multi-byte fields are least significant byte first.

While a link end is not running, it sends training messages with a gap of
at least 40 character times after each (a credit set and 39 idle character
times), so a message goes out every 139 character times, about 2.7 per
block. A message starts only when, one ``link_clk`` cycle earlier, timing
was not valid, or when, two cycles earlier, the block lay in blocks 1 to
``N - 3`` of an interval of ``N = blocks_per_sync`` blocks (block 0 being the
sync block). A message sent in the sync block itself can reach a peer whose
strobe is behind before that peer's PPS, and one sent in the last two blocks
can cross the sync in flight, so in either case ``next_sync_bsn`` would be
taken at the wrong PPS. With ``N = 4`` only block 1 is left, which is why
``blocks_per_sync`` is at least 4.

The decision is taken from registered timing, so a message can also start up
to two cycles into block ``N - 2``, and up to two cycles into the sync block
of a load, where it carries the new timing. A message lasts 97 character
times (121 cycles), so the first still ends in block ``N - 2``, and the second
reaches a peer after that peer's PPS unless the peer's strobe is more than
about 119 cycles behind.

The tables in a message come from a snapshot. While the link end is not
running, and no block frame is being sent, the transmitter copies both
tables into a free slot of its block store, one entry a cycle, with the
versions, the armed flag and the switch BSN. The copy becomes the snapshot
only if those fields were the same at its end as at its start, and a message
always reads one whole snapshot. A copy takes about 280 ``link_clk`` cycles,
so the first message after a reset waits that long.

A good message is one with a correct CRC whose source is the expected peer.
A good message with the timing valid flag, received while this node's timing
is not valid, is offered to block timing on ``peer_load`` with its
``next_sync_bsn``, ``blocks_per_sync`` and ``deadline``. Block timing takes
it only while no load is pending and the host has written no timing register
since the last ``link_clk`` reset or stop, and then its timing becomes valid
at the next PPS. After the first offer, ``peer_load`` pulses again for every
good message that agrees with it (the same ``deadline`` and
``blocks_per_sync``, and the same next sync BSN or the one after), and block
timing ignores these once its load is pending. A message that disagrees is
counted in ``training_mismatches`` instead, and so is one that disagrees
with this node's timing once it is valid. When two links offer a load in the
same cycle, the lowest-numbered link wins.

The same message also offers its tables if the subband table is adoptable
(see Table copy). The link holds the table bytes of one message (256
entries of 7 bits) until the CRC at its end is known, and only a good
message that also qualifies as a timing load raises ``copy_request``. The
request is withdrawn if this node's timing becomes valid or the link goes
down before the grant. Once granted, the link writes all 256 entries of both
tables and commits the versions, the armed flag and the switch BSN in one
step. A link makes one copy in each period of invalid timing.

Lane load
~~~~~~~~~

In running, each block takes one block frame (262 character times), the
credit set that follows it (3) and one more credit set after 60 idle
character times (3). That is 268 of 384 character times, or 70 % of each
lane, and 67 % for the payload alone (256 of 384).

Link states
~~~~~~~~~~~

Each link end runs one state machine in ``link_clk``. The receiver and the
transmitter of one end share it, so a link end is running only when both
directions work.

==========  ====================  ====================  =====================
State       Entered               Transmitter sends     Left for
==========  ====================  ====================  =====================
down        reset, PLL0 unlock,   training messages,    training, after
            host disable or       credit sets and idle  transitions on the
            retrain, or a fault                         clock lane for 256
            listed below                                character times
training    from down, with a     training messages     aligned, once the
            restart of the eye    and credit sets       lanes are ready and a
            scan, comma search                          good training message
            and deskew                                  has arrived
aligned     from training, or     training messages     running, on the
            from running          and credit sets       conditions below
running     from aligned          block and void        aligned, when the
                                  frames, credit sets   peer's ``ready`` is
                                                        seen clear or this
                                                        end's own ``ready``
                                                        falls
==========  ====================  ====================  =====================

A link end goes from aligned to running when all of these hold:

* the peer's ``ready`` and ``ack`` are both set in its latest good credit set
  or training message;
* this node's timing is valid;
* the peer's latest good training message agrees with this node on
  ``next_sync_bsn``, ``deadline`` and ``blocks_per_sync``, and has its
  timing valid flag set.

The agreement is decided when the message arrives, by an exact compare of
its fields with this node's timing at that moment, and the result is kept
until the next good message from the peer or until the link goes down. A
message started under this rule arrives in the same interval, so both ends
then hold the same next sync BSN. A disagreeing message is counted in
``training_mismatches``.

Own ``ready`` falls in running when this node loses its timing. The link end
then goes back to aligned and stops sending frames, while its receiver stays
up.

Table versions need not agree for the link to run, because a version mismatch
is handled per block by the reorder buffer. A link end that leaves running
finishes the frame on the wire and then sends training messages again. A
link end receives frames in aligned as well as in running, so a peer that
starts running first loses no sync block.

A link end goes down from any state on a reset of ``link_clk`` or
``link_io_clk`` (PLL0 unlock included), when the host disables it or writes
retrain, and on any of these faults:

* more than 8 character times with a code or disparity error on any lane
  in one window of 1,024 received character times, counted in aligned and
  running only (the windows are fixed and follow each other, so 9 errors
  that straddle a window boundary may pass);
* the front end's lanes ready falling in aligned or running;
* no good credit set for 2 blocks in running, or for 4 blocks in aligned;
* the tracking limit (see Front end);
* 64 blocks in training without reaching aligned.

The code-error rule is not applied in training, because the eye scan and the
comma search produce code errors by design while they try wrong taps and bit
offsets. Training has its own timeout instead, which ends an eye scan spoilt
by a cut or a bad lane. A cut lane shows more than 8 errors within a few
character times, so a receiver whose direction is cut goes down almost at
once.

An example shows why the flags travel in the credit set. Take a link between
nodes A and B that is running, and cut only the direction from A to B.
B's receiver goes down on code errors, and its credit sets, which still reach
A, show ``ready`` clear, so A goes back to aligned and stops sending frames.
A's own messages are lost in the cut. When the cut is repaired, B trains,
reaches aligned and sets ``ready``. A sees it in the next credit set, sets
``ack``, and B runs once it sees A's ``ready`` and ``ack``. A runs once it
sees B's ``ack``, which B sends in every credit set even while running. Were
the flags sent in training messages alone, B could run and stop sending them
before A had heard its ``ack``, and A would then wait in aligned for ever.

Front end
~~~~~~~~~

Every ``train_start`` begins an eye scan. The scan steps the taps of all four
lanes together from 0 to 126, 64 steps of 2 taps, and judges each step on
each lane. A data lane step is bad when a character in its window had a code
or disparity error, or when the lane had to move its character cut since
the taps moved, because crossing a bit boundary shifts the stream by one
bit. A run of good steps at least 16 taps wide is an eye, and each data lane
takes the centre of the eye closest to tap 64. The clock lane is sampled as
data, each bit voting for one phase of its 1010 pattern, and it takes the
edge between the two phases closest to tap 64. A scan that finds no eye on
some data lane, or no clock edge, starts again by itself, and the training
timeout bounds the whole.

Each data lane searches for the comma in the 7 bits that K28.5 and K28.1
share, at every bit position of every byte, and cuts its characters there.
A lane locks after 4 commas in a row at its cut. Before lock, and at any time
during the eye scan, a comma off the cut moves the cut to it at once, clears
lock and starts the count again. A locked lane moves its cut and loses lock
only after 4 commas in a row off the cut. After 1,024 characters without a
comma at the cut a lane loses lock and its count.
The deskew then lines the three lanes up on the control characters that the
transmitter sends on all lanes in one character time (K27.7, K28.1, K23.7
and K29.7). It absorbs about 3 character times of skew between lanes, and
markers of one kind must lie at least 7 character times apart. Once in
lockstep, every character time must be either all data or the same control
character on all three lanes (a lane with an error is not counted). After 16
such character times in a row the lanes are ready (``rx_lanes_ready``), and
4 that disagree in a row lose the lockstep. The front end delivers
``rx_char_valid`` only while the lanes are ready.

In aligned and running the front end tracks the transitions of the forwarded
clock lane. It collects the clock lane's votes over 64 character times, and
when three quarters fall on one side of the edge it moves the clock lane and
all data lanes of the link one tap that way. When the correction reaches 24
taps from the scan result (about 600 ps with the assumed 25 ps tap), or when
a move would take any tap outside 0 to 127, the front end pulses
``track_limit`` and stops tracking until the next training. The link goes
down and trains again, and the source rejoins at the next complete sync
interval. Drift inside that limit costs no block.

Training time
~~~~~~~~~~~~~

A training lasts at most 64 blocks (30,720 ``link_clk`` cycles), because the
timeout ends it in down. How long a training with clean lanes takes follows
from the counts of the DELAYF control and the message rules. A character
time is 16.7 ns, or 1.25 ``link_clk`` cycles.

.. list-table:: Down to running with clean lanes
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Cycles
     - Blocks
   * - Clock lane seen for 256 character times in down
     - 320
     - 0.67
   * - Tap load (4) and lead-in (256)
     - 260
     -
   * - 64 scan steps of settling (16), window (128) and judging four lanes
       (12)
     - 9,984
     -
   * - 63 moves of two taps, 7 cycles each, and the end of the scan
     - 442
     -
   * - Eye scan in all
     - 10,686
     - 22.26
   * - Walk from tap 126 to the lowest target (tap 1), 125 moves of 3 cycles
     - 376
     - 0.78
   * - Lane lock and deskew, then a whole training message
     -
     - 3.98
   * - ``ready`` and ``ack`` each way in the next credit sets
     -
     - 0.72
   * - Down to running
     -
     - 28.41

The message step is the longest case. Lock needs 4 commas at the cut and the
deskew 16 character times, both inside one message period of 139 character
times (0.36 block). A peer with valid timing then sends no message for 3
blocks of each interval, and the next one may start up to 139 character
times into its window and takes 97, so a whole message is in within 3.61
blocks. The handshake needs at most two credit sets from each end, one
message period apart. Training itself, from ``train_start`` to aligned,
therefore takes at most 27.02 blocks on clean lanes, and we take 29 blocks
from down to running as the bound. The mesh link testbench measures 24 to
26 blocks.

A scan that finds no eye starts again, so lanes that are broken for a while
(a peer's pairs held low, for example) cost more. Take lanes that come
clean at time ``r`` in a training that started at ``t``. If ``r`` falls in
the first scan, the second scan is clean and the link is aligned by
``t + 2 x 10,686 + 376`` cycles plus 3.98 blocks, 49.3 blocks, inside the
timeout. Otherwise the scan in progress at ``r`` may find nothing, and the
next one cannot end before the timeout (``3 x 10,686`` is more than
30,720), so the timeout ends the training at ``t + 30,720`` cycles, at most
20,034 cycles (41.74 blocks) after ``r``, and a clean training follows. The link is then
running within 41.74 + 28.41 = 70.15 blocks of ``r``, and we take 71 blocks
as the bound. Once both ends run, the source rejoins at the next complete
sync interval.

Transmitting with credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter stores a whole block before it sends it. It has two data
slots (3 EBRs of 96 bits by 128 words, which also hold the table snapshot
while the link is not running) and a queue of up to 4 BSNs in order, each a
block or a void. ``tx_ready`` is high while a data slot is free and the queue
holds at most 2 entries, or while the link is not running, in which case
every item from scatter is taken and discarded. A void is taken in every
cycle, whatever ``tx_ready`` says. A block start that finds no free slot is
queued as a void and its words are dropped.

Block ``n`` is sent only when ``n`` is at or below the last credit limit
received with limit valid, compared modulo 2^32. A limit that falls more
than ``D`` blocks behind the sender's own BSN is forgotten, so a limit kept
through many lost credit sets cannot look current after the 32-bit wrap. For
every BSN without usable data or without credit the transmitter sends a void
frame, so that the receiver sees one frame per BSN. It sends a void for
``n`` when scatter hands it a void, or when block ``n + 1`` is complete and
``n`` still has no credit. In the second case the data of block ``n`` are
dropped and counted in ``tx_no_credit``.

On entering running the transmitter starts with the first sync block at or
after the block being collected at that moment, and from there it sends
every BSN exactly once, in order, as a block or a void frame. A block that
was already complete is never sent, so a cut and a retrain inside one block
cannot send a block twice.

Between units the transmitter picks, in this order, a credit set (after every
frame and message, after 60 idle character times, and first after a reset or
an enable), the queue head while running, a training message while not
running, and otherwise idle. A link disabled by the host holds its framer
at the next unit boundary and sends idle, and it starts clean with a credit
set when it is enabled again. A block frame cut short by the disable ends
bad at the peer.

Because every node numbers blocks from the same PPS, the credit for block
``n`` is issued when the receiver reaches local BSN ``n + 1``, which is no
later than a digitizer frame for ``n`` can be complete. Credit therefore
stalls a transmitter only when the peer's timing is behind.

Receiving and source alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver registers each character time once, with its control decode,
before the parser. A frame starts with K27.7 on at least two of the three
lanes. It ends with K29.7 on at least two lanes, or by its length (262
character times for a block, 6 for a void) as its header allows, whichever
comes first. A frame that runs past 262 character times is ended bad, and so
is one cut by a K27.7, which starts a new frame in the same character time.
A frame is good only if it ends on K29.7 at its length, its CRC-32 checks,
no character had an error or a stray control flag, and its source is the
expected peer. A frame in progress when the lanes stop being ready ends bad.
One character error anywhere in a frame therefore costs at most that one
block while the source is aligned.

The receiver keeps the alignment of its source, which is the expected BSN
and the count of frames in the current interval. While the source is not
aligned, a sync frame (block or void) with a good CRC and a BSN from
``L - D + 1`` up to ``L`` itself aligns it, where ``L`` is the low 32 bits of
the local BSN at the frame's header. The upper end is the block being
collected, because a void sync frame needs no credit and can arrive that
early. If a previous interval
was seen since the count last started afresh, it must have held exactly
``blocks_per_sync`` frames. A frame with a CRC error never aligns a source,
even where the count expects a sync, because a lost frame ahead of it would
make the count look complete at the wrong BSN. Frames of a source that is
not aligned never reach the reorder buffer, except the sync frame that
aligns it.

While the source is aligned, a frame is handled by these rules.

* The header is passed on (``rx_blk_start``) only if its BSN equals the
  expected BSN. A header with any other BSN never touches a slot.
* A frame with a good CRC and the expected BSN is committed at its end
  (``rx_blk_end`` with ``rx_blk_good``), or passed on as ``rx_blk_void`` for
  a void frame.
* A frame with a CRC error counts at the expected BSN with the sync flag the
  count expects there. It ends with ``rx_blk_good`` low, or as
  ``rx_blk_void`` at the expected BSN when no header was passed on, which is
  also the case for a header BSN that was not expected followed by a bad CRC.
* A frame with a good CRC but another BSN than expected, or with a sync flag
  where the count expects none (or none where it expects one), drops the
  alignment (``alignment_drop``). The source is aligned again at the sync
  frame that closes the next complete interval.

When no frame of a source arrives for 4 block times, its alignment drops and
its count starts afresh with no previous interval. The same happens when the
link goes down, and the drop is counted (``alignment_drop``) in both cases.
A link end that goes back from running to aligned keeps the alignment. A
link that comes back is therefore aligned at the first sync frame it
delivers, which is the rejoin at the next complete sync interval. The reorder buffer gets ``source_aligned`` and ``alignment_drop``
from every link, and shows them in ``source_status`` and
``alignment_drops``.

For example, take a source aligned at a sync frame for BSN 992 with 8 blocks
per interval, and a character error in the header of frame 998 that turns
its BSN into 995. The header is not passed on, so slot 995 keeps its
committed block, and the CRC at the end fails. Block 998 is flagged missing
and counted, and the sync frame 1000 closes an interval of 8 frames, so the
source stays aligned. Had frame 998 been lost whole, frame 999 would have
arrived with an unexpected BSN and a good CRC, and the source would be
aligned again at frame 1008.

Link model findings
~~~~~~~~~~~~~~~~~~~

The link model in "Protocol models" checks the training, credit and rejoin
rules with one source node and one receiving node, in two scopes: data,
credits, tables and reboots in one, and the link states under lost messages,
one-way cuts and retrains in the other. Its writer had to decide the rules
below, and the rules above already include them.

* Every BSN is sent exactly once, as a block or as a header-only void frame.
  A void frame needs no credit, takes no slot and counts towards the
  interval, so a block left without credit when the block after it ends goes
  out as a void frame and costs the receiver that block only.
* A credit limit that falls more than ``D`` blocks behind the sender's own
  BSN is forgotten, so a limit kept through many lost credit sets cannot look
  current after the 32-bit wrap.
* A frame with a CRC error counts under the BSN expected at its place, with
  the sync flag expected there. A source is aligned only by a sync frame with
  a good CRC, also when the count before it is complete, and the sync frame
  is accepted up to the local BSN itself.
* The flags travel in the credit set, which goes out in every state. With
  the flags in training messages only, a link end that runs stops sending
  them, and a peer that missed the last one waits in aligned for ever.
* The code-error rule counts only in aligned and running, and training ends
  after a timeout of its own, so an eye scan spoilt by a cut in mid-training
  is started again.
* The next sync BSN and the tables travel in one message and are taken at one
  PPS, and a message starts only in blocks 1 to ``N - 3`` of an interval by
  the registered timing described above.
* On entering running the source starts with the first sync block at or
  after the block it is collecting, so a cut and a retrain inside one block
  never send a block twice.
* Each block is sent within the block after it was complete.

The model runs at 16 BSN values, 4 slots with ``D = 4``, 4 blocks per
interval, 2 table versions and 2 messages in flight per direction, and the two
block strobes may be one block apart either way. Under these rules both ends
run again with the source aligned by the eighth sync after the faults stop.
With 4 blocks per interval a training message may go out in one block of each
interval only, so that bound holds a spoilt eye scan, a whole interval of
waiting for the next message and the wait for the first sync block. In the
design, where messages stop for only 3 blocks of each interval, this is the
next complete sync interval after training. The model leaves out the eye scan
and lane tracking (a scan is one step, the tracking limit a retrain),
corrupted messages (covered as lost), the credit set timeouts, the other
direction's frames, more than two nodes, a reboot while no peer holds valid
timing, host table writes other than an armed switch, the 150 us source skew,
the words within a block, the 32-bit wrap and the two cycles by which a
message may start after its window (see Training message). Each counterexample
met while writing it is kept as a test case (see "Protocol models", section
Counterexamples).

Reorder buffer
--------------

Slot word
~~~~~~~~~

A reorder slot holds 64 words of 96 bits. Word ``w = 2k + p`` holds subband
list entry ``k`` (0 to 31) of polarization ``p`` for the six antennas of the
source node. Bits ``16a + 15 : 16a`` hold antenna ``a``. The subband in entry
``k`` is ``table[m][k]`` of the table version that filled the block, where
``m`` is the node that owns the buffer and forms the beams.

Each source has 32 slots, which is 2,048 words of 96 bits. That is 11 EBRs in
2048 x 9 mode (99 bits, 3 unused) per source and 44 for the four sources.
Block ``n`` goes to slot ``n mod 32``.

Window and deadline
~~~~~~~~~~~~~~~~~~~

Block ``n`` is read when the local BSN reaches ``n + D``. The deadline ``D``
is 32 blocks (204.8 us) by default, a register from 4 to 32 that must be
equal on every node. It cannot exceed the 32 slots, because the slot of block
``n`` is reused by block ``n + 32``. The reorder buffer takes ``D`` at every
block strobe and uses 4 or 32 when the value is outside that range.

Block ``n`` can be written while ``n + 1 <= L <= n + D - 2``. The window
closes one block before the read, so that the close can cross to ``bf_clk``
in time. With ``D = 32`` the slot opens at the start of local block ``n + 1``
and closes at the end of local block ``n + 30``, which is the start of local
block ``n + 31``. At local BSN ``L`` the buffer therefore takes blocks
``L - D + 2`` to ``L - 1``, a window of ``D - 2`` blocks (30 by default), and
the credit limit is its top. After timing becomes valid, the window grows by
one block per block strobe from nothing, so no block from before the first
local block is taken.

No block ``n`` can be complete anywhere before local BSN ``n + 1``, because
every node numbers blocks from the same PPS, so the whole window is usable.
The skew budget follows from the stages that block ``n`` of the latest
source passes on its way to its last peer. Times are in blocks after the
start of local block ``n``, and ``Ld`` is the digitizer latency, defined as
the time from the end of the digitizer frame at the pins (its last K29.7) to
the end of that block at scatter (``dig_block_end`` of the later port).

.. list-table:: Latest arrival of block ``n``
   :header-rows: 1
   :widths: 46 14 40

   * - Stage
     - Blocks
     - Reached at
   * - Earliest start of a digitizer frame for ``n``
     - 1
     - ``n + 1``
   * - Skew between sources, 150 us / 6.4 us
     - 23.44
     - ``n + 24.44``
   * - Digitizer frame at the pins, 312 of 384 character times
     - 0.81
     - ``n + 25.25``
   * - Digitizer latency
     - ``Ld``
     - ``n + 25.25 + Ld``, block at scatter
   * - Scatter hands the block to the local destination and links 0 and 1
       before link 2
     - 0.56
     - ``n + 25.81 + Ld``
   * - Credit set and block frame sent store-and-forward, 3 + 262 of 384
       character times
     - 0.69
     - ``n + 26.50 + Ld``, block at its last peer

Against the close of the window at ``n + 31`` (the end of local block
``n + D - 2``) this leaves ``4.50 - Ld`` blocks. The tighter limit is
scatter's, however. Scatter sends a void for block ``n`` at the latest when
the local BSN reaches ``n + D - 4`` (``n + 28``), so the block must reach
scatter by then, which leaves ``2.75 - Ld`` blocks (17.6 us minus the
digitizer latency). A block that reaches scatter just before its void limit
arrives at its last peer by ``n + 29.25``, 1.75 blocks before the close,
which covers the strobe skew between nodes and a frame already on the wire
ahead of it. An earlier version of this budget gave ``5.9 - Ld`` blocks,
because it left out the digitizer frame time, the scatter hand-off and the
credit set. ``Ld`` has not been measured yet. The station test at 150 us of
skew measures the slack of the latest block at the third link. A smaller
``D`` lowers the latency and takes the same number of blocks from the
margin.

Writing a block
~~~~~~~~~~~~~~~

Each source has its own write side in ``link_clk``. A slot holds a tag (the
BSN that last marked it) and a valid bit. The rules below are applied as a
block arrives.

* ``blk_start`` for block ``n`` is checked once against the window and the
  version expected for ``n``. If the window is closed, the block is counted
  as out of window and ignored. If it is open, the slot is marked with tag
  ``n`` and not valid, which discards what it held. A version mismatch is
  then counted and the block ignored, so the slot reads as missing.
* Each word is checked against the window in its own cycle. A word that
  arrives after the window has closed cancels the block for good, so a block
  with a refused word is never committed, even if the window opens again
  after a new load.
* ``blk_end`` with ``blk_good`` commits the block (tag ``n``, valid) only if
  the block was admitted, is not cancelled and its window is still open. A
  good end after the close, or of a cancelled block, is counted as a late
  commit.
* ``blk_end`` with ``blk_good`` low is counted as bad, and the slot stays not
  valid.
* ``blk_void`` is counted. Inside the window it marks the slot with tag ``n``
  and not valid, so the block reads as missing. Outside it is also counted as
  out of window.

The expected version comes from the block's own BSN: the old version for
``n < S`` and the new one from ``S`` on, with both held from the arm until
local BSN ``S + D``. Without this rule a switch would throw away every old
block that arrives after the local switch, which is up to 23 good blocks of a
source skewed by 150 us.

Words are written to the slot memory through registers without a reset, and
a block that is later refused may leave words in its slot. They are never
read, because the slot is not valid.

Alignment of a source
~~~~~~~~~~~~~~~~~~~~~

The reorder buffer keeps no interval count of its own. It takes the
alignment of each source from the unit that writes it, on
``source_aligned[3:0]`` and ``alignment_drop[3:0]``. Index 0 is the local
source, which is aligned while both digitizer ports are aligned (see Block
count and BSN), and index ``k + 1`` is mesh link ``k``, whose receiver counts
the frames of its source by the rules in Receiving and source alignment.
The buffer shows the levels in ``source_status`` and counts the drops in
``alignment_drops``. A mesh source that is not aligned writes nothing into
its buffer except the sync frame that aligns it, and the local source sends
a void for every block its ports do not deliver, so in both cases the slots
read as missing.

Reading a block
~~~~~~~~~~~~~~~

Two ``link_clk`` cycles after every local block strobe ``L`` with timing
valid, the link side checks which buffers hold block ``n = L - D`` committed
(valid, with tag ``n``), clears the valid bit of that slot in every buffer,
and passes ``n`` to ``bf_clk`` with its sync flag and the missing flags
through a pulse synchronizer with held fields. The check comes two cycles
late so that a commit decided in the strobe cycle has reached the tags.

The sync flag of ``n`` is the one that local block timing gave block ``n``,
kept for the last 64 local blocks, as long as ``n`` is at or after the block
of the latest load. The first ``D`` blocks read after a load lie before it,
and block timing never numbered them, so the link side works their flag out
from the loaded numbering instead. Block ``S - k`` (``k`` from 1 to 32) gets
the flag when ``k`` is a whole number of intervals. For example, with
``blocks_per_sync`` 8 and ``D`` 16, a node that takes its timing at sync
``S`` sends ``S - 16`` and ``S - 8`` with the flag set and all four sources
missing. The link side sees a load as the first strobe with timing valid or
a strobe whose BSN does not follow the last one. A weight switch armed before
the load therefore takes effect at the first of these blocks.

In ``bf_clk`` the read side then reads word ``w`` of slot ``n mod 32`` from
all four buffers, one word every 10 cycles. A source whose slot did not hold
``n`` is missing. Its words read as zeros and its bit is set in
``in_missing``, which the packet carries as ``app_missing``. No block is read
while timing is not valid, so no packet is formed then.

With ``D = 32`` the slot of block ``n`` opens for block ``n + 32`` at the
next block strobe after the read of ``n`` starts, so the read must end within
that block. The
synchronizer takes up to 3 ``bf_clk`` cycles, the read starts one cycle
later, and words 0 to 63 are issued over 630 cycles, so the last word is
read at most 3 + 1 + 630 = 634 cycles after the toggle, against 767 at
120 MHz and 703 at 110 MHz.

Reorder model findings
~~~~~~~~~~~~~~~~~~~~~~

The reorder model in "Protocol models" checks one slot of the pipeline
cycle by cycle: admission, word writes, commit, the held snapshot, the
strobe synchronizer and the read. Its writer decided these rules.

* A header is admitted only while the window of its BSN is open, and an
  admitted header clears the slot's valid bit, so a word of an uncommitted
  block is never read.
* Each word write is enabled only while the window is still open in that
  cycle, never by the admission alone.
* A frame that has a word refused loses its admission for good, so a frame
  stalled across the close cannot commit later.
* A commit takes effect only if the frame is still admitted and the window
  is open in the cycle of the commit.
* The synchronizer delay, plus one cycle to start the read, plus the cycles
  from the first to the last word read must not exceed the ``bf_clk`` cycles
  per block minus one. Reading a block gives the figures for the design.

The model runs at 4 slots with ``D = 4``, 3 words per block, 6 ``link_clk``
and 9 ``bf_clk`` cycles per block, a word every 2 cycles and a synchronizer
delay of 2 or 3 cycles. The model's window closes at ``n + D - 1``, which is
one block later than the design's close at ``n + D - 2``. Every hazard the
model checks (a write into a slot being read, a slot reopened before its read
ends) is only less likely with the earlier close, so the design's window is
covered by it. The model leaves out the other slots, the zero-fill data path,
frequency drift beyond a bounded phase, resets of either domain and the
counters.

Beamformer
----------

Arithmetic
~~~~~~~~~~

For block ``n``, word ``w = 2k + p`` and beam ``b``, with ``x[s]`` the
sample of station antenna ``s`` and ``c[s]`` the weight (16-bit real in bits
15:0 and 16-bit imaginary in bits 31:16, two's complement):

* ``pr[s] = xr*cr - xi*ci`` and ``pi[s] = xr*ci + xi*cr``, exact (25 bits);
* ``yr = sum pr[s]`` and ``yi = sum pi[s]`` over the 24 antennas, exact,
  held in 30 bits;
* each part is divided by ``2^shift`` (``shift`` 0 to 23, a register),
  rounded half away from zero and saturated to -127..+127.

A missing source contributes zeros. The weight row for ``(k, p, b)`` is row
``r = 20k + 10p + b`` of a bank (0 to 639) and holds 24 weights, antenna
``s`` in bits ``32s + 31 : 32s``.

The widths are exact bounds. ``pr`` lies in -8,388,480..+8,388,480 and fits
24 bits. ``pi`` reaches +8,388,608 (all four operands at their most negative
value), so it needs 25. A sum of 24 such terms is below 2^28 in magnitude, so
29 bits would do, and the 30-bit sum has one bit to spare.

For ``shift > 0`` the requantized part is

    ``q = sign(y) * floor((|y| + 2^(shift-1)) / 2^shift)``

clipped to -127..+127, and for ``shift = 0`` it is ``y`` clipped. For example
with ``shift = 4``, ``y = 24`` gives 2, ``y = -24`` gives -2, and ``y = 23``
gives 1. The value -128 is never produced.

Each block is formed with one ``shift``, the value held in the cycle after
its ``in_block_start``. A write takes effect one cycle after it reaches the
beamformer, and a write of a value above 23 is refused.

Weight memory
~~~~~~~~~~~~~

Weights are 16+16 bits per beam, polarization, station antenna and subband,
15,360 in all (491,520 bits). Two banks double that to 983,040 bits, which is
at least 54 EBRs. The memory is 1,280 rows of 768 bits, bank ``B`` in rows
``640B`` to ``640B + 639``, and one row is read per ``bf_clk`` cycle.

Built plainly from 512 x 36 EBRs, 768 bits need 22 columns and 1,280 rows need
3 EBRs per column, 66 in all. Instead, each pair of columns shares its third
EBR: column A keeps rows 1,024 to 1,279 in one half of it and column B keeps
rows 0 to 255 in the other half, with rows 256 to 1,279 of column B in its own
two EBRs. No row needs both halves, so each EBR is still read once per cycle,
and the memory takes 11 x 5 = 55 EBRs.

Lane fields then straddle EBR byte lanes, so the bus writes whole rows. The
host fills a 768-bit staging register and then writes it to a row of the
shadow bank. The row write is one cycle on all 22 columns, so a row is either
written whole or not at all.

A row is read back the same way round, through the staging register. The
host names a row of the shadow or the active bank in ``weight_row_read``, and
the beamformer reads it in a ``bf_clk`` cycle in which its own sequence leaves
the memory port idle. Such cycles come in the gap between blocks, so a read
takes at most one block (6.4 us) while blocks are formed, and a few cycles
otherwise. The row is captured in a 768-bit register in ``bf_clk``, and the
bus side copies it into the staging register in one cycle. The host can then
read the 24 weights, change some of them and write the row back.

Weight switch
~~~~~~~~~~~~~

The host writes the shadow bank and then arms a switch by writing 1 to
``weight_control`` bit 0. The arm is a level, the requested bank, and
``bf_clk`` acknowledges it with another level, the active bank. In
``bf_clk`` the active bank changes at the first sync block that starts with
the request already through its two-flop synchronizer, the start being taken
one cycle after ``in_block_start``. Every packet is therefore formed with one
weight set. The switch
records the BSN of that block, the first formed with the new bank.

Row writes and a second arm are refused from the arm until the bus side has
seen the acknowledge. The switch is then done. The bus side takes its idea of
the active bank, and so of which bank is the shadow, only from this
acknowledge, so a row write can never land in the active bank. The requested
bank, the active bank and the switch BSN have no reset, so a reset of either
domain can neither lose nor repeat a switch, and an armed switch survives a
reset of ``bf_clk`` and is taken at the next sync block after it.

To switch weights together with a table switch at ``S``, the host arms the
weight switch while the beamformer works on the interval before ``S``, that
is, at a local BSN between ``S - blocks_per_sync + D`` and ``S + D - 1``.

Pipeline
~~~~~~~~

The reorder read side must present the words of a block after
``in_block_start``, with the block fields held from it, and at least 10
cycles apart, because each word is held for 10 cycles while the lanes work
through the 10 beams. A word that arrives earlier, or outside a block, is
dropped, and so is a block start while the previous word is still being
used. Each of these counts once in ``input_errors``. A block ends with the
word of index 63.

The beamlet of beam ``b`` of a word leaves on ``out_valid`` 22 + ``b``
cycles after the word's ``in_word_valid``. ``out_block_start`` comes 22
cycles after ``in_block_start`` with the block fields, and
``out_block_end`` one cycle after the last beamlet of the block.

A reset of ``bf_clk`` clears the pipeline and the counters, and the block in
progress is lost. The block start in the first cycle after the reset is
ignored. ``requant_shift``, the weights, the active bank, the switch BSN and
an armed switch are kept.

Beamlet packet
--------------

Block ``n`` leaves on port ``n mod 3``. The frame is Ethernet II with IPv4 and
UDP, all header fields in network byte order.

===========================  =====  =========  ===============================
Field                        Bits   Source     Value
===========================  =====  =========  ===============================
eth_dst_mac                  48     register
eth_src_mac                  48     register
eth_type                     16     register   0x0800
ip_version_ihl               8      register   0x45
ip_tos                       8      register   0
ip_total_length              16     datapath   1,324
ip_identification            16     datapath   packet count of the port
ip_flags_fragment            16     register   0x4000
ip_ttl                       8      register   64
ip_protocol                  8      register   17
ip_header_checksum           16     datapath   computed
ip_src_addr                  32     register
ip_dst_addr                  32     register
udp_src_port                 16     register   4001 + port
udp_dst_port                 16     register   4100
udp_length                   16     datapath   1,304
udp_checksum                 16     register   0
app_marker                   8      register   0x62
app_version                  8      register   1
app_station_id               16     register   0
app_node                     8      datapath   node number
app_flags                    8      datapath   bit 0 sync
app_missing                  8      datapath   bit m: source m missing
app_spare                    8      register   0
app_bsn                      64     datapath   ``n``
===========================  =====  =========  ===============================

Each datapath field has a select bit (1 takes the register instead). The
payload is 1,280 bytes: beamlet ``j = 32b + k`` (0 to 319) at byte ``4j``,
holding X real, X imaginary, Y real, Y imaginary. The Ethernet frame is then
1,338 bytes plus the FCS.

The header is a list of named fields, each fed from the datapath or from a
register, as in the reference document "dp_offload_tx_v3" patch, section
Description. The reset values of the address fields are given under Default
addresses. ``ip_identification`` is the low 16 bits of ``packets_sent``
before the packet, so the first packet after a ``bf_clk`` reset carries 0.
``ip_header_checksum`` is the ones' complement of the ones' complement sum of
the ten 16-bit header words with the checksum word taken as zero. For
example, a packet from 10.99.1.12 to 10.99.255.1 with identification 5 and
the other fields at their reset values has checksum 0x20E9.

Beamformer output comes word by word, beams 0 to 9 within a word, and the
packetizer writes each beamlet straight to its payload position in a packet
buffer of two slots. After the last beamlet it writes the header, taking the
register fields as they are at that time, so a 48-bit or 64-bit field
written in two accesses can go out half changed. A packet is formed for every
block read while ``timing_valid`` is set, even when every source is missing.
A block that finds no free slot, or that starts before the previous block of
its port has ended, is dropped and counted in ``packets_dropped``.

A port forms packets only while bit 0 of its ``packet_enable`` register is
set. The bit is looked at when a block starts. A block that starts while it
is clear is ignored: it claims no slot, sends nothing and is counted neither
in ``packets_sent`` nor in ``packets_dropped``. A block that has started is
finished and sent even if the bit is cleared meanwhile. A start that comes
while an earlier block of the port is still being filled ends that block,
which is dropped and counted, whether or not the new block is sent. The bit
is cleared by a node reset, together with the header registers, so after
configuration a port sends nothing until the host has set its destination
and enabled it. A reset of ``bf_clk`` alone keeps the bit and the header
registers, so the port goes on sending with them once blocks are read again
(see Resets).

Each port carries one packet every 19.2 us. On the wire that is 1,338 + 4
(FCS) + 8 (preamble) + 12 (gap) = 1,362 bytes, or 10.9 us, so 57 % of the
port. The payload rate is 1,280 x 8 / 19.2 us = 533 Mb/s per port.

Because ``2^2 = 1 (mod 3)``, ``n mod 3`` is the sum of the 32 base-4 digits
of ``n`` modulo 3. The packetizer computes it when the BSN is loaded and then
steps it with every block.

Default addresses
~~~~~~~~~~~~~~~~~

Every port has its own MAC and IPv4 address, derived at a node reset from
the node number ``m`` (straps) and the port number ``k``.
Both MACs are locally administered, and each port has a subnet of its own.

================  ========================  ==============================
Field             Reset value               Example, node 2 port 1
================  ========================  ==============================
eth_src_mac       02:00:00:00:0m:0k         02:00:00:00:02:01
eth_dst_mac       02:00:00:01:0m:0k         02:00:00:01:02:01
ip_src_addr       10.m.k.1                  10.2.1.1
ip_dst_addr       10.m.k.2                  10.2.1.2
register UDP      4000 on port 0
================  ========================  ==============================

``eth_src_mac`` and ``ip_src_addr`` are also the port's own address, to
which ARP and the register transport answer, and they are its only address
registers. The packetizer copies them to the receive and transmit sides of
the port through held crossings, so the port answers to a new address a few
cycles after the write, and the reply to that write may leave with either
source address.

Beamlet output is off from reset. Each port starts sending when the host sets
bit 0 of its ``packet_enable`` register, normally after it has written the
destination fields (see the packetizer registers).

Every port answers ARP requests for its own IPv4 address and counts received
frames and FCS errors.

RGMII receive delay trim
------------------------

Every RXD and RX_CTL input of the three ports passes a DELAYF
(``USER_DEFINED``) between its pad and its IDDRX1F, so the sampling point of
each port can be moved against its data. The five cells of a port share
their controls and always hold the same tap. The setting of a port is a
target tap (0 to 127, 25 ps a tap) and a pairing of the IDDRX1F outputs.

* Pairing 0 makes a byte of the rising-edge sample and the falling-edge
  sample after it.
* Pairing 1 makes a byte of the falling-edge sample of the previous RXC
  cycle and the rising-edge sample of this one. A data delay of more than
  about half the window moves the data of a rising edge to the falling edge
  before it, and this pairing puts the nibbles back together.

The tap controller runs in ``bus_clk``, which runs whether or not the PHY's
RXC does. It drives LOADN, MOVE and DIRECTION of every cell and tracks the
present tap. While the present tap differs from the target it takes one
step every four ``bus_clk`` cycles: DIRECTION is set, MOVE rises in the next
cycle and falls in the one after, and the present tap counts the step at
that fall. A walk over the whole range takes 127 steps (10.2 us). The
pairing crosses into ``eth_rx_clk[k]`` through a two-flop synchronizer and
back into ``bus_clk`` for ``rx_delay_status``. A tap step or a pairing
change disturbs at most the frame in flight, which is then lost.

A setting outside a port's window loses frames in one of two ways. A sample
near a data change corrupts some bytes, and the frame is counted in
``rx_fcs_errors``. A sample half a period off takes every nibble in the
wrong pairing, RX_CTL included, so the MAC never finds the SFD and the frame
is not counted at all. The same holds for a frame in flight at a tap step
or pairing change. A setting is therefore judged by the frames that arrive
intact, those counted in ``rx_frames`` against those sent, with
``rx_fcs_errors`` unchanged, and not by FCS errors alone.

The image default of every port is a parameter of ``node_top``:
``RX_DELAY_TAP`` = 36 and ``RX_DELAY_PAIRING`` = 0, which centre the
sampling point of a PHY with its receive delay on for the assumed clock
network delay of the I/O timing document. The DELAYF cells are configured
with this tap (``DEL_VALUE``), and the tracked tap starts from it.

Ports 1 and 2 take a written setting at once and keep it until a node
reset, which returns the image default. Port 0 carries the register
traffic, so a setting that loses its frames could only be undone through
port 0 itself. There a write to ``rx_delay`` makes a tentative setting and
starts a revert timer of ``RX_DELAY_REVERT_CYCLES`` ``bus_clk`` cycles
(50,000,000 in the image, 1.0 s). A write of 1 to bit 0 of
``rx_delay_confirm`` before the timer ends makes it the confirmed setting.
When the timer ends, or when a ``bus`` or node reset stops it, port 0
returns to the last confirmed setting and the revert count in
``rx_delay_status`` steps. A second write while a setting is tentative
replaces it and starts the timer again. The confirmed setting and the
revert count are held in flops without reset, set at configuration to the
image default and 0, so they survive every reset but reconfiguration.
Reading ``rx_delay`` of port 0 gives the setting in use, tentative or
confirmed.

A node reset loads every cell with its ``DEL_VALUE`` through LOADN and sets
the tracked tap to it, so the two agree even if a MOVE pulse was under way.
Port 0's taps then walk to the confirmed setting. The controller has no other
reset, so no other reset can cut a MOVE pulse.

Register protocol
-----------------

Requests are UDP datagrams to port 0's own IP address and UDP port 4000. The
payload is a 32-bit sequence number followed by up to 64 commands of 12 bytes,
all big-endian:

======  =====  ===========================================
Offset  Bytes  Field
======  =====  ===========================================
0       1      opcode (1 read, 2 write)
1       3      zero
4       4      byte address, 32-bit aligned
8       4      write data (zero for a read)
======  =====  ===========================================

Commands run in order, so a read after a write to the same register in one
request returns the written value. The reply goes to the source MAC, IP and
UDP port of the request, from port 0, with the same sequence number and one
12-byte entry per command: the opcode, a status byte, a flag byte, a zero
byte, the address, and the read data or the written data. The flag byte is
0x01 in a reply sent again from the reply store (below) and 0 otherwise.

======  ==========================================================
Status  Meaning
======  ==========================================================
0       done
1       target domain in reset, nothing done
2       target did not answer within the timeout, outcome unknown
3       no register at this address
4       refused by the target (for example a weight write while a
        switch is armed)
5       target clock stopped, nothing done
======  ==========================================================

Reply store
~~~~~~~~~~~

A reply lost on its way back leaves the host unsure whether its request was
executed, and executing a resent arm again answers refused, or arms a second
switch when a sync has passed in between. Control therefore keeps, for each
of 4 hosts, the sequence number and the reply of the last request it
executed for that host. A host is identified by the source IPv4 address and
UDP port of its requests, so two clients on one machine are two hosts.

A request whose host and sequence number match an entry is not executed.
Its commands are drained from the command FIFO, the stored reply is sent to
the MAC of the new request with the flag byte of every entry set, and
``requests_repeated`` steps. The commands of the repeated request are not
compared, so a resend with other commands gets the earlier reply,
unexecuted. Any other request is executed. Its reply replaces the host's
entry once all its entries are in, or, for a new host, takes a free entry
or the one least recently executed or matched. A request that writes
``domain_reset`` with bit 4, 5 or 31 set gets no reply and is not stored,
so its resend is executed again. A request cut short by an ``eth_rx[0]``
reset has no reply either and is not stored.

The store lives in ``bus_clk`` and is forgotten at a ``bus`` or node reset.
It survives every other reset, in particular the ``eth_rx[0]`` reset that a
PHY link loss causes. A host gives every new request a new sequence number
and resends with the same one, so only resends match. A request delayed in
the network past its host's next request would be executed again, which
the single path between a host and port 0 rules out.

Control keeps five reply slots of 64 entries in two EBRs. Every entry is
stored in three 32-bit rows (address, data, opcode with status), and slot
``s`` holds row ``r`` of entry ``i`` at address ``64(3s + r) + i``. One slot
is always spare. An executed reply is written into the spare slot, and at
its last entry the host's entry takes that slot and hands its old slot back
as the spare, so a request that never completes leaves the stored reply of
the host intact. A stored reply is read back at one entry every six
``bus_clk`` cycles or so, which the reply buffer takes without stalling.

Reply store model findings
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reply store model in "Protocol models" checks the store against hosts
that resend, lose requests and replies, and meet ``eth_rx[0]`` and ``bus``
resets. Its writer decided these rules.

* A request is looked up only once the reply of the request before it has
  been written into the store. The command FIFO can hold a resend behind
  the request whose reply was just lost, and a lookup before that commit
  executes the resend a second time (planted fault 1).
* The store survives an ``eth_rx[0]`` reset (planted fault 2).
* A request whose reply never leaves the node is not stored, so the store
  never sends a reply that the host could not have seen the first time
  (planted fault 3).
* A key that is new replaces an entry only when its own reply is complete,
  not at its lookup.
* Sequence numbers must not repeat within a host while the store holds them.
  The 32-bit numbers of the host client give that, and the model lets a host
  pick only a number that is nowhere in the node or the network.

The model runs two hosts with one entry and up to two faults per trace, and
three hosts with two entries and one fault for the order of replacement.
It leaves out the contents of a reply beyond its identity, requests of more
than one command (a cut stands for a request whose later commands are lost),
networks that reorder or duplicate frames, the ``requests_repeated``
counter, and the node reset, which forgets the store like a ``bus`` reset.

Register map
------------

Bits 19:12 of the byte address select a region, and each region lives in one
clock domain. The node as built has no separate MAC register regions, so
regions 0x0E to 0x11 answer status 3 at once from the bus side. Their
registers below are planned. The Ethernet unit keeps its counters in the
packetizer regions.

======  ===========  ==========================================  ==========
Region  Domain       Contents                                    State
======  ===========  ==========================================  ==========
0x00    bus_clk      identity, straps, clock supervisor, domain  built
                     resets, MDIO, LEDs
0x01    link_clk     block timing, BSN, deadline                 built
0x02    link_clk     digitizer port 0                            built
0x03    link_clk     digitizer port 1                            built
0x04    bus_clk      subband table                               built
0x05    link_clk     mesh link 0 (1 and 2 at 0x06, 0x07)         built
0x08    link_clk     reorder buffers                             built
0x09    bf_clk       beamformer                                  built
0x0A    bus_clk      weights and weight switch                   built
0x0B    bf_clk       packetizer and counters of port 0 (1 and    built
                     2 at 0x0C, 0x0D)
0x0E    eth_tx_clk   MAC transmit, all three ports               planned
0x0F    eth_rx_clk   MAC receive port 0 (1 and 2 at 0x10, 0x11)  planned
======  ===========  ==========================================  ==========

Every register is 32 bits wide. The rules below hold for the whole map unless
a table says otherwise.

* Unused bits read as zero and are ignored on write.
* A write to a read-only register is refused (status 4). An offset with no
  register gets status 3 from the target.
* The reply entry of a write carries the written data. A read that does not
  end with status 0 returns zero.
* Counters are 32 bits and wrap. A read returns the value at the time of the
  access. They are cleared by a reset of their own domain.
* A register written by the host keeps its value through a reset of its own
  domain, and a node reset returns it to its reset value. The exceptions are
  given in Resets.
* "cmd" marks a register whose write starts an action.
* "cfg" as a reset value means the register has no reset and takes that value
  at configuration only.

Domain bits, used by ``domain_reset`` and ``domain_state``:

===  ===========  ===  ===========  ===  ===========
Bit  Domain       Bit  Domain       Bit  Domain
===  ===========  ===  ===========  ===  ===========
0    ref          4    bus          8    eth_rx[0]
1    link_io      5    eth_tx       9    eth_rx[1]
2    link         6    dig[0]       10   eth_rx[2]
3    bf           7    dig[1]
===  ===========  ===  ===========  ===  ===========

Control (0x00, bus_clk)
~~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ======  ==========  ===================================
Offset   Name               Access  Reset       Contents
=======  =================  ======  ==========  ===================================
0x000    design_id          RO      0x59435400  fixed
0x004    design_version     RO      0x00010000  major in 31:16, minor in 15:0
0x008    build_info         RO      0x00000878  7:0 ``bf_clk`` in MHz, 11:8 speed
                                                grade
0x00C    straps             RO                  1:0 node number taken at node
                                                reset, 5:4 strap pins now
0x010    clock_status       RO                  bits as in clock_sticky, 1 for
                                                present, locked or running
0x014    clock_sticky       W1C     0           0 reference lost, 1 PLL0 lock
                                                lost, 2 PLL1 lock lost, 3 PLL2
                                                lock lost, 5:4 ``dig_clk[p]``
                                                stopped, 8:6 ``eth_rx_clk[k]``
                                                stopped, 9 ``bus_clk`` stopped
0x018    domain_reset       RW      0           10:0 hold domain in reset (bit
                                                8 clears itself), 31 node
                                                reset
0x01C    domain_state       RO                  10:0 domain in reset for any
                                                cause (bit 4 reads 0), 26:16
                                                domain without clock
0x020    scratch            RW      0           free for the host
0x024    requests_repeated  RO      0           requests answered from the
                                                reply store, cleared by a
                                                ``bus`` reset
0x030    mdio_command       cmd     0           15:0 data, 20:16 register,
                                                25:21 PHY address, 28 write
0x034    mdio_status        RO      0           0 busy, 31:16 data of last read
0x038    phy_reset          RW      0           bit k asserts the reset of PHY k
0x03C    leds               RW      0           3:0 value, 7:4 host control of
                                                each LED
0x040    rx_delay           RW      image       6:0 target tap, 8 IDDRX1F
         (+0x10 k)                  default     pairing of RGMII port k; on port
                                                0 a write is tentative
0x044    rx_delay_status    RO                  6:0 present tap, 8 pairing in
         (+0x10 k)                              use, 16 taps moving, 17
                                                tentative setting pending (port
                                                0), 31:24 revert count (port 0)
0x048    rx_delay_confirm   cmd                 write 1 to bit 0 to confirm port
                                                0's tentative setting
=======  =================  ======  ==========  ===================================

Bit 3 of ``clock_status`` reads 0 on builds without PLL2. ``mdio_command`` is
cleared by a reset of ``bus_clk``. ``rx_delay``, ``rx_delay_status`` and
``rx_delay_confirm`` are described in RGMII receive delay trim. Offsets 0x058
and 0x068 have no register (status 3), ``rx_delay_confirm`` reads 0, and a
confirmation while no setting is tentative is refused (status 4). The port addresses are the packetizer
fields ``eth_src_mac`` and ``ip_src_addr`` (see Default addresses), and the
control region has no copy of them.

An LED not under host control shows, in order from LED 0: timing valid, every
mesh link running, both digitizer ports aligned, and any ``clock_sticky`` bit
set. Without mesh links LED 1 stays dark.

Timing (0x01, link_clk)
~~~~~~~~~~~~~~~~~~~~~~~

=======  ==================  ======  =======  ==================================
Offset   Name                Access  Reset    Contents
=======  ==================  ======  =======  ==================================
0x000    blocks_per_sync     RW      156,250  23:0, refused while timing is
                                              valid or below 4
0x004    next_sync_bsn_low   RW      0        BSN bits 31:0
0x008    next_sync_bsn_high  RW      0        bits 63:32, the write loads both
                                              halves and sets a load pending
0x00C    timing_status       RO               0 timing valid, 1 load pending,
                                              2 timing taken from a peer, 3
                                              last PPS regular
0x010    current_bsn_low     RO               local BSN now, bits 31:0
0x014    current_bsn_high    RO               bits 63:32
0x018    deadline            RW      32       5:0, 4 to 32, refused otherwise
                                              and while timing is valid
0x01C    timing_control      cmd     0        write 1 to bit 0: stop, timing
                                              invalid at once
0x020    pps_missing         RO               counter
0x024    pps_misplaced       RO               counter
=======  ==================  ======  =======  ==================================

A write of ``next_sync_bsn_low`` is staged, and reads of it return the
staged value until the ``_high`` write, and otherwise the low half of the
next sync BSN. A read of ``next_sync_bsn_low`` latches the high half for the
next read of ``next_sync_bsn_high``, and a read of ``current_bsn_low`` does
the same for ``current_bsn_high``.

Digitizer port (0x02 and 0x03, link_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ================  ======  =====  ======================================
Offset   Name              Access  Reset  Contents
=======  ================  ======  =====  ======================================
0x000    dig_status        RO             4:0 lane locked, 8 deskewed, 9
                                          aligned, 10 ``dig_clk`` running
0x004    dig_control       RW      p      0 expected port number, 1 write 1
                                          to clear every counter (reads 0)
0x008    frames            RO             counter
0x00C    crc_code_errors   RO             15:0 CRC errors, 31:16 code errors
0x010    count_bsn_errors  RO             15:0 bad block counts, 31:16 BSNs
                                          that did not follow
0x014    overflow_port     RO             15:0 character FIFO overflows,
                                          31:16 port mismatches
0x018    deskew_errors     RO             15:0
0x020    test_source       RW      0      1:0 source selected: 0 digitizer, 1
                                          pseudo-random, 2 constant (a write of
                                          3 is refused with status 4), 9:8
                                          source in use (read only)
0x040    lane_delay        RW      0      +4i for lane i (0 to 4): 6:0
                                          target tap, 14:8 present tap, 16
                                          moving, 17 set while the present
                                          tap is 127 and for one cycle when
                                          a step down reaches 0
0x060    test_constant     RW      0      +4i for input i (0 to 5): 15:0
                                          sample of input i in the constant
                                          mode, real part in 7:0
=======  ================  ======  =====  ======================================

The seven error counters are 16 bits and stop at 0xFFFF. ``frames`` counts
every frame that was announced, good or not. A CRC error is counted only for a
frame that reached its last character. A data character with a code error
makes the frame bad, and counts a CRC error as well when the CRC over the
decoded bytes fails, which a disparity error alone does not cause. A bad block
count is counted for every sync frame that closes an open interval of other
than ``blocks_per_sync`` frames, and for every other frame at which the count
expects a sync, which closes the interval. Code errors are counted between
frames too. ``dig_control``, the lane delay targets, ``test_source`` bits 1:0
and ``test_constant`` are host settings. A reset of ``link_clk`` keeps them
and returns the present taps to 0, from where they walk back to the targets,
and only a node reset clears them.

Subband table (0x04, bus_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==================  ======  ========  =================================
Offset   Name                Access  Reset     Contents
=======  ==================  ======  ========  =================================
0x000    table_entry         RW      cfg       +4(32m + k), 6:0, shadow copy
                                     32m + k
0x200    table_version       RW      cfg 0     7:0, shadow version
0x204    table_switch_low    RW      cfg 0     switch BSN bits 31:0
0x208    table_switch_high   RW      cfg 0     bits 63:32
0x20C    table_control       cmd     0         write 1 to bit 0 to arm; read 0
                                               armed, 1 done, 2 table copied
                                               from a peer, 3 refused
0x210    active_version      RO      cfg 0     7:0, version of the active table
0x218    active_since_low    RO      cfg 0     first BSN of the active table,
                                               bits 31:0, latches the high half
0x21C    active_since_high   RO      cfg 0     bits 63:32 as latched
0x400    active_entry        RO      cfg       +4(32m + k), 6:0, active table
                                     32m + k
=======  ==================  ======  ========  =================================

Writes to offsets 0x000 to 0x20C are refused from an arm until its switch is
done and the shadow holds the new table, and so is an arm. ``table_control``
bit 0 stays set over that whole time, and also while the shadow is filled
after a table taken from a peer. ``done`` is set when bit 0 clears after a
switch. Bit 2 is set once a copy from a peer's training message has been
committed, and like the table it has no reset. While a copy holds the table
(see Table copy) every write of an entry, the version or the switch BSN and
every arm is refused (status 4). A ``table_entry`` write with any of bits
31:7 set is refused. A read of ``table_entry`` returns the shadow copy, which
while a switch is armed is the table being switched to. ``active_version``, ``active_since`` and ``active_entry``
describe the active table as defined under Table, and follow ``link_clk``
within about 10 ``bus_clk`` cycles. A read of ``active_since_low`` latches
the high half, so reading low then high gives one BSN. Entry reads answer
three cycles after the access, the arm once ``link_clk`` has decided, and
the other registers one cycle after. The two halves of the switch BSN are
written on their own. ``armed``, ``done`` and ``refused`` are cleared by a
reset of ``bus_clk``.

Mesh link (0x05 to 0x07, link_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Region ``0x05 + k`` belongs to mesh link ``k``.

=======  ======================  ======  =====  ================================
Offset   Name                    Access  Reset  Contents
=======  ======================  ======  =====  ================================
0x000    link_status             RO             2:0 state (0 down, 1 training,
                                                2 aligned, 3 running), 4 peer
                                                ``ready``, 5 peer ``ack``, 6
                                                own ``ready``, 7 source
                                                aligned, 9:8 peer node seen,
                                                10 lanes ready, 11 clock seen
0x004    link_control            RW      cfg 1  0 enable, 1 retrain (write 1,
                                                reads 0)
0x008    credit_limit            RO             last good credit limit
                                                received
0x00C    lane_delay              RO             DELAYF taps: 6:0 clock lane,
                                                14:8 lane 0, 22:16 lane 1,
                                                30:24 lane 2
0x010    link_downs              RO             counter
0x014    tx_frames               RO             counter, block frames sent
0x018    tx_voids                RO             counter, void frames sent
0x01C    tx_no_credit            RO             counter, blocks dropped for
                                                lack of credit
0x020    rx_frames               RO             counter, all frames received
0x024    rx_crc_errors           RO             counter, frames ended bad (CRC,
                                                length, character error or
                                                source)
0x028    rx_code_errors          RO             counter, character times with
                                                an error on any lane
0x02C    training_mismatches     RO             counter, good training
                                                messages that disagree with
                                                an earlier load or with own
                                                timing
0x030    rx_header_errors        RO             counter, headers not passed on
                                                because their BSN was not the
                                                expected one
0x034    alignment_drops         RO             counter
0x038    tx_skipped              RO             counter, blocks that scatter
                                                sent as voids because
                                                ``tx_ready`` was low
0x03C    copy_grants_withdrawn   RO             counter, copy grants that
                                                the subband table withdrew
                                                from this link
=======  ======================  ======  =====  ================================

``link_status`` bits 9:8 show the node number of the last good credit set or
training message, from whichever node it came, so a miswired link can be
found. Bits 3:2 read 0. ``tx_skipped`` and ``copy_grants_withdrawn`` count
the per-link pulses of scatter, ``tx_skipped`` and ``copy_withdrawn`` (see
Scatter and Table copy). The link registers each pulse once before counting
it, so a counter steps two cycles after its pulse. A void that scatter meant
to send is not counted there, whatever ``tx_ready`` shows. Like the other
counters, both are cleared by a ``link`` reset.
``link_control`` has no reset at all. It takes its value at configuration,
and a reset of ``link_clk`` and a node reset both leave it as the host wrote
it. A counter read takes the stored value and the pending count in the cycle
of the access and adds them in the next, so the link answers two cycles after
the access (four after the bridge's request, with the link's own stages) and
still returns the count at the time of the access.

Code errors are counted in every state, training included, although only
aligned and running act on them. Clearing enable takes the link down at once
and holds it there with the lanes sending idle. Retrain takes it down once
and lets it train again.

Reorder buffer (0x08, link_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Source ``m`` has its counters at ``0x08000 + 0x20m``. Every register of the
region is read-only.

=======  ======================  ======  =====  ================================
Offset   Name                    Access  Reset  Contents
=======  ======================  ======  =====  ================================
0x000    source_status           RO             0 source aligned
0x004    blocks_accepted         RO             counter, blocks committed
0x008    blocks_void             RO             counter, void blocks
0x00C    blocks_late             RO             counter, headers and void
                                                blocks outside the window
0x010    blocks_bad              RO             counter, ended with blk_good low
0x014    version_mismatches      RO             counter
0x018    alignment_drops         RO             counter
0x01C    late_commits            RO             counter, good ends after the
                                                close or of a cancelled block
=======  ======================  ======  =====  ================================

Offset 0x080 of the region (``read_status``) holds the deadline in use in
5:0 and, in 11:8, the missing flags of the last block checked for reading.
Bits 11:8 read 0xF after a reset of ``link_clk`` or ``bf_clk`` until a block
has been checked.
The counters of a write side (0x004 to 0x014 and 0x01C) step one cycle
after the event that they count, because their enables pass a register.

Beamformer (0x09, bf_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ======  =====  =======================================
Offset   Name             Access  Reset  Contents
=======  ===============  ======  =====  =======================================
0x000    requant_shift    RW      16     4:0, 0 to 23, a larger value is
                                         refused, kept through a ``bf_clk``
                                         reset
0x004    bf_status        RO             0 active weight bank, 1 switch
                                         requested and not yet taken, 2 block
                                         being taken in
0x008    blocks_formed    RO             counter
0x00C    input_errors     RO             counter, words and block starts
                                         dropped (see Pipeline)
0x010    saturations      RO             counter, beamlets with either part
                                         clipped to +-127
0x020    missing_blocks   RO             +4m, counter, blocks formed with
                                         source m missing
=======  ===============  ======  =====  =======================================

A beamlet counts in ``saturations`` when the rounded value of its real or
imaginary part lies outside -127..+127, so a part that comes out as exactly
+-127 does not count, and one that rounds to -128 does. ``saturations`` and
``missing_blocks`` count at the output, so they run with ``blocks_formed``,
and like it they are cleared by a reset of ``bf_clk``.

Weights (0x0A, bus_clk)
~~~~~~~~~~~~~~~~~~~~~~~

=======  ==================  ======  =====  ====================================
Offset   Name                Access  Reset  Contents
=======  ==================  ======  =====  ====================================
0x000    weight_staging      RW      none   +4s, weight of station antenna s
                                            (0 to 23)
0x080    weight_row_write    cmd     0      9:0 row r, staging into shadow
                                            row r
0x084    weight_control      cmd     0      write 1 to bit 0 to arm; read 0
                                            armed, 1 done, 2 active bank
0x088    weight_switch_low   RO      cfg 0  BSN of the first block formed
                                            after the last switch
0x08C    weight_switch_high  RO      cfg 0
0x090    weight_row_read     cmd     0      write: 9:0 row r, 16 bank (0
                                            shadow, 1 active), row r into
                                            staging; read: 9:0 and 16 of the
                                            last read taken, 31 busy
=======  ==================  ======  =====  ====================================

``weight_row_write`` is refused while a switch is armed, while a row read is
busy and when the written value is above 639. A read returns the last row
written. An arm is refused while a switch is armed, and a write of 0 to
``weight_control`` does nothing. ``done`` is cleared by the arm and by a reset
of ``bus_clk``. The staging registers have no reset, because they drive the
EBR write data. The two halves of the switch BSN are read on their own and
change only at a switch.

A ``weight_row_read`` write is refused while a switch is armed, while an
earlier read is busy, and when bits 15:0 exceed 639. The bank is taken as it
stands at the write. Bit 31 then reads 1 until all 24 staging words hold row
``r`` of that bank, and a write to a staging word is refused meanwhile, so
the staging register never holds a mixture of host words and the row. Bits
9:0 and 16 keep the last read taken until a reset of ``bus_clk``. A
``bf_clk`` reset delays a busy read, which is taken again after the reset,
and a ``bus_clk`` reset cancels its copy into staging (bit 31 then reads 1
until ``bf_clk`` has answered). The row, the request and its answer have no
reset, like the switch request.

Packetizer and port counters (0x0B to 0x0D, bf_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each header field of Beamlet packet has a register, in table order, one word
per field and two for the 48-bit and 64-bit fields (``_low`` then ``_high``,
each written on its own). The reset values are those of the table and of
Default addresses. The header registers, ``field_select`` and
``packet_enable`` are host settings, set by a node reset and kept through a
reset of ``bf_clk``, while the counters are cleared by it. A read returns the register, whatever ``field_select``
says. An access is answered in the third cycle, because the read
multiplexer has a register between its two levels.

=======  ===================  ======  =====  ===================================
Offset   Name                 Access  Reset  Contents
=======  ===================  ======  =====  ===================================
0x000    eth_dst_mac_low      RW             and 0x004 ``_high``
0x008    eth_src_mac_low      RW             and 0x00C ``_high``
0x010    eth_type             RW
0x014    ip_version_ihl       RW
0x018    ip_tos               RW
0x01C    ip_total_length      RW
0x020    ip_identification    RW      0
0x024    ip_flags_fragment    RW
0x028    ip_ttl               RW
0x02C    ip_protocol          RW
0x030    ip_header_checksum   RW      0
0x034    ip_src_addr          RW
0x038    ip_dst_addr          RW
0x03C    udp_src_port         RW
0x040    udp_dst_port         RW
0x044    udp_length           RW
0x048    udp_checksum         RW
0x04C    app_marker           RW
0x050    app_version          RW
0x054    app_station_id       RW
0x058    app_node             RW             node number
0x05C    app_flags            RW      0
0x060    app_missing          RW      0
0x064    app_spare            RW
0x068    app_bsn_low          RW      0      and 0x06C ``_high``
0x080    field_select         RW      0      1 takes the register: 0
                                             ip_total_length, 1
                                             ip_identification, 2
                                             ip_header_checksum, 3 udp_length,
                                             4 app_node, 5 app_flags, 6
                                             app_missing, 7 app_bsn
0x084    packet_enable        RW      0      bit 0 enables beamlet packets,
                                             bits 31 to 1 read 0
0x100    packets_sent         RO             counter, frames handed to the MAC
0x104    packets_dropped      RO             counter, blocks dropped
0x108    rx_frames            RO             counter, frames with a good FCS
0x10C    rx_fcs_errors        RO             counter, bad FCS or RX_ER
0x110    rx_dropped           RO             counter, ARP requests and
                                             register requests dropped
0x114    request_malformed    RO             counter, port 0 only
0x118    request_dropped      RO             counter, port 0 only
=======  ===================  ======  =====  ===================================

``packets_dropped`` counts blocks that found no free buffer slot or started
before the previous block of the port had ended. ``rx_dropped`` counts ARP
requests that arrived while two earlier ones were still unanswered or
``eth_tx`` was in reset, and register requests dropped for space or because
the bus side was in reset or stopped. ``request_dropped`` counts the latter
alone, and ``request_malformed`` counts datagrams to the register port that
are not well formed (see Register protocol in the interface document). The
receive counters live in ``eth_rx_clk[k]`` and are read as snapshots a few
cycles old. They read 0 on ports 1 and 2 where they concern requests.

MAC transmit (0x0E, eth_tx_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planned. The region answers status 3.

Port ``k`` has its counters at ``0x0E000 + 0x20k``.

=======  ==================  ======  =====  ====================================
Offset   Name                Access  Reset  Contents
=======  ==================  ======  =====  ====================================
0x000    frames_sent         RO             counter, all frames
0x004    beamlet_frames      RO             counter
0x008    arp_replies         RO             counter
0x00C    register_replies    RO             counter, port 0 only
0x010    frames_cut          RO             counter, finished with a bad FCS
                                            because of a reset
=======  ==================  ======  =====  ====================================

MAC receive (0x0F to 0x11, eth_rx_clk[k])
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planned. The regions answer status 3.

=======  ===================  ======  =====  ===================================
Offset   Name                 Access  Reset  Contents
=======  ===================  ======  =====  ===================================
0x000    frames_received      RO             counter, all frames
0x004    fcs_errors           RO             counter
0x008    arp_requests         RO             counter, for this port
0x00C    arp_dropped          RO             counter, a reply was still pending
0x010    register_requests    RO             counter, port 0 only
0x014    requests_dropped     RO             counter, bad length or FIFO full
0x018    requests_discarded   RO             counter, ``bus_clk`` stopped
0x01C    frames_ignored       RO             counter
=======  ===================  ======  =====  ===================================

Clocks
------

All fabric clocks but the receive clocks derive from the 10 MHz station
reference. PLL0 runs its VCO at 600 MHz, PLL1 at 750 MHz after an input
divider of 2.

==================  =========  ============================  =================
Clock               MHz        Source                        Contents
==================  =========  ============================  =================
``ref_clk``         10         pin C18 into PLL0 (PLL_UR)    PLL references,
                                                             activity divider
``link_eclk``       300        PLL0 CLKOP, ECLKSYNCB on      mesh IDDRX2F and
                               banks 2 and 3                 ODDRX2F
``link_io_clk``     150        CLKDIVF /2 of ``link_eclk``   mesh gearboxes
``link_clk``        75         PLL0 CLKOS3 (600 / 8)         framing, credits,
                                                             decoding, scatter,
                                                             reorder write,
                                                             timing
``bf_clk``          120        PLL0 CLKOS (600 / 5)          reorder read,
                                                             beamformer,
                                                             packetizer
``bus_clk``         50         PLL0 CLKOS2 (600 / 12)        register bus
``eth_tx_clk``      125        PLL1 CLKOP, and CLKOS at 90   MAC transmit
                               degrees for TXC
``dig_eclk[p]``     300        forwarded clock of port p,    digitizer IDDRX2F
                               PCLKT7_0 and PCLKT7_1
``dig_clk[p]``      150        CLKDIVF /2 of the above       capture, gearbox
``eth_rx_clk[k]``   125        RXC of PHY k (H2, G2, L19)    MAC receive
``osc_clk``         about 2.4  OSCG, divider 128             clock supervisor
==================  =========  ============================  =================

The derived figures are these.

* ``bf_clk``: a block has 15,360 complex multiply-accumulates (32 subbands x
  2 polarizations x 10 beams x 24 antennas). With 24 lanes that is 640
  cycles, against 768 cycles per block at 120 MHz, which leaves 128 cycles
  for pipeline drain and slot change.
* ``link_clk``: a block is 480 cycles. A lane delivers 60 M characters a
  second, 0.8 per cycle, so the 75 MHz logic keeps up with 20 % to spare on
  every lane, on either speed grade.
* Lanes: the digitizer lanes run at 81 % (312 of 384 character times) and the
  mesh lanes at 70 % (268 of 384).
* ``eth_tx_clk``: a beamlet frame occupies 10.9 us of every 19.2 us on its
  port (57 %).

The 150 MHz domains hold only the I/O cells, bit alignment and the gearbox to
10-bit characters. The mesh receivers sample with the local ``link_eclk``,
because the mesh is mesochronous and the right side has too few CLKDIVF
dividers for a receive domain per link. Every port on a divided clock
(``link_io_clk``, ``dig_clk[p]``) gets that clock, and the IDDRX2F and
ODDRX2F get the matching edge clock.

The CLKDIVF and every IDDRX2F and ODDRX2F take their word phase from the
first edge-clock edge after their own reset. Cells that leave reset on a
different edge from their divider move words between edge clock and divided
clock on the wrong edge, and the data is corrupted. Each gearing domain
(``link_io`` and each ``dig[p]``) therefore runs a start-up sequence on
``osc_clk`` after every reset of the domain, which includes every PLL0 lock
for ``link_io`` and every restart of a forwarded clock for ``dig[p]``. The
sequence stops the edge clock at its ECLKSYNCB, resets the CLKDIVF and the
gearing cells, releases both while the clock is stopped and then restarts
it. Each step lasts two ``osc_clk`` cycles, so the edge clock stops for
about 2.5 us, well inside the 32 ``osc_clk`` cycles after which the
supervisor takes a receive clock for stopped. The fabric reset of the domain
ends three divided-clock cycles after the sequence, within 13 ``osc_clk``
cycles (about 5.4 us) of the end of the domain reset, so alignment starts on
a settled phase.

While the domain reset is held the gearing cells stay in reset but the
divider runs, because that reset is released by a synchronizer on the
divided clock. The domain reset enters ``osc_clk`` and the end of the
sequence enters the divided clock through reset synchronizers. STOP is
asynchronous to the edge clock, and the ECLKSYNCB stops and restarts the
clock without a runt pulse. The divider and cell resets change only while
the edge clock is stopped, so they need no timing relation to it. All three
links share ``link_eclk``, so a ``link_io`` start-up takes every link down.
Each link trains again and rejoins at the next complete sync interval.

Every fabric clock in the table but the edge clocks leaves through a DCCA of
its own onto a primary clock line: 13 of the 16 lines. Six of them
(``bf_clk``, ``link_clk``, ``bus_clk``, ``eth_tx_clk``, ``eth_rx_clk[0]`` and
the reference buffer for PLL1) also clock EBRs, multipliers or a PLL input,
which only lines 0 to 7 reach. nextpnr hands out lines in its own cell order
and leaves a clock with such inputs to general routing, without a warning,
once lines 0 to 7 are gone, so the place-and-route flow reorders the DCCA
cells before routing (``syn/node/globals.py``) and checks the result in the
log (``syn/node/check_globals.py``).

Two of the three free lines carry resets. ``link_rst`` reaches about 9,200
flop LSR pins across the die and ``bf_rst`` about 2,200, and a logic tile
takes its LSR only from a few local wires, so the place-and-route flow puts
a DCCA on each before packing (``syn/node/reset_globals.py``) and moves only
the LSR pins to it; logic inputs that read a reset stay on the fabric net.
Lines 4 to 7 are the ones that reach the LSR multiplexer of a logic tile
directly, so the reordering places the two resets on lines 6 and 7, after the
six clocks with fabric inputs. The reset is released by its synchronizer as
before, and the global adds only its insertion delay, which the timing
analysis covers.

Clock supervisor
----------------

The supervisor runs on ``osc_clk``, so it keeps working without the
reference. It watches the reference, the lock of every PLL, and the activity
of every receive clock, and it drives every domain reset.

* Activity is seen through a toggle divider in the watched domain (the
  reference divided by 32, the receive clocks by 256), sampled by two flops. A
  clock whose divider has not changed for 32 ``osc_clk`` cycles is stopped.
* While PLL0 is unlocked or the reference has stopped, the supervisor holds
  ``link_io``, ``link``, ``bf`` and ``bus`` in reset and stops ``bus_clk`` at
  its DCCA clock gate, behind the PLL0 output. Register requests that end
  meanwhile are dropped by the port 0 receiver and counted in
  ``request_dropped``.
* Lock is stable when PLL0 has reported lock, with the reference present, for
  2,048 ``osc_clk`` cycles in a row (about 0.85 ms). The supervisor then
  enables ``bus_clk`` and, 2 ``osc_clk`` cycles later (about 40 ``bus_clk``
  cycles), releases the four resets. It then sends a restart strobe to
  ``link_clk``, on which the links will train again.
* ``eth_tx`` is held until PLL1 has been locked for the same 2,048 cycles. On
  the 110 MHz build ``bf`` is held in the same way until PLL2 is.
* A stopped receive clock holds its domain in reset. When it starts again,
  the reset ends 16 of its own cycles after the supervisor has seen it run.
* Every fall of a ``clock_status`` bit sets its bit in ``clock_sticky`` until
  the host clears it.

Stopping ``bus_clk`` keeps the register bus from running at whatever the
relocking VCO gives. At 800 MHz, the top of the VCO range, CLKOS2 would give
66.7 MHz, and writes would go on executing out of timing. The detection takes
up to 32 ``osc_clk`` cycles (about 13 us), and during that time the bus can
still run off frequency.

Resets
------

Every domain has a reset that is asserted asynchronously and released
synchronously by a ``reset_sync`` in that domain. Its sources are the
supervisor, a ``domain_reset`` bit, and the node reset. Three rules hold
everywhere.

* No port accepts a transfer while the logic behind it is in reset.
* A reset on either side of a crossing resets both ends of it, and the reader
  resumes at the next frame header or block start, so a reset never replays
  or tears data.
* A register access to a domain behind a bridge (``link``, ``bf`` and the
  Ethernet domains) that is in reset or without a clock ends at once with
  status 1 or 5. A domain that goes into reset during an access ends it at
  once with status 2. The far end of the bridge answers status 2 when its
  target has not answered within 16 cycles of the target clock, and a timeout
  of 256 ``bus_clk`` cycles (5.12 us) covers a far side that has stopped.

Flops that drive EBR or LUT RAM write enables, addresses and data have no
asynchronous reset. The domain reset, after a synchronizer, clears the write
enables at a clock edge, and address and data hold their values until the
enable is low. Without this rule an asynchronous reset in mid-write can clear
the upper address bits while the enable is still high, so that a weight row
meant for row 900 of the shadow bank is written to row 4 of the active bank.
A weight row and a table entry are each written in one cycle, so they are
written whole or not at all. EBR contents survive every reset and are set
only at configuration.

The dual-clock FIFOs meet the same rule. Their pointers have an asynchronous
reset, taken by both ends from either domain reset, but the storage write
address comes from a copy of the write pointer with no asynchronous reset,
the full flag that gates the storage write is cleared at a clock edge, and
the writer clears its enable synchronously. A reset of either end clears
both pointers, so whatever the storage held is discarded and never read.

A node reset (bit 31 of ``domain_reset``, or configuration) resets the
supervisor and so every domain, and returns every register to its reset
value. The subband tables with their versions, switch state, copy flag and
the record of host writes, ``link_control``, the weights with the active
bank, the requested bank and the switch BSN, the weight staging
registers, and port 0's confirmed receive delay setting with its revert
count have no reset, so they keep their values through a node reset too.
The receive delay taps of every port are loaded with the image default at a
node reset and walk to the setting in use from there.

Host settings live in the domain that uses them, in flops cleared only by the
node reset, which each domain takes through its own ``reset_sync``
(``link_node_rst``, ``bf_node_rst``). A reset of the domain alone therefore
leaves them as the host wrote them, and this includes the resets held while
PLL0 is unlocked, so a reference loss and relock loses no setting. The
settings are the timing registers, ``dig_control``, the lane delay
targets, ``test_source`` and ``test_constant`` in ``link_clk``, and ``requant_shift``, the packetizer header
registers, ``field_select`` and ``packet_enable`` in ``bf_clk``. In the
digitizer ports, the beamformer and the packetizers a write reaches these
flops through a register that clears at a clock edge, so a domain reset that
lands in the cycle of a write takes it whole or not at all. The default port
addresses depend on the node number, so those registers take the node reset
synchronously, and the synchronizer holds it for several ``bf_clk`` edges.

After a relock the node sends beamlets again with no host write to any of
these settings. The one thing it needs is the timing, which a reset of
``link_clk`` loses with the block count. A peer's training message loads it
again while the links train after the relock (see Training message), or the
host does, and beamlets follow from the first block read after that load. A
node without a peer whose timing is valid needs the host's load.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 10 48 42

   * - Domain
     - Cleared, and what is seen
     - Survives
   * - ``ref``
     - The reference activity divider. The supervisor counts the reference
       as present during the reset and for 64 ``osc_clk`` cycles after, so no
       loss is reported. The PLLs are not touched.
     - Everything else.
   * - ``link_io``
     - The gearing of the three links: I/O cells (through the start-up
       sequence), the ``link_io_clk`` gearboxes and both ends of the receive
       and transmit FIFOs. In ``link_clk`` the lanes lose their character
       alignment and the transmitter takes no character time until the
       reset has passed its synchronizer. Every link goes down (``link_downs``
       counts it), its source's alignment drops, and the link trains again
       with a new eye scan once the reset ends and rejoins at the next
       complete sync interval.
     - Everything else.
   * - ``link``
     - Block timing (``timing_valid`` low, PPS counters), the link side of
       both digitizer ports (decoders, deskew, alignment, counters, and every
       DELAYF back at tap 0, from where it walks back to its target), scatter
       and its frame buffers, the reorder write side (every slot not valid,
       counters, window closed until timing is valid again), the link ends of
       every crossing, and an arm of the table not yet taken (reported as
       refused). The link cores go down with their counters, credit limits,
       peer flags, source alignment, transmit slots and the training message
       buffer (a table copy in progress is not committed), and the front
       ends lose their eye scan, taps, alignment and deskew. No block is read
       and no packet formed until timing is valid again, from the host or
       from a peer's training message.
     - Timing registers written by the host, ``dig_control``, the lane
       delay targets, the test source selection and constants (the source in
       use starts again as the digitizer and takes the selection at the first
       strobe), ``link_control``, the subband tables with their
       versions and a pending switch (retired once timing is valid again),
       ``bf`` and all its registers.
   * - ``bf``
     - Reorder read side, beamformer pipeline and its counters,
       ``packets_sent`` and ``packets_dropped``, the block being built, a
       weight row read in flight (taken again after the reset), both ends of
       the packet buffers (a frame on the wire is finished with a bad FCS),
       the timing crossing, and the handshakes of the address and counter
       crossings. Blocks resume with the first read that starts after the
       reset, with the settings the host wrote before it.
     - ``requant_shift``, the packetizer header registers, ``field_select``
       and ``packet_enable``, weights, active bank, switch BSN and an armed
       weight switch (taken at the first sync block after the reset),
       reorder slots and tags, receive counters, command FIFO and reply
       buffer, and the port addresses last copied to the receive and
       transmit sides, so ARP and register requests are still answered while
       ``bf`` is held in reset.
   * - ``bus``
     - Register executor (the command in progress gets no reply), every
       bridge at both ends, the MDIO engine and ``mdio_command``,
       ``domain_reset`` (every domain held by the host is released), the
       ``clock_sticky`` clear handshake, the arm state of the table
       (``armed``, ``done`` and ``refused``, an arm that has not reached
       ``link_clk`` is cancelled), the position of a table shadow copy under
       way (it starts again), ``done``, the last row written and read and the
       copy of a row read under way, and both ends of the command FIFO and
       the reply buffer (a reply on the wire is finished
       with a bad FCS), the reply store and ``requests_repeated``. A
       tentative receive delay setting of port 0 is dropped, port 0 returns
       to its confirmed setting and the revert count steps. The bus reset
       started by ``domain_reset`` bit 4 lasts 16 ``osc_clk`` cycles.
     - Host registers of region 0x00 (``rx_delay`` of ports 1 and 2 and
       port 0's confirmed setting among them), the receive delay taps,
       which keep walking to their targets, the table shadow registers, the weight
       staging registers, an armed weight switch, every switch already
       acknowledged, all other domains.
   * - ``eth_tx``
     - MAC transmit on all ports (a frame on the wire is finished to its
       length with a bad FCS), both ends of the packet buffers and the reply
       buffer with the frames queued in them, a pending ARP reply and the
       reply identification. No frame starts while the reset lasts.
     - Registers, all counters, command FIFO, all other domains.
   * - ``dig[p]``
     - Capture, bit alignment and character gearbox of port ``p``, both ends
       of its character FIFOs and its deskew. Every lane must lock again on
       4 commas. A frame already announced ends bad and counts at its place,
       so the interval survives with that block flagged. A frame lost whole
       makes the next good frame's BSN not follow, and the port is then
       aligned again at the end of the next complete interval.
     - Alignment state, counters and registers of port ``p`` in ``link``,
       lane delays, everything else.
   * - ``eth_rx[k]``
     - MAC receive of port ``k`` (the frame in progress is dropped), its
       receive counters, a pending ARP handoff, and for port 0 both ends of
       the command FIFO (``cmd_valid`` drops, and the next command offered is
       a ``cmd_first``). A ``domain_reset`` hold of ``eth_rx[0]`` ends by
       itself shortly after its write (Node interfaces, Register
       behaviour), because the command that would release it has to arrive
       through that domain.
     - Registers, the receive delay setting and taps of the port and the
       pairing synchronizer (it has no reset), transmit side, reply buffer,
       reply store, everything else.
   * - ``osc``
     - Only by a node reset. The supervisor restarts, holds every other
       domain in reset with ``bus_clk`` stopped until lock is stable, and
       clears ``clock_sticky``.
     - EBR contents and the state listed above as having no reset.

Clock crossings
---------------

Every crossing has one of the structures below. A two-flop synchronizer
carries only single bits or values held stable for the whole crossing, and its
first flop takes its input straight from a flop of the source domain.

.. list-table::
   :header-rows: 1
   :widths: 18 18 52 12

   * - From
     - To
     - Structure
     - Netlist
   * - ``dig_clk[p]``, ``link_clk``
     - ``link_clk``, ``dig_clk[p]``
     - asynchronous FIFO of 5 x 10-bit characters in LUT RAM, Gray pointers
       both ways
     - gray, ram
   * - ``dig_clk[p]``
     - ``link_clk``
     - lane status by two flops, FIFO overflow by a pulse synchronizer
     - sync
   * - ``link_io_clk``, ``link_clk``
     - ``link_clk``, ``link_io_clk``
     - asynchronous FIFOs of received bits (each entry 8 bits of each of the
       four lanes) and of transmit characters (each entry two encoded
       character times of the three data lanes), one of each per link, in
       LUT RAM with Gray pointers
     - gray, ram
   * - ``link_io_clk``
     - ``link_clk``
     - ``link_io_rst`` by a two-flop synchronizer, which restarts the lane
       alignment and holds the transmit side
     - sync
   * - ``link_clk``
     - ``DELAYF``
     - LOADN, MOVE and DIRECTION of the receive delays driven straight from
       ``link_clk`` flops, DIRECTION set a cycle before the MOVE pulse
     - control
   * - ``bus_clk``
     - ``DELAYF``
     - LOADN, MOVE and DIRECTION of the RGMII receive delays driven straight
       from ``bus_clk`` flops, DIRECTION set a cycle before the MOVE pulse
     - control
   * - ``bus_clk``
     - ``eth_rx_clk[k]``
     - IDDRX1F pairing of port ``k``, a level held by the host, by two flops
       without reset
     - sync
   * - ``eth_rx_clk[k]``
     - ``bus_clk``
     - pairing in use of port ``k`` by two flops, for ``rx_delay_status``
     - sync
   * - ``DELAYF flag``
     - ``link_clk``
     - CFLAG of the digitizer lane delays (tap limit reached) by two flops
     - sync
   * - ``link_clk``
     - ``bf_clk``
     - reorder EBRs written and read on separate ports
     - ram
   * - ``link_clk``
     - ``bf_clk``
     - the block to read, its sync flag and the missing flags, held in
       ``link_clk`` for the whole block and announced by a pulse synchronizer
     - sync, held
   * - ``bf_clk``, ``eth_tx_clk``
     - ``eth_tx_clk``, ``bf_clk``
     - one packet FIFO per port in EBR, slot counts in Gray code both ways
     - ram, gray
   * - ``eth_rx_clk[0]``, ``bus_clk``
     - ``bus_clk``, ``eth_rx_clk[0]``
     - command FIFO in EBR, published write pointer and read pointer in Gray
       code
     - ram, gray
   * - ``bus_clk``, ``eth_tx_clk``
     - ``eth_tx_clk``, ``bus_clk``
     - reply FIFO in EBR, slot counts in Gray code, and the length,
       destination address and port of each reply held in ``bus_clk`` with
       its slot
     - ram, gray, held
   * - ``eth_rx_clk[k]``, ``eth_tx_clk``
     - ``eth_tx_clk``, ``eth_rx_clk[k]``
     - ARP request handoff by toggle request and acknowledge, with held
       fields
     - sync, held
   * - ``bus_clk``
     - ``link_clk``, ``bf_clk``
     - register access by request and acknowledge with held address and
       data (the same bridge into ``eth_tx_clk`` and ``eth_rx_clk[k]`` is
       planned)
     - sync, held
   * - ``link_clk``, ``bf_clk``
     - ``bus_clk``
     - read data and status of a register access, back by the acknowledge
       with held data
     - sync, held
   * - ``bus_clk``, ``link_clk``
     - ``link_clk``, ``bus_clk``
     - subband table in dual-clock EBR (written on the bus port and by a
       peer copy, read by scatter, the training message ports and the bus),
       arm by toggle with the version, bank and switch BSN held until the
       answer
     - ram, sync, held
   * - ``link_clk``
     - ``bus_clk``
     - table arm answer by toggle, switch pending by two flops, and the
       table state (pending, banks, active version and since) held in
       ``link_clk`` until ``bus_clk`` has acknowledged it by toggle
     - sync, held
   * - ``bus_clk``
     - ``link_clk``
     - table written by the host (a flag without reset) by two flops
     - sync
   * - ``link_clk``, ``bus_clk``
     - ``bus_clk``, ``link_clk``
     - table copy: the request to own the table by two flops into
       ``bus_clk``, held after a commit until ``bus_clk`` has acknowledged
       the new table state, the grant back by two flops into ``link_clk``,
       and the bus side keeps ownership until two cycles after the request
       has fallen
     - sync
   * - ``link_clk``
     - ``bus_clk``
     - copy committed (a flag without reset) by two flops
     - sync
   * - ``bus_clk``
     - ``bf_clk``
     - weights in dual-clock EBR, arm as the requested bank by two flops,
       acknowledged by the active bank by two flops, switch BSN held and
       sampled once the acknowledge is seen, weight row read as a request
       level by two flops with the row held
     - ram, sync, held
   * - ``bf_clk``
     - ``bus_clk``
     - weight row read-back: the 768-bit row captured in ``bf_clk`` and held
       until the next request, answered by a done level by two flops, after
       which the bus side copies the row in one cycle
     - sync, held
   * - ``bf_clk``, ``eth_tx_clk``, ``eth_rx_clk[k]``
     - ``eth_tx_clk``, ``eth_rx_clk[k]``, ``bf_clk``
     - own port address held stable in ``bf_clk`` and copied into
       ``eth_tx_clk`` and ``eth_rx_clk[k]`` after a request and acknowledge
     - sync, held
   * - ``eth_rx_clk[k]``, ``bf_clk``
     - ``bf_clk``, ``eth_rx_clk[k]``
     - receive counters held and copied into ``bf_clk`` the same way
     - sync, held
   * - ``bus_clk``
     - ``eth_rx_clk[0]``
     - bus activity toggle, by two flops
     - sync
   * - ``bus_clk``
     - ``link_clk``, ``bf_clk``
     - node number, loaded from the straps only during the node reset, by
       two flops without reset in each domain (the reorder read side takes
       its ``bf_clk`` copy from the ``link_clk`` one), so each copy has
       settled before the domain leaves the node reset
     - sync
   * - every domain
     - ``bus_clk``
     - status and counters by a snapshot request and acknowledge (the
       register read path), and the reset state of each domain by two flops
     - sync, held
   * - ``osc_clk``, ``bus_clk``
     - every domain
     - domain reset asserted asynchronously, released by ``reset_sync``
     - reset
   * - every domain
     - every domain
     - reset of either end of a crossing into the ``reset_sync`` of both
       ends
     - reset
   * - ``osc_clk``
     - ``ECLKSYNCB``, ``CLKDIVF``, ``IDDRX2F``, ``ODDRX2F``
     - ECLKSYNCB STOP (stops and restarts the edge clock without a runt
       pulse), then the CLKDIVF reset and the IDDRX2F and ODDRX2F reset,
       which change only while the edge clock is stopped
     - control
   * - ``dig_clk[p]``, ``link_io_clk``
     - ``osc_clk``
     - gearing domain reset by a reset synchronizer into the start-up
       sequence
     - reset
   * - ``osc_clk``
     - ``link_io_clk``, ``dig_clk[p]``
     - end of the start-up sequence by a reset synchronizer on the divided
       clock, which releases the fabric reset of the domain
     - reset
   * - ``ref_clk``, ``dig_clk[p]``, ``eth_rx_clk[k]``
     - ``osc_clk``
     - toggle dividers sampled by two flops
     - sync
   * - ``PLL lock``
     - ``osc_clk``
     - lock of PLL0 and PLL1 by two flops
     - sync
   * - ``bus_clk``
     - ``osc_clk``
     - ``domain_reset`` bits 0, 4 and 31, the ``clock_sticky`` clear and the
       LED settings by two flops (the other ``domain_reset`` bits go straight
       into the ``reset_sync`` of their domain)
     - sync, held
   * - ``link_clk``
     - ``osc_clk``
     - LED status (digitizer ports aligned, links running, timing valid) by
       two flops
     - sync
   * - ``osc_clk``
     - ``bus_clk``
     - clock status, sticky bits and holds by two flops
     - sync
   * - ``osc_clk``
     - ``DCCA``
     - enable of the DCCA clock gate on PLL0 CLKOS2 (stops ``bus_clk``)
     - control
   * - pins (PPS, straps, MDIO)
     - ``link_clk``, ``bus_clk``
     - two flops, PPS with edge detection
     - sync

MDIO is driven and sampled in ``bus_clk``, which also makes MDC, so its
input passes a synchronizer only to keep metastability out of the bus logic.

The Netlist column names the structures that the crossing check
(``scripts/crossings.py``) finds in the synthesized netlist for each row. The
check traces every flop, EBR port, LUT RAM and multiplier to its clock and
sorts every path between two domains through logic alone as follows.

========  ====================================================================
Name      Structure in the netlist
========  ====================================================================
sync      the first flop of a synchronizer: its input comes straight from one
          flop of the source domain, it has no enable, and its output drives
          only flops of its own domain, without logic
gray      a bus of such synchronizers from a register named as a Gray pointer
held      a flop that takes source data under an enable from a synchronizer
          of the same source domain, at most one register after it (the
          synchronizer output itself or one flop behind it)
ram       a LUT RAM word read through a read address at most two registers
          behind a synchronizer of the write domain, or an EBR written in one
          domain and read in another with such an address or enable
reset     an asynchronous reset from another domain that ends in a reset
          synchronizer (the flop's data is constant or the previous stage)
control   a clock or I/O cell control pin driven straight from a flop
========  ====================================================================

Any other path between domains fails the check. A listed miss of the check
is kept in ``tests/crossings/misses.txt`` with its reason.

The routed delay of each crossing, from the source clock pin to the
destination pin with the setup time, must stay within a bound set by its
structure. Data held for a handshake is taken at the earliest two
destination edges after the request has reached the first synchronizer
flop, and the request leaves no earlier than the data, so held data and a
LUT RAM word must settle within two destination periods. A Gray pointer
may change one bit per source cycle, so each bit must arrive within one
source period, and within one destination period so that no sample sees a
bit late by more than a cycle. A single synchronized bit has no limit for
correctness, and we bound it at one destination period so that the latency
stays as the specification states it. A control pin of a clock or I/O cell
(DELAYF, ECLKSYNCB, CLKDIVF, DCCA and the IDDRX2F and ODDRX2F resets) must
see each change before the next change that depends on it, and a reset net
from another domain must put the far end of a crossing into reset before that
end can act on what the reset did at the near end. One period of the driving
clock, and one destination period, ensure this (derived in Clock crossings in
the netlist, Routed delay bounds). A reset is released by the ``reset_sync``
of its destination, so its release needs no bound. Pins, PLL lock and DELAYF
flags are not bounded, and an EBR written in one domain and read in another
has no routed path between its ports.

=========  ==================================  =========================
Structure  Bound                               Example
=========  ==================================  =========================
sync       one destination period              8.33 ns into ``bf_clk``
gray       one source or destination period,   8.00 ns from
           whichever is shorter                ``eth_tx_clk`` into
                                               ``bf_clk``
held       two destination periods             16.67 ns into ``bf_clk``
ram        two destination periods             16.67 ns into ``bf_clk``
control    one period of the driving clock     13.33 ns into a DELAYF,
                                               413 ns from ``osc_clk``
reset      one destination period, to the      8.33 ns into ``bf_clk``
           reset synchronizer
=========  ==================================  =========================

Floorplan
---------

The pins fix the sides of the die: the digitizer ports on the left, the mesh
links on the right and the RGMII ports along the bottom. Inside, the placer
is free except for what three scripts fix before or during
place and route. Each was added because a run without it failed, and
each fails the run if the netlist no longer has what it expects.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Script
     - nextpnr stage
     - What it fixes, and why
   * - ``syn/node/reset_globals.py``
     - before packing
     - Inserts a DCCA on ``link_rst`` and on ``bf_rst`` and moves only the
       flop LSR pins to its output. The two nets reach about 9,200 and 2,200
       LSR pins across the die, and a logic tile takes its LSR from only a
       few local wires, so on general routing they took 11,300 arcs into the
       busiest feeds of every tile and the node did not finish routing.
   * - ``syn/node/macro_floorplan.py``
     - before placement
     - Puts the four multipliers of each beamformer lane on neighbouring
       sites (lanes 0 to 11 on multiplier row 34 left to right, lanes 12 to
       23 on row 58 right to left) and each weight EBR column pair on the
       five free EBR sites of row 46 or 70 nearest the lanes it feeds. Left
       free, the multipliers of a lane spread over rows and the weight buses
       averaged 66 tiles of half perimeter, and the node did not route.
       It then puts the 24 stage flops that each multiplier's product bits
       feed on the three free logic tiles nearest to that multiplier (at
       most three tiles away, the rows beside the multiplier row first).
       Left free, one stage flop of grade 7 seed 2 sat 49 columns from its
       multiplier and its 7.96 ns route missed ``bf_clk``.
   * - ``syn/node/globals.py``
     - before routing
     - Orders the DCCA cells so that the clocks with EBR, multiplier or PLL
       loads (six of them) take the lowest globals, then the two reset
       buffers, which must land in globals 4 to 7 because only those reach
       the LSR multiplexer of a logic tile directly (6 and 7 in every run so
       far), and then the other clocks. nextpnr gives each DCCA the lowest free global in
       its own cell order and leaves a clock that finds no fitting line to
       the general router without an error, so
       ``syn/node/check_globals.py`` reads the log afterwards and fails the
       run unless every buffer has its line.

The placement of each release run is kept as a picture in the run record
(``runs/``), with the units in colour.

Speed grade 7
-------------

The grade-7 node keeps the pinout, the line rate, the frame formats, the
credit rules, the deadline and the beamlets bit for bit, so it works in a
station with grade-8 nodes. Every unit may grow by a tenth at most, and every
clock must close again.

The link and digitizer logic already runs at 75 MHz behind thin 150 MHz front
ends, so ``bf_clk`` is the clock at risk. The first answer is deeper
pipelining of the 120 MHz paths. If that is not enough, ``bf_clk`` moves to
110 MHz from a third PLL (VCO 660 MHz, from ``ref_clk`` over the primary
clock network), which gives 704 cycles per block, 64 more than the 640 needed
with the same 24 lanes. Nothing else changes, because ``bf_clk`` meets the
other domains only through crossings that take any ratio. Three-multiplier
lanes were costed and rejected, because their pre-adders, lane multiplexers
and schedule need about 20 % more beamformer logic against the allowance of
10 %. An out-of-context run of the beamformer on grade 7 decides the choice.

Unit interfaces
---------------

Units meet on the following ports. Every port is in the clock domain named
for it. A strobe is high for one cycle. Field values that qualify a strobe are
valid in the same cycle.

Register port
~~~~~~~~~~~~~

Every unit that owns registers has one register port per domain, driven by
the domain bridge of the control unit, or for a ``bus_clk`` region by the
register executor itself. The unit must answer every access with
``cfg_done`` within 16 cycles of its own clock, or the bridge answers status
2 for it. Every ``link_clk`` and ``bf_clk`` region passes one register on the way in
and one on the way out between the bridge and its unit, so the bridge sees
the answer two cycles later than the unit gives it (a mesh link has these
stages inside, the timing region gets them inside the control unit, and
the others get them at the top level). The bridges sit near
the middle of the die and the units at its edges. The request fields of a
stage load only with its ``cfg_valid``, so synthesis keeps one stage per
region. The bridge itself selects the answer of the active region into a
register before its response registers, which costs one more cycle. A unit
behind such stages therefore has 13 of the bridge's 16 cycles for its
answer. The beamformer registers an access and its decoded address
before the read mux, so it answers two cycles after the access.

=============  ===  ====  ==================================================
Signal         Dir  Bits  Meaning
=============  ===  ====  ==================================================
cfg_valid      in   1     strobe, one access
cfg_write      in   1     write when high
cfg_addr       in   12    byte offset within the region
cfg_wdata      in   32    write data
cfg_done       out  1     strobe, access finished
cfg_rdata      out  32    read data, with cfg_done
cfg_status     out  8     status code, with cfg_done (0, 3 or 4)
=============  ===  ====  ==================================================

Block write port (link_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scatter (the local source) and each mesh receiver write blocks into one
reorder buffer. A block is ``blk_start``, then up to 64 word writes, then
``blk_end``. The data of a block becomes visible only if ``blk_end`` comes
with ``blk_good`` while the block's window is still open. ``blk_void``
reports a BSN for which the sender had no data. The writer may pause between
words. At the top level every port passes one register stage before the
reorder buffers, so each source reaches them one cycle after it drives the
port. The port has no back pressure, so the stage changes nothing else.

=================  ===  ====  ===============================================
Signal             Dir  Bits  Meaning
=================  ===  ====  ===============================================
blk_start          in   1     strobe, a block begins
blk_bsn            in   32    BSN bits 31:0, with blk_start or blk_void
blk_sync           in   1     sync block, with blk_start or blk_void
blk_version        in   8     table version that filled the block
blk_word_valid     in   1     strobe, one word
blk_word_index     in   6     word 0 to 63
blk_word           in   96    word data
blk_end            in   1     strobe, the block ends
blk_good           in   1     with blk_end, CRC good
blk_void           in   1     strobe, header-only void block
=================  ===  ====  ===============================================

Beamformer input (bf_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder read side reads block ``n = L - D`` from all four buffers at every
local block strobe ``L`` and presents one word from each every 10 cycles.

=================  ===  =====  ==============================================
Signal             Dir  Bits   Meaning
=================  ===  =====  ==============================================
in_block_start     out  1      strobe before word 0 of a block
in_bsn             out  64     BSN n, held from in_block_start
in_sync            out  1      block n is a sync block, held
in_missing         out  4      bit m: source m missing, held
in_word_valid      out  1      strobe, one word of each source
in_word_index      out  6      word w = 2k + p
in_word            out  384    source m in bits 96m + 95 : 96m
=================  ===  =====  ==============================================

Beamlet output (bf_clk)
~~~~~~~~~~~~~~~~~~~~~~~

The beamformer emits one beamlet sample per cycle for each block, 640 in all,
word by word and beam 0 to 9 within a word.

=================  ===  ====  ===============================================
Signal             Dir  Bits  Meaning
=================  ===  ====  ===============================================
out_block_start    out  1     strobe before the first beamlet of a block
out_bsn            out  64    BSN, held
out_sync           out  1     held
out_missing        out  4     held
out_valid          out  1     strobe, one beamlet sample
out_word_index     out  6     w = 2k + p
out_beam           out  4     b
out_sample         out  16    real in 7:0, imaginary in 15:8
out_block_end      out  1     strobe after the last beamlet of a block
=================  ===  ====  ===============================================

Block timing (link_clk and bf_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control unit drives, in each of link_clk and bf_clk, a strobe at the start
of every local block with the local BSN held for the whole block. In
link_clk every consumer (each digitizer port, scatter, the reorder buffers and
each mesh link) takes these signals, with the deadline, the blocks per sync,
the next sync BSN and the timing source, through a register stage of its own
at the top level, so it sees them one cycle after the control unit does.
Control is placed near the middle of the die, and without the stages the
64-bit BSN compares at the far units set the ``link_clk`` limit of the node.
Every consumer sees the same delay, so the units stay in step with each
other, and nothing that the specification times against the PPS moves by more
than that cycle.

=================  ===  ====  ===============================================
Signal             Dir  Bits  Meaning
=================  ===  ====  ===============================================
block_strobe       out  1     strobe, local block L begins
block_bsn          out  64    L, held
block_sync         out  1     L is a sync block, held
timing_valid       out  1     the BSN has been loaded and PPS is regular
=================  ===  ====  ===============================================

Digitizer port output (link_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each digitizer port hands every frame to scatter as 128 subband words while it
is still checking it, or a block of its test source in its place (see Test
source). ``dig_block_start`` comes once the header is in, and
``dig_block_end`` one cycle after the last character or at an abort, with
``dig_block_good`` set only by the rules of Block count and BSN. A bad block
counts but carries no data, and an aborted frame may end with fewer than 128
words. A frame lost whole is not reported at all.

=================  ===  ====  ===============================================
Signal             Dir  Bits  Meaning
=================  ===  ====  ===============================================
dig_block_start    out  1     strobe, a frame begins
dig_bsn            out  64    restored BSN, held from dig_block_start
dig_sync           out  1     held
dig_word_valid     out  1     strobe, one subband word
dig_word_index     out  7     subband 0 to 127
dig_word           out  96    six samples, input i in bits 16i + 15 : 16i
dig_block_end      out  1     strobe, the frame ends
dig_block_good     out  1     with dig_block_end
dig_aligned        out  1     the port is aligned
=================  ===  ====  ===============================================

Input ``i`` of a port is antenna ``i div 2`` of the port, polarization
``i mod 2``.

Mesh transmit input (link_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scatter hands each mesh transmitter the blocks for its peer on the same
signals as the block write port, as outputs, one set per link, plus
``tx_ready`` from the transmitter. ``tx_ready`` is high while a data block
can be taken now, which is while a data slot is free and the queue holds at
most 2 entries, or while the link is not running, in which case the
transmitter discards what it gets. It qualifies only the block start. The
words and the end of a started block are taken in every cycle, and so is a
void.

Mesh receive output (link_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mesh receiver writes the reorder buffer of its peer through the block
write port, and adds the alignment of that source.

=================  ===  ====  ===============================================
Signal             Dir  Bits  Meaning
=================  ===  ====  ===============================================
source_aligned     out  1     the peer's source is aligned at this receiver
alignment_drop     out  1     strobe, ``source_aligned`` fell for a bad
                              count, a BSN that did not follow or a timeout
=================  ===  ====  ===============================================

Register commands (bus_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Ethernet receive path of port 0 checks a request and hands its commands to
the control unit through the command FIFO. A request whose UDP payload is not
4 + 12N bytes with N from 1 to 64 is dropped and counted. The control unit
hands back one reply entry per command, and the transmit path sends the reply
once all entries of the request are in.

Inside control the reply store sits between the command FIFO and the
executor. It holds each command in a register and passes it on once the
previous command's reply entry has been taken, so a command is taken from the
FIFO no earlier than the executor alone would take it, and the bus-side
statuses still end within 4 ``bus_clk`` cycles of that. The first command of
a request waits there until the previous request's reply is in the store.
The sequence number and reply address of every entry come from the held
command. ``reply_stored`` marks every entry of a reply sent from the store,
and the reply writer puts it into the flag byte of the entry.

=================  ===  ====  ===============================================
Signal             Dir  Bits  Meaning
=================  ===  ====  ===============================================
cmd_valid          out  1     a command is offered
cmd_ready          in   1     the command is taken
cmd_first          out  1     first command of a request
cmd_last           out  1     last command of a request
cmd_sequence       out  32    request sequence number, with every command
cmd_reply_mac      out  48    source MAC of the request
cmd_reply_ip       out  32    source IP address of the request
cmd_reply_port     out  16    source UDP port of the request
cmd_opcode         out  8     1 read, 2 write
cmd_addr           out  32    byte address
cmd_wdata          out  32    write data
reply_valid        in   1     a reply entry is offered
reply_ready        out  1     the entry is taken
reply_first        in   1     first entry of a reply
reply_last         in   1     last entry of a reply
reply_sequence     in   32    with every entry
reply_mac          in   48
reply_ip           in   32
reply_port         in   16
reply_opcode       in   8
reply_status       in   8
reply_addr         in   32
reply_data         in   32
reply_stored       in   1     the entry comes from the reply store
=================  ===  ====  ===============================================
