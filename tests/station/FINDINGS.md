# Station testbench findings

Findings from runs of the four-node station testbench against the design at
the pins. Each names the run that showed it. No run so far has shown a
fault in the RTL; the entries below are behaviour worth knowing and limits
of the testbench.

## Link start-up time

At power-up a link takes about 180 us from the release of its domain resets
to `rx_lanes_ready`, almost all of it the eye scan (64 steps of 144
`link_clk` cycles, about 123 us, plus the lead and settling). In the run of
`station_errors` the clock lane was seen at 43 us, the lanes were ready at
183 us, the link was aligned at 184 us and running at 189 us, which is
block 10.8 after the first PPS, so every pair joined at sync block 16.

A repaired or rebooted link pays the same time again before it rejoins. In
`station_reboot` node 3 was replaced at block 52, the new instance's links
ran at block 90.1, and its peers took source 3 again from sync block 96,
the first sync block at or after the BSN at which the link ran. This is
within the rule, but the eye scan dominates the simulated time of every
rejoin. A parameter of `mesh_link` that shortens the scan for
simulation, with the real value as default, would shorten the station runs
by about a third.

## Slack of a source 150 us late

In `station_skew` the digitizer streams of node 2 ran 150 us behind the
others with `D` = 32. No block was lost, and the least slack of source 2's
commits against the close of their windows was 3.31 blocks at node 1, 3.45
at node 0 and 3.58 at node 3 (21 to 23 us), each at block 16, the first
block after the pairs joined. At node 2 itself the local source kept 4.48
blocks. The review's estimate of 4.5 blocks minus the digitizer latency
(1.9 blocks here, so 2.6) is met with about 0.7 block to spare.

## Rebooted node

The replacement instance of node 3 in `station_reboot` had no host access at
all. It took its timing and both tables from its peers' training messages,
and its peers flagged it missing from block 49 (50 at node 0, whose frame
of block 49 had arrived before the reboot) until sync block 96, and present
with the right table version from then on. The new instance sent no
beamlet, as expected with `packet_enable` clear after configuration. Its own
beamlets are therefore not checked after the reboot, so the copied tables
are seen only through its peers accepting its blocks.

## A late node's packets before its start

A node that gets valid timing at sync block `S` reads block `L - D` at every
local block `L` from then on, so it sends packets for blocks `S - D` to
`S - 1` as well, every source flagged missing. Their sync flags come from
the node's own timing for blocks before it was valid: in
`station_out_of_step` node 3, started at block 24, sent block 16 (a sync
block) with `app_flags` 0, while the other nodes flagged it as a sync block.
The model now allows either flag on those blocks. A host that aligns its
intervals on the sync flag may want such packets suppressed or flagged;
the specification does not say.

Since bd3ec54 the specification gives every block the flag of the loaded
numbering, including these, the reorder buffer works it out for the blocks
before the load, and the model allows only that flag.

## A late node's own source after its power-up

A node that powers up during the run must lock and deskew its digitizer
lanes before its ports can align, and each port aligns only at a sync frame.
In `station_out_of_step` node 3 powers up in block 10 and starts at sync
block 24. At the release 1.2 RTL (runs at a50ac8c and f1d0b84) node 3's own
source was missing in blocks 24 to 31 and present from sync block 32. A
probe of node 3's ports, scatter and timing, run with the RTL of c563a8f
(the first with the release 1.2 timing stages, which fails the same way),
showed port 1 delivering its first frame in block 27, 16 blocks after
power-up and after the sync frame of block 24. With the RTL of b34385a the
node powered up 0.2 us earlier and port 1's first frame came in block 24,
in time for that sync frame. Both are inside the lock time that the specification's
alignment rules allow (a comma search from the worst bit offset, 14 blocks
from the running `link_clk` domain to a deskewed port), so the model now
gives the own source of a late node a rejoin window up to the first sync at
which both ports can have aligned.

## Domain resets of one node

In `station_reset_link` the host of node 2 set `domain_reset` bit 2 in
block 40, and the reset bit at block 40.35. Node 2's timing and links fell
at once, and its peers' ends of the three links went down at blocks 42.16
to 42.30, after two blocks without a credit set. Node 2's links saw the
clock again at 42.85, left training for aligned at 67.15 (the eye scan
again dominates) and took a peer's training message, so node 2's timing
was valid again from the PPS of block 72. The links ran from block 74.06,
once a training message sent in block 73 had shown that both ends agree,
and every source rejoined at sync block 80. Block 24, which node 2 was
reading when the reset bit, still went out whole, with every source present
and the right sync flag, and no block after it until the timing came back.
Node 2 read blocks again from
block 56 (72 - D), all four sources missing up to block 71, its own
digitizer source from block 72 and its peers from block 80. Its
`timing_status` at the end showed the timing taken from a peer.

Blocks 56 and 64 are sync blocks but went out with `app_flags` 0, as the
blocks before a late node's start do, because the node's timing did not
exist for them when it was lost. The specification does not say which flag
these blocks carry. The model allows either, and the check insists on the
right flag from sync `S` on.
At b3f0bca (RTL of bd3ec54) blocks 56 and 64 carry the flag, and the check
insists on the right flag from `S - D` on.

