# Clock crossings drawn from the netlist

`scripts/crossings.py` reads the whole-node netlist that `make synth` writes
(`build/node/node.json`, flattened Yosys JSON after `synth_ecp5`, before
nextpnr packs it, so every flop, EBR port, LUT RAM and multiplier still has
its own clock pin). It traces each clock pin back through DCCA, CLKDIVF and
ECLKSYNCB cells to a PLL output, the oscillator or a pin, follows every path
from an element of one domain to an element of another through LUTs, carry
cells and multiplexers alone, and sorts it into one of the structures of
the specification's Clock crossings section. The specification's crossing
table now has a Netlist column with those structure names, and the check
compares the two both ways. `scripts/crossing_delays.py` then takes the
routed delay of every crossing from nextpnr's SDF and holds it against the
bound of its structure, which the same section derives.

## Crossings at 68467dc

`make synth` on commit 68467dc, then `python3 scripts/crossings.py
build/node/node.json` (about 15 s of processor time and 1.5 GB; 24 s with a
load of 20 on the machine):

```
crossings: 13 clock domains
crossings: 433 groups of 15735 paths: control 68, gray 42, held 51, ram 140, sync 95, unsynchronized 37
crossings: 73 reset groups of 322 paths: reset 73
crossings: 37 specification rows, 0 netlist groups not listed there, 0 rows not found
crossings: pass, 0 failures
```

After main's timing stages between units (7395d31) were merged in (merge
commit d98c9b9), `make synth` and the check give 425 groups of 15,409 paths
(control 68, gray 42, held 43, ram 140, sync 95, unsynchronized 37), the
same 73 reset groups, no difference from the specification, and the same 37
failing groups, all listed (the node number now reaches 1,115 paths). The
table in `doc/crossings.rst` is generated at d98c9b9.

The 37 failing groups are listed misses in `tests/crossings/misses.txt`, so
the check passes while it still prints each of them. They have three causes.

| Cause | Groups | Paths | Where |
|---|---|---|---|
| OR of the far domain reset and the bus reset seen there, in front of `far_reset_seen` | 4 | 4 | `reg_bridge`, both bridges (`link_clk` and `bf_clk` into `bus_clk`) |
| AND of the digitizer aligned and link running bits, in front of the LED status synchronizer | 6 | 8 | `control`, `link_clk` into `osc_clk` |
| node number from the straps, a `bus_clk` register, used in `link_clk` and `bf_clk` logic without a synchronizer | 27 | 1,051 | mesh cores, scatter table copy, reorder, packetizers |

The first two put a gate between the source flops and the first
synchronizer flop, so a glitch of the gate can be caught. The two resets of
the far end are asserted without a clock, so when one ends just as the
other begins the OR can dip for a moment, and the bus can then see
`target_in_reset` low for one cycle while the far end is in reset. For the
LEDs a glitch can blink a status LED. The fix registers the gate output in
its own domain first (one flop each). We tried this fix on a copy of the
tree, not in `rtl/` here: with it the ten groups
of the first two causes pass as synchronizers (and their five listed-miss
entries become stale, so the check fails until they are removed with the
fix), `make lint` is clean, the control unit testbench passes 329 of 329,
and the top-level tests `top_registers`, `top_resets_quiet` and
`top_resets_output` pass. On a copy of the merged tree (d98c9b9) with the
fix and without the five entries, the check passes with 28 failing groups,
all of them the node number. The node number is loaded from the straps
only while the node reset is held, so it is static whenever a consumer
runs, but no structure of the specification covers it. It needs either a
synchronizer per domain or a specification row for a value loaded only
under the node reset, with a check that its enable comes from that reset.

The specification also listed a `link_clk` to `bf_clk` crossing of block
strobe, BSN and `timing_valid` in the control unit. Its outputs are left
open in `node_top`, so synthesis removes it and the netlist has no such
crossing. The row now describes the crossing that the reorder unit makes
itself (block, sync flag and missing flags, held, announced by a pulse
synchronizer). The unused logic in `control.sv` is still in the RTL.

Every one of the 322 reset paths (73 groups) ends in a reset synchronizer:
64 at a first stage, whose data input is a constant, and 258 at a later
stage, whose data input is the stage before it with the same reset.

## Crossings at 99bb31e

Two commits removed the three causes above. 0d37e47 registers the OR of the
far-end resets in each register bridge and the LED status gate in its own
`link_clk` flop, which is the fix tried on the copy. 99bb31e gives `link_clk`
and `bf_clk` their own copy of the node number through a two-flop
synchronizer without reset (the reorder read side takes its `bf_clk` copy
from the `link_clk` one), and the specification's table has a row for it.
The number changes only while the node reset holds every domain, and a
synchronizer without reset keeps following it through that reset, so each
copy has settled when its domain starts. `make synth` and the check on
99bb31e:

```
crossings: 13 clock domains
crossings: 390 groups of 14364 paths: control 68, gray 42, held 38, ram 140, sync 102
crossings: 73 reset groups of 322 paths: reset 73
crossings: 38 specification rows, 0 netlist groups not listed there, 0 rows not found
crossings: pass, 0 failures
```

No group fails, so `tests/crossings/misses.txt` lists nothing. With the old
node number entry still in it the check failed as stale
(`FAIL: listed miss control.registers.node_id* -> * matches no failing
crossing, so the list is stale`), as it should. `doc/crossings.rst` is
generated at 99bb31e. The routed delays below are still those of b29f126.

## Planted cases

`make -C tests/crossings test` runs the check on the netlist as built and on
seven planted inputs, each of which must fail with the expected line, all
eight at once. In `scripts/run_checks.py --only clock-crossings` it took 60 s
with a load of 20 on the machine (before the clock case was added, 67 s
for the make target after), and 8 of 8 pass:

| Planted input | Line the check printed |
|---|---|
| second flop of the `link_bridge` request synchronizer fed from the source, past the first | `FAIL: bus_clk -> link_clk, control.link_bridge.req_toggle -> control.link_bridge.req_sync.meta control.link_bridge.req_sync.out (2 paths)` |
| OR of two `bus_clk` flops in front of the same synchronizer | `FAIL: bus_clk -> link_clk, control.link_bridge.req_toggle -> control.link_bridge.req_sync.meta (1 paths)` |
| one bit of the held receive counters taken in every cycle (enable tied high) | `FAIL: eth_rx_clk[0] -> bf_clk, ethernet.g_port[0].eth.counter_crossing.held -> ethernet.g_port[0].eth.counter_crossing.dest_value (1 paths)` |
| the first flop of the same synchronizer clocked through a LUT | `FAIL: clock net 101159 does not come from a pin or the oscillator through clock cells` |
| specification without the pins row | `FAIL: not in the specification: sync pins -> bus_clk,  -> control.straps_sync` |
| specification with a row `bf_clk` to `dig_clk[p]` | `FAIL: specification row 37 (bf_clk to dig_clk[p], sync) has no such crossing in the netlist` |
| a listed miss that matches nothing | `FAIL: listed miss planted.* -> planted.* matches no failing crossing, so the list is stale` |

## Routed delays at 99bb31e

`make -C tests/crossings routed planted-routed` on the eight routed runs of
99bb31e (grades 8 and 7, seeds 1 to 4) and the netlist they were made from:
196 groups are bounded, 126 more have no routed path between clocks (EBR
ports, pins, PLL lock, DELAYF flags), and every one of the 196 is within its
bound on every run. The largest share of a bound is 0.43, in a held
crossing of the subband table arm (`request_bsn` into the switch BSN and the
arm decision), whose bound is two `link_clk` cycles. The planted case
(the arc into the new reorder node number synchronizer set to 20 ns) is
reported over its bound:

```
grade8_seed1: 196 crossings, 196 within their bound, 0 over, 0 not measured
grade7_seed2: 196 crossings, 196 within their bound, 0 over, 0 not measured
crossing delays: pass, 0 over their bound, 0 groups not measured
  over: sync link_clk -> bf_clk 20.395 ns against 8.333 ns (reorder.node_id_sync.in[0] -> reorder.node_id_sync.meta[0])
```

## Controls and resets at 99bb31e

The routed delay check now also bounds the 68 control groups (107 paths:
DELAYF from `link_clk`, ECLKSYNCB, CLKDIVF, DCCA and the gearing resets from
`osc_clk`) at one period of the driving clock, and the 73 reset groups (322
paths) at one destination period, from the source flop to the LSR pin of the
reset synchronizer. `doc/crossings.rst` (Routed delay bounds) derives both.
Packing renames the I/O cells, so a control pin is found from its source
flop by the pin name (an IOLOGIC takes the gearing reset on LSR), and the
arrival now also passes through the DCCA that carries `link_rst` and `bf_rst`.

The node netlist in the shared build folder had been replaced by a later
synthesis, so 99bb31e was synthesized again from `git archive` into a folder of
our own. The netlist check gives the same figures as above (390 groups of
14,364 paths, 73 reset groups, pass), and every group of the routed runs is
found by name. `make -C tests/crossings routed planted-routed` on the eight
routed runs of 99bb31e (nextpnr loads them again into new SDF files, 16
minutes in all):

