# Whole node: synthesis, place and route

The whole node (`rtl/node.f`, top `node_top`) is synthesized by
`syn/node/synth.sh` and placed and routed by `syn/node/pnr.sh` on the
LFE5U-85F (CABGA381) with the committed pin constraints. `make pnr` runs
seeds 1 to 4 side by side and prints the summary (`syn/node/summary.py`);
`make pnr SPEED=7` does the same for speed grade 7. Tools: Yosys 0.69,
nextpnr-ecp5 0.11.1, ecppack.

Every figure below comes from `make pnr` and `make pnr SPEED=7` on commit
6b4a5d0 (RTL as of b81d9bb), run on 2026-12-21.

## Result

All four seeds route on both speed grades, and on every one of them every
clock meets its target in nextpnr's post-route analysis. Each run also packs
a bitstream (not committed). No run has been on hardware.

Grade 8 (MHz achieved against the target that nextpnr derives from the PLL
and pin constraints):

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `bf_clk` | 120.0 | 149.1 | 141.5 | 144.7 | 148.6 |
| `link_clk` | 75.0 | 102.2 | 106.4 | 97.2 | 103.7 |
| `link_io_clk` | 150.0 | 189.8 | 328.4 | 192.7 | 208.5 |
| `bus_clk` | 50.0 | 104.5 | 93.4 | 109.4 | 102.5 |
| `eth_tx_clk` | 125.0 | 170.4 | 165.5 | 163.9 | 178.9 |
| `eth_rx_clk[0]` | 125.0 | 160.9 | 163.2 | 163.9 | 171.3 |
| `eth_rx_clk[1]` | 125.0 | 171.3 | 202.8 | 172.4 | 181.7 |
| `eth_rx_clk[2]` | 125.0 | 214.7 | 205.3 | 214.6 | 195.6 |
| `dig_sclk[0]` | 150.0 | 226.1 | 236.2 | 237.9 | 224.4 |
| `dig_sclk[1]` | 150.0 | 180.0 | 183.9 | 195.5 | 177.5 |
| `osc_clk` | 2.4 | 210.0 | 199.1 | 185.0 | 202.8 |
| `ref_clk_fabric` | 10.0 | 522.2 | 397.0 | 476.6 | 472.1 |
| `eth_txc_clk` | | no register paths | no register paths | no register paths | no register paths |

| Seed | All clocks met | Hold violations listed | Run time s |
|---|---|---|---|
| 1 | yes | none listed | 1028 |
| 2 | yes | none listed | 968 |
| 3 | yes | none listed | 971 |
| 4 | yes | none listed | 942 |

Grade 7, same netlist and constraints:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `bf_clk` | 120.0 | 126.4 | 120.0 | 135.3 | 133.3 |
| `link_clk` | 75.0 | 89.1 | 88.4 | 92.8 | 97.7 |
| `link_io_clk` | 150.0 | 172.0 | 172.8 | 156.9 | 174.5 |
| `bus_clk` | 50.0 | 88.2 | 96.7 | 90.8 | 96.1 |
| `eth_tx_clk` | 125.0 | 134.7 | 140.0 | 143.6 | 131.1 |
| `eth_rx_clk[0]` | 125.0 | 141.4 | 142.7 | 144.7 | 155.7 |
| `eth_rx_clk[1]` | 125.0 | 167.4 | 172.6 | 179.0 | 158.8 |
| `eth_rx_clk[2]` | 125.0 | 172.1 | 189.3 | 177.1 | 195.8 |
| `dig_sclk[0]` | 150.0 | 190.5 | 190.4 | 195.8 | 177.7 |
| `dig_sclk[1]` | 150.0 | 178.1 | 150.5 | 175.6 | 176.7 |
| `osc_clk` | 2.4 | 190.2 | 167.4 | 180.1 | 184.3 |
| `ref_clk_fabric` | 10.0 | 410.8 | 454.3 | 407.0 | 404.4 |

All grade-7 seeds meet every clock too (run times 994 to 1,069 s, no hold
violation listed), but with little to spare: `bf_clk` reaches 120.0 MHz on
seed 2 and `dig_sclk[1]` 150.5 MHz.