In `station_reset_link_io` the host of node 1 held `link_io` from block 40
to 42. Every link of node 1, and its peers' ends, went down once, and the
links ran again from block 68.6, so the pairs rejoined at sync 72. Node 1's
timing never fell. Source 2 was flagged at node 1 from block 37 rather than
38, because the frame of block 37 was on the wire when the reset cut it,
and `rx_crc_errors` of that link counted it; that is inside the loss window
of three blocks either side.

In the first run of `station_reset_link_io` the reply to the request that
releases `link_io` came back more than 12 us after the request was sent, so
the next request left in block 44 and missed its window of blocks 42 to 43.
A reply on port 0 can wait behind a beamlet frame of about 10 us, and each
access behind the `link_clk` bridge may take up to 64 `bus_clk` cycles, so
this is within the interface. The request after a release now has a window
of four blocks.

## Reference loss of one node

In `station_reference_loss` (run at 4da587e) node 2's reference and PPS
stopped 500 ns into block 40 and came back 32.0 us later, 500 ns into block
45. Node 2's timing fell at block 40.35, and nothing was written to it after
that. Its peers flagged source 2 from block 37 or 38, as after the `link`
reset, because the frame on the wire was cut. Node 2's links trained again
once PLL0 was stable and its `link_io` start-up had run, a peer's training
message gave node 2 its timing at the PPS of block 80, and the links ran
from block 82.1. Node 2 read again from block 64 (80 - D), with every source
missing up to block 79, and its own source came back at 80. All three peers
took source 2 again at sync block 88, so they flagged it in blocks 37 (or
38) to 87. The relock adds about 8 blocks to what the `link` reset of two
blocks showed (timing back at 72, rejoin at 80): 5 blocks of loss and about
4 of lock wait with the shortened `LOCK_STABLE`. At the end the host read
back its lane delays (targets and present taps), `requant_shift`,
`packet_enable` and `dig_control` unchanged, `clock_sticky` with the
reference and PLL0 losses, and `timing_status` taken from a peer.

PLL1 stops with the reference, so the RGMII transmit clock stops in the
middle of a frame on most ports. Once the clock runs again the MAC finishes
that frame to its length with a bad FCS (port 0 had sent 106 bytes before
the stop and sent the other 1,023 after it, port 2 906 and 223), as its
header comment says it does for a reset, and no receiver takes it. In the
first run of the scenario (at c869683) the pin checks counted one byte time
with a lone `TX_CTL` half on each of these ports, at the restart of the
clock. The frame is already bad, so the testbench rested the node's pin
checks until it ended, and the model accepts one bad frame per port per
loss. We traced the half later to the capture itself: it resumed inside a
byte time and paired a falling TXC edge with a rising half that it had not
seen. It now starts at a rising edge, and the pin checks no longer rest. Because the `bf` reset clears
`packets_sent`, the IPv4 identification of each port starts again from 0.

Blocks 64 and 72 went out with `app_flags` 0, as after a `link` reset.

In `station_reference_loss_twice` (also at 4da587e) the second loss, from
block 122, lasted only 6.4 us, less than the 32 `osc_clk` cycles after which
the supervisor takes the reference for stopped, but the PLL lost lock after
three missing reference periods and the recovery ran as before: timing back
at the PPS of block 160, reads from block 144, peers flagging source 2 in
blocks 119 (or 120) to 167 and taking it again at 168. The peers' links each
counted two `link_downs` and two `alignment_drops` over the run.

## Test source switch with frames across the strobe

In the first run of `station_test_source_switch` (RTL of 32ac71c) node 1,
whose digitizer runs 2 us late so that each of its frames spans a block
strobe, never took its test source after the host selected it for block 28.
Every beamlet of all four nodes matched a model in which node 1 stays on
its digitizer to the end, while node 2, whose frames end between strobes,
switched port 0 to its constant at block 36 and back at 44 exactly as the
model predicts. The port took a new selection only at a strobe with no
frame in progress, and with frames across every strobe there is none, so
on a board whose digitizer is locked to the station reference the switch
would wait for ever. The selection is now taken at every strobe and the
test source starts at the next strobe once the frame in progress has been
passed (8769d5d), which is the rule the model already had.

## Testbench limits

* Verilator 5.046 did not pass value changes through an `always_comb` that
  indexed the unpacked mesh arrays with loop variables, and a testbench
  process clocked on a hierarchical clock saw the reorder write ports only
  in the cycles of a block strobe. The mesh fabric and pin multiplexers are
  continuous assigns, and the slack probe is bound into `reorder`.
* With the nodes' references in phase and every mesh delay on a grid of an
  eighth of a unit interval, edges of different pairs share simulator time
  slots. Every scenario except `station_normal` runs that way; only
  `station_normal` has the drifting reference phases and free skews.
* The lanes of one digitizer port have no skew of their own here (the node
  testbench covers that), because each extra time slot costs four nodes'
  worth of evaluation.
