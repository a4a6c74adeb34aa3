# Beamlet ports

The node sends its beamlets on three gigabit RGMII ports. Block `n` of the beamformer output goes to port `n mod 3`, where it becomes one Ethernet frame of 1,338 bytes plus FCS, laid out as the specification's Beamlet packet section describes. Every port also answers ARP for its own IPv4 address, and port 0 carries the UDP register transport. The top module is `eth_ports`, with one `eth_port` per port behind a shared `beamlet_router`.

## Beamlet frames

The router holds the BSN of each block and computes `n mod 3` exactly over all 64 bits. Because 4 is 1 modulo 3, the residue is the sum of the 32 base-4 digits of the BSN modulo 3, which a tree of 2-bit adders gives in two pipeline stages. The beamlet stream is delayed three cycles to match, so every packetizer sees the block start together with its port. For example, BSN 0xFFFFFFFF goes to port 0 and the next block, 0x1_00000000, to port 1.

The packetizer of a port builds the frame in its packet buffer, which has two slots of 2 kbyte in two EBRs and crosses from `bf_clk` to `eth_tx_clk`. A sample of word `w = 2k + p` and beam `b` is written at byte `58 + 4(32b + k) + 2p`, so the payload needs no reordering on the way out. After the last sample the packetizer writes the 29 header halfwords. It writes the nine IPv4 words other than the checksum first and sums them, waits four steps for the sum to settle, writes the checksum word and the rest, and then commits the slot. A block that finds both slots full is dropped and counted.

Each datapath field of the header has a select bit that takes the register value instead (see the register map). The IPv4 checksum is always computed over the words actually written, so a selected total length or identification still gives a valid header unless the checksum itself is selected. Register writes take effect at the next header, and a 48 or 64-bit field written in two accesses can appear half updated in one frame.

## Transmit

Each port has one transmit MAC on `eth_tx_clk`. Its arbiter offers the wire in turn to the beamlet frames, the ARP replies and, on port 0, the register replies, and it only switches between frames. The MAC sends preamble and SFD, fetches the frame bytes by index from the chosen source, pads to 60 bytes, appends the FCS and keeps a gap of 12 bytes. The outputs are the two halves of each byte for the ODDRX1F wrapper: `txd_rise` and `tx_ctl_rise` (TX_EN) for the rising edge, `txd_fall` and `tx_ctl_fall` (TX_EN xor TX_ER) for the falling edge.

The framing state has no reset, so a frame is never cut on the wire. When the source of a frame is reset in mid-frame, the MAC sends the frame to its full length and ends it with the uncomplemented CRC, which no receiver accepts. The same happens when `eth_tx_rst` itself arrives in mid-frame. Note that the ODDRX1F wrapper must not take the domain reset on its own reset input, or the frame is cut at the pins.

With two slots, a beamlet frame can wait behind a register reply (at most 838 bytes on the wire with preamble and gap) and an ARP reply (84 bytes) and still leave the second slot free when the next block of the port starts 19.2 us later. A beamlet frame takes 1,362 bytes, or 10.9 us, on the wire.

## Receive

The receive MAC of port `k` runs on `eth_rx_clk[k]`. It skips the preamble, checks the FCS against the CRC-32 residue and passes every byte with its index to the parser, which checks the fields as they arrive:

- An ARP request (broadcast or to the own MAC) whose target is the own IPv4 address is handed to the transmit side as the requester's MAC and IPv4 address, by a toggle with held fields. A second request that arrives before the first has been answered is dropped and counted.
- On port 0, a UDP datagram to the own MAC, the own IPv4 address and port 4000 is a register request. Its commands go into the command FIFO while they arrive. The request is committed when the frame ends, if the FCS is good and the request is well formed, every entry found space and the bus side is running. Otherwise it is dropped whole, so no request is ever half executed.

A request is well formed when the IPv4 header has IHL 5, no fragment, protocol 17 and a correct checksum, the IPv4 total length equals the UDP length plus 20, the UDP payload is 4 + 12N bytes with N from 1 to 64, and the frame holds the whole datagram. The UDP checksum of a request is not checked.

## Register transport

The command FIFO (512 entries of 72 bits, two EBRs) crosses from `eth_rx_clk[0]` to `bus_clk`. A request takes two descriptor entries (reply MAC, port and command count, then sequence number and IPv4 address) and one entry per command, so seven requests of 64 commands fit. The commit point is published to `bus_clk` one entry per cycle to keep the Gray-coded count safe, and the reader waits for each entry. The FIFO watches a toggle from `bus_clk` and drops, and counts, requests that end while the bus side is in reset or its clock has been quiet for 15 receive cycles.

The reply buffer (two slots of 256 words of 32 bits, one EBR) crosses from `bus_clk` to `eth_tx_clk`. Each reply fills one slot with its sequence number and three words per entry, which is exactly its UDP payload. When the last entry is in, the slot is committed and port 0 sends the reply from UDP port 4000 to the source MAC, IPv4 address and port of the request. The reply has DF set, TTL 64, an identification that counts replies, a computed IPv4 checksum and a zero UDP checksum. `reply_ready` is low while the writer stores an entry (three cycles) or waits for a free slot.

## Registers

Each port has its own register region (0x0B for port 0, 0x0C and 0x0D for ports 1 and 2) on its own `bf_clk` register port. An access is answered on the second cycle. Unknown offsets answer status 3 and writes to counters status 4. Fields are right-aligned in the 32-bit word.

