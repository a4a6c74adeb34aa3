# Whole node: synthesis, place and route

The whole node (`rtl/node.f`, top `node_top`) is synthesized by
`syn/node/synth.sh` and placed and routed by `syn/node/pnr.sh` on the
LFE5U-85F (CABGA381) with the committed pin constraints. `make pnr` runs
seeds 1 to 4 side by side and prints the summary (`syn/node/summary.py`);
`make pnr SPEED=7` does the same for speed grade 7. Tools: Yosys 0.69,
nextpnr-ecp5 0.11.1, ecppack.

## Release runs at 793007c

793007c registers the paths that the grade-7 runs of 6112434 named (the
packetizer read multiplexers, the register bridge's answer, each multiplier
output, mesh link 2's parser and received word, the reorder tags into the
missing flags). Its runs are `make release`, without `--timing-allow-fail`,
and are recorded in `runs/release.md`.

## Grade 7 closed by registering the paths between units

On b29f126 grade 7 missed `bf_clk` and `link_clk` on every seed. The
limiting paths ran between units: a register sits in one unit, its
consumers in another at the far side of the die, and the wire takes most of
the cycle. Out of context each unit keeps its third of margin, so the fix
is a register at the consumer, not a change inside the units. 7395d31 and
5222dde registered the first set (block timing copied per consumer,
register ports staged both ways, block ports staged into the reorder
buffers). A grade-8 run of 0d37e47 (seed 3, not kept) still had its worst
`link_clk` path from the subband table's version and commit flops into the
mesh links' snapshot compare (12.35 ns) and its worst `bf_clk` path from the
bridge stage into the beamformer's register read multiplexer (7.31 ns).

99bb31e registers those: each link stages the table state before its
snapshot compare, the peer timing offer is registered on its way from the
links to the timing unit, the table record is built a cycle ahead of its
compare, and the beamformer decodes a register address a cycle before its
read multiplexer. The node number also reaches `link_clk` and `bf_clk`
through synchronizers now (`runs/crossings.md`). `make pnr` and
`make pnr SPEED=7` on 99bb31e, all eight runs side by side on 2026-12-22
with test runs and a CI run sharing the machine:

| Clock | Target MHz | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 | g7 s2 | g7 s3 | g7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| `bf_clk` | 120.0 | 150.4 | 151.7 | 153.5 | 139.5 | 120.5 | 119.3 (miss) | 120.7 | 125.0 |
| `link_clk` | 75.0 | 89.4 | 83.9 | 82.4 | 87.8 | 80.5 | 78.4 | 78.6 | 76.7 |
| `link_io_clk` | 150.0 | 242.0 | 246.5 | 237.8 | 256.7 | 206.9 | 222.3 | 214.9 | 207.0 |
| `bus_clk` | 50.0 | 89.4 | 94.1 | 88.8 | 90.6 | 79.7 | 78.0 | 84.9 | 70.0 |
| `eth_tx_clk` | 125.0 | 182.2 | 180.7 | 169.3 | 173.8 | 155.9 | 153.9 | 137.0 | 156.1 |
| `eth_rx_clk[0]` | 125.0 | 176.8 | 182.0 | 184.1 | 181.1 | 142.1 | 160.6 | 152.2 | 148.7 |
| `eth_rx_clk[1]` | 125.0 | 195.8 | 187.9 | 182.3 | 185.0 | 143.2 | 163.1 | 166.4 | 132.0 |
| `eth_rx_clk[2]` | 125.0 | 203.0 | 185.9 | 185.2 | 199.2 | 179.6 | 169.1 | 163.6 | 173.9 |
| `dig_sclk[0]` | 150.0 | 270.9 | 290.7 | 253.8 | 269.3 | 208.7 | 227.6 | 219.4 | 221.4 |
| `dig_sclk[1]` | 150.0 | 261.6 | 266.0 | 256.3 | 252.9 | 213.8 | 197.0 | 215.2 | 205.7 |
| `osc_clk` | 2.4 | 209.7 | 147.1 | 185.0 | 212.1 | 175.7 | 134.6 | 161.1 | 190.4 |
| `ref_clk_fabric` | 10.0 | 424.3 | 472.1 | 522.5 | 522.2 | 412.7 | 374.8 | 439.0 | 412.0 |
| all clocks met | | yes | yes | yes | yes | yes | no | yes | yes |
| run time s | | 9,313 | 5,547 | 7,048 | 12,830 | 12,422 | 9,181 | 6,980 | 11,012 |

Every clock meets its target on all four grade-8 seeds and on grade-7 seeds
1, 3 and 4; grade-7 seed 2 misses `bf_clk` by 0.6 %. No run lists a hold
violation (`runs/hold.md` shows that nextpnr would). The runs used
`--timing-allow-fail`. The node packs to 50,069 LUTs (59 %) and 36,899
flip-flops, with 136 EBRs and 96 multipliers. Before and after, worst
seed of four:

