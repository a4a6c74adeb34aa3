# yankton-ct station beamformer node

FPGA image for one node of a four-node station beamformer on the LFE5U-85F
(speed grade 8, CABGA381). The node takes 12 digitizer inputs on two LVDS
ports, keeps its quarter of the subbands, trades the rest with three peers
over mesh links, aligns all four sources in reorder buffers, forms 10 beams
per polarization for 32 subbands, and sends the beamlets as UDP packets on
three RGMII ports. All RTL is SystemVerilog in `rtl/`.

The design is described in `doc/specification.rst`, what is seen at the
ports and registers in `doc/interface.rst`, the review findings with their
tests in `doc/design_review.rst`, the Murphi models in `doc/models.rst`, and
the planted-fault check in `doc/verification.rst`. The board designer's
view (pins, banks, clocks, power-up and PHY settings) is in `doc/board.rst`,
and the host's bring-up sequence in `doc/bringup.rst`, which `host/` carries
out as a register client over UDP (Python standard library only,
`host/yankton_cli.py`). The I/O timing budgets are in `doc/io_timing.rst`
and the release notes in `doc/release_notes.rst`. Each unit's run record is
in `runs/`, and the release runs in `runs/release.md`.

## Build and test

The test command is

    make ci

It runs every check that `scripts/run_checks.py` lists for CI and ends on a
line `N passed, N failed`. `.ci/run` in a fresh clone with an empty home
passed 38 of 38 at commit 1f56af9 in about 20 minutes and at 3c327a0 in
about 24 minutes, each with a station rate run beside it, 37 of 37 at 66a2bc6 (and at 490d3d6) in about 29 minutes,
with release place-and-route runs and long test groups beside it, 33 of 33 at 67053e6 in 744 s, and 32 of 32 before the
parser proof was added (d3d3670, f3b3f23). The set now has 42 checks; `.ci/run` passed at 3c8870e
in 2,489 s, and in a fresh clone at 757c485 it passed 42 of 42 in about
45 minutes beside one layout run; in fresh clones it passed 42 of 42 at
e9e993d in 1,960 s beside twelve layout runs, at 9c9338d in 2,379 s
beside the planted reset run and the node long group, and at 53f7b29 in
2,935 s with no other run on the machine. At
a84879e, on a machine shared with layout runs and the long test groups, it
passed 39 of 42: `planted-faults`, `top-testbench` and `top-random-init`
ran past their time limits, with the node testbench's host process then
built without optimization, which slowed its scenarios and has been undone. Every
check of a stage starts at once, the top-level jobs share one simulator
build under a lock, and only the netlist RAM, crossing and unit resource
checks wait for a second stage; the station scenario and the top-level scenarios set the
length. A check named in `tests/known_misses.txt` is a
listed miss: it still runs, and it is reported as a known miss only when
it fails with exactly the failure lines its entry names. Any other failure
line, a time-out or a crash fails the run, and so does a listed check that
passes. `.ci/run` installs the packages it
needs and runs `make ci`. The tools come from the machine image: Yosys 0.69
with `read_slang`, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus
Verilog 13 and SymbiYosys with Yices for the proof of the mesh parser's
position flops. The Murphi models need `rumur` (Debian package), which
`make model` expects on the path.

