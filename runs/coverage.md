# Line coverage of the RTL

## At the release 1.3 RTL (58bcf32, RTL of 6648d8f)

`python3 scripts/run_checks.py --group full --only netlist-top-smoke
node-four-state line-coverage line-coverage-node-testbench
line-coverage-planted` in a fresh clone of 58bcf32, on nine job slots, beside
two layout runs, the station rate run and the node long group (load 3 to 16
on 15 cores): `line-coverage` passed in 6,296 s (the top CI set took
6,295 s of it, the station set 3,392 s), `line-coverage-planted` caught its
three planted inputs and `line-coverage-node-testbench` is the listed miss.

```
node testbench alone:    84.7 %  (5096 of 6020 lines)
all testbenches:         95.1 %  (5725 of 6020 lines)
  beamformer   node  97.3 %   all  99.8 %   414 lines
  control      node  93.9 %   all  97.5 %   973 lines
  digitizer    node  86.3 %   all  87.8 %   699 lines
  ethernet     node  92.1 %   all  92.2 %   1306 lines
  mesh         node  65.6 %   all  95.7 %   1667 lines
  reorder      node  92.6 %   all  98.9 %   270 lines
  scatter      node  88.3 %   all  99.0 %   505 lines
coverage pass (combined figure, minimum 90 %)
```

Verilator counts 6,020 line points where it counted 5,508 at dcc9884; which
lines are new was not traced. The missed lines of this run were not read
one by one.

## At the release 1.2 RTL (dcc9884, RTL of 0dc60d3)

`python3 scripts/run_checks.py --group full --only line-coverage
line-coverage-node-testbench line-coverage-planted` in a fresh clone of
dcc9884, on nine job slots (station CI set two at a time, top CI set six
at a time), beside the station rate run and the station long group:
`line-coverage` passed in 3,501 s, `line-coverage-planted` passed and
`line-coverage-node-testbench` is the listed miss. At a50ac8c, with one and
two jobs, the station and top testbenches had timed out at 5,400 s.

```
node testbench alone:    83.3 %  (4587 of 5508 lines)
all testbenches:         94.6 %  (5213 of 5508 lines)
  control      node  93.7 %   all  97.4 %   930 lines
  digitizer    node  85.5 %   all  86.8 %   643 lines
  ethernet     node  91.5 %   all  91.6 %   1212 lines
  mesh         node  62.0 %   all  95.2 %   1509 lines
```

The missed lines of this run were not read one by one.

## At the release RTL (09d4cb3, RTL of 67053e6)

`make coverage` at 09d4cb3 on three job slots, beside the release runs,
took 2,821 s:

```
node testbench alone:    82.0 %  (4161 of 5072 lines)
all testbenches:         94.3 %  (4782 of 5072 lines)
  mesh         node  61.7 %   all  95.2 %   1498 lines
coverage pass (combined figure, minimum 90 %)
```

The missed lines of this run were not read one by one. The record below is
from bfbec10.

## At bfbec10

`make coverage` builds every Verilator testbench again with `--coverage-line`,
runs its CI set and merges the data (Line coverage in
`doc/verification.rst`). The figures below come from the run of commit
bfbec10 through `scripts/run_checks.py --group full --only line-coverage
line-coverage-node-testbench line-coverage-planted`, on Verilator 5.046 with
three job slots, while other place-and-route runs kept the machine's load
between 15 and 30. The RTL at bfbec10 is that of bebb028. An earlier run of
the same testbenches on e05e65a, before the report step was finished, gave
the same line counts.

```
line-coverage                    pass  [2811 s]
line-coverage-node-testbench     known miss (the node testbench alone covers 81.4 % ...)  [0 s]
line-coverage-planted            pass  [1 s]
```

The report of `line-coverage` ends with

```
node testbench alone:    81.4 %  (3977 of 4886 lines)
all testbenches:         94.0 %  (4591 of 4886 lines)
coverage pass (combined figure, minimum 90 %)
```

## At the release RTL

`make coverage` ran again in a fresh clone of 9c9e8de (RTL of d3d3670, the
release candidate) with three job slots, beside the ten release place-and-route
runs. The report passed on the combined figure:

```
wall time 3027 s
node testbench alone:    81.9 %  (4096 of 5003 lines)
all testbenches:         94.2 %  (4714 of 5003 lines)
coverage pass (combined figure, minimum 90 %)
```