| Clock | Grade | b29f126 | 99bb31e |
|---|---|---|---|
| `bf_clk` | 8 | 128.1 | 139.5 |
| `link_clk` | 8 | 79.1 | 82.4 |
| `bf_clk` | 7 | 112.4 (miss) | 119.3 (miss) |
| `link_clk` | 7 | 63.0 (miss) | 76.7 |

`make paths` on the same runs names what is left. On grade 7 the worst
`link_clk` paths all start at two registers whose consumers sit in other
units or far from them:

```
grade 7 seed 4  link_clk: target 13.33 ns, 40634 endpoints, 0 over the target, worst 13.05 ns (76.7 MHz)
| 13.05 | 9.61 | `control.timing.blocks_per_sync` | `control.timing.next_sync_bsn` |
| 12.75 | 9.30 | `control.timing.blocks_per_sync` | `control.timing.pps_sync.out` |
grade 7 seed 1  link_clk: target 13.33 ns, 40634 endpoints, 0 over the target, worst 12.46 ns (80.3 MHz)
| 12.46 | 9.46 | `scatter.subband_table.switch_point` | `reorder.source_aligned` |
```

`blocks_per_sync` drives the timing unit's own counting and also the
timing copies at the die edges, so the placer puts it between them and
9.6 ns of the path is wire. The `bf_clk` paths that set grade 7 are the
packetizers' register read multiplexers and one multiplier output:

```
grade 7 seed 1  bf_clk: target 8.33 ns, 25927 endpoints, 0 over the target, worst 8.30 ns (120.5 MHz)
| 8.30 | 6.80 | `ethernet.g_port[0].eth.packetizer.access_select` | `ethernet.g_port[0].eth.packetizer.cfg_rdata` |
grade 7 seed 2  bf_clk: target 8.33 ns, 25927 endpoints, 2 over the target, worst 8.38 ns (119.3 MHz)
| 8.38 | 6.50 | `beamformer.lane_gen[15].lane.multiplier_rr.multiplier` | `beamformer.lane_gen[15].lane.product_real` |
```

6112434 gives the timing unit a second copy of the interval length for its
own counting and stages the table versions into the reorder buffers. Its
grade-7 runs follow. The packetizer read multiplexers are not yet
staged.

### Grade 7 at 6112434

`make pnr SPEED=7 BUILD=<separate folder>` on 6112434, started while the
99bb31e runs were still routing (up to 13 place-and-route runs on the
machine). Grade 8 was not run on this commit.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `bf_clk` | 120.0 | 125.2 | 116.0 (miss) | 127.1 | 127.6 |
| `link_clk` | 75.0 | 79.2 | 81.2 | 79.4 | 76.9 |
| `link_io_clk` | 150.0 | 231.9 | 197.0 | 219.9 | 221.0 |
| `bus_clk` | 50.0 | 81.1 | 78.9 | 77.5 | 77.0 |
| `eth_tx_clk` | 125.0 | 152.0 | 156.5 | 153.5 | 153.2 |
| `eth_rx_clk[0]` | 125.0 | 160.0 | 161.5 | 156.1 | 143.3 |
| `eth_rx_clk[1]` | 125.0 | 156.7 | 165.6 | 170.8 | 164.5 |
| `eth_rx_clk[2]` | 125.0 | 191.2 | 185.8 | 172.3 | 179.8 |
| `dig_sclk[0]` | 150.0 | 204.7 | 221.8 | 205.7 | 225.8 |
| `dig_sclk[1]` | 150.0 | 226.6 | 214.3 | 211.9 | 237.6 |
| `osc_clk` | 2.4 | 160.8 | 162.4 | 161.1 | 156.1 |
| `ref_clk_fabric` | 10.0 | 404.4 | 274.1 | 419.3 | 405.5 |
| all clocks met | | yes | no | yes | yes |
| run time s | | 5,851 | 8,591 | 6,441 | 5,939 |

The two registered paths are gone from the top of the list, and `bf_clk`
gained 2 to 5 MHz on seeds 1, 3 and 4. Seed 2 misses `bf_clk` again, now in
the `bf_clk` side of the register bridge inside the control unit:

```
grade 7 seed 2  bf_clk: target 8.33 ns, 25927 endpoints, 2 over the target, worst 8.62 ns (116.0 MHz)
| 8.62 | 6.74 | `control.bf_bridge.active_region` | `control.bf_bridge.resp_status` |
grade 7 seed 4  link_clk: target 13.33 ns, 40690 endpoints, 0 over the target, worst 13.03 ns (76.7 MHz)
| 13.03 | 10.31 | `g_mesh[2].link_unit.core.parse.table_row` | `g_mesh[2].link_unit.core.parse.message_bps` |
```