| Target | What it does |
|---|---|
| `make ci` | lint, reference-model and unit tests (the mesh links among them), the top-level testbench (with domain resets and the pin cases), the short station scenarios (`station_errors` and the lone test source node), planted faults, nextpnr's hold analysis on a planted clock skew, whole-node synthesis, packing, the RAM write driver check, the clock-crossing check, the synthesis by unit and its unit resource table, the quoted hashes of the documents, and the planted cases of the ABC crash, release pin, I/O setting, unit growth and hash checks |
| `make test-host` | unit tests of the host register client (in CI, with its bring-up replayed at the node's pins by `make -C tests/top host-client`) |
| `make model` | Murphi models of the link protocol and the reorder slot pipeline |
| `make synth` | whole-node synthesis (redone only when a source changes in content) |
| `make unit-resources` | LUTs (LUT4 one, CCU2C two, distributed RAM six), flip-flops, EBRs and multipliers per unit of the requirements' table, counted by instance on a second synthesis that keeps every instance of `node_top` (`make units`, `build/units/units.json`), with the difference in total from the flattened release netlist; with `BASELINE=` another commit or netlist of `make units`, the growth of each unit, failing above 10 % |
| `make unit-growth` | the unit figures of 231bedb, 67053e6 and 64bf5c8 from scratch worktrees under `build/`, with their flattened netlists, written to `runs/unit_growth.json` |
| `make unit-features` | the cost per unit of each release 1.2 feature branch (`FEATURES`, default `trim tsrc replies`) and of all of them, each merged into the release commit in a scratch worktree, against release 1.0 |
| `make coverage` | line coverage of `rtl/` by the CI sets of every testbench, per file and unit (full group) |
| `make netlist-sim` | the synthesized node written as Verilog and the node testbench's `top_ci` run on it (full group) |
| `make pnr` | whole-node place and route on seeds 1 to 4 side by side, with a summary table (`SPEED=7` for grade 7), two to four hours with the links (`runs/node.md`) |
| `make release` | the release from a clean checkout: synthesis, grades 8 and 7 on seeds 1 to 4 (`RELEASE_SEEDS`, fixed before the runs; the committed seed `RELEASE_SEED_8`, `RELEASE_SEED_7` is one of them) side by side without `--timing-allow-fail`, a run still routing after `RELEASE_ROUTE_LIMIT` (12,600 s) stopped by `scripts/route_limit.py` and reported as not met, a run that neither finished nor reached the limit run again, the pin, clock-line, RAM driver and routed crossing checks on the committed seed and a record per grade in `BUILD/release`; it fails unless each grade reports four seeds, the committed seed meets every clock and check and one other seed meets every clock (`GRADES`, `RELEASE_SEEDS=committed` to restrict); at 6648d8f the finished runs took 6,606 to 12,751 s each, twelve side by side (`runs/release.md`) |
| `make release-pins` | compares the grade-8 and grade-7 routed runs of the first seed (constraints, pin sites and I/O attributes, PLL and clock cell settings, clock constraints) and fails on any difference (full group) |
| `make full` | every full-size result: models, whole-node place and route on grades 8 and 7, and then the checks of the `full` group (planted faults per unit, out-of-context runs, the long top-level, two-link and station runs, the four-state beamformer run, the routed delay of every clock crossing) |

`build/` holds every output and is not committed.

## Status

Release 1.0 (grade 8) and release 1.1 (grade 7) are built from commit
67053e6 by `make release`. Both committed seeds meet every clock without
`--timing-allow-fail`, and a rebuild in a second clean clone gave the same
bitstreams (grade 8 SHA-256 `8b9c1b32...39551d8a`, grade 7 `2f449790...82a3a243`). The
release notes are in `doc/release_notes.rst` and the run record in
`runs/release.md`.

Release 1.2 is built from commit 0dc60d3 (receive delay trim R36 and R37,
reply store R38, station test source R39, the closure and counter fixes
R40 to R42, and scatter's registered table read); later commits change only
tests, flows, documents and the committed grade-7 seed. `make release` on
0dc60d3 in a fresh clone, with the committed seeds again in a second
clone, synthesized one netlist (`cdd0b42c...a38795a0`) in both, and both
records pass without `--timing-allow-fail`. Grade 8: the committed seed 1
meets every clock (`bf_clk` 135.70, `link_clk` 87.84, `bus_clk` 66.12 MHz)
with every check, both clones gave the bitstream `75d16385...0c1f601a`,
and seeds 2, 3 and 4 meet every clock too. Grade 7: seed 3 meets every clock
(`link_clk` 76.66, `bf_clk` 132.61, `bus_clk` 56.69 MHz) with every check
and is now the committed seed (bitstream `490f9bea...2d0d98d6`), and seed 2
meets every clock; seed 1 misses `bus_clk` (49.94 MHz) and seed 4
`link_clk` (74.69) and `eth_rx_clk[1]` (119.23 MHz). The committed
grade-7 seed was moved from 1 to 3 while the runs were going; one
`make release RELEASE_SEEDS=committed` in a fresh clone of 3311f22, which
names seed 3, then rebuilt the same netlist and both bitstreams, and both
of its records pass (`runs/release.md`, sections Repeat of both committed
seeds at 3311f22 and Release runs at 0dc60d3).

Release 1.3 is built from commit 58bcf32 by `make release`: the RTL of
6648d8f, which gives every flop without an asynchronous reset its
configuration value (R49), counts one deskew error for one late digitizer
lane (R50) and ends a lane's late mark one frame length after a skew
time-out (R52), with the committed seeds grade 8 seed 4 and grade 7 seed 2.
One netlist (`12318f88...395b920c`) serves both grades. Each grade reports
seeds 1 to 4 under a routing time limit of 12,600 s, and both records pass
without `--timing-allow-fail`. Grade 8 seed 4 meets every clock
(`link_clk` 90.09, `bf_clk` 148.65, `bus_clk` 63.11 MHz) with every check,
bitstream `19078a1f...cce1cbae`; seeds 1 and 2 meet every clock too, and
seed 3 was stopped at the limit. Grade 7 seed 2 meets every clock
(`link_clk` 77.42, `bf_clk` 136.86, `bus_clk` 54.79 MHz) with every check,
bitstream `f0b7ff04...c3038f80`; seeds 1 and 4 meet every clock, and seed 3
misses `bus_clk` (43.13 MHz). Grade 8 seeds 1 and 3 were run at 58bcf32;
the other six were made by the release runs of 6648d8f, with the same
netlist and flow files, and kept by content (`runs/release.md`, sections Seeds 1 to 4 under
the routing time limit at 58bcf32 and Release runs at 6648d8f and
04ea4b3). At 58bcf32 the netlist smoke test, the four-state run, line
coverage and the node long group pass (known issue 42). The bitstreams
have been built once; no second clone has repeated them (known issue 1).

Figures name the commit and run that made them.

| Item | State | Figure | Commit |
|---|---|---|---|
| Release 1.2 RTL | merged: receive delay trim, reply store, test source, closure fixes, withdrawal and skip counters, scatter's table read registered, the confirmed receive delay setting loaded through one enable; specification, interface, board and I/O timing documents describe them; review rows R36 to R48 | whole-node synthesis 37,196 LUT4, 5,236 CCU2C, 280 distributed RAM, 42,452 flip-flops, 138 EBRs, 96 multipliers, 49,348 LUTs by the unit table's rule against the 48,500 of the requirements (48,013 at 67053e6) | 0dc60d3 |
| Release 1.2 place and route (`make release`, no `--timing-allow-fail`) | both records pass; grade 8 committed seed 1 gave the same bitstream in three clones, grade 7 committed seed 3 (moved from 1 during the runs) in two, the repeat of both by one `make release RELEASE_SEEDS=committed` at 3311f22 with both records passing; all eight seeds reported: grade 8 1 to 4 met; grade 7 2 and 3 met, 1 and 4 missed | grade 8 `link_clk` 87.84 / 87.61 / 88.75 / 89.13, `bf_clk` 135.70 / 157.78 / 147.58 / 147.49 MHz; grade 7 `link_clk` 76.89 / 78.80 / 76.66 / 74.69 (miss), `bf_clk` 128.11 / 122.94 / 132.61 / 127.75 MHz, seed 1 `bus_clk` 49.94 (miss), seed 4 `eth_rx_clk[1]` 119.23 (miss); `bus_clk` otherwise 52.44 to 66.12 MHz; bitstreams `75d16385...0c1f601a` (grade 8) and `490f9bea...2d0d98d6` (grade 7) | 0dc60d3, 3311f22 (repeat) |
| Configuration values, deskew count and late marks (release 1.3) | every flop without an asynchronous reset has its configuration value in the RTL (its synchronous reset value, else its idle value), the reset synchronizers excepted; one late digitizer lane counts one deskew error; a lane's late mark ends one frame length after a skew time-out; CI checks `flop-initial-values` (its planted strobe and tied-off synchronizer caught), `top-random-init`, `beamformer-random-init`, the digitizer late-lane cases and the missing-K27.7 cases, each failing on the RTL before its change | flattened node 0 of 28,279 flop bits without reset or initial value (25,358 before); node scenario from random initial values: seeds 1 to 8 failed at 388e9f6, seeds 1 to 4 pass; beamformer power-up 83 of 256 seeds failed at 388e9f6, 256 pass; lane 11, 13, 16 and 20 characters late counted 2 deskew errors, now 1; a leading lane without K27.7 in one frame lost every later frame (77 deskew errors), now one frame and 1; synthesis 37,109 LUT4, 5,246 CCU2C, 280 distributed RAM, 42,331 flip-flops, 138 EBRs, 96 multipliers | 01ec055, 4700766, 7ba9332, 6648d8f |
| Release 1.3 place and route (`make release`, no `--timing-allow-fail`) | both records pass, seeds 1 to 4 a grade under a routing time limit of 12,600 s; committed grade 8 seed 4 and grade 7 seed 2 with their pin, clock-line, RAM driver and routed crossing checks; grade 8 seeds 1, 2, 4 met, 3 stopped at the limit; grade 7 seeds 1, 2, 4 met, 3 missed (`runs/release.md`) | grade 8 `link_clk` 85.22 / 87.18 / 90.09, `bf_clk` 160.03 / 145.62 / 148.65, `bus_clk` 71.85 / 59.74 / 63.11 MHz (seeds 1 / 2 / 4); grade 7 `link_clk` 76.75 / 77.42 / 78.30 / 75.97, `bf_clk` 133.98 / 136.86 / 133.94 / 135.04, `bus_clk` 57.34 / 54.79 / 43.13 (miss) / 54.34 MHz (seeds 1 / 2 / 3 / 4); bitstreams `19078a1f...cce1cbae` (grade 8) and `f0b7ff04...c3038f80` (grade 7) | 58bcf32 (grade 8 seeds 1 and 3, records), 6648d8f and 04ea4b3 (other runs) |
| RGMII receive delay trim (R36, R37) | built; control testbench, node testbench cases `top_trim_short` (CI) and `top_trim` (long, one listed miss), each failing with the trim held off; budget for both PHY modes | image default tap 36, pairing 0, for PHY 0 with its receive delay on; on the 1.0/1.1 routed delays setup / hold 0.25 / 0.25 ns grade 8 and 0.16 / 0.20 ns grade 7 at the assumed 1.0 to 1.5 ns network delay; some setting keeps both margins from 0 to 3 ns in either mode; DELAYF insertion delay 0.40 ns assumed | fcccd52, 3d9534f, 61fb8e0 |
| Repeated register requests (R38) | built; Murphi model `replies` (two scopes, three planted faults), control testbench store cases, `top_repeated` (CI) fails with the store held off; host client resends with the same sequence number and reports stored replies | model 423,307 and 4,386,882 states; store 2 EBRs, +875 LUTs and +885 flip-flops in control out of context | 8b44fb7, 6c37814, 88f0ae0 |
| Station test source (R39) | built; digitizer testbench 40 of 40 with 14 planted faults caught; station `station_test_source`, `station_test_source_switch` (long) and `station_test_source_lone` (CI); node `top_test_source` (CI), which fails with the source held off | +376 LUTs and +439 flip-flops per digitizer port out of context; `saturations` 11,860 as the model in `top_test_source` | 6ad8cd4, 14c43d1, 61fb8e0 |
| Closure fixes of releases 1.0 and 1.1 (R40, R41) | `bf` bridge `finish` from a flop, reorder counter enables and node number, timing region stages, link alignment compare, scatter's table read registered; each checked by an assertion or planted fault (scatter planted faults 46 caught, 1 equivalent, with `table_register_bypassed`); whole-node release runs at 0dc60d3 | control grade 7 `bf_clk` 210.9 to 253.7 MHz, reorder grade 7 `link_clk` 110.7 to 122.6 MHz out of context; on the release runs no worst path is in the bridge or scatter's frame buffer read, `bf_clk` 127.75 to 157.78 MHz | 3f6315a, a28a1ea, b2718de, 0dc60d3 |
| Counters and flow findings (R42 to R46) | copy grant withdrawals and exact skips counted; unit figures counted by instance; drive and slew set on every output; quoted hashes checked; the seven unreached reset checks reached by a directed bench | control +12.6 % LUTs from 231bedb to 67053e6 by instance, over the tenth (known issue 30) | eca8df6, 4e75766, 77219d1, 45f2d4b, 28daf89 |
| Rates at full length (R48) | unit runs at 156,250 blocks per sync pass; the station run at line rate over 1,024 blocks after alignment (`station-rates`, full group) passes at 58bcf32 (RTL of 6648d8f, release 1.3) with every beamlet, every rate and every counter clean (digitizer, link, reorder, beamformer `missing_blocks`, `packets_dropped`) and every request in its window, 13,579 s; at 775a3ba it had failed only the request window check of the reorder counter request, whose blocks were then moved | digitizer 3.840, each of twelve mesh directions 0.960, beamlets 0.533 a port and 1.600 Gb/s in all, 1,024 frames a stream, no void, gap or dropped packet (`runs/rates.md`) | 58bcf32, 0dc60d3, a50ac8c, 775a3ba (RTL of 0dc60d3), bb345fe, a13ca67 |
| Long groups at the release 1.2 RTL | node long group 23 of 23 (with `top_trim` and its corrected revert count); the four-state run of that time passed (elaborated RTL with every flop from its reset value), while the run from an unknown start fails on this RTL (known issue 36); at 5094660 two-link long 76 of 76 and `top_ci` on the synthesized netlist passed; station long group 38 of 38 at c3e2af3 (its late node's own source now in a window derived from the digitizer lock time; it failed 37 of 38 at a50ac8c); Murphi models and their planted faults pass, Ethernet planted faults pass; the planted reset run (`make -C tests/top plant-resets`) caught 30 of 32 at d66fb83, both misses traced to the test (a plant text and the parity of a bridge's accesses), and 32 of 32 at 12978f9 (83 minutes, four side by side); line coverage passes at dcc9884, 94.6 % of 5,508 lines by all testbenches, node testbench alone 83.3 % (listed miss) | | 795a3b6, a50ac8c, c3e2af3, d66fb83, 12978f9, dcc9884 (RTL of 0dc60d3), 5094660 |
| Lone `TX_CTL` half after a relock (R47) | traced to the station capture, fixed there; both reference-loss scenarios pass with the pin checks on | | 754efab |
| Specification, interface, review table R1 to R35 | written for the design as built, review states current; floorplan section; training time and copy grant limit derived from the RTL; scatter's scheduler rests | | 06f6070, 8f87d80, 2421dcd, 67053e6 |
| Murphi models (`make model`) | pass, every planted fault caught | `link` 23.5 M states, `link-states` (message loss, one-way cuts) 27.5 M states, about 2 min each; `reorder` 23,694 states | 14c6ee8 |
| Reference model | 147 tests pass, in CI | four-node rules for the station testbench, windows for frames cut by a domain reset and for a late node's digitizer lock | c3e2af3 |
| Pin and bank plan, I/O clocking (R13, R14) | met in place and route, in CI | with ECLKSYNCB STOP and CLKDIVF RST driven by the gearing start-up | 9487e99 |
| Gearing start-up (R25) and primitive models (R26) | pass, in CI | with the sequence skipped 3 of 8 starts corrupt a lane, with it 0 of 8 | 9487e99 |
| Digitizer port, out of context | met on both grades, LUT share missed | `dig_clk` / `link_clk` 270.78 / 121.05 MHz grade 8 and 220.85 / 100.70 MHz grade 7 (targets 200 / 100), seed 1; 3,305 LUTs against 1,400 | 6648d8f |
| Reorder buffers, out of context | met on both grades | grade 8 bf_clk 245 MHz, link_clk 117 MHz; grade 7 231 and 104 MHz | c81ec85 |
| Scatter and table, out of context | met on both grades, seed 1 | link_clk 114.9 MHz grade 8, 104.7 MHz grade 7 (target 100), the scheduler no longer the worst path; 2,489 LUTs, 1,793 flip-flops, 16 EBRs | 67053e6 |
| Mesh link, out of context | met on both grades, seed 1 only; LUT share missed | grade 8 link_io_clk 240.5 and link_clk 114.0 MHz, grade 7 219.0 and 101.5 MHz (targets 200 / 100); 5,814 LUTs against 3,800 (was 7,153), 2,854 flip-flops, 4 EBRs | 07ca6d0 |
| Beamformer, out of context | met on both grades (R7) | 176 to 194 MHz grade 8, 167 to 177 MHz grade 7, 6,718 LUTs, 55 EBRs, 96 multipliers | ed49dc9 |
| Ethernet ports, out of context | missed on seed 1 of both grades at the release 1.2 RTL; met on grade 8 seed 3 only at d6f424d | 0dc60d3 seed 1: grade 8 `eth_tx_clk` 155.35 MHz (target 166, ARP fetch across the die), every other clock met; grade 7 `eth_tx_clk` 148.63 (reply buffer EBR read without output register), `eth_rx_clk[0]` 157.55, `eth_rx_clk[1]` 150.40, `bf_clk` 163.83 (160) (`runs/ethernet.md`) | 0dc60d3 (run at a50ac8c), d6f424d |
| Control, out of context | met on grade 8 | bus 130, link 119, bf 175 MHz | 3c92e44 |
| Whole-node synthesis and packing | pass, in CI; the same netlist from two fresh clones and from the main tree (SHA-256 a85b9f9a...3088a166); the 48 lane copy flops counted after synthesis | 36,067 LUT4, 5,133 CCU2C, 40,478 flip-flops, 136 EBRs, 96 multipliers; 48,013 LUTs by the unit table's rule | 67053e6 |
| Clock crossings drawn from the netlist (R12) | 390 groups of 14,364 paths sorted into the specification's structures, the crossing table compared both ways, no group failing and no listed miss; checks in CI, each seen to fail on a planted input (eight cases) | sync 102, gray 42, held 38, ram 140, control 68, plus 73 reset groups; routed delays within their bounds on all eight runs, worst 43 % of a bound (`runs/crossings.md`), and on both committed release runs of 67053e6 (0 over a bound, 0 groups not measured) | 99bb31e, 67053e6 |
| RAM write drivers on the netlist (R18) | pass, in CI and in both release records | 0 paths from an asynchronously reset flop to a RAM write pin (416 RAM cells, 9,966 write pins) | 67053e6 |
| Whole-node place and route with the mesh links, grade 8 | release runs without `--timing-allow-fail`: every clock met on seeds 1 to 4, no hold violation listed | `link_clk` 88.98 to 96.16 MHz (target 75), `bf_clk` 127.70 to 164.07 (120), every other clock at least 19 % over its target; 3,762 to 7,028 s a run; `runs/release.md` | 67053e6 |
| Whole-node place and route with the mesh links, grade 7 | release runs without `--timing-allow-fail`: every clock met on seeds 1, 3 and 4, seed 2 misses `bf_clk`; no hold violation listed | `bf_clk` 112.01 (miss, seed 2, `bf` register bridge) and 124.12 to 135.89 MHz (target 120), `link_clk` 80.72 to 85.11 (75), every other clock at least 10 % over its target; 3,564 to 5,548 s a run; `runs/release.md` | 67053e6 |
| Release runs (`make release`, no `--timing-allow-fail`) | both records pass; the committed seed 1 of each grade meets every clock and passes the global-line, pin, bitstream, RAM driver and routed crossing checks; a second clean clone gave the same netlist and bitstreams; the two grades have the same pins and clock plan (`make release-pins` check on the release runs) | grade 8 seed 1: `bf_clk` 134.59, `link_clk` 94.60 MHz; grade 7 seed 1: `bf_clk` 133.30, `link_clk` 80.72 MHz; bitstreams `8b9c1b32...39551d8a` and `2f449790...82a3a243`; earlier attempts at 793007c, d3d3670 and 231bedb in `runs/release.md` | 67053e6 |
| Whole-node place and route without the mesh links | routed, every clock met | grade 8: four seeds met every clock at 103c9d3; after the Ethernet reset fix seed 3 `eth_tx_clk` 176.4 MHz (was 130.8); grade 7: seeds 2 to 4 met, seed 1 missed `eth_rx_clk[1]` (122.7 MHz) | 103c9d3, 30b2b76 |
| Board interface and host bring-up documents | written, pin table generated from `constraints/pins.csv` and compared in CI (the bad pin table seen to fail) | | 3ca2386 |
| Host register client | 30 unit tests pass; bring-up replayed at the pins passes, planted IPv4 checksum caught; both in CI | 58 requests, 107 testbench and 66 client checks, 2.56 ms simulated in 74 s; 4 or 5 packets a port over 12 blocks | e6a167f |
| I/O timing budgets (`doc/io_timing.rst`) | every budget positive on seven release 1.3 runs (grade 8 seeds 1, 2, 4 and 5, grade 7 seeds 1, 2 and 4; the same margins on six release 1.2 runs), RGMII receive judged with PHY 0's delay on at the image setting and with the delay off, through the receive trim's DELAYF; CI cases pass, planted receive and transmit skews caught | RGMII receive setup / hold 0.25 / 0.25 ns grade 8, 0.16 / 0.20 ns grade 7 at the image setting and the assumed network delay; transmit 0.47 / 0.37 and 0.50 / 0.40 ns; the same as on the release runs of 67053e6; `runs/io_budget.md` | 04ea4b3, 58bcf32 (grade 8 seed 1) and 0dc60d3 (release runs), ad0a4df |
| Top-level testbench, CI scenarios | pass, in CI | every beamlet frame byte for byte against the reference model; every domain reset alone in mid-traffic with reset checks bound into every crossing, the reorder slot handshake, the weight and table RAM ports and the table handshakes (32 checks; 25 planted faults caught by `make -C tests/top plant-resets` at 7c96f1d; the seven checks that no node test reaches are reached by a directed bench, `make -C tests/top reach`, and their seven plants caught at 28daf89), RGMII frames to drop, MDIO with a PHY model, digitizer lanes skewed 0.52 to 1.58 UI with clock jitter, `packet_enable` in the block-start cycle; CI at 570ae27 passed 32 of 32 | 05aff05, 7c96f1d, 570ae27, 28daf89 |
| Line coverage (`make coverage`, full group) | combined figure met at 58bcf32 (RTL of 6648d8f, release 1.3), at dcc9884 (RTL of 0dc60d3) and at 09d4cb3, node testbench alone missed (listed) | 95.1 % of 6,020 `rtl/` lines with every testbench's CI set, node testbench alone 84.7 % (mesh 65.6 %), 6,296 s on nine job slots; three planted inputs caught (`runs/coverage.md`) | 58bcf32, dcc9884, 09d4cb3 (RTL of 67053e6), bfbec10 |
| Testbench on the synthesized netlist | pass, full group, on the release 1.3 netlist `12318f88...395b920c` at 58bcf32, and before on the netlists of 4700766 and 67053e6 (RAM comparison clean, planted RAM case caught); seen to fail on a planted input | `top_ci` on the netlist, every beamlet and reply against the model, without the bound reset checks (`make netlist-sim`, 3,639 s at 58bcf32 beside layout and long runs) (`runs/netlist.md`) | 58bcf32, 4700766, 09d4cb3 (netlist of 67053e6), 20ab3bb, 4a88c10 |
| Four-state node run (`make -C tests/netlist test`, full group) | pass at 58bcf32 (RTL of 6648d8f) and at 8131f5f, from an unknown start on a generic netlist in Icarus, with a timing load, beamlets on all three ports, training messages on the three links and six register requests; fails on the RTL of 388e9f6; planted `mdio_oe` caught on exactly its pins | 40 pin bits (every RGMII transmit pin, MDC, MDIO and its enable, PHY resets, LEDs, mesh clocks and lanes) never X or Z from 1 us after the resets to 150 us after the PPS, 0 failures; 40 failures at 388e9f6 (mesh lanes from the first check, TX_CTL at each first beamlet frame, 3 of 6 replies lost); 1,314 s at 58bcf32 (release 1.3 RTL), 1,990 s at 8131f5f (`runs/netlist.md`) | 58bcf32, 8131f5f |
| Top-level testbench, long run (`make -C tests/top long`) | pass, 23 of 23 at 58bcf32 (RTL of 6648d8f, 6,449 s, three side by side) and at 3c8870e; 19 of 19, with all 32 bound reset checks, at 09d4cb3 (RTL of 67053e6) and before at f3b3f23 (RTL of d3d3670) | every CI scenario, the reset scenarios with the link and node resets, `top_full`, `top_reset_in_write` | 58bcf32, 3c8870e, 09d4cb3, f3b3f23 |
| Defects closed for the release (R29 to R32) | fixed, each with a test that fails on the RTL before the fix | `eth_rx[0]` reset clears itself (control testbench, `top_resets_quiet`); copy grant withdrawn after 512 `link_clk` cycles (scatter `grant_timeout`, two-link `takeover_copy_cut`); sync flag of every block from the loaded numbering (reorder testbench, station `station_reset_link`, `station_reference_loss`, `station_out_of_step` at b3f0bca); training timeout provoked in the two-link testbench, release to running 45.0 blocks against the stated 71 | 57c25a4, 122f9d5, bd3ec54, 019df71 |
| Flow checks | pass, in CI, each seen to fail on planted input | ABC crash or script error fails every synthesis flow (`scripts/check_abc.py`); pin and clock plan of the two grades compared (`make release-pins`); unit resource table counted by instance, with a growth limit of a tenth (`make unit-resources`, R43); release record cases and the quoted hashes of the documents (`tests/release`, `release-hashes`, R45) | 139f051, 205e7aa, 94839aa, e5e7bdd |
| Mesh front end, unit testbench | 12 of 12 pass, in CI | 8 planted faults caught | 05aff05, cdc984b (planted) |
| Mesh link layer, unit testbench | 217 checks pass, in CI; the parser's position flops proved against the decodes they replace by k-induction (`mesh-parse-proof`, in CI, its planted reload fails) | 20 of 21 planted faults caught at e795415 (the parser reload added); `meta_read_before_snapshot` looks equivalent since the snapshot change (listed miss) | 05aff05, e06bb31, e795415 (planted) |
| Mesh link, two links pin to pin (written from the specification) | 34 of 34 (CI, at fb508d2), 76 of 76 (long, at 4c18f52) pass; every rejoin also checked against the bound derived from the training time, and `planted_rejoin_bound` fails on it | every link model counterexample runs as a test; `reset_link_clk` waited only two cycles for the answer to its access in the first cycle after `link_rst`, too short since the link's register port got its stages both ways, and now waits up to the bridge limit of 16 cycles (it had failed at 231bedb with the same RTL answer) | 67053e6 (CI set), da5443f (long) |
| Station testbench, test source and rejoin bound | pass: `station_test_source` (four nodes on their test sources, no digitizer stimulus, 738 s), `station_test_source_switch` (switches in mid-traffic, 887 s) and `station_test_source_lone` (one node, peers absent, 381 s, in CI) on the test source RTL of 6ad8cd4, every beamlet against the model and the model's samples against the formula, planted model faults caught; `make -C tests/station ci` 5 of 5 in 7.4 min at fb508d2; rejoin windows derived from the training bounds, every station rejoin within its bound on the release captures and on five fault scenarios run again (14 of 14) | `station_test_source_switch` failed on 32ac71c, where a digitizer with frames across the strobes never let the switch happen (fixed at 8769d5d) | 14c43d1, fb508d2 |
| Station testbench, four nodes at the pins | pass: the long group (`make -C tests/station long`), 12 scenarios and 7 planted checks, 19 of 19 at 09d4cb3 (RTL of 67053e6) and at f3b3f23 (RTL of d3d3670); `station_errors` in CI | every beamlet of twelve ports byte for byte; `station_skew`: least slack of the 150 us late source 3.31 to 3.59 blocks (21 to 23 us) at its peers, D = 32; `link_io` and `link` of one node reset by its host, links rejoin at the next complete interval, timing back from a peer; reference and PPS of node 2 lost for 32 us in mid-traffic, no host write after it, timing back at the PPS of block 80, rejoin at sync 88, beamlets against the model | 37f49d7 (long), 4da587e and 96e8cb0 (reference loss), 2df651f (both reference-loss scenarios and their four planted checks again, 6 of 6, 2,202 s and 3,336 s), 05aff05 (CI), f3b3f23 and 09d4cb3 (long group, `station_skew` least slack 3.31 to 3.59 blocks) |
| Planted faults (CI table) | 11 active rows caught, 3 shown equivalent; the second draw (seed 2, with seeds 3 and 4 for the equivalent rows) took its rows from the mesh link and scatter RTL and the pin table; the mesh rows follow their lines through the size reduction | | 05aff05 |

## Known issues

Every miss, part not yet built and known weakness is listed here with its
reason. `tests/known_misses.txt` lists the checks that fail on the design
as it stands, each with the failure lines it is expected to print. Each
still runs, and the run fails if one of them passes or fails in any other
way.

1. Release 1.3 (58bcf32, RTL of 6648d8f): both records pass, but grade 8
   seed 3 was stopped at the routing time limit (known issue 41), grade 7
   seed 3 misses `bus_clk` (43.13 MHz), and the committed grade-7 seed keeps
   only 3.2 % over `link_clk`'s target (77.42 MHz) and 9.6 % over
   `bus_clk`'s. The worst `bus_clk` path of both committed seeds is still
   the reply store's lookup, mostly routing (12.39 ns of 15.85 on grade 8,
   14.64 of 18.25 on grade 7), and the worst `link_clk` path runs in a mesh
   link core; registering the lookup is the next closure step and has not
   been done. No run lists a hold violation (within nextpnr's model). The
   routed crossing check passes with 0.90 of a bound used on grade 7 (the
   link reset into link 0's receive FIFO). The bitstreams have been built
   once each: no second clean clone has repeated the committed seeds, as
   was done for releases 1.0 to 1.2. The station long group was last run
   at the release 1.2 RTL (known issue 42).
2. The mesh links are above their LUT share: 5,814 LUTs a link out of
   context against 3,800 (`runs/mesh.md`, commit 07ca6d0; 7,153 before the
   size reduction). The release netlist (67053e6) has 48,013 LUTs by the
   unit table's rule (LUT4 one, CCU2C two, distributed RAM six), 136 EBRs
   and 96 multipliers against the 48,500 LUTs of the requirements' table.
   Counted by instance (`runs/release.md`, section Unit figures by
   instance) the links (17,217 for three against 11,400) and the digitizer
   ports (5,586 against 2,800) are over their shares, the other units
   under theirs. The count by instance is 2,295 LUTs above the flattened
   netlist, because the kept boundaries stop optimization between units.
3. Out of context the merged link meets 200 and 100 MHz on both grades on
   seed 1 only (grade 7 219.0 and 101.5 MHz at 07ca6d0). Trees with only one
   half of the size reduction missed grade 7 on some seeds by a few percent,
   so other seeds of the merged link may miss too; they were not run.
4. The digitizer port uses 3,305 LUTs out of context against a share of
   1,400 (seed 1 at 6648d8f; 3,234 at release 1.2, 2,858 before the station test source, which adds 376, commit
   6ad8cd4); what is left follows from the frame format, the register map
   and the test source (`runs/digitizer.md`).
5. Out of context, on grade 7 seed 1 at 67053e6, the reorder buffers keep
   10.7 MHz above the 100 MHz `link_clk` target and scatter 4.7 MHz, far
   short of a third. Scatter's scheduler no longer limits it (it missed with
   90.1 to 96.5 MHz before its views were registered); the worst path is now
   the subband table's record into its held copy. Only seed 1 was run.
   The Ethernet
   ports meet every target on one seed of three (seed 1 misses `bf_clk`
   134.5 MHz against 160 and `eth_tx_clk` 152.1 against 166; grade 7 misses
   `bf_clk`, `eth_tx_clk` and `eth_rx_clk[0]`).
6. Planted faults: of the second draw, P006 (a mesh lane locking on its first
   comma) is caught only by a single-lane test inside the two-link
   testbench's CI set, which drives the lane aligner's own ports; no
   two-link scenario shows it. The copy-request check that catches P007 ties
   a request only to some message having been sent, not to each request.
7. A lone node needs one timing load after a reference loss or a `link_clk`
   reset, because the block count is lost with `link_clk`. With its links
   running, a peer's training message supplies it, and the station shows
   this with no host write for a `link` reset and for a reference loss of
   one node (`station_reference_loss`, `station_reference_loss_twice`).
   Every other host setting survives its domain's reset (R27). The station
   runs shorten the supervisor's lock wait to 64 `osc_clk` cycles, so the
   design's relock of about 0.85 ms is not simulated. After the relock the
   frame cut by the loss is finished with a bad FCS, as the MAC intends. The
   lone `TX_CTL` half that the station capture showed in its first byte time
   came from the capture, which paired a falling TXC edge with a rising half
   it had not seen (R47); the pin checks now stay on throughout. Not covered: a reference that returns with
   another phase or off frequency, a PPS that stays while the reference is
   lost, losses on two nodes at once, a loss with no peer that has timing,
   and a loss during a table or weight arm.
8. Subband table: with no `link_clk` a table arm gets status 2 after 64
   cycles rather than status 5 at once; the active-table read-back lags
   `link_clk` by about 10 `bus_clk` cycles, so a read just after the switch
   can still show the old table and `active_entry` reads in one request can
   span the switch; a peer copy committed with timing valid and a switch BSN
   already past may not set `done` (untested).
9. Mesh link details that the tests do not reach: the code-error rule
   counts in fixed windows of 1,024 characters, so 9 errors straddling a
   window boundary do not take the link down; deskew markers closer than 8
   character times are untested; a host table write during training is
   untested; credit sets can lie a whole frame apart, so losing them for
   about 1.2 blocks takes a running link down; `tx_skipped` (0x038) now
   counts scatter's own per-link skip pulse (R42), which the two-link and
   station testbenches do not read back.
   Retraining took 24.7 to 27.4 blocks from clean lanes to running in the
   two-link testbench (019df71), against the specification's bound of 29,
   and 45.0 blocks after lanes released in mid-training against 71. The
   bounds assume a peer that sends training messages. The station's rejoin
   windows and the rejoin checks of both testbenches are derived from them
   (`tests/station/README.rst`, Rejoin bound). Most measured rejoins fall
   on the same sync block as their bound, because a training of 25 to 27
   blocks and the bound of 29 usually end in one interval, so a rejoin one
   interval late fails, but a slower training inside the interval does not
   show.
10. The front end's tracking limit of 24 taps equals 600 ps only at the
    assumed 25 ps tap; the DELAYF model has an assumed insertion delay of
    0.40 ns at tap 0 (no device figure is on this machine) and no glitch
    when a tap moves under live data, and the testbenches have uniform
    jitter of 20 ps at most, no duty-cycle distortion and no intersymbol
    interference.
11. Station testbench limits: only `station_normal` runs with drifting
    reference phases and free skews (the others keep the nodes in phase and
    round mesh delays to an eighth of a unit interval for speed); the lanes
    of one digitizer port have no skew of their own; its probes use internal
    names; the rebooted node's own beamlets are not checked, no scenario
    reboots a node between a table arm and its switch, and none switches the
    table while a source is 150 us late (R17 rests on the reorder unit
    test).
12. Scatter and table: a copy grant that a link neither commits nor drops
    is withdrawn after 512 `link_clk` cycles (R30), so scatter's emissions
    pause for a little over one block and then go on; each link counts them
    in `copy_grants_withdrawn` (R42), and with a small deadline the blocks delayed by
    a withdrawn grant could go out as voids (untested); a training message
    built while a copy writes the
    table is unreliable; a digitizer port more than 8 blocks ahead of the other
    can lose a frame when its ring slot is taken.
13. Gearing start-up: for about 5 us after a `link_io` or `dig` reset ends
    the bus sees the domain as out of reset while the sequence still holds
    it (neither domain has registers); nextpnr times `gear_rst` but not
    ECLKSYNCB STOP or the CLKDIVF reset.
14. Primitive behaviour not confirmed from device data: what the gearing
    cells do when a word transfer lands on an SCLK edge (our model tears the
    word), which edge after reset release starts a word, the CLKDIVF's first
    output edge, whether ALIGNWD wraps after four pulses, whether ECLKSYNCB
    synchronizes STOP without a runt pulse, the PDPW16KD half-word order and
    the DCCA enable being glitch-free from `osc_clk`. Q0 earliest, ODDRX2F
    D0 first, the DELAYF direction and 25 ps taps agree with the vendor's
    simulation models but not with device data.
15. nextpnr does not time the edge-clock to divided-clock transfer inside the
    gearing cells or the bank 3 neighbour edge clock. Every external
    interface has an I/O timing budget (`doc/io_timing.rst`, release 1.2
    runs of 0dc60d3). Every PHY must have its transmit delay off, and PHY 0
    its receive delay on from its straps, because the image setting of
    port 0 (tap 36, pairing 0) is made for that mode and register access
    arrives only on port 0. With PHY 0's receive delay off the image
    setting has -1.25 ns of setup (grade 8), so the host could not reach the
    registers of a board strapped that way. PHYs 1 and 2 may run either
    receive delay mode, with the host setting their trim. The image setting
    rests on an assumed 1.0 to 1.5 ns primary clock network delay, which
    nextpnr gives as zero, and fails setup below 0.76 ns and hold above
    1.75 ns (grade 8).
    Simultaneous switching cannot be checked here, and the
    RGMII outputs' drive of 8 mA with fast slew rests on the vendor's
    default for LVCMOS25, as no device figures for them are on this
    machine. Hold is checked only by nextpnr's own
    analysis, which covers register paths within one clock at one delay
    corner per grade; `tests/hold` (CI) shows that it lists violations on a
    planted clock skew and stays silent on a clean case (`runs/hold.md`), so
    "none listed" on the node runs is a result within that model, but paths
    between two PLL outputs and the pins have no hold check. The node runs
    of 99bb31e and 6112434 in `runs/node.md` used `--timing-allow-fail`; the
    release runs of 67053e6 do not. nextpnr's own report gives clock-domain
    crossings only as unchecked "Max delay" figures, so the routed delay of
    each crossing is taken from its SDF by `scripts/crossing_delays.py`
    against a bound per structure (full group). This was run on the routed
    netlists of b29f126 and 99bb31e, it leaves out clock insertion delays, and the
    LUT RAM figures start at the RAM output, because nextpnr's model has no
    arc from the write clock. Controls of DELAYF, ECLKSYNCB, CLKDIVF, DCCA and
    the gearing cells (one period of the driving clock) and resets (one
    destination period into the reset synchronizer) are bounded as well and
    within their bounds on all eight runs of 99bb31e, but a reset reaches
    96 % of its bound (grade 7 seed 1), and the reset tree inside each domain
    is left out of the figure.
16. The RAM write driver check is structural and conservative, and the
    top-level reset-during-writes test cannot place the reset inside the
    write cycle itself (a `domain_reset` write completes only once the reset
    takes effect).
17. Every synthesis flow under `syn/` fails on an ABC crash
    (`scripts/check_abc.py`), but the small syntheses inside the testbenches
    (`tests/hold`, `tests/ram_drivers`, `tests/netlist`) do not check for one.
18. The pin checks compare the pin table with the device and the bank plan,
    not with the board: a pin moved within its bank or a halved clock
    frequency would pass them.
19. `bus_clk` can still run off frequency for up to about 13 us (32 `osc_clk`
    cycles) before the supervisor sees the lock loss and stops it (R19).
20. Release checks with limits. Line coverage (`make coverage` at dcc9884,
    RTL of 0dc60d3): every testbench's CI set together covers 94.6 % of the
    5,508 `rtl/` lines that Verilator counts (94.3 % of 5,072 at 09d4cb3),
    and the release check is judged on that figure; the node testbench
    alone covers 83.3 % (82.0 % at 09d4cb3, 81.4 % at bfbec10), below the 90 % that
    a literal reading of "the testbench" asks for (listed miss
    `line-coverage-node-testbench`). Its mesh inputs are held low, so the
    link receive side, training and table copies run only in the two-link
    and station testbenches. 223 missed lines are functions run at
    elaboration or case arms that only return, which Verilator cannot mark;
    they stay in the counts (counted at bfbec10; the missed lines of the
    later runs were not read again). Only line coverage is measured, and the long
    groups are left out. The netlist smoke test (`runs/netlist.md`) runs
    only `top_ci`, without the bound reset checks and without delays. The
    four-state run of the whole node keeps the digitizer lanes and mesh
    inputs low, so no capture or receive path carries data, resets no domain
    from the host, and starts the RAMs that the RTL instantiates from their
    `INITVAL` contents (zero), as the device does, and their output latches
    at zero. The
    36-bit `DP16KD` model follows Yosys's mapping rather than device data,
    and a non-zero initial value in `PDPW16KD` stops a simulation. The
    crossing check (R12, `runs/crossings.md`) finds no failing group since
    the node number has a synchronizer per domain; it recognizes Gray
    pointers by their register names, accepts held data and RAM reads when
    a synchronizer of the source domain sits one (held) or two (RAM)
    registers behind the enable or read address without proving that the
    data is held, and compares with the specification by clock pair and
    structure rather than by instance.
21. Domain resets at the pins: statuses 2 and 5 cannot be provoked at the
    pins of this build, because the only bridged domains (`link`, `bf`) run
    on PLL0 clocks like `bus_clk`, and the host's own reset writes never
    meet an access; status 2 is shown in the control testbench instead.
    The `domain_reset` bit of `eth_rx[0]` clears itself 16 `bus_clk` cycles
    after its write ends, so a host cannot lock itself out of port 0
    (`top_resets_quiet`). Commands after that write in the same request
    are lost without a reply (documented, not tested at the pins), the
    release after a cancelled write is not tested, and the 0.5 us for port 0
    to take frames again is an estimate around the 404 ns measured. The
    reorder slot handshake, the
    weight and table RAM ports and the table arm, state and copy handshakes
    have bound reset checks, and `top_full` passes with them. Seven of these
    checks (the first cycle after a `bus` reset, an arm in a `link` reset, a
    stale table state, a table copy in reset) are reached only by a directed
    bench of the three modules with ideal resets, not by a node test. The reorder buffer gives the blocks read
    before a timing load the flag of the loaded numbering also when a host
    load moves the BSN while timing stays valid, but no test makes such a
    load, and a weight switch armed before a load takes effect at the first
    of these early sync blocks, which carry every source missing.
22. Unit testbench gaps found while reducing the digitizer: its testbench
    passes even if `cfg_rdata` stops echoing write data, and counter
    saturation at 0xFFFF is not covered.
23. The link model checks two faults per trace (three exceeded five minutes),
    so the stale credit limit after many lost credit sets is no longer
    exercised there; it lets the silence timeout fire at any time and times
    out training only for a spoilt eye scan, so the 4-block and 64-block
    margins rest on arithmetic.
24. Every clock gets a primary line, and the two resets one of the lines
    that reach a logic tile's LSR directly, only because
    `syn/node/globals.py` reorders the DCCA cells for nextpnr's line
    allocation and `syn/node/reset_globals.py` inserts the reset buffers
    into the netlist nextpnr reads; another nextpnr version may allocate
    differently, and `syn/node/check_globals.py` then fails the run.
25. No bitstream has been on hardware.
26. Node testbench pin cases: the specification was silent on runts and
    frames over 2,047 bytes, and on which block a `packet_enable` write in
    the block-start cycle affects; the interface now states what the RTL
    does. A well-formed request in a frame of 1,519 to 2,047 bytes would be
    executed (untested). The same-cycle `packet_enable` case is shown only
    in RTL simulation, with a probe that a netlist run cannot use, and a
    pipeline change could move the block start away from the four PPS
    phases the test tries.
27. Station reset scenarios: after a `link_io` release a peer's lanes-ready
    bit (`link_status` bit 10) rises before any new eye scan; code errors
    during training are barely visible because no characters reach the core
    until the lanes are ready; the rejoin windows now follow from the
    specification's training bounds, which makes the `link` reset window
    run to the end of the run (bound 120 against a measured rejoin at 80),
    so there the derived check holds only a rejoin inside the run, and the
    start windows of every scenario cover blocks 0 to 31, where the
    comparer accepts either outcome and only the rejoin checks on the link
    log hold the join to its sync. The fault ends assumed for a reference
    loss and a reboot rest on this testbench's lock wait of 64 `osc_clk`
    cycles. Each domain is reset once, on one
    node, and no reset meets a table copy, a table arm or a weight arm.
28. Host client (`doc/bringup.rst`): the testbench's PHY model has no link
    state, so the PHY link step (registers 1 and 10) is checked only against
    made-up replies in the unit tests; the client has not run against a
    real network, only against a loopback stand-in; the simulated bring-up
    loads three of the 640 weight rows and idle digitizer lanes, so its
    beamlets are all zero; a resend is answered from the node's reply store
    only while the node holds that host's last request (4 hosts, forgotten
    at a `bus` or node reset), and is executed again after that; the RGMII
    delay settings are the PHY's own registers, which the client writes
    from `phy_vendor_writes` and `phy_delay_writes` without reading the
    delays back, and its guard of port 0's delay mode knows only the
    registers in `phy_delay_registers`; the receive delay scan has run only
    against a stand-in.
29. Board interface (`doc/board.rst`): every single-ended output sets its
    drive and slew rate (R44), but nextpnr builds the drive setting only on
    the LVCMOS33 LEDs (4 mA). On the LVCMOS25 outputs it warns and keeps
    the standard's default drive, which the pin table states as 8 mA, the
    vendor's default, not confirmed from device data here. No setting has
    been checked against a board trace or a PHY's input; series termination, the MDIO pull-up value,
    the PHY reset pull-downs, the reference's accuracy and the PPS pulse
    width are the board's choice or assumed; the digitizer clock is assumed
    locked to the station reference.
30. Unit growth (`runs/release.md`, section Unit figures by instance,
    figures in `runs/unit_growth.json`). Counted by instance, from the
    first grade-8 bitstream (231bedb) to the grade-7 closure (67053e6, the
    same RTL as the release commit 64bf5c8) the control unit grew by
    12.6 % in LUTs (2,914 to 3,282), above the tenth that the requirements
    allow an existing unit. The only RTL change inside that instance is the
    timing unit's cycle-window flags computed one cycle ahead (a7eb48a),
    which grade 7 needed for `link_clk`; synthesized alone the timing unit
    shrank by 83 LUTs, so the growth arises in context and is not traced. Every other unit stays within a tenth (scatter -5.7 %, mesh links
    +1.3 %, flip-flops at most +1.1 %). Units whose RTL did not change
    moved by up to 2 LUTs, which is not traced. The earlier comparisons
    against b29f126 (reorder buffers +42.8 % in LUTs, the beamformer's
    flip-flops +34.9 %, control +39.6 %) split the flattened netlist by
    cell name and were not repeated by instance. Between the grade-8 and
    grade-7 images nothing grows, as both use one netlist.
31. Release 1.2 against release 1.0, counted by instance (`make
    unit-resources` in CI at 490d3d6 against `runs/unit_growth.json`): the
    two digitizer ports grow from 5,586 to 6,344 LUTs (+13.6 %, the test
    source) and from 3,554 to 4,432 flip-flops, and control from 3,282 to
    4,208 LUTs (+28.2 %, the receive trim and the reply store) and from
    2,576 to 3,655 flip-flops. On the feature branches (`make
    unit-features`) control with both features is 431 LUTs above the sum
    of the two, which is not traced. Both units are above the tenth that
    the requirements allow an existing unit. The whole node has 49,401 LUTs by
    the unit table's rule (48,013 at 67053e6), above the 48,500 of the
    requirements' table. Out of context the control unit misses
    `eth_tx_clk` and `eth_rx_clk[2]` on grade 8 seed 1 and several targets
    on grade 7 (listed misses `control-ooc`, `control-ooc-grade7`).
32. Receive delay trim: a port-0 `rx_delay` write in the cycle in which
    the revert timer ends is dropped and the revert counted, where the
    specification says a second write replaces the tentative setting; the
    window is one `bus_clk` cycle and the host reads the setting back, and
    no test hits it. `top_trim`'s extra revert at 2.8 ns was the
    testbench's own (its last passing step reverted uncounted while port 1
    was scanned in pairing 1) and is fixed there. The cases use one PHY uncertainty
    (0.5 ns) and one DELAYF insertion delay (0.40 ns, assumed, no device
    figure on this machine), never move a tap while a frame is on the wire,
    and a setting half a period off loses frames whole rather than with an
    FCS error, so a host judges a setting by frames arriving intact. With
    `bus_clk` stopped the revert waits for the clock to return.
