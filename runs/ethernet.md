# Beamlet ports: out-of-context runs

The three beamlet ports (`eth_ports`, with the register transport of port 0) are synthesized flat with yosys and placed and routed out of context with nextpnr-ecp5 on the LFE5U-85F in CABGA381. There are no I/O cells or pin constraints in these runs, so the RGMII wrappers are not included and the placer is free to put the port logic anywhere on the die. Each clock is constrained about a third above its operating frequency: `bf_clk` at 160 MHz, `eth_tx_clk` and the three `eth_rx_clk` at 166 MHz, and `bus_clk` at 66.7 MHz. The budget for the three ports is 9,600 LUTs and 12 EBRs.

## Commands

Run from `syn/ethernet`, with outputs in `build/ethernet`:

```
make synth                 # TMPDIR=/tmp yosys -q -l build/ethernet/synth.log eth_ports.ys
make pnr8 SEED=1           # place and route, grade 8
make check8                # check_report.py on synth_stat.txt and pnr8_report.json
```

The place and route command is:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json build/ethernet/eth_ports.json --pre-pack clocks.py --threads 1 --seed 1 \
  --report build/ethernet/pnr8_report.json --log build/ethernet/pnr8.log
```

`check_report.py` fails when a clock misses its target, a budget is exceeded, a crossing path is longer than one destination period, or a section of either report is missing. It was seen to fail on a run that missed timing and on a report without its utilization and path sections.

## Result on grade 8

The final netlist uses 6,774 LUT4 and 9 of the 12 EBRs. Seed 1 meets every target. Seeds 2 and 3 do not.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `bf_clk` | 160.0 | 166.6 | 160.8 | 153.9 |
| `eth_tx_clk` | 166.0 | 173.6 | 160.0 | 163.9 |
| `eth_rx_clk[0]` | 166.0 | 189.7 | 179.5 | 175.8 |
| `eth_rx_clk[1]` | 166.0 | 209.8 | 245.6 | 199.7 |
| `eth_rx_clk[2]` | 166.0 | 201.9 | 217.6 | 157.2 |
| `bus_clk` | 66.7 | 153.8 | 129.0 | 164.8 |

Frequencies are in MHz.

| Resource | Used | Budget |
|---|---|---|
| LUT4 after synthesis | 6,774 | 9,600 |
| TRELLIS_COMB after placement (LUTs and carry halves) | 8,292 | |
| TRELLIS_FF | 9,207 | |
| DP16KD | 9 | 12 |

The EBRs are two per packet buffer (three ports), two for the command FIFO and one for the reply buffer. From the seed 1 log:

```
Info: 	              DP16KD:       9/    208     4%
Info: 	          TRELLIS_FF:    9207/  83640    11%
Info: 	        TRELLIS_COMB:    8292/  83640     9%
Info: Max frequency for clock 'eth_rx_clk[0]': 189.68 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock    'eth_tx_clk': 173.55 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock        'bf_clk': 166.64 MHz (PASS at 160.00 MHz)
```

The misses on seeds 2 and 3 are routing, not logic depth. Every failing path has two to four LUTs and one or two routing hops of 2.1 to 3.5 ns. On seed 2 the `eth_tx_clk` path starts at the reset synchronizer of the packet and reply buffers. Yosys merges the synchronizers of all three ports into one flop, because they have the same inputs, and its fan-out reaches the synchronous reset logic of every source. On seed 3 the same happens to a receive-side synchronizer of port 2, and `bf_clk` fails inside the frame state logic of a packetizer.

## How timing was closed on seed 1

The first version missed every fast clock by 20 to 30 %. The critical paths were all wide multiplexers or compares that ran straight into a CRC, a counter or a RAM port, with 0.5 to 2 ns of routing on every hop. We cut them in twelve rounds, each followed by the full testbench, and no change was made to the frame formats or the register map. All rounds used seed 1.

| Run | Change | LUT4 | bf_clk | eth_tx_clk | eth_rx_clk[0] | eth_rx_clk[1] | eth_rx_clk[2] |
|---|---|---|---|---|---|---|---|
| 1 | first version | 9,336 | 126.3 | 140.4 | 119.6 | 162.2 | 141.8 |
| 2 | MAC data byte registered before the CRC, request checks precomputed, header word index and register access registered | 6,900 | 126.8 | 146.2 | 148.0 | 151.5 | 160.7 |
| 3 | register address decoded into one flag per register, header multiplexer in two stages, reply lengths registered, parser index decoded in a first stage | 6,402 | 144.0 | 154.1 | 168.2 | 183.8 | 192.3 |
| 4 | EBR outputs registered, sources answer in three cycles, drop counter a cycle late | not kept | 162.8 | 165.8 | 156.6 | 219.4 | 211.6 |
| 5 | local copy of the fetch index in every source, parser command flags registered | not kept | 165.5 | 139.6 | 142.3 | 198.3 | 227.3 |
| 6 | reply and ARP header multiplexers in two stages | 6,467 | 171.9 | 160.8 | 157.3 | 178.2 | 213.4 |
| 7 | source requests registered in the MAC, request outcome a cycle after the frame end | 6,440 | 166.6 | 175.5 | 167.3 | 199.7 | 191.2 |
| 8 | receive CRC on the registered byte stream, command FIFO inputs registered | not kept | 170.7 | 164.4 | 154.5 | 222.3 | 224.8 |
| 9 | small MAC phase counters with registered end flags, FIFO entry loaded without enable | not kept | 161.8 | 155.7 | 155.0 | 195.1 | 200.7 |
| 10 | grant registered, parser field flags from a range decode | 6,469 | 153.1 | 173.2 | 162.4 | 212.5 | 210.2 |
| 11 | parser field flags from a constant table, header field values registered, four-way header groups | 6,722 | 137.9 | 169.4 | 150.5 | 235.4 | 231.3 |
| 12 | block fields latched without the slot check, FIFO used count registered | 6,774 | 166.6 | 173.6 | 189.7 | 209.8 | 201.9 |
| 13 | as 12, reset synchronizer cells kept per crossing in synthesis | 6,764 | 138.2 | 157.4 | 168.7 | 208.1 | 256.2 |

Run 13 tried the fix for the seed 2 miss described above: `setattr -set keep 1` on the reset synchronizer cells, which stops yosys from merging them (keep on the wires alone does not). On seed 2 it raised `eth_tx_clk` from 160.0 to 173.5 MHz, but `eth_rx_clk[0]` fell to 157.3 MHz, and seed 1 lost `bf_clk` (138.2 MHz, the packetizer commit into the slot count) and `eth_tx_clk` (157.4 MHz, the ARP header multiplexer), both behind routing hops of over 2 ns. The synthesis script was therefore left as in run 12.

The rounds were noisy. Run 7 met every target on seed 1 but missed `eth_rx_clk[0]` on seed 2 (156.4 MHz). Runs 8 to 11 each fixed the path named by the previous run and lost elsewhere by as much. Two causes were found. The source attributes in the netlist showed that yosys maps range compares (`>=`, `<=` and `inside`) to carry chains, which put a carry chain and five LUTs between the receive MAC and the parser's field flags until run 11. Without I/O constraints the placer also spreads a port over the die, so a path of three LUTs can still take 6 ns.

The EBR read port without its output register has a clock-to-output delay of 4.26 ns, and yosys does not move the following register into the block. The packet buffer read into the beamlet source therefore stays near 5.8 ns of the 6.0 ns period on every seed, and the EBR output register would have to be instantiated to gain more.

## Crossings

Every crossing holds its data for at least two destination cycles before it is captured: the slot buffers and the command FIFO by their Gray-coded counts, the address, counter and ARP transfers by a toggle that passes a two-flop synchronizer. One destination period at the target is therefore a safe bound on the routed delay of a crossing path. nextpnr lists the worst path of every clock pair, and on seed 1 none is above 3.04 ns:

| Crossing | Worst delay ns | Bound ns |
|---|---|---|
| `bf_clk` to `eth_tx_clk` | 1.46 | 6.02 |
| `bf_clk` to `eth_rx_clk[0..2]` | 1.20 | 6.02 |
| `eth_rx_clk[0..2]` to `bf_clk` | 1.38 | 6.25 |
| `eth_rx_clk[0..2]` to `eth_tx_clk` | 1.42 | 6.02 |
| `eth_rx_clk[0]` to `bus_clk` | 1.12 | 14.99 |
| `bus_clk` to `eth_rx_clk[0]` | 1.12 | 6.02 |
| `bus_clk` to `eth_tx_clk` | 3.04 | 6.02 |
| `eth_tx_clk` to `bf_clk` | 1.33 | 6.25 |
| `eth_tx_clk` to `bus_clk` | 0.93 | 14.99 |
| `eth_tx_clk` to `eth_rx_clk[0..2]` | 1.11 | 6.02 |

The longest is the reply address that the transmit side reads from the bus side once a reply slot is committed.

## Grade 7

Grade 7 was run once, with `make pnr7 SEED=1` on the final netlist and the same targets:

```
Info: Max frequency for clock 'eth_rx_clk[2]': 178.89 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'eth_rx_clk[1]': 166.42 MHz (PASS at 166.00 MHz)
ERROR: Max frequency for clock 'eth_rx_clk[0]': 165.21 MHz (FAIL at 166.00 MHz)
ERROR: Max frequency for clock    'eth_tx_clk': 145.65 MHz (FAIL at 166.00 MHz)
Info: Max frequency for clock       'bus_clk': 130.50 MHz (PASS at 66.70 MHz)
Info: Max frequency for clock        'bf_clk': 164.07 MHz (PASS at 160.00 MHz)
```

The `eth_tx_clk` path is the packet buffer read: the EBR clock-to-output alone is 5.05 ns on grade 7, and the route to the next register adds 1.82 ns. The operating frequency of 125 MHz is met with 16 % to spare, but the margin of a third is not, and grade 7 needs the EBR output register.

## Testbench and planted bugs

The unit testbench (`tests/ethernet`, `make test`) runs two scenarios in Verilator and checks the log against frames that `ethernet_model.py` builds from the specification. The final RTL gives `29 passed, 0 failed`.

`make planted` copies the RTL, plants one listed bug at a time, builds and runs the testbench, and expects a named check to fail. On the final RTL all 14 planted bugs were caught (`14 passed, 0 failed`). Two further faults are listed as equivalent and not counted: a grant outside the IDLE state has no effect because only IDLE takes it, and removing the domain reset from the FCS spoiling changes nothing for beamlet frames because the same reset clears the packet buffer, whose abort spoils the FCS. Running the list also found two weaknesses in the testbench, which were fixed. A planted bug that hung the control model ran into the run time-out and failed without naming its check, so the testbench now stops after 5 ms and the checks run on the partial log. A log line that does not parse now fails a check instead of stopping the script.

## Not done or not checked

- Seeds 2 and 3 miss timing on grade 8 by up to 4 % (`bf_clk`) and 5 % (`eth_tx_clk`, `eth_rx_clk[2]`). Per-port reset synchronizers were tried (run 13) and did not settle it. What is left to try: the EBR output register, the packetizer commit and the ARP multiplexer cut to three LUT levels, and a run with the I/O placed, which pins each MAC to its bank.
- Grade 7 misses `eth_tx_clk` (145.7 MHz) and `eth_rx_clk[0]` (165.2 MHz) against the margin of a third, on one seed.
- Hold time. nextpnr-ecp5 reports setup paths only, so hold is unchecked in these runs.
- The I/O wrappers, pins and RGMII interface timing. They belong to the top-level run, where the I/O placement will also change the placement of the MACs.

## Rerun after packet_enable

The out-of-context flow above was run again on seeds 1 to 3 (grade 8), once
on the tree before `packet_enable` (commit 2b04f7e's Ethernet sources) and
once with it (d6f424d). The enable is one flop into the claim logic and is on
none of the critical paths; the spread between seeds is placement.

| Seed | Before: `bf_clk` | Before: `eth_tx_clk` | After: `bf_clk` | After: `eth_tx_clk` |
|---|---|---|---|---|
| 1 | 162.7 | 164.9 (miss) | 134.5 (miss) | 152.1 (miss) |
| 2 | 163.4 | 172.7 | 171.2 | 164.5 (miss) |
| 3 | 154.3 (miss) | 167.6 | 169.6 | 167.5 |

Targets are 160 and 166 MHz. On seed 1 after the change the `bf_clk` path runs
from the packet buffer through the commit logic back into the buffer of
port 2, with 2.6 and 2.2 ns routing hops, because the packetizer and its
buffer logic were placed 30 tiles apart. Grade 7 was not rerun.

## Rerun at the release 1.2 RTL

`make -C syn/ethernet synth pnr8 check8` and `pnr7 check7`, seed 1, on the
Ethernet sources of 0dc60d3 (release 1.2: receive delay trim, reply store),
in a clean clone of a50ac8c beside the release repeat and the station runs.
Synthesis 6,784 LUT4, 604 CCU2C, 9,803 flip-flops, 9 EBRs (7,992 LUT4 with
carries in nextpnr). Targets are a third over the design's clocks: 166 MHz
for the RGMII clocks and 160 MHz for `bf_clk`.

| Clock | Grade 8 (MHz) | Grade 7 (MHz) |
|---|---|---|
| `bf_clk` | 196.00 | 163.83 |
| `eth_tx_clk` | 155.35 (miss) | 148.63 (miss) |
| `eth_rx_clk[0]` | 187.72 | 157.55 (miss) |
| `eth_rx_clk[1]` | 167.76 | 150.40 (miss) |
| `eth_rx_clk[2]` | 179.37 | 166.42 |
| `bus_clk` | 162.87 | 142.21 |

Both runs fail their check (`check_report.py`), as listed in the README's
known issues. Worst paths, as the logs give them:

- Grade 8 `eth_tx_clk`: port 1's ARP `fetch` flop into its header
  multiplexer, 5.18 of 6.44 ns routing, the first hop 3.04 ns across the
  die, because the ARP logic of port 1 was placed 63 tiles from its fetch
  flop.
- Grade 7 `eth_tx_clk`: the reply buffer's EBR read port into
  `reply.read_word`, 5.05 ns clock to output of an EBR without its output
  register and 1.68 ns routing. Against the design's 125 MHz this path
  keeps 1.27 ns, but it cannot meet the out-of-context margin on grade 7
  without the EBR output register.
- Grade 7 `eth_rx_clk[1]`: port 1's received byte register, 1.50 ns
  logic and 5.15 ns routing; on grade 8 the same clock's worst path (met)
  starts at the reset of port 1's ARP crossing acknowledge flop, 5.21 ns
  routing, the reset fan-out that limits grade 7 seed 4 of the release
  runs. Grade 7 `eth_rx_clk[0]`: the receive address crossing's valid into
  a carry chain, 3.00 ns logic and 3.35 ns routing.

Only seed 1 was run; the out-of-context figures before this rerun
(d6f424d) came from the sources before release 1.2.