The worst `link_clk` paths are now inside mesh link 2 (its parser, 10 ns of
routing) and from the reorder tag RAMs into the missing flags. Seed 2's
script stopped after nextpnr had finished: `syn/node/pnr.sh` was edited
while the run was going, and bash read on from the changed file, so the
run's standard output (with the global plan) was overwritten and no
bitstream was packed. Its figures come from its nextpnr log and report; the
pin check passes on it, and `check_globals` fails on it for want of the
plan, so its clock lines are not confirmed.

`runs/node_placement.png` was then the placement of grade 8 seed 1 at 99bb31e
(mesh links pink, Ethernet green, beamformer red, reorder blue, scatter
cyan, digitizer orange, control purple).

## With the mesh links (b29f126)

With the three mesh links in, the whole node routes on all four seeds of
both speed grades. Every figure in this section comes from `make pnr` and
`make pnr SPEED=7` on commit b29f126, run side by side on 2026-12-22 with a
CI run and test runs sharing the machine. On grade 8 every clock meets its
target on every seed, with `link_clk` the tightest (79.1 to 82.1 MHz against 75). On grade 7
`bf_clk` and `link_clk` miss on every seed (`bf_clk` 112.4 to 119.6 MHz against 120, `link_clk` 63.0 to 71.7 MHz against 75), and seed 2 also
misses `eth_rx_clk[0]` (117.9 MHz against 125), so the grade-7 node does not
close. Each run also packs a bitstream (not committed); none
has been on hardware.

The landed tree differs from b29f126 in `mesh_train` (every character error
counts towards the code-error rule, one flop more) and in `reply_writer`
(entries dropped while its buffer is in reset). These were not placed and
routed again; the node packs to 48,571 LUTs with them, against 48,469.

Grade 8 (MHz achieved against the target that nextpnr derives from the PLL
and pin constraints):

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `bf_clk` | 120.0 | 133.8 | 134.1 | 139.0 | 128.1 |
| `link_clk` | 75.0 | 79.1 | 82.1 | 81.4 | 80.7 |
| `link_io_clk` | 150.0 | 212.4 | 213.5 | 240.4 | 241.1 |
| `bus_clk` | 50.0 | 92.2 | 82.9 | 86.7 | 87.0 |
| `eth_tx_clk` | 125.0 | 178.5 | 176.6 | 174.2 | 173.6 |
| `eth_rx_clk[0]` | 125.0 | 171.9 | 150.6 | 146.6 | 150.8 |
| `eth_rx_clk[1]` | 125.0 | 202.0 | 197.7 | 179.5 | 185.3 |
| `eth_rx_clk[2]` | 125.0 | 224.9 | 201.5 | 208.7 | 213.3 |
| `dig_sclk[0]` | 150.0 | 256.5 | 215.7 | 243.1 | 280.8 |
| `dig_sclk[1]` | 150.0 | 247.0 | 233.0 | 246.6 | 230.8 |
| `osc_clk` | 2.4 | 189.8 | 155.6 | 163.8 | 183.3 |
| `ref_clk_fabric` | 10.0 | 441.5 | 522.5 | 439.6 | 431.2 |
| `eth_txc_clk` | | no register paths | no register paths | no register paths | no register paths |

| Seed | All clocks met | Hold violations listed | Run time s |
|---|---|---|---|
| 1 | yes | none listed | 5716 |
| 2 | yes | none listed | 5920 |
| 3 | yes | none listed | 5427 |
| 4 | yes | none listed | 9549 |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 48469 | 83640 |
| TRELLIS_FF | 33891 | 83640 |
| DP16KD | 136 | 208 |
| MULT18X18D | 96 | 156 |
| TRELLIS_IO | 85 | 365 |
| DCCA | 15 | 56 |
| EHXPLLL | 2 | 4 |
| CLKDIVF | 3 | 4 |
| ECLKSYNCB | 3 | 10 |

Grade 7, same netlist and constraints:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `bf_clk` | 120.0 | 112.4 (miss) | 115.3 (miss) | 114.9 (miss) | 119.6 (miss) |
| `link_clk` | 75.0 | 67.7 (miss) | 63.0 (miss) | 71.7 (miss) | 69.3 (miss) |
| `link_io_clk` | 150.0 | 200.0 | 200.0 | 198.8 | 222.4 |
| `bus_clk` | 50.0 | 74.5 | 78.4 | 72.7 | 74.1 |
| `eth_tx_clk` | 125.0 | 147.8 | 149.7 | 154.3 | 148.0 |
| `eth_rx_clk[0]` | 125.0 | 134.6 | 117.9 (miss) | 134.4 | 139.6 |
| `eth_rx_clk[1]` | 125.0 | 171.0 | 164.0 | 176.5 | 162.0 |
| `eth_rx_clk[2]` | 125.0 | 194.6 | 173.7 | 181.1 | 178.7 |
| `dig_sclk[0]` | 150.0 | 222.6 | 192.7 | 178.8 | 219.3 |
| `dig_sclk[1]` | 150.0 | 219.4 | 217.3 | 211.6 | 218.3 |
| `osc_clk` | 2.4 | 171.6 | 138.1 | 150.2 | 160.7 |
| `ref_clk_fabric` | 10.0 | 395.1 | 383.3 | 439.0 | 376.5 |
| `eth_txc_clk` | | no register paths | no register paths | no register paths | no register paths |