33. Reply store: only a host's last request is stored and the commands of a
    repeat are not compared, so a request delayed in the network past its
    host's next request is executed again; a request is counted as having
    no reply only when it writes `domain_reset` bits 4, 5 or 31, so an
    `eth_tx` reset from the clock supervisor still stores it. The model has
    single-command requests and no node reset, and its larger scope has no
    resets and no liveness check.
34. Station test source: a switch costs one or two block numbers depending
    on where the digitizer frames fall; two ports of one node switched in
    different blocks let a late digitizer frame replace a test block; an
    early strobe that cuts a test block together with a switch back and a
    frame starting in the next cycle would give scatter a start and an end
    in one cycle (untested); `dig_status` bit 9 reports the decoder's own
    alignment while the port's `dig_aligned` follows timing.
35. Checks at the release 1.2 RTL (0dc60d3) that were not rerun: the
    Murphi models were run at a50ac8c, the out-of-context runs of the
    beamformer and mesh link were not rerun (the Ethernet ports were, on
    seed 1 only, `runs/ethernet.md`). Scatter out of context on grade 7
    seed 1 at 0dc60d3: `link_clk` 103.2 MHz (101.1 before), 2,501 LUTs.
    Done at this RTL: node long group 23 of 23, two-link long 76 of 76,
    station long 38 of 38, `top_ci` on the netlist, the four-state run of
    that time (elaborated RTL, flops from their reset values), line
    coverage, the planted reset run (known issue 1), the station rate run
    (`runs/rates.md`) and the scatter planted faults (46 caught, 1
    equivalent).