```
crossing delays: 337 groups to bound, 126 without a routed path between clocks (EBR ports, pins, PLL lock, DELAYF flags)
grade7_seed1: 337 crossings, 337 within their bound, 0 over, 0 not measured
  control largest share of bound 0.30: 4.020 ns against 13.333 ns, g_mesh[0].link_unit.front.fabric.delays.delay_loadn[0] -> g_mesh[0].link_unit.front.receivers[0].receiver.delay.LOADN
  reset   largest share of bound 0.96: 7.712 ns against 8.000 ns, control.bf_reset.rst_out -> ethernet.g_port[1].eth.counter_crossing.source_reset_sync.chain[0]
crossing delays: pass, 0 over their bound, 0 groups not measured
```

| Run | Controls from `link_clk` | Controls from `osc_clk` | Resets |
|---|---|---|---|
| grade 8 seed 1 | 3.91 of 13.33 | 6.22 of 412.90 | 4.53 of 6.67 |
| grade 8 seed 2 | 3.68 of 13.33 | 6.03 of 412.90 | 4.79 of 6.67 |
| grade 8 seed 3 | 4.01 of 13.33 | 5.77 of 412.90 | 4.86 of 6.67 |
| grade 8 seed 4 | 3.78 of 13.33 | 4.81 of 412.90 | 4.70 of 6.67 |
| grade 7 seed 1 | 4.02 of 13.33 | 6.51 of 412.90 | 7.71 of 8.00 |
| grade 7 seed 2 | 4.31 of 13.33 | 6.24 of 412.90 | 5.30 of 6.67 |
| grade 7 seed 3 | 4.34 of 13.33 | 6.20 of 412.90 | 6.99 of 8.33 |
| grade 7 seed 4 | 4.39 of 13.33 | 5.61 of 412.90 | 5.84 of 6.67 |

The figures are the largest of each kind in ns. Every control and reset is
within its bound on every run, and the data crossings give the same figures
as before. The controls keep a wide margin. The resets do not: `bf_rst` into
the receive counter crossing of port 1 takes 96 % of an `eth_rx_clk` period
on grade 7 seed 1 (7.71 of 8.00 ns), mostly the reset global and its
distribution, and `link_rst` into the digitizer character FIFOs takes up to
88 % of a `dig_clk` period. The bound leaves the destination's own reset tree
out, so at these figures the far end of those crossings has little more
than its second synchronizer period for it.

The planted copy of grade 8 seed 1 now also has 20 ns on one DELAYF MOVE and
on the last arc into a `link_clk` reset synchronizer of the `dig_clk[0]`
character FIFO, and all three are reported:

```
planted: 337 crossings, 334 within their bound, 3 over, 0 not measured
  over: sync link_clk -> bf_clk 20.395 ns against 8.333 ns (reorder.node_id_sync.in[0] -> reorder.node_id_sync.meta[0])
  over: control link_clk -> DELAYF 20.495 ns against 13.333 ns (g_dig[0].port_unit.regs.delay_move[0] -> g_dig[0].g_lane[0].rx.delay.MOVE)
  over: reset link_clk -> dig_clk[0] 23.823 ns against 6.666 ns (control.link_reset.rst_out -> g_dig[0].port_unit.fifos[0].characters.wr_reset.rst_out)
crossing delays: FAIL, 3 over their bound, 0 groups not measured
```

A control from `osc_clk` cannot be planted the same way, because 20 ns is
far inside its 413 ns bound.

## Routed delays at b29f126

The routed netlists of the last `make pnr` runs (commit b29f126, both grades,
seeds 1 to 4) were loaded again by nextpnr without placing or routing, which
writes the routed delays as SDF (about 2 minutes and 3 GB a run):

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json node_routed.json \
    --no-pack --no-place --no-route --sdf node.sdf