| Seed | All clocks met | Hold violations listed | Run time s |
|---|---|---|---|
| 1 | no | none listed | 6039 |
| 2 | no | none listed | 8910 |
| 3 | no | none listed | 5505 |
| 4 | no | none listed | 6368 |

From the grade-8 seed 1 log and the checks that `syn/node/pnr.sh` runs on it:

```
Info:     routing clock net link_rst_global using global 6
Info:     routing clock net bf_rst_global using global 7
Info: Routing 222046 arcs.
Info: Routing complete.
Info: Max frequency for clock         'bf_clk': 133.76 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock       'link_clk': 79.11 MHz (PASS at 75.00 MHz)
check_globals: pass, 15 clocks on globals
check_placement: PASS: 85 ports on their planned balls
```

Per unit, counted from the routed netlist of grade 8 seed 1 by the first part
of each cell's name (`scripts/plot_placement.py`; the LUT split between units
is rough, see Without the mesh links):

| Unit | LUT cells | Flip-flops | EBRs | Multipliers |
|---|---|---|---|---|
| mesh links (3) | 17,006 | 9,239 | 12 | 0 |
| Ethernet (3 ports) | 7,747 | 9,122 | 9 | 0 |
| beamformer | 7,023 | 6,966 | 55 | 96 |
| digitizer ports (2) | 5,139 | 2,996 | 0 | 0 |
| scatter | 3,476 | 1,758 | 16 | 0 |
| reorder | 3,260 | 2,039 | 44 | 0 |
| control | 2,395 | 1,647 | 0 | 0 |
| other | 2,375 | 70 | 0 | 0 |

The picture of that placement is no longer committed;
`runs/node_placement.png` now shows grade 8 seed 1 at 99bb31e.

The `link_clk` limits are paths between units, not inside them: on grade 8
from scatter's next BSN into its sequence-done flag (seeds 1 and 3) and from
the timing unit's `deadline` into the reorder buffers' clamped deadline
(seed 2), on grade 7 from the timing unit's 64-bit `block_bsn` into the
subband table's record compare. The grade-7 `bf_clk` paths run from the
`bf_clk` register bridge into the beamformer's active-bank logic and from
the beamformer's sequence flag into its read issue. Out of context each of
these units keeps a third of margin; in the node the wires between them
take it. Registering the timing outputs at each unit and the register port
of the beamformer, as the links' port now is, are the next steps, and the
grade-7 runs need them before the node can close there.

What the figures do not say: nextpnr lists hold violations only when it finds
some, and this was never shown on a planted hold violation, so there is no
hold sign-off; clock-domain crossings appear only as unchecked "Max delay"
lines; grade-8 margins (5 % on `link_clk`) are far from the
third that the units keep out of context.

### What made it route

Three changes took the node from runs that did not finish routing in 90
minutes to runs that route.

* `link_rst` and `bf_rst` ride on globals 6 and 7. `syn/node/reset_globals.py`
  inserts a DCCA on each before packing and moves only the flop LSR pins to
  it, and `syn/node/globals.py` puts the two after the six clocks with
  fabric inputs, because only globals 4 to 7 reach a logic tile's LSR
  multiplexer directly. This removed 11,300 of the router's arcs, all of them
  into the few LSR feeds of each tile, and on the same netlist and placer
  seed cut the routing time to completion from more than 5,400 s (72,000
  arcs still open) to 6,034 s.
* The links were cut from 7,153 to 5,814 LUTs each and lost about a quarter
  of their flip-flops and most of their reset loads (`runs/mesh.md`). The
  node now packs to 48,469 LUTs (57 %) and 33,891 flip-flops, against 52,181
  and 37,291 at 8f87d80, and has 222,000 arcs to route against 248,000.
* Each link registers its register port in both directions. In the first
  routed run the worst `link_clk` path ran from the bridge in `control`
  through the address decode into a link's counter RAM and read multiplexer
  (78.0 MHz against 75).

### Trial runs on the netlist of 59ae462

The first runs with the links (the table below this one) stopped with 72,000
to 230,000 arcs still to route. Before changing the RTL again we looked for
the cause in those runs' own data, on the netlist of commit 59ae462 (the one
they used), grade 8.