| Offset | Name | Reset |
|---|---|---|
| 0x000 | eth_dst_mac bits 31:0 | see below |
| 0x004 | eth_dst_mac bits 47:32 | see below |
| 0x008 | eth_src_mac bits 31:0 | see below |
| 0x00C | eth_src_mac bits 47:32 | see below |
| 0x010 | eth_type | 0x0800 |
| 0x014 | ip_version_ihl | 0x45 |
| 0x018 | ip_tos | 0 |
| 0x01C | ip_total_length | 1,324 |
| 0x020 | ip_identification | 0 |
| 0x024 | ip_flags_fragment | 0x4000 |
| 0x028 | ip_ttl | 64 |
| 0x02C | ip_protocol | 17 |
| 0x030 | ip_header_checksum | 0 |
| 0x034 | ip_src_addr | see below |
| 0x038 | ip_dst_addr | see below |
| 0x03C | udp_src_port | 4001 + port |
| 0x040 | udp_dst_port | 4100 |
| 0x044 | udp_length | 1,304 |
| 0x048 | udp_checksum | 0 |
| 0x04C | app_marker | 0x62 |
| 0x050 | app_version | 1 |
| 0x054 | app_station_id | 0 |
| 0x058 | app_node | node number |
| 0x05C | app_flags | 0 |
| 0x060 | app_missing | 0 |
| 0x064 | app_spare | 0 |
| 0x068 | app_bsn bits 31:0 | 0 |
| 0x06C | app_bsn bits 63:32 | 0 |
| 0x080 | field_select | 0 |
| 0x084 | packet_enable (bit 0) | 0 |
| 0x100 | packets_sent (read only) | 0 |
| 0x104 | packets_dropped (read only) | 0 |
| 0x108 | rx_frames (read only) | 0 |
| 0x10C | rx_fcs_errors (read only) | 0 |
| 0x110 | rx_dropped (read only) | 0 |
| 0x114 | request_malformed (read only, port 0) | 0 |
| 0x118 | request_dropped (read only, port 0) | 0 |

Bits 0 to 7 of `field_select` take the register value for ip_total_length, ip_identification, ip_header_checksum, udp_length, app_node, app_flags, app_missing and app_bsn. The datapath values are 1,324, the count of packets the port has sent, the computed checksum, 1,304, the node number, the sync flag in bit 0, the missing flags and the BSN.

A port forms packets only while bit 0 of `packet_enable` is set. The bit is looked at when a block starts, so a block that starts while it is clear is ignored and counted nowhere, and a block already started is finished and sent.

The counters wrap at 2^32. `packets_sent` counts frames handed to the MAC and `packets_dropped` counts blocks that found no free slot or started before the previous block of the port was complete. `rx_frames` counts frames with a good FCS and `rx_fcs_errors` the others, including frames with RX_ER. `rx_dropped` counts ARP requests dropped while an earlier one was still unanswered and register requests dropped for space or a stopped bus side, and `request_dropped` counts the latter alone. The receive counters reach `bf_clk` as snapshots a few cycles old.

The defaults for node `n` and port `k` are locally administered MAC addresses and private IPv4 addresses, one subnet per port. The own addresses (`eth_src_mac`, `ip_src_addr`) are also the ones that ARP and the register transport answer to.

| Field | Default | Node 2, port 1 |
|---|---|---|
| eth_src_mac | 02:00:00:00:0n:0k | 02:00:00:00:02:01 |
| eth_dst_mac | 02:00:00:01:0n:0k | 02:00:00:01:02:01 |
| ip_src_addr | 10.n.k.1 | 10.2.1.1 |
| ip_dst_addr | 10.n.k.2 | 10.2.1.2 |

## Clock crossings

| From | To | Structure |
|---|---|---|
| `bf_clk` | `eth_tx_clk` | packet buffer, two slots, Gray slot counters |
| `bf_clk` | `eth_tx_clk`, `eth_rx_clk[k]` | own MAC and IPv4 address, continuous handshake with held value |
| `eth_rx_clk[k]` | `bf_clk` | receive counters, continuous handshake with held value (snapshot) |
| `eth_rx_clk[k]` | `eth_tx_clk` | ARP request, toggle and held fields |
| `eth_rx_clk[0]` | `bus_clk` | command FIFO, Gray pointers, whole requests |
| `bus_clk` | `eth_rx_clk[0]` | bus clock activity toggle |
| `bus_clk` | `eth_tx_clk` | reply buffer, two slots, Gray slot counters, reply address held per slot |

Every crossing takes the resets of both its domains, so a reset on either side resets both ends.

## Resets

Each domain reset is asserted asynchronously and released synchronously, as the clock supervisor delivers it. The packetizer registers take a synchronous reset because their defaults depend on the node number, so `bf_clk` must run while `bf_rst` is released.

| Reset | Clears | Survives |
|---|---|---|
| `bf_rst` | packetizer registers to their defaults, `packets_sent`, `packets_dropped`, the block being built, both ends of the packet buffers (frames not yet sent are lost, a frame on the wire ends with a bad FCS), the handshakes of the address and counter crossings (the receive and transmit sides keep the last addresses they copied, so ARP and requests are still answered while `bf` is held in reset) | receive counters, the command FIFO, the reply buffer, ARP handoffs |
| `eth_tx_rst` | frames queued in the packet and reply buffers, a pending ARP reply, the reply identification. The frame on the wire is finished with a bad FCS. While the reset lasts no frame starts and `reply_ready` is low | registers, all counters, the command FIFO |
| `eth_rx_rst[k]` | the frame being received, the receive counters of port `k`, a pending ARP handoff, and on port 0 both ends of the command FIFO (`cmd_valid` drops, the next command offered is a `cmd_first`) | registers, transmit side, reply buffer |
| `bus_rst` | both ends of the command FIFO and the reply buffer (a reply on the wire ends with a bad FCS). Requests that end meanwhile are dropped and counted. After the reset the reply writer takes and drops entries until the next `reply_first` | everything else |