36. Four-state run: on the RTL of 388e9f6 the run from an unknown start
    showed the mesh lanes unknown from the first check and `TX_CTL` at each
    port's first beamlet frame (R49). With every flop's configuration value
    it passes, but a first version that also started the instantiated RAMs
    unknown failed on `rgmii_txd`, because the multiplier model gives X for
    zero times an unknown weight; the device loads the RAMs' zero
    `INITVAL`, which the run now follows.
37. Configuration values. Every flop without an asynchronous reset now
    starts at its configuration value in simulation as on the device, and
    `flop-initial-values` fails on any that has none. Flops with an
    asynchronous reset still start unknown in simulation until their reset
    or clock acts, and the reset synchronizers keep no initial value on
    purpose: with one, their output is high from time zero and never rises,
    so flops behind a stopped clock would see no reset edge. Memories have
    no initial contents apart from the subband tables' default table. RAM
    words read before they are written (the mesh transmit queue head, the
    link store's snapshot word, the counter RAM's unused entries, the reorder
    slots and tags, scatter's frame buffers, the beamformer's weight rows)
    were judged by reading the RTL to be masked by valid flags or to reach
    only data, not proved. The node scenario from random initial values runs
    without the bound reset checks, covers the first power-up only, and its
    weight checks never failed on the RTL before the change; the
    beamformer's own power-up case shows that fault on 16 of 256 seeds.