* A congestion estimate of the placement (wire demand per tile from each
  net's bounding box, from a one-off script that is not in the repository)
  had a mean of 75 against 41 for the routed node
  without links, with the hottest 8 by 8 tile blocks at 150 to 160 in the
  middle of the die, where the beamformer lanes, the reorder buffers,
  scatter and the link cores meet. The die edges stayed cool. Router2's
  congestion map of the same placement agreed.
* The per-net wire did not grow: nets of one to three sinks average 3.5
  tiles in both designs. There are simply 1.7 times as many of them.
* `link_rst` was the largest net of the node, with 9,164 flop LSR loads over
  the whole die, followed by `bf_rst` with 2,147. A logic tile takes its LSR
  only from a few local wires.

| Run (seed) | Change | Outcome |
|---|---|---|
| HeAP placer (1, 2) | placer only | 238,000 and 212,000 arcs left after 740 and 640 s of routing, far behind the static placer, stopped |
| reset globals (1, 3) | `link_rst` and `bf_rst` on globals 6 and 7 | seed 3 routed: 6,034 s of routing, 6,887 s in all, every clock met (`link_clk` 78.0 MHz against 75, `bf_clk` 135.5, `eth_tx_clk` 177.8); seed 1 stopped at 122,000 arcs after 1,090 s to free the machine |
| reset globals, router2 (1) | router2 with its congestion maps | overused wires fell to 22,900 by iteration 9 and rose to 38,900 by iteration 16, stopped |
| reset globals and fixed EBR sites (1) | link, reorder and scatter EBRs placed by rows beside their lanes and banks | wire length 502,000 against 504,000 and the same routing course as without (105,000 against 106,000 arcs left at 1,200 s), stopped |
| reset globals, two links (1, 3) | link 2 replaced by constants, about 9,000 LUTs less | seed 3 routed in 3,428 s of routing, every clock met (`link_clk` 82.9 MHz), seed 1 stopped |

Unrouted arcs against routing time, seed 3 (the old run without the reset
globals, and the same placer seed with them):

| Routing time | 600 s | 1,800 s | 3,600 s | 4,800 s |
|---|---|---|---|---|
| without | 173,000 | 147,000 | 94,000 | 76,000 |
| reset globals | 149,000 | 76,000 | 31,000 | 14,000 |

### First runs, which did not route

`make pnr`
(grade 8, seeds 1 to 4, router1) on commit 59ae462 placed every seed, but
after 50 to 90 minutes of routing the seeds still had 72,000 to 230,000 of
their 255,400 arcs to route, falling by a few hundred per thousand
iterations. Seeds 1, 2 and 4 were stopped; seed 3 was still routing when
this record was written. Two further attempts went the same way:

| Run | Netlist | Router | Outcome when stopped |
|---|---|---|---|
| `make pnr`, seeds 1 to 4 | 59ae462, 39,878 LUT4, 5,297 CCU2C, 5,827 PFUMX, 802 L6MUX21, 37,117 flip-flops | router1 | seed 1: 155,378 arcs left after 3,182 s of routing; seed 2: 229,545 after 2,986 s; seed 3: 72,095 after 5,396 s, still falling; seed 4: 161,935 after 3,243 s |
| seed 5 | the same | router2 | overused wires fell to 25,536 by iteration 9, then rose to 39,295 by iteration 15, stopped |
| seeds 1 and 2 | 92fea6d synthesized with `-nowidelut`: 37,511 LUT4, 5,112 CCU2C | router1 | placement wire length as with wide LUTs (545,000 after legalisation); 167,566 and 149,573 arcs left after 1,199 and 1,394 s of routing, stopped |
| trial merge, seeds 1 and 2 | a netlist that ABC had aborted on (see below) | router1 | 132,000 arcs left after 32 minutes |

Packed, the node takes 54,553 of 83,640 LUTs (65 %), 136 of 208 EBRs and 96
multipliers (52,181 LUTs at 8f87d80 after the digitizer reduction), against 28,026
LUTs before the links. The mesh links alone take
21,122 LUT cells and 11,443 flip-flops in the placement (7,040 LUTs a link
against a share of 3,800), and the static placer spreads them over the whole
right side and the top right of the die (pink in `node_placement.png`, a
placement of seed 1 made with `--no-route` on the netlist of 59ae462).

Half-perimeter wire length after placement, per net group, from
`scripts/net_lengths.py` (placements of seed 1; before: grade 8 seed 3 of
commit 30b2b76, routed, no mesh links):

| Net group | Before | With the links |
|---|---|---|
| mesh links, internal | | 105,901 |
| Ethernet, internal | 87,186 | 102,247 |
| reorder, internal | 28,273 | 49,617 |
| beamformer lanes, internal | 22,814 | 35,911 |
| scatter, internal | 8,445 | 17,688 |
| scatter to the links | | 12,080 |
| control to the links | | 10,798 |
| all nets | 289,905 | 508,386 |

The wire has grown by 75 %, most of it in the links themselves and in the
units they push apart (the reorder buffers, whose peer buffers are now
written, and the beamformer lanes, whose logic no longer sits next to its
fixed multipliers). Router1 converged on the earlier design at 290,000 and did not converge
here.

While merging the links, a trial synthesis had ABC abort in its `&mfs`
step on a flat XOR matrix of the link CRC; Yosys then wrote an unoptimized
netlist and reported success. `syn/node/synth.sh` now fails on such an
abort, and the matrix was replaced before the runs above.

## Without the mesh links

Every figure below comes from `make pnr` and `make pnr SPEED=7` on commit
103c9d3 (RTL as of 76edf1c, which adds `packet_enable` and the digitizer
front-end change), run on 2026-12-21 with the eight runs and a CI run sharing
the machine. The first routed runs, on commit 6b4a5d0, met every clock on
every seed of both grades as well (`bf_clk` 141.5 to 149.1 MHz on grade 8 and
120.0 to 135.3 MHz on grade 7).

After these runs the Ethernet reset and counter crossing paths were
pipelined (each port takes its own copy of the `eth_tx_clk` reset, and the
held crossing loads and copies from flops). `make pnr SEEDS=3` on commit
30b2b76, still without the links, then gave `eth_tx_clk` 176.4 MHz on
seed 3 (was 130.8), `eth_rx_clk[1]` 199.3, `bf_clk` 141.8 and every other
clock met. Grade 7 was not rerun.

### Result


All four seeds route on both speed grades. On grade 8 every clock meets its
target on every seed in nextpnr's post-route analysis; on grade 7 seed 1
misses `eth_rx_clk[1]` (122.7 MHz against 125) and seeds 2 to 4 meet every
clock. Each run also packs a bitstream (not committed). No run has been on
hardware.

Grade 8 (MHz achieved against the target that nextpnr derives from the PLL
and pin constraints):

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `bf_clk` | 120.0 | 146.3 | 145.9 | 159.0 | 153.2 |
| `link_clk` | 75.0 | 105.5 | 101.2 | 102.7 | 101.8 |
| `link_io_clk` | 150.0 | 193.6 | 210.0 | 199.4 | 220.2 |
| `bus_clk` | 50.0 | 103.2 | 103.2 | 105.4 | 100.0 |
| `eth_tx_clk` | 125.0 | 168.3 | 164.6 | 130.8 | 158.6 |
| `eth_rx_clk[0]` | 125.0 | 177.7 | 185.4 | 188.5 | 183.2 |
| `eth_rx_clk[1]` | 125.0 | 153.4 | 138.7 | 200.7 | 171.6 |
| `eth_rx_clk[2]` | 125.0 | 221.0 | 195.5 | 192.4 | 197.5 |
| `dig_sclk[0]` | 150.0 | 210.1 | 235.2 | 223.6 | 226.1 |
| `dig_sclk[1]` | 150.0 | 232.3 | 201.2 | 187.8 | 193.5 |
| `osc_clk` | 2.4 | 209.8 | 219.3 | 206.2 | 211.6 |
| `ref_clk_fabric` | 10.0 | 482.4 | 481.7 | 391.4 | 422.1 |
| `eth_txc_clk` | | no register paths | no register paths | no register paths | no register paths |

| Seed | All clocks met | Hold violations listed | Run time s |
|---|---|---|---|
| 1 | yes | none listed | 1379 |
| 2 | yes | none listed | 1524 |
| 3 | yes | none listed | 1474 |
| 4 | yes | none listed | 1613 |

Grade 7, same netlist and constraints:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `bf_clk` | 120.0 | 126.7 | 140.0 | 127.0 | 124.8 |
| `link_clk` | 75.0 | 86.5 | 89.6 | 89.0 | 88.5 |
| `link_io_clk` | 150.0 | 168.2 | 173.5 | 287.9 | 202.0 |
| `bus_clk` | 50.0 | 91.7 | 90.3 | 92.3 | 86.4 |
| `eth_tx_clk` | 125.0 | 133.8 | 151.0 | 147.2 | 142.4 |
| `eth_rx_clk[0]` | 125.0 | 146.6 | 150.1 | 163.7 | 136.5 |
| `eth_rx_clk[1]` | 125.0 | 122.7 (miss) | 166.3 | 168.2 | 162.2 |
| `eth_rx_clk[2]` | 125.0 | 175.4 | 177.8 | 173.9 | 164.6 |
| `dig_sclk[0]` | 150.0 | 191.2 | 234.4 | 203.0 | 211.0 |
| `dig_sclk[1]` | 150.0 | 177.4 | 168.7 | 169.9 | 165.8 |
| `osc_clk` | 2.4 | 179.8 | 192.8 | 166.3 | 187.5 |
| `ref_clk_fabric` | 10.0 | 418.9 | 455.2 | 424.6 | 412.0 |

| Seed | All clocks met | Hold violations listed | Run time s |
|---|---|---|---|
| 1 | no | none listed | 1391 |
| 2 | yes | none listed | 1655 |
| 3 | yes | none listed | 1528 |
| 4 | yes | none listed | 1490 |

From the grade-8 seed 1 log and the checks that `syn/node/pnr.sh` runs on it:

```
Info:     routing clock net bf_clk using global 5
Info: Routing complete.
Info: Max frequency for clock       'link_clk': 105.53 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock     'eth_tx_clk': 168.27 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock         'bf_clk': 146.33 MHz (PASS at 120.00 MHz)
check_globals: pass, 13 clocks on globals
check_placement: PASS: 85 ports on their planned balls
```

What the figures do and do not say:

* The run time is the whole nextpnr run (packing, placement, routing,
  analysis), with the machine shared as said above.
* The margin is far from the third that the units keep out of context. On
  grade 8 the worst clock is `eth_tx_clk` on seed 3, 130.8 MHz against 125
  (5 %), on a reset path from the `eth_tx_clk` reset synchronizer through
  the packet buffer reset logic into the crossing synchronizers of port 2
  (7.65 ns, 6.79 ns of it routing). `bf_clk` keeps at least 21 %. On grade 7
  `bf_clk` keeps 4 % on seed 4, and the `eth_rx_clk[1]` miss of seed 1 is the
  acknowledge bit of the counter crossing enabling 96 held flip-flops
  (8.15 ns, 7.27 ns routing). The mesh links, about 11,400 LUTs by the
  budget, are not in yet and will take routing from the same die.
* Hold: nextpnr's post-route analysis lists hold (min-delay) violations only
  when it finds some, and none of the eight logs lists any. This was not
  checked on a design with a planted hold violation, so it is not a hold
  sign-off.
* Clock-domain crossings are reported by nextpnr only as "Max delay" lines
  between clocks and are not checked against anything; the longest on
  grade 8 are `bf_clk` to `eth_tx_clk` (up to 10.4 ns) and `bus_clk` to
  `link_clk` (up to 9.1 ns). The crossings rely on the synchronizers and
  held fields listed in the specification; that each held field stays
  stable for longer than its path delay was not checked against these
  figures.
* The critical `bf_clk` path on grade 8, seed 2 (6.86 ns, 1.60 ns of logic
  and 5.26 ns of routing) runs inside the register bridge of the `bf_clk`
  region, from the active-region flag through LUT levels to a synchronous
  reset input of the response data.
* The out-of-context unit records (`runs/*.md`) time each unit on its own;
  their margins are not repeated here.

Device use (grade 8, seed 1; the same netlist for every run):

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUTs and carry halves) | 27,820 | 83,640 |
| TRELLIS_FF | 23,405 | 83,640 |
| DP16KD (EBRs) | 121 | 208 |
| MULT18X18D | 96 | 156 |
| TRELLIS_IO | 85 | 365 |
| DCCA | 13 | 56 |
| EHXPLLL | 2 | 4 |
| CLKDIVF | 3 | 4 |
| ECLKSYNCB | 3 | 10 |

