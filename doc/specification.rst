Node specification
==================

This is the node as designed. Where it departs from the architecture it says
so and why. Sizes used by the RTL are in ``rtl/common/node_pkg.sv``.

Numbering
---------

The station has four nodes, numbered 0 to 3 from the two strap pins. Each node
has six dual-polarization antennas. Digitizer port 0 carries antennas 0 to 2
and port 1 antennas 3 to 5. The station antenna number of antenna ``a`` of
node ``m`` is ``6m + a`` (0 to 23). Polarization 0 is X and 1 is Y.

Mesh link ``k`` (0 to 2) of node ``n`` connects to node ``(n + k + 1) mod 4``,
where it arrives on that node's link ``2 - k``.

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

The host writes the BSN of the next sync into the timing registers. It is
taken at the next PPS, and every later PPS adds ``blocks_per_sync``. A block
is a sync block when it is the first block of an interval.

Digitizer frame
---------------

The digitizer frame format is assumed, because the digitizer is outside this
design. Each of the five lanes runs 8b/10b at 600 Mb/s, which gives 384
character times per lane per block. Between frames every lane sends idle
(K28.5), on which the receiver finds bit and character alignment.

A frame starts with K27.7 on all five lanes in the same character time, which
also deskews the lanes. Then byte ``j`` of the frame goes to lane ``j mod 5``
as its character ``1 + j div 5``. After the last byte every lane sends K29.7.
A frame is 1,550 bytes, so 312 characters per lane including K27.7 and K29.7,
and at least 72 idle characters follow in every block.

=========  =======  ===============================================
Bytes      Field    Contents
=========  =======  ===============================================
0 to 3     bsn      BSN bits 31:0, least significant byte first
4          flags    bit 0 sync, others zero
5          port     digitizer port number (0 or 1)
6 to 9     spare    zero
10 to 1545 payload  128 subbands x 6 inputs x 2 bytes
1546-1549  crc      CRC-32 of bytes 0 to 1545
=========  =======  ===============================================

The payload is ordered by subband, and within a subband by input: antenna 0
X, antenna 0 Y, antenna 1 X, and so on, each sample real byte first. The CRC
is the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected, initial value and
final XOR 0xFFFFFFFF), sent least significant byte first, so a receiver that
runs the CRC over bytes 0 to 1549 ends on the residue 0xDEBB20E3.

A port restores the 64-bit BSN at each sync block: it takes the 64-bit value
nearest the local BSN whose low 32 bits equal the frame's ``bsn`` field. Between
syncs it adds one per block and checks the frame's field against the low 32
bits.

Reorder slot word
-----------------

A reorder slot holds 64 words of 96 bits. Word ``w = 2k + p`` holds subband
list entry ``k`` (0 to 31) of polarization ``p`` for the six antennas of the
source node. Bits ``16a + 15 : 16a`` hold antenna ``a``. The subband in entry
``k`` is ``table[source][k]`` of the table version that filled the block.

Subband table
-------------

The table holds, for each node, a list of exactly 32 subband numbers (0 to
127). At reset the active table has version 0 and gives node ``m`` subbands
``32m`` to ``32m + 31``. The host loads the shadow copy, its version and a
switch BSN, then arms the switch. Blocks whose BSN is at or after the switch
BSN use the new table. Arming with a switch BSN that is not in the future is
refused.

Beamformer arithmetic
---------------------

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
12-byte entry per command: the opcode, a status byte, two zero bytes, the
address, and the read data or the written data.

======  ==========================================================
Status  Meaning
======  ==========================================================
0       done
1       target domain in reset, nothing done
2       target did not answer within the timeout, nothing done
3       no register at this address
4       refused by the target (for example a weight write while a
        switch is armed)
5       target clock stopped, nothing done
======  ==========================================================

Register map
------------

Bits 19:12 of the byte address select a region, and each region lives in one
clock domain.

======  ===========  ==========================================
Region  Domain       Contents
======  ===========  ==========================================
0x00    bus_clk      identity, straps, clock supervisor, domain
                     resets, MDIO, LEDs
0x01    link_clk     block timing, BSN, deadline
0x02    link_clk     digitizer port 0
0x03    link_clk     digitizer port 1
0x04    bus_clk      subband table
0x05    link_clk     mesh link 0 (1 and 2 at 0x06, 0x07)
0x08    link_clk     reorder buffers
0x09    bf_clk       beamformer
0x0A    bus_clk      weights and weight switch
0x0B    bf_clk       packetizer 0 (1 and 2 at 0x0C, 0x0D)
======  ===========  ==========================================

Registers that the testbench needs to load the node:

=========  ==================  ==============================================
Address    Name                Use
=========  ==================  ==============================================
0x01000    blocks_per_sync     blocks per interval, reset 156,250
0x01004    next_sync_bsn_low   BSN of the next sync, bits 31:0
0x01008    next_sync_bsn_high  bits 63:32, the write that loads both
0x01018    deadline            D in blocks, reset 32
0x04000    table_entry         +4 (32m + k): subband of entry k of node m
0x04200    table_version       shadow version (8 bits)
0x04204    table_switch_low    switch BSN bits 31:0
0x04208    table_switch_high   switch BSN bits 63:32
0x0420C    table_control       write 1 to arm, read bit 0 armed, bit 1 done
0x09000    requant_shift       0 to 23, reset 16
0x0A000    weight_staging      +4s: weight of station antenna s (0 to 23)
0x0A080    weight_row_write    write r (0 to 639): staging into shadow row r
0x0A084    weight_control      write 1 to arm, read bit 0 armed, bit 1 done,
                               bit 2 active bank
0x0A088    weight_switch_low   BSN at which the last switch took effect
0x0A08C    weight_switch_high
=========  ==================  ==============================================

Unit interfaces
---------------

Units meet on the following ports. Every port is in the clock domain named
for it. A strobe is high for one cycle. Field values that qualify a strobe are
valid in the same cycle.

Register port
~~~~~~~~~~~~~

Every unit that owns registers has one register port per domain, driven by
the domain bridge of the control unit. The unit must answer every access with
``cfg_done`` within 8 cycles of its own clock.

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
words.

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
of every local block with the local BSN held for the whole block.

=================  ===  ====  ===============================================
Signal             Dir  Bits  Meaning
=================  ===  ====  ===============================================
block_strobe       out  1     strobe, local block L begins
block_bsn          out  64    L, held
block_sync         out  1    L is a sync block, held
timing_valid       out  1     the BSN has been loaded and PPS is regular
=================  ===  ====  ===============================================

Digitizer port output (link_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each digitizer port hands every frame to scatter as 128 subband words while it
is still checking it. ``dig_block_end`` comes with ``dig_block_good`` low when
the CRC failed, the BSN did not follow, or the port is not aligned, and the
block then counts but carries no data. A frame that never arrives is not
reported, so the interval comes up short and the port drops alignment at the
next sync. Scatter emits every BSN exactly once, as a block or as a void block,
and at the latest when the local BSN reaches n + 4, so peers keep counting
while the local digitizer is silent.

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
``tx_ready`` from the transmitter. A transmitter that is down keeps
``tx_ready`` high and discards what it gets.

Register commands (bus_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Ethernet receive path of port 0 checks a request and hands its commands to
the control unit through the command FIFO. A request whose UDP payload is not
4 + 12N bytes with N from 1 to 64 is dropped and counted. The control unit
hands back one reply entry per command, and the transmit path sends the reply
once all entries of the request are in.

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
=================  ===  ====  ===============================================
