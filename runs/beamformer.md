# Beamformer out-of-context runs

The beamformer was synthesized by itself and placed and routed out of context
on the LFE5U-85F in the CABGA381 package. It was run on speed grade 8 and, for
the record, on grade 7. The unit runs on `bf_clk` at 120 MHz and on `bus_clk`
at 50 MHz. Out of context we ask for about a third more (160 MHz and 67 MHz),
so that some margin is still left once the whole device is placed around the
unit.

## Commands

All runs use the committed scripts in `syn/beamformer` with yosys 0.69 and
nextpnr-ecp5 0.11.1. Each run used one thread, with no more than two runs side
by side on a shared machine.

```
cd syn/beamformer
make synth
make pnr SPEED=8 SEED=1
make pnr SPEED=8 SEED=2
make pnr SPEED=7 SEED=1
make pnr SPEED=7 SEED=2
```

`make pnr` runs the following command.

```
nextpnr-ecp5 --85k --package CABGA381 --speed $SPEED --out-of-context \
  --json ../../build/beamformer/beamformer.json --pre-pack clocks.py \
  --seed $SEED --threads 1 \
  --report ../../build/beamformer/speed$SPEED_seed$SEED/report.json \
  --log ../../build/beamformer/speed$SPEED_seed$SEED/nextpnr.log
```

It does not use `--timing-allow-fail`, so a missed clock fails the make target.

## Results

All four runs use one netlist, so they all need the same resources.

| Resource | Used | Budget |
|---|---|---|
| LUT4 (4,006 logic, 2,712 in carry chains) | 6,718 | 11,500 |
| Flip-flops | 5,960 | |
| EBR (PDPW16KD, placed as DP16KD) | 55 | 56 |
| MULT18X18D | 96 | 96 |

| Grade | Seed | `bf_clk` fmax | `bus_clk` fmax | Run time |
|---|---|---|---|---|
| 8 | 1 | 194.44 MHz | 178.89 MHz | 296 s |
| 8 | 2 | 176.24 MHz | 170.44 MHz | 273 s |
| 7 | 1 | 167.36 MHz | 149.81 MHz | 219 s |
| 7 | 2 | 177.05 MHz | 151.63 MHz | 226 s |

The targets are 160 MHz and 67 MHz, and all four runs meet both of them.
These lines are from the grade-8 and grade-7 logs of seed 1:

```
Info:     Total LUT4s:      6718/83640     8%
Info:         logic LUTs:   4006/83640     4%
Info:         carry LUTs:   2712/83640     3%
Info:      Total DFFs:      5960/83640     7%
Info: Max frequency for clock  'bf_clk': 194.44 MHz (PASS at 160.00 MHz)
Info: Max delay posedge bf_clk  -> posedge bus_clk: 1.19 ns
Info: Max frequency for clock  'bf_clk': 167.36 MHz (PASS at 160.00 MHz)
Info: Max delay posedge bf_clk  -> posedge bus_clk: 1.39 ns
```

On grade 8, the worst `bf_clk` path runs from a multiplier output into the
first adder of its lane (5.1 to 5.7 ns). On grade 7, it runs from the word
acceptance logic to the clock enables of the 384 sample registers (5.7 to
6.0 ns), and more than four fifths of that delay is routing. That fan-out is
the next thing to split if the full device needs more room.

The netlist was written again after the last comment edit. Apart from source
locations, it matched the one that these runs used.

## What failed on the way

| Step | Change before the run | Grade | `bf_clk` (seed 1, seed 2) |
|---|---|---|---|
| 1 | first complete unit | 8 | routing failed after 9 min |
| 2 | unused multiplier inputs left open | 8 | 158.81 MHz, fails |
| 3 | requantizer bias decoded into registers | 8 | 165.23 MHz |
| 4 | bias decoded by compares, no carry chain | 8 | 199.20, 202.18 MHz |
| 5 | reset masking of the bus port moved to one signal | 8 | 181.36, 188.22 MHz |
| 5 | the same netlist | 7 | stopped from outside, 141.62 MHz, fails |
| 6 | saturation flags registered, latency 20 to 21 | 8 | 194.44, 176.24 MHz |
| 6 | the same netlist | 7 | 167.36, 177.05 MHz |