Per unit, counted from the routed netlist of seed 1 by the first part of each
cell's name (`scripts/plot_placement.py`, which `make pnr` runs). "other"
holds cells that nextpnr made for carry chains and constants. Yosys names
some flattened cells after a net of a neighbouring unit, so the LUT split
between units is rough: between the netlists of 6b4a5d0 and 76edf1c, whose
beamformer and Ethernet logic hardly differ, about 1,900 LUT cells moved from
the beamformer's count to Ethernet's. The EBR and multiplier counts are
exact.

| Unit | LUT cells | Flip-flops | EBRs | Multipliers |
|---|---|---|---|---|
| Ethernet (3 ports) | 7,758 | 9,082 | 9 | 0 |
| digitizer ports (2) | 6,618 | 3,185 | 0 | 0 |
| beamformer | 6,421 | 6,261 | 55 | 96 |
| reorder | 2,674 | 1,790 | 44 | 0 |
| control | 1,947 | 1,891 | 0 | 0 |
| other | 1,593 | 38 | 0 | 0 |
| scatter | 808 | 1,050 | 13 | 0 |
| mesh I/O (idle) | 0 | 108 | 0 | 0 |

The placement picture of these runs is no longer committed;
`runs/node_placement.png` now shows the placement with the mesh links.
Units are coloured beamformer red, reorder blue, scatter cyan, digitizer
orange, Ethernet green, control purple and mesh links pink.