```

`scripts/crossing_delays.py` was run on the netlist those runs were made
from, with the clock targets from each run's report. Each figure runs from
the source clock pin to the destination pin with the setup time, at
nextpnr's slow corner, and the largest share of its bound in each structure
is shown (ns):

| Run | Bounded groups | Over | sync | gray | held | ram |
|---|---|---|---|---|---|---|
| grade 8 seed 1 | 201 | 0 | 1.49 of 8.00 | 1.61 of 6.67 | 11.24 of 26.67 | 3.97 of 26.67 |
| grade 8 seed 2 | 201 | 0 | 2.83 of 8.33 | 1.83 of 8.00 | 10.89 of 26.67 | 3.95 of 26.67 |
| grade 8 seed 3 | 201 | 0 | 1.70 of 8.00 | 1.60 of 6.67 | 11.05 of 26.67 | 3.62 of 26.67 |
| grade 8 seed 4 | 201 | 0 | 2.42 of 8.00 | 2.05 of 8.00 | 12.17 of 26.67 | 3.87 of 26.67 |
| grade 7 seed 1 | 201 | 0 | 2.70 of 8.00 | 1.86 of 6.67 | 12.26 of 26.67 | 4.29 of 26.67 |
| grade 7 seed 2 | 201 | 0 | 3.07 of 8.33 | 1.86 of 6.67 | 13.00 of 26.67 | 4.16 of 26.67 |
| grade 7 seed 3 | 201 | 0 | 3.79 of 8.00 | 1.75 of 6.67 | 13.77 of 26.67 | 4.24 of 26.67 |
| grade 7 seed 4 | 201 | 0 | 2.75 of 8.00 | 1.75 of 6.67 | 12.46 of 26.67 | 4.27 of 26.67 |

Every bounded crossing is within its bound on all eight runs, the worst at
52 % (a held switch BSN of the subband table, grade 7 seed 3). The other
126 groups have no routed path to bound: 112 block RAMs whose write and
read ports meet inside the EBR, and the pins, PLL lock and DELAYF flags.
The netlist check on the b29f126 netlist passes with the same list of
misses (428 groups, 33 of them failing), and the failing groups are not
bounded.

As a cross-check, the largest figure of each clock pair was compared with
nextpnr's own unchecked "Max delay" line of the same run. Of 44 pairs, 14 to
17 agree to 10 ps, and most others are lower, because nextpnr's figure also
covers the resets and the failing paths. Four or five pairs come out higher
than nextpnr's: `dig_clk[p]` and `link_io_clk` into `link_clk` by 0.6 to 2.1 ns,
where we start the LUT RAM paths at the RAM output while nextpnr times
them from the read address in `link_clk`, `bus_clk` into `link_clk` by 1.1
to 1.8 ns on a held switch BSN through a 64-bit compare, and `bus_clk` into
`eth_tx_clk` by up to 0.1 ns on two grade-7 runs. We did not find why
nextpnr's pair figure is lower for these two pairs; ours is the larger one
and is the one used.

A planted copy of the grade-8 seed-1 SDF with 20 ns of routing on the input
of the `link_clk` to `bf_clk` strobe synchronizer fails as it should:

```
planted: 201 crossings, 200 within their bound, 1 over, 0 not measured
  over: sync link_clk -> bf_clk 20.395 ns against 8.333 ns (reorder.read_strobe_sync.toggle_sync.in -> reorder.read_strobe_sync.toggle_sync.meta)
crossing delays: FAIL, 1 over their bound, 0 groups not measured
```

## Where it runs

The netlist check and its planted cases run in CI (`clock-crossings`, stage 2
after the node synthesis). The routed delays need routed runs of both grades
and go to the full group (`crossing-routed-delays`, `make -C tests/crossings
routed planted-routed`), so `make full` now runs its checks after both grades
are routed.

## What the check does not show

- A bus of synchronizers counts as a Gray pointer when its source register is
  named as one. The Gray coding itself is not proven from the netlist, and a
  bus that is neither Gray nor held stable (a binary count, say) passes as
  independent single bits.
- Held data passes when the capture enable (or, without one, the data input)
  has a synchronizer of the same source domain at most one register back. The
  check does not prove that the source holds the data while the destination
  takes it.
- LUT RAM and EBR reads pass with a synchronizer of the write domain at most
  two registers behind the read address or enable, which shows the read is
  paced by a pointer or handshake, not that it never overtakes the write.
- The comparison with the specification is by clock pair and structure, not
  by instance, so a second crossing of an already listed kind between the
  same two domains passes unseen by it (the structure check still applies).
- Register names come from the nets that Yosys keeps, and some flops carry
  generated names (`..._TRELLIS_FF_Q_DI_...`) that change with any synthesis
  change. The listed misses therefore match by name patterns.
- The routed delays were taken at b29f126, whose routed runs exist, not at
  68467dc. Clock insertion delays are left out, because the clocks have no
  phase relation. nextpnr's ECP5 model has no arc from the LUT RAM write
  clock to its output, so a LUT RAM figure starts at the RAM output.
- Controls and resets are bounded since the section on them above. A control
  pin driven by one flop into several cells counts every one of them, and a
  reset figure starts at the clock pin of its source flop, where a reset
  synchronizer asserts from its own reset instead. The reset trees inside
  each domain are not part of the figure, and nextpnr does not time resets.