38. Listed misses: a listed check passes as its miss only with exactly its
    named failure lines, but a new failure printed in a form that no
    `failures` pattern of its entry picks up, while the expected lines
    still appear, would still pass as the miss. The coverage entry cannot
    tell a stale coverage build that is consistent from a current one.
39. Planted faults: the Ethernet plant "arbiter grants in mid-frame" had
    named a line that never existed and was never applied, because
    equivalent rows were not located; it now follows the real line, and
    its equivalence (a grant raised outside IDLE is taken at the first
    IDLE cycle, one byte time sooner, with the gap still above 12 bytes) is
    argued from the RTL and not run. Six rows of `tests/planted_faults.csv`
    carry stale line numbers, which the locator does not use.
40. Digitizer deskew: a lane 9 or 10 character times late (11.25 and 12.5
    `link_clk` cycles) lies at the 12-cycle limit, where whether the frame
    is kept depends on the lanes' bit offsets, so the late-lane cases assert
    only 8 (kept) and 11 to 20 (lost, one deskew error). Out of context at
    6648d8f (seed 1) the port meets both clocks on both grades, but
    `link_clk` on grade 7 only just: 100.70 MHz against 100 (121.05 on
    grade 8).
41. Routing time of the release runs. On the configuration-value netlists
    `make release` at 01ec055 and at 3c8870e did not finish in its session:
    the committed seeds of that time were the slowest, with about 70,000 of
    241,782 arcs left after 2.6 hours. At 6648d8f, of twelve runs (six
    seeds a grade) side by side, seven finished and three stalled. `make
    release` now stops a run still routing after 12,600 s and reports it
    as not met. The limit was set after those runs, above the slowest that
    finished (11,956 s), and it counts wall-clock time, so a run on a
    busier machine gets fewer router iterations within it: grade 8 seed 1
    finished 553 s inside the limit at 58bcf32, after four hours at 4 to 8
    arcs a second, and would not have on a machine about 5 % slower.
    Grade 8 seed 3 was stopped at the limit with about 59,000 arcs left,
    flat since 4,500 s. A routing time is that of one netlist and seed; a
    changed netlist can finish on other seeds or none.