From the grade-8 seed 1 log and the checks that `syn/node/pnr.sh` runs on it:

```
Info:     routing clock net bf_clk using global 5
Info: Routing complete.
Info: Max frequency for clock       'link_clk': 102.19 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock     'eth_tx_clk': 170.39 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock         'bf_clk': 149.05 MHz (PASS at 120.00 MHz)
check_globals: pass, 13 clocks on globals
check_placement: PASS: 85 ports on their planned balls
```

What the figures do and do not say:

* The run time is the whole nextpnr run (packing, placement, routing,
  analysis) with eight runs sharing the machine.
* The margin is far from the third that the units keep out of context:
  on grade 8 the worst seed leaves `bf_clk` 18 % above its target, and on
  grade 7 nothing. The mesh links, about 11,400 LUTs by the budget, are not
  in yet and will take routing from the same die.
* Hold: nextpnr's post-route analysis lists hold (min-delay) violations only
  when it finds some, and none of the eight logs lists any. This was not
  checked on a design with a planted hold violation, so it is not a hold
  sign-off.
* Clock-domain crossings are reported by nextpnr only as "Max delay" lines
  between clocks and are not checked against anything; the longest on
  grade 8 is `bus_clk` to `link_clk`, 8.6 to 9.3 ns depending on the seed.
  The crossings rely on the synchronizers and held fields listed in the
  specification; that each held field stays stable for longer than its
  path delay was not checked against these figures.
* The critical `bf_clk` path on grade 8, seed 2 (7.07 ns, 1.60 ns of logic
  and 5.47 ns of routing) runs inside the register bridge of the `bf_clk`
  region, from the active-region flag through five LUT levels to a
  synchronous reset input of the response status.
* The OOC unit records (`runs/*.md`) time each unit on its own; their
  margins are not repeated here.

Device use (grade 8, seed 1; the same netlist for every run):

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUTs and carry halves) | 28,060 | 83,640 |
| TRELLIS_FF | 23,489 | 83,640 |
| DP16KD (EBRs) | 121 | 208 |
| MULT18X18D | 96 | 156 |
| TRELLIS_IO | 85 | 365 |
| DCCA | 13 | 56 |
| EHXPLLL | 2 | 4 |
| CLKDIVF | 3 | 4 |
| ECLKSYNCB | 3 | 10 |

Per unit, counted from the routed netlist of seed 1 by the first part of each
cell's name (`scripts/plot_placement.py`; "other" holds cells that nextpnr made
for carry chains and constants):

| Unit | LUT cells | Flip-flops | EBRs | Multipliers |
|---|---|---|---|---|
| beamformer | 8,327 | 6,567 | 55 | 96 |
| digitizer ports (2) | 6,658 | 3,223 | 0 | 0 |
| Ethernet (3 ports) | 5,977 | 8,772 | 9 | 0 |
| reorder | 2,554 | 1,770 | 44 | 0 |
| control | 2,202 | 1,929 | 0 | 0 |
| other | 1,477 | 39 | 0 | 0 |
| scatter | 864 | 1,081 | 13 | 0 |
| mesh I/O (idle) | 0 | 108 | 0 | 0 |

`node_placement.png` (a copy of `build/node/placement_grade8.png` from `make pnr`) is the placement of grade 8, seed 1, one pixel block per
tile coloured by the unit with most cells in it: beamformer red, reorder
blue, scatter cyan, digitizer orange, Ethernet green, control purple.

## Synthesis

`make synth` on the same tree (Yosys `synth_ecp5`, about 4 minutes): 20,147
LUT4, 3,129 CCU2C, 3,026 PFUMX, 252 L6MUX21, 46 TRELLIS_DPR16X4, 23,489
flip-flops, 66 DP16KD and 55 PDPW16KD, 96 MULT18X18D and 13 DCCA. The mesh
links are not in yet.

## What made the node route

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

Half-perimeter wire length per net group, computed from a placement of the
whole node (static placer, seed 1) before and after fixing the macro sites:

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