| Unit | Lines | Node testbench | All testbenches |
|---|---|---|---|
| beamformer | 332 | 96.7 % | 99.7 % |
| clocking | 30 | 100.0 % | 100.0 % |
| common | 72 | 100.0 % | 100.0 % |
| control | 621 | 91.9 % | 97.1 % |
| digitizer | 534 | 83.5 % | 84.1 % |
| ethernet | 1,212 | 91.2 % | 91.6 % |
| mesh | 1,468 | 61.2 % | 95.1 % |
| reorder | 238 | 91.6 % | 98.7 % |
| scatter | 443 | 86.9 % | 98.9 % |
| top | 53 | 94.3 % | 94.3 % |
| total | 5,003 | 81.9 % | 94.2 % |

This run went through `make coverage` alone, so the planted inputs and the
node-testbench check of the full group were not run again at this commit.
The sections below describe the run of bfbec10, whose missed lines were
read one by one; the list of missed lines of this run was not compared with
it.

## Figures per unit at bfbec10

A unit here is a folder of `rtl/`. Only lines that Verilator gives a line
point count (statements in procedural blocks and branch arms), so the
structural files (`rtl/io`, `node_clocks.sv`, `mesh_front.sv`, `eth_port.sv`,
`bf_ebr.sv`, `bf_multiplier.sv`, `reorder_store.sv`) and the packages add
no lines.

| Unit | Lines | Node testbench | All testbenches |
|---|---|---|---|
| beamformer | 324 | 94.1 % | 99.1 % |
| clocking | 30 | 100.0 % | 100.0 % |
| common | 72 | 100.0 % | 100.0 % |
| control | 598 | 91.8 % | 97.2 % |
| digitizer | 534 | 83.5 % | 84.1 % |
| ethernet | 1,198 | 91.1 % | 91.5 % |
| mesh | 1,453 | 60.8 % | 94.7 % |
| reorder | 208 | 90.4 % | 98.6 % |
| scatter | 422 | 87.4 % | 98.8 % |
| top | 47 | 93.6 % | 93.6 % |
| total | 4,886 | 81.4 % | 94.0 % |

The release check is judged on the combined figure, which passes. The node
testbench alone stays at 81.4 % and is listed as a known miss.

| Testbench | Set | Wall time | Lines hit |
|---|---|---|---|
| Node at the pins (`tests/top`) | `ci` group, 13 simulations and the planted comparison | 2,618 s | 3,977 |
| Station (`tests/station`) | `station_errors` | 2,016 s | 4,154 |
| Two links (`tests/mesh/link`) | `ci` group, 31 runs | 300 s | 1,464 of 1,594 |
| Mesh front end | 12 tests | 227 s | 573 of 682 |
| Mesh core | 12 scenarios | 44 s | 864 of 897 |
| Scatter | five groups | 161 s | 427 of 432 |
| Digitizer | 33 tests | 43 s | 506 of 591 |
| Reorder | one run | 48 s | 220 of 224 |
| Beamformer | every weight row | 32 s | 326 of 331 |
| Control | one run | 23 s | 593 of 614 |
| Ethernet | three scenarios | 20 s | 1,101 of 1,208 |

Wall times include the coverage build, and "lines hit" counts against the
lines that the testbench's own build holds (4,886 for the two pin-level
builds). The node testbench takes two job slots, and the station scenario
runs beside it in the third, followed by the unit testbenches in that slot.
That chain set the length of the run at 2,811 s (47 minutes).

## Where the node testbench falls short

The node testbench holds the mesh receive pins low, so every peer is missing
for the whole run. The link receive side, training, the delay control and
the table copies between nodes therefore run only in the two-link and
station testbenches. Of the 614 lines that only the other testbenches reach,
122 are in `mesh_delay_control.sv`, 100 in `mesh_rx_parse.sv`, 61 in
`mesh_rx_align.sv` and 47 in `subband_table.sv` (a table copy from a peer).
`mesh_rx_align.sv` (37.7 %), `mesh_rx_parse.sv` (39.5 %) and
`mesh_delay_control.sv` (40.0 %) are the least covered files of the node
testbench. `block_timing.sv` misses the timing loaded from a peer for the
same reason.

## Least covered files