## Synthesis

`make synth` on commit 59ae462, with the mesh links (Yosys `synth_ecp5`,
about 8 minutes): 39,878 LUT4, 5,297 CCU2C, 5,827 PFUMX, 802 L6MUX21, 256
TRELLIS_DPR16X4, 37,117 flip-flops, 81 DP16KD and 55 PDPW16KD, 96
MULT18X18D and 13 DCCA. Without the links (commit 76edf1c): 19,957 LUT4,
3,110 CCU2C and 23,405 flip-flops, 121 EBRs.

## What first made the node route (without the links)

Before commit 6b4a5d0 no whole-node run had finished routing in hours (the
attempts are listed below). Two faults were found in the runs' own data.

### Clocks without a primary line

nextpnr gives the 16 primary clock lines out in its own cell order, and a
clock that also feeds EBR, multiplier or PLL inputs needs one of lines 0 to
7. In every earlier run, eight small clocks took lines 0 to 7 first, and
`bf_clk`, `link_clk`, `bus_clk`, `eth_tx_clk` and the PLL1 reference were
left without a line and without any routing: the router skips nets marked
global. Those runs would not have made a working bitstream even if the rest
had routed. Now every clock leaves `node_clocks` through a DCCA of its own,
`syn/node/globals.py` reorders the DCCA cells before routing so that the six
clocks with fabric inputs come first, and `syn/node/check_globals.py` fails
a run whose log shows a clock without a line (it fails on the log of the
earlier runs: 13 DCCA clocks, 8 routed).

