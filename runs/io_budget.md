# I/O timing budgets

`scripts/io_budget.py build/node --update doc/io_timing.rst` was run on the
eight routed runs of 99bb31e (grade 8 and grade 7, seeds 1 to 4), reading
the SDF files that `make paths` had written next to each routed netlist. It
took 9 s. The same command on the four grade-7 runs of 6112434 gave the same
I/O figures, with the PPS input at 3.96 to 5.03 ns.

```
io_budget: NEGATIVE MARGIN RGMII receive port 0, grade 8 (grade8_seed1, grade8_seed2, grade8_seed3, grade8_seed4): hold -1.05 ns as built
io_budget: NEGATIVE MARGIN RGMII receive port 0, grade 7 (grade7_seed1, grade7_seed2, grade7_seed3, grade7_seed4): hold -1.10 ns as built
io_budget: FAIL, 6 negative margins
```

nextpnr gives the primary clock lines no delay, so the routed figures put
the RGMII receive IDDRX1F 0.20 ns behind the data, inside the window that
the PHY's receive delay leaves. The real network adds a delay that neither
nextpnr nor the Trellis database has. With the assumed 1.0 to 1.5 ns the
sampling point moves to 1.05 to 1.85 ns after the RXC edge, past the 1.0 ns
that the PHY guarantees, on all three ports of every run. Nothing was
changed, as the RTL is frozen. Turning off the PHY's receive delay (fix A)
gives 0.24 ns setup and 1.05 ns hold on grade 8, and a DELAYG of 56 taps on
the data (fix B, an RTL change) 0.34 and 0.35 ns. The network delay must be
confirmed before either is taken.

| Budget (grade 8 / grade 7) | Margin, ns |
|---|---|
| RGMII receive as built, setup / hold | 1.74 / -1.05, 1.66 / -1.10 |
| RGMII receive, fix A | 0.24 / 1.05, 0.16 / 1.00 |
| RGMII receive, fix B | 0.34 / 0.35, 0.26 / 0.30 |
| RGMII transmit, setup / hold | 0.47 / 0.37, 0.50 / 0.40 |
| LVDS receive, each side of the eye centre | digitizer 0.49 / 0.47, mesh 0.47 / 0.45 |
| Mesh DELAYF taps with tracking | 7 to 121 of 0 to 127 |

`tests/io_budget` (CI, `io-budget-cases`) runs the script on an SDF excerpt
of grade 8 seed 1: it passes with the routed model alone, fails on the three
receive ports with the assumed delay, fails on the transmit hold with a
planted 2.5 ns TXC clock path, and stops with exit 2 when the TXC path is
missing. 4 of 4 passed in under a second.

The PPS rule was shown by `make -C tests/control test` (329 checks passed at
fa2be89) and by the new `station_pps_edge` (1,081 s, 470 us simulated), in
which nodes 0, 1 and 3 took every PPS 0.99 `link_clk` cycle after node 2 and
all four numbered 7 sync blocks and every beamlet alike. Its first run failed
in the check, which counted the sync strobes of the free count before the
load; the check now starts at the station's sync BSN and passed on the same
capture. Planted strobes without the split, and two sync blocks renumbered
on node 3, each made it fail.

Not checked: the primary and edge clock network delays, the DELAYF tap size,
every jitter figure, simultaneous switching and drive strength, and the two
receive fixes in simulation or on a board.