| File | Lines | All testbenches | Missed | Why |
|---|---|---|---|---|
| `mesh/mesh_encode_8b10b.sv` | 53 | 20.8 % | 42 | case arms that only return, which Verilator cannot mark, although every link encodes all the time |
| `digitizer/dig_decode_8b10b.sv` | 90 | 41.1 % | 53 | the decode table is built by functions at elaboration |
| `ethernet/beamlet_packetizer.sv` | 284 | 78.5 % | 61 | the header word order and value functions are case arms that only return (58 lines), and one default arm |
| `ethernet/eth_rx_parser.sv` | 314 | 88.5 % | 36 | the field table is built by functions at elaboration |
| `digitizer/dig_frame.sv` | 162 | 87.0 % | 21 | the CRC matrices are built by functions at elaboration |
| `digitizer/dig_lane_align.sv` | 67 | 88.1 % | 8 | an elaboration check of the quiet period |
| `top/node_top.sv` | 31 | 90.3 % | 3 | timing taken from the peer on link 1 or 2, reached only in the long station scenarios |
| `mesh/mesh_rx_align.sv` | 114 | 91.2 % | 10 | a good frame out of place while aligned, and a bad frame before alignment |
| `mesh/mesh_deskew.sv` | 75 | 92.0 % | 6 | lockstep lost after repeated marker mismatches |
| `control/reg_executor.sv` | 127 | 92.1 % | 10 | a bridge going into reset or timing out while an access waits, and two default arms |

The Verilator annotation shows the first kind plainly. The function runs
for every packet, but none of its arms counts:

```
 001254   function automatic logic [5:0] header_word(input logic [5:0] index);
 001254     case (index)
%000000       6'd0: return 6'd7;
%000000       6'd1: return 6'd8;
```

Over the whole design, 124 of the missed lines are in functions that run only
at elaboration, and 99 are case arms that only return (103 for the node
testbench). Without them the figures would be 98.5 % for all testbenches and
85.4 % for the node testbench. These lines stay in the counts, because a
return arm that never runs reads the same as one that does, and the check
uses the plain figures.

The other 72 lines that no testbench reaches are real. Eleven are default
arms of state machines whose states are all named. The rest are error
paths: writes to read-only beamformer, weight and table registers, a
register access cancelled while it waits, a bridged domain in reset or timed
out during an access (the statuses that the node's pins cannot provoke), a
void for a block outside the window and a late commit in the reorder write
side, a credit limit far behind the deadline, a dropped fill, a training
message unlike the loaded one, a cancelled copy request and an idle unit in
the mesh framer. `build/coverage/uncovered.txt` lists each with its source
line.

## Planted inputs

`line-coverage-planted` runs the report again on the data of this run, once
clean and once with each planted input. The clean data must pass at a
minimum one point under its own figure, so that each plant fails for its own
reason. A report on an empty folder also failed, with `error: station: no
coverage run`.

```
pass    clean: exit 0, no failure line
caught  dead_lines: exit 1, FAIL: combined line coverage 47.0 % is below 92.96 %
caught  unparsed_line: exit 1, error: .../tests/cases/coverage_unparsed.info:4: unparsed line 'DA:eleven,0'
caught  threshold_above: exit 1, FAIL: combined line coverage 94.0 % is below 94.06 %
4 passed, 0 failed
```

## A run that failed on its own commit check

A third run started at a6777f9, which added the commit of each testbench to
its data and failed the report when they differed. Two commits of the
coverage script (04356e9 and 606fd65) landed while it ran, so the testbenches
that started later recorded other commits, and the report failed after
3,224 s although `rtl/`, `tests/` and `sim/` were the same in all three:

```
FAIL: the testbenches ran on different commits: 04356e9 606fd65 a6777f9
coverage FAIL (combined figure, minimum 90 %)
```

The report now compares the trees of `rtl/`, `tests/` and `sim/` instead,
and a commit of scripts or documents no longer parts two runs. The same data
passed the report at 606fd65 with the same figures and the same list of
missed lines as the bfbec10 run. Its statuses predate the tree field, so that
comparison was made with `git diff` and not by the script. On a copy of the
e05e65a data with one tree changed, the report failed as it should:

```
FAIL: the testbenches ran on different trees of rtl, tests, sim: bc057f4e64 0000000000 9cc949b407; ...
```

| Run | Commit | Wall time | Node testbench | All testbenches | Report |
|---|---|---|---|---|---|
| 1 | e05e65a | 2,791 s | 81.4 % | 94.0 % | failed on structural files, which had no line points, then passed after that rule was fixed |
| 2 | bfbec10 | 2,811 s | 81.4 % | 94.0 % | pass |
| 3 | a6777f9 | 3,224 s | 81.4 % | 94.0 % | failed on the commit check, passed at 606fd65 |
| 4 | 9c9e8de | 3,027 s | 81.9 % | 94.2 % | pass (`make coverage` only) |

## Not run or not checked

Only the CI sets run, so the long top-level group, the long station
scenarios and the long two-link group add nothing here (the peer timing
lines of `node_top.sv` and `block_timing.sv` are reached there). The figure
counts lines, not branches, toggles or expressions, and a line counts once
any instance of its module runs it, so a line run on one Ethernet port or one
link counts for all three. Continuous assignments and package functions
have no line points and are not measured at all. A covered line says that
it ran, not that a check looked at its result.