The first run could not route `$PACKER_GND_NET` (`Failed to find a route for
arc 883 of net $PACKER_GND_NET`). The multiplier wrapper had tied every
unused input of the MULT18X18D to zero, including the shift-chain inputs SRIA
and SRIB, and that constant could not be routed. The wrapper now leaves every
unused input open, as the yosys mapping of its own multipliers does.

The second run missed by 1.2 MHz. Its worst path ran from the block shift
through a subtractor and a shifter (the requantizer bias, `2^(s-1)` and
`2^(s-1) - 1`) into the bias register. The shift changes only between blocks,
so the requantizer now decodes both constants into registers one cycle ahead,
and the block shift is loaded one cycle earlier to match. In the third run the
decode itself was the critical path, so the constants are now built from
per-bit compares of the shift.

On grade 7, the worst path of step 5 ran through the saturation test (a
23-bit reduction into the reset input of the output register, 7.06 ns). The
test now has its own register stage, which adds one cycle of latency. Seed 1
of that step was stopped during routing by a signal from outside our runs and
was not repeated on that netlist.

Yosys merged the per-pair copies of the EBR read addresses and column selects,
and the per-lane copies of the sample load strobe, back into single registers.
The synthesis script now marks those registers keep after `proc` and asserts
that it found all 56 of them, so a renamed signal stops the run instead of
losing the copies unseen.

## Tests

```
cd tests/beamformer
make test          # python3 run_tests.py (Verilator 5.046)
make test-icarus   # python3 run_tests.py --simulator icarus --quick (Icarus 13)
make planted       # python3 planted_bugs.py
```

| Test | Blocks | Result | Run time |
|---|---|---|---|
| Verilator, all 1,280 rows written | 120 | 65,459 passed, 0 failed | 32 s with the build |
| Icarus, four-state, about one row in sixteen written | 28 | 6,057 passed, 0 failed | 318 s |
| Planted bugs, full Verilator run each | | 5 passed, 0 failed | 152 s |

The testbench counts the cases that it exercised, and it fails if any count
is zero. This is the count from the Verilator run:

```
seen: 1578 halves up, 1601 halves down, 1638 halves with an even quotient, 19033 and 19316 saturated up and down,
      13 full-scale sums, 27 blocks with missing sources
```

Each planted bug is a one-line change in a copy of the RTL, and the full
Verilator run must fail on each: rounding half to even (47 failed checks),
the shared-EBR column select off by one row (26), missing sources not masked
(14), a switch at any block rather than at a sync block (4), and a row write
accepted while a switch is armed (7).

The first four-state run reported 33,638 cycles with unknown control
outputs. None were real, because `$isunknown` of a concatenation returns 1 for
known values in Icarus 13. The check now uses a reduction XOR. It was seen to
fail once, by hand, on a copy of the RTL whose `bf_cfg_status` register had
lost its reset.

## Not checked

- Nothing here ran on hardware. Two details come from the primitive
  documentation and from the way nextpnr lowers the primitives: PDPW16KD in
  36-bit mode returns the two halves of a word swapped, and the A register of
  the multiplier has its own clock enable. Our simulation models read them the
  same way, so a misreading would pass every test here.
- Out of context, nextpnr sees no input or output delays. Paths from the
  reorder read side and into the packetizer are covered only once the unit is
  placed in the full device.
- The `switch_bsn` crossing from `bf_clk` to `bus_clk` is sampled at least two
  `bus_clk` cycles after its last change. Its routed delay (at most 1.39 ns
  here) must stay below one `bus_clk` period in the full device. No script
  checks that yet.
- Only seeds 1 and 2 were run on each grade.
- The Icarus run writes only about one row in sixteen. The Verilator run
  writes every row.

## Power-up from random initial values (7ba9332)

The weight switch logic used to sample `start_seen`, `reset_seen`,
`start_sync` and the request synchronizer at the first `bf_clk` edge, and
none of them had a reset or an initial value. `make -C tests/beamformer
random-init` builds the unit testbench with `--x-initial unique` and runs
the power-up case on seeds 1 to 256: before any other access,
`weight_control` and the switch BSN must read 0, `bf_status` must show no
switch requested and bank 0, and one row must be written and read back.

| RTL | Seeds passed | Failures |
|---|---|---|
| 388e9f6 | 173 of 256 | 16 seeds switched banks before any write (`weight_control` 0x5, `bf_status` 0x3, row write status 4); 72 refused the first staging write, because a random `read_flight` and `read_seen` left a row read pending |
| 7ba9332 | 256 of 256 | none |

The case covers the first reset after configuration only.
