# Whole node: synthesis and first place-and-route attempts

The whole node (`rtl/node.f`, top `node_top`) was synthesized with
`syn/node/synth.sh` and placed on the LFE5U-85F-8BG381 with the committed pin
constraints. Routing has not converged yet on any run, so no routed fmax
exists. This record gives the synthesis figures, what each place-and-route
attempt did, and the placer's per-clock estimates. Tools: Yosys 0.69,
nextpnr-ecp5 0.11.1.

## Synthesis

`make synth` (Yosys `synth_ecp5`, commit 4dd73cc, 4 minutes):

| Cell | Count | Device |
|---|---|---|
| LUT4 | 19,615 | |
| CCU2C (two LUTs each) | 3,195 | |
| TRELLIS_COMB after packing | 27,840 | 83,640 (33 %) |
| TRELLIS_FF | 22,828 | 83,640 (27 %) |
| DP16KD and PDPW16KD | 66 + 55 = 121 | 208 (58 %) |
| MULT18X18D | 96 | 156 (62 %) |

The mesh links are not in yet, so this is about 11,400 LUTs and 12 EBRs below
the budget table. Per-unit figures are in the unit records: beamformer 6,718
LUTs, Ethernet 6,774, digitizer 3,643 per port, reorder 4,879, scatter 1,398,
control 3,007.

## Place and route attempts

Each row is one run of `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--lpf constraints/node.lpf --timing-allow-fail` with the options shown, on
the netlist of the commit named. Overuse is router2's count of overused wires
per iteration.

| Netlist | Placer | Router | Outcome |
|---|---|---|---|
| 7898583 | static | router1 | 84,178 arcs left after 1,086 s, stopped |
| 7898583 | static | router2 | overuse 49,696, 32,566, ... then 14,338, 14,571, 15,199 at iterations 8 to 10, stopped |
| 7898583 | HeAP | router2 | overuse 50,473, 31,475, stopped |
| 4dd73cc | static | router1 | 49,790 arcs left after 5,230 s and 39,695 after 7,593 s, still falling by about 300 arcs a minute when the session's runs ended |
| 4dd73cc | static | router2 | overuse 52,576 to 18,700 by iteration 6, stopped |
| 4dd73cc | HeAP, beta 0.5 and 0.65 | router2 | identical runs (beta had no effect), overuse 41,928 at iteration 2, stopped |
| 4dd73cc | HeAP, every unit in a region | | no legal placement for a carry-chain cell |
| 4dd73cc | HeAP, EBRs and multipliers in rows | router2 | overuse 62,225, 53,016, stopped |
| 4dd73cc | HeAP, every unit in a region with its carry chains and wide multiplexers kept together | router2 | overuse 51,142, 33,616, 24,555, ... 15,456 and 15,766 at iterations 8 and 9, stopped |
| 4dd73cc | HeAP, the die split into unit regions (digitizer and Ethernet left, beamformer upper right, reorder lower right), carry chains constrained with their unit or left free | | no legal placement for the requantizer's 36-cell carry chain, with or without a larger placement timeout |
| 4dd73cc | static, same regions | | did not finish legalising in 10 minutes, stopped |
| 4dd73cc | simulated annealing | | failed to place a carry chain after about an hour |
| 4dd73cc with `-nowidelut` | static | router2 | overuse 51,736, 33,712, same course as with wide LUTs |
| 4dd73cc with `-nowidelut` | HeAP | router2 | stopped during routing set-up, no better placement estimate |

The first congestion map (router2 heat map, seed 2, static placer) had its
worst nets in the beamformer's weight memory: the column selects and read
addresses, which the beamformer's own flow keeps as 56 separate copies but
the whole-node flow had let Yosys merge. Commit 4dd73cc keeps them, and they
left the top of the list, but the total overuse hardly changed. The overuse
is spread over the whole placed area (local wires and H02, V02 and H06 spans
alike), not over a few nets.

The placement picture (`node_placement.png`, static placer, netlist 4dd73cc,
one pixel block per tile coloured by the unit with most cells in it:
beamformer red, reorder blue, scatter cyan, digitizer orange, Ethernet green,
control purple) shows why: every unit is drawn towards the digitizer and PHY
pins on the left, and about 5,900 tiles hold all 51,000 cells while the right
third of the die, which only the idle mesh pins use, stays empty. Floorplan
regions for the logic could not be placed (a carry chain whose cells fall in
two regions has no legal place), and regions for the EBRs and multipliers
alone did not pull the logic apart. With carry chains and wide multiplexers
kept in one region each, every unit could be placed in a region of its own,
but the placer still left the right quarter of the die empty and the
overuse settled at about 15,000 wires, as before. Synthesis without wide
LUTs (`-nowidelut`, no PFUMX or L6MUX cells) changed nothing either.

## Placer estimates

Static placer, netlist 4dd73cc, seed 1, before routing. These are estimates,
not sign-off figures.

| Clock | Target MHz | Estimate MHz |
|---|---|---|
| `bf_clk` | 120 | 116.3 (miss) |
| `link_clk` | 75 | 84.2 |
| `link_io_clk` | 150 | 115.2 (miss) |
| `bus_clk` | 50 | 74.4 |
| `eth_tx_clk` | 125 | 144.5 |
| `eth_rx_clk[0..2]` | 125 | 142.9, 177.3, 156.6 |
| `dig_sclk[0]`, `dig_sclk[1]` | 150 | 181.3, 116.9 (miss) |
| `osc_clk` | 2.4 | 173.4 |

`FLOORPLAN=1 bash syn/node/pnr.sh SEED` runs the last floorplan
(`syn/node/floorplan.py`), which does not place yet.

## What failed and what comes next

No run has finished routing, so hold and the routed fmax of every clock are
unchecked, and no bitstream of the whole node exists yet (`make pack` packs
the netlist for the device in CI). The next attempts, in order: spread the
logic by constraining whole units with their carry chains kept in one region
each, move the beamformer and reorder logic towards the empty right side that
the mesh links will later share, and cut the congestion at its source in the
two largest soft units (digitizer ports and Ethernet), which are over or near
their LUT shares.