42. Checks at the configuration-value RTL (4700766, the RTL of 01ec055
    with the reset synchronizers as before, and 6648d8f, which changes
    only the digitizer deskew after it), full group, each run once.
    At 8131f5f, on a machine shared with layout runs and a CI run: the
    four-state node run and its planted case pass, `top_ci` on the
    synthesized netlist passes (5,533 s), the digitizer planted faults are
    caught (14 of 14), the beamformer's four-state run passes (9,968
    checks), and the block timing, digitizer and reorder runs over whole
    intervals pass. At 3c8870e, in a fresh clone beside the layout runs
    of known issue 41: the node long group passes 23 of 23 (6,998 s, just
    under its 7,200 s limit, which is now 10,800 s), the two-link long
    group 76 of 76, and the planted faults are caught in control (23, and
    the listed equivalent `command_taken_in_reset`), reorder (12 of 12),
    scatter (46, 1 equivalent), the beamformer (12 of 12), the Ethernet
    ports (17 of 17), the mesh front end (8 of 8) and the mesh link layer
    (23, and the listed `meta_read_before_snapshot`). The scatter check
    timed out at its 1,800 s limit after 16 of its 47 plants; run again
    by `make -C tests/scatter planted` beside the layout runs it took
    5,532 s, and its limit is now 7,200 s. The planted reset run
    (`make -C tests/top plant-resets`) timed out there at its 7,200 s limit
    with three plants side by side. At 6648d8f, run by `make` with
    `PLANT_JOBS=3` beside the release runs, it caught 32 of 32 plants in
    11,755 s, more than the check's limit, which assumes its default of
    six side by side.
    The out-of-context runs at 3c8870e (seed 1, known issue 43): the
    beamformer meets `bf_clk` on both grades (215.98 and 167.53 MHz), the
    digitizer port both clocks on both grades (3,291 LUTs, listed), the
    reorder buffers both clocks on both grades, the mesh link both clocks
    on both grades (5,707 LUTs, listed), control every clock on grade 8
    (4,513 LUTs, listed) and all but `link_clk` on grade 7 (99.12 MHz,
    listed); scatter meets `link_clk` on grade 8 (121.9 MHz) but misses it
    on grade 7 (99.86 MHz, listed), and the Ethernet ports miss `eth_tx_clk` on
    grade 8 (158.60 MHz, listed) and every clock but `bus_clk` on grade 7
    (listed).
    At 6648d8f (the late marks of R52), in a fresh clone beside the layout
    runs: the digitizer planted faults are caught (14 of 14), the digitizer
    run over whole intervals passes, the digitizer port meets both clocks
    out of context on both grades (3,305 LUTs, listed), and the Murphi
    models and their planted faults pass (`link` 23,538,159 states,
    `link-states` 27,541,824, `reorder` 23,694, `replies` 423,307 and
    4,386,882; 16 planted faults caught).
    A node long group at 6648d8f was stopped without a verdict. At
    58bcf32 (RTL of 6648d8f, release 1.3), in fresh clones beside two
    layout runs: the node long group passes 23 of 23 (6,449 s, three side
    by side), `top_ci` on the synthesized release netlist
    `12318f88...395b920c` passes with its planted beamlet caught (3,639 s),
    the four-state node run passes with its planted `mdio_oe` caught
    (1,314 s), and line coverage passes (95.1 % of 6,020 lines by every
    testbench, node testbench alone 84.7 %, listed; `runs/coverage.md`).
    The station rate run passes there too (13,579 s), so its listed miss
    is removed (`runs/rates.md`). Not rerun at this RTL: the station long
    group.
