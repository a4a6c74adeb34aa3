# I/O timing budgets

## Release 1.3 runs (04ea4b3)

`scripts/io_budget.py` on the six release runs that meet every clock
(grade 8 seeds 2, 4 and 5, grade 7 seeds 1, 2 and 4, in the fresh clone of
the release) took 462 s and printed "io_budget: pass, no negative margin".
Every RGMII receive, RGMII transmit and LVDS margin in the generated tables
of the I/O timing document is the same as on the release 1.2 runs below,
since nextpnr gives the I/O and clock cell connections fixed delays; only
the PPS pad's routed delay to its synchronizer moved, to 2.04 to 3.17 ns.

Grade 8 seed 1, which finished at 58bcf32 (`runs/release.md`), was run
alone afterwards: "io_budget: pass, no negative margin" in 110 s. Its
generated tables were not compared with the document's.

## Release 1.2 runs (0dc60d3)

`scripts/io_budget.py build/release --update doc/io_timing.rst` was run on
six release runs of 0dc60d3 (grade 8 seeds 1 to 4,
grade 7 seeds 3 and 4, linked into `build/release` from the first release
clone), each with its SDF written from the routed netlist. It exits with 0:

```
io_budget: read build/release/grade7_seed4
io_budget: pass, no negative margin
```

Every figure is as on the release runs of 67053e6: RGMII receive with
PHY 0's delay on at the image setting (tap 36, pairing 0) 0.25 / 0.25 ns on
grade 8 and 0.16 / 0.20 ns on grade 7, a setting that keeps both margins
for every network delay from 0 to 3 ns in either PHY mode, RGMII transmit
0.47 / 0.37 and 0.50 / 0.40 ns, and the LVDS receive margins unchanged.
Grade 7 seed 2 had not finished when it was run, and seed 1, a missed run, wrote no routed netlist; neither is
in the tables.

`scripts/io_budget.py build/node --update doc/io_timing.rst` was run on the
eight routed runs of 99bb31e (grade 8 and grade 7, seeds 1 to 4), reading
the SDF files that `make paths` had written next to each routed netlist. It
took 10 s and exits with 0. An earlier run of the same command on the four
grade-7 runs of 6112434 gave the same I/O figures, with the PPS input at
3.96 to 5.03 ns.

```
io_budget: read .../build/node/grade7_seed4
io_budget: pass, no negative margin
```

The first version of the script judged the RGMII receive budget with the
PHY's receive delay on, which the interface document then asked for, and
failed on every run:

```
io_budget: NEGATIVE MARGIN RGMII receive port 0, grade 8 (grade8_seed1, grade8_seed2, grade8_seed3, grade8_seed4): hold -1.05 ns as built
io_budget: NEGATIVE MARGIN RGMII receive port 0, grade 7 (grade7_seed1, grade7_seed2, grade7_seed3, grade7_seed4): hold -1.10 ns as built
io_budget: FAIL, 6 negative margins
```

nextpnr gives the primary clock lines no delay, so its model puts the
sampling point at the IDDRX1F 0.20 ns after the RXC edge. The real network
adds a delay that neither nextpnr nor the Trellis database has. With the
assumed 1.0 to 1.5 ns the sampling point moves to 1.05 to 1.85 ns after the
edge, past the 1.0 ns of hold that a PHY with its delay on guarantees.

The design now requires every PHY's receive delay to be off, as its transmit
delay already was, and the script judges that case. RXC then arrives with
the data edges, and the network delay itself places the sampling point in
the window of 0.5 to 3.1 ns after the edge. No RTL was changed. The
delay-on case and a 56-tap DELAYG on the data (an RTL change, not made) stay
in the table as information. The `io-budget-routed` check of the full group
is no longer a listed miss.

| Budget (grade 8 / grade 7), ns | Before | After |
|---|---|---|
| RGMII receive judged, setup / hold | 1.74 / -1.05, 1.66 / -1.10 (delay on) | 0.24 / 1.05, 0.16 / 1.00 (delay off) |
| Network delay that keeps both | up to 0.45, 0.40 | 0.76 to 2.55, 0.84 to 2.50 |
| RGMII receive, DELAYG 56 taps (not built) | 0.34 / 0.35, 0.26 / 0.30 | same |
| RGMII transmit, setup / hold | 0.47 / 0.37, 0.50 / 0.40 | same |
| LVDS receive, each side of the eye centre | digitizer 0.49 / 0.47, mesh 0.47 / 0.45 | same |
| Mesh DELAYF taps with tracking | 7 to 121 of 0 to 127 | same |

`tests/io_budget` (CI, `io-budget-cases`) runs the script on an SDF excerpt
of grade 8 seed 1. It passes with the assumed network delay, and fails on
setup on the three receive ports with nextpnr's zero network delay
(-0.76 ns). A planted copy with RXD[5] 0.6 ns late and RXC of port 2 1.5 ns
late fails on port 1 setup (-0.35 ns) and port 2 hold (-0.45 ns), a planted
2.5 ns TXC clock path fails on transmit hold, and a missing TXC path stops
the script with exit 2. 5 of 5 passed.

The PPS rule was shown by `make -C tests/control test` (329 checks passed at
fa2be89) and by `station_pps_edge` (1,081 s, 470 us simulated), in which
nodes 0, 1 and 3 took every PPS 0.99 `link_clk` cycle after node 2 and all
four numbered 7 sync blocks and every beamlet alike. Its first run failed in
the check, which counted the sync strobes of the free count before the load.
The check now starts at the station's sync BSN and passed on the same
capture. Planted strobes without the split, and two sync blocks renumbered
on node 3, each made it fail.

Not checked: the primary and edge clock network delays, on which the
delay-off budget depends (below 0.76 ns it fails setup), the DELAYF tap
size, every jitter figure, simultaneous switching and drive strength, and
either PHY delay mode in simulation or on a board.