### Beamformer macros placed apart

Half-perimeter wire length per net group, in tiles, from two placements of
the whole node by the static placer on seed 1: before, the netlist of
4dd73cc without fixed sites; after, the netlist of b81d9bb (the same logic
with the clock buffers added) with the macro sites fixed. The grouping is
that of `scripts/net_lengths.py`, which was written afterwards from the same
computation; the placement files of these two runs were not kept.

| Net group | Nets | Before | After |
|---|---|---|---|
| lane-internal (multipliers, product adders) | 6,505 | 106,765 | 21,654 |
| weight memory to lanes | 768 | 50,934 | 11,835 |
| all nets | | 404,982 | 289,156 |

Left to the placer, the four multipliers of a lane landed in different
multiplier rows, and the weight EBRs far from the lanes they feed (66 tiles
of half perimeter per weight bit on average). `syn/node/macro_floorplan.py`
fixes those sites before placement: lanes 0 to 11 on multiplier row 34 left
to right and lanes 12 to 23 on row 58 right to left, four neighbouring
sites per lane, and each weight column pair on the EBR sites of row 46
(pairs 0 to 5) or row 70 (pairs 6 to 10) nearest the lanes that read it.
With it, trial seeds 2 to 4 routed in about 18 minutes with every clock met,
where the same netlist without it still had 49,000 to 91,000 arcs to route
after 30 to 80 minutes of routing.

## Earlier attempts

These runs are superseded; they are kept here because each one ruled
something out. Netlists 7898583 and 4dd73cc had the primary-line fault
above; the runs of 2026-12-21 afternoon on commit b81d9bb did not.

| Netlist | Placer and options | Router | Outcome |
|---|---|---|---|
| 7898583 | static | router1 | 84,178 arcs left after 1,086 s, stopped |
| 7898583 | static | router2 | overuse down to about 14,000 wires by iteration 8, then flat, stopped |
| 4dd73cc | static | router1 | 33,500 arcs left after 9,191 s, still falling slowly, stopped |
| 4dd73cc | HeAP, beta 0.5, 0.65 | router2 | identical runs; beta has no effect in this nextpnr |
| 4dd73cc | HeAP or static with unit regions | | no legal placement for carry chains, or overuse as without regions |
| 4dd73cc | simulated annealing | | failed to place a carry chain after about an hour |
| 4dd73cc, `-nowidelut` | static | router2 | same course as with wide LUTs |
| b81d9bb | static, seeds 1 to 8 | router1 | 49,000 to 108,000 arcs left after 30 to 80 minutes, stopped |
| b81d9bb | static, timing-driven placement off | router1 | slower than with it, stopped |
| b81d9bb | HeAP | router1 | slower than static, stopped |
| b81d9bb | HeAP, beta 0.9 and 0.4 | | identical placements again |
| b81d9bb | static, every second or third row of logic blocked | router1 | no better than without, stopped |
| b81d9bb | static | router2, default and alternative weights | overuse flat at 16,000 to 23,000 wires after 12 to 22 iterations, stopped |
| b81d9bb | static, macro sites fixed, seeds 1 to 4 | router1 | routed, every clock met (trial of the committed flow) |

The placement density was the first suspect, because the static placer fills
the tiles it uses to about 80 %. Blocking rows of logic tiles to spread the
design did not help, and the per-net wire lengths then pointed at the
beamformer macros instead.