43. Out-of-context timing at the RTL of 4700766 (run at 3c8870e, seed 1),
    against the RTL of 0dc60d3: on grade 7 the Ethernet ports now miss
    `bf_clk` (150.38 MHz against 160, met before at 163.83) and
    `eth_rx_clk[2]` (156.42 against 166) as well as `eth_tx_clk` (133.42,
    148.63 before), `eth_rx_clk[0]` (149.50, 157.55 before) and
    `eth_rx_clk[1]` (149.25, 150.40 before), and scatter's `link_clk` misses
    by 0.14 % (99.86 MHz, 103.2 before). Both are listed misses. The logic
    did not change in function, so the cause lies in how the configuration
    values change synthesis and placement of these units, which has not
    been traced; the out-of-context targets are a third above the node's
    clocks, and both committed seeds of release 1.3 (`runs/release.md`)
    meet every clock. The Ethernet and scatter RTL is the same at
    6648d8f, and these runs were not repeated there. On grade 8 `eth_tx_clk` moved from 155.35 to 158.60 MHz and
    control's `link_clk` on grade 7 from 97.27 to 99.12 MHz.
44. Digitizer deskew late marks (R52): a lane's late mark ends 390
    `link_clk` cycles (one frame length) after the skew time-out, which
    itself comes 12 cycles after the frame's first K27.7. At one frame a
    block (480 cycles) the mark is gone about 77 cycles before the next
    frame's first K27.7, less any lead of that frame's first lane. That
    holds only because a block carries 72 idle characters between frames;
    a digitizer that sent frames closer together would meet a live mark
    again. The cases
    with one lane's K27.7 replaced put it in frame 21 only, mid-interval:
    a missing K27.7 on a sync frame or on two frames in a row is not run,
    nor are leads of 5 to 9 characters, a lead on lane 0 or a lag on
    lane 4.
