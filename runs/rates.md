# Rates and full sync intervals

The requirements ask that full-length runs in Verilator show the stated
rates at a release. This record has two parts: the station run that puts
every input of the node at line rate and measures the payload at the pins,
and the unit runs that count a real sync interval of 156,250 blocks. All
runs used Verilator 5.046, the full station run on the RTL of 0dc60d3 and
the others on that of 64bf5c8, on a machine shared with other jobs (load
13 to 38 on 15 cores), so the wall times are upper bounds.

## Station at line rate

The node testbench cannot show the mesh rates. It holds every mesh receive
pin low, so all three peers read as missing, and it has no peer model that
could send at line rate. The station testbench runs four real nodes pin to
pin, so every link carries a real peer's blocks, and we use it.
`station_rates` (`make -C tests/station rates`, full group) runs 64 blocks
a sync interval with the deadline of 32. The sources align at block 64, the
BSN low word wraps at the same block, and the streams run to block 1,087, so
the window holds 1,024 blocks after alignment. Its first start stopped in
the testbench, because the 1,094 stream blocks overran its digitizer lane
buffers of 1,024 blocks (`FAIL stimulus: too long or unreadable`). The
buffers now hold 1,152 blocks (c2eb72b).

### Full run at 0dc60d3

`make -C tests/station rates` ran in a fresh clone of 0dc60d3 (the release
1.2 RTL with the scatter table register) from 03:22, beside the ten
release place-and-route runs and the long test groups (load about 13 to 15
on 15 cores). `station_rates` passed in 11,211 s (7.3 ms simulated, 0.6 to
0.8 us a second): every beamlet of the four nodes against the reference
model (1,088 a node, 0 failed; the 64 blocks before alignment may be
formed with sources missing). `rate_table.py` on the run's pin records
gives the table below; every one of the four nodes and every one of the
twelve mesh directions gave the same figures, so one line stands for each
kind.

| Stream (each node) | Frames in the window | Expected | Payload rate (Gb/s) | Stated (Gb/s) | Void or missing | BSN gaps |
|---|---|---|---|---|---|---|
| digitizer port 0 | 1,024 | 1,024 | 1.92006 | 1.92 | 0 | 0 |
| digitizer port 1 | 1,024 | 1,024 | 1.91991 | 1.92 | 0 | 0 |
| digitizer, both ports | | | 3.83997 | 3.84 | | |
| mesh, each link sent (12 directions) | 1,024 | 1,024 | 0.95996 | 0.96 | 0 | 0 |
| mesh, each link received (12 directions) | 1,024 | 1,024 | 0.95996 | 0.96 | 0 | 0 |
| beamlets, port 0, 1, 2 | 341, 341, 342 | 341, 341, 342 | 0.53333 each | 0.5333 | 0 missing | 0 |
| beamlets, all three ports | | | 1.60000 | 1.6 | | |

Every mesh direction carried two credit sets a block through the window.
Between the two counter reads (blocks 66 and 1,086, that is `0x...02` and
`0x...3FE` after the low-word wrap) no error counter moved on any node:
the digitizer CRC, count, overflow and deskew errors, every link's
`link_downs`, `tx_voids`, `tx_no_credit`, CRC, code, header, training and
alignment errors and `tx_skipped`, every reorder buffer's void, late, bad,
version, alignment and late-commit counts, and every port's
`packets_dropped` stayed at their values. Each node formed 1,020 blocks
and sent 340 packets a port between the reads.

The table's verdict is nevertheless `rates fail`, a listed miss
(`station-rates`): every beamformer's `missing_blocks` of each peer source
stepped by 24 between the reads (the local source by 0). The beamformer
forms a block about a deadline window after its BSN reaches the pins, so
at the first read, two blocks after alignment, it was still forming blocks
from before alignment, about block 40, in which the peers had not yet
joined (every link joined at block 64, the first sync after training). The
next 24 blocks it formed lacked the three peers, which the beamlet
comparison allows before alignment; every block from 64 on matched the
model with all four sources present. The counter check is the testbench's
error: its first read of the beamformer counters must come a deadline
window later than the alignment sync. That change needs a new three-hour
run and was not made. The same run's planted rejoin check fails too: with
every link up from block 12.6 and the first sync at 64, a tightened
training bound still allows the join at block 64, so this scenario cannot
show the tightened bound (its second plant, every source missing up to its
bound, fails 12 of 12 checks as it must).

### Partial run at 64bf5c8

The run started at 19:19 on commit c2eb72b (testbench) with the RTL of
64bf5c8 and simulates about 7.3 ms at 0.8 to 1.0 us a second. It stopped
at block 598, 72 minutes in, without a verdict and without the final
counter reads, when its process ended with other jobs on the machine; its
log ends there and the cause was not found. A second start at the release
1.2 RTL (5094660, `make -C tests/station rates` in a fresh clone) reached
block 168 and was stopped to give the release runs the machine. The table
below is `rate_table.py --partial` on the first run at block 527, so it
covers blocks 64 to about 533 of the window (470 digitizer and 468 to 469 mesh blocks,
143 to 145 beamlet packets a port) and leaves out the counter reads, which
come at the end of the window. Every row is alike on the four nodes (and on
the twelve mesh directions), so one line stands for each kind.

| Stream (each node) | Frames so far | Payload rate (Gb/s) | Stated (Gb/s) | Void, missing or bad | BSN gaps |
|---|---|---|---|---|---|
| digitizer port 0 | 470 | 1.92006 | 1.92 | 0 | 0 |
| digitizer port 1 | 470 | 1.91991 | 1.92 | 0 | 0 |
| digitizer, both ports | | 3.83997 | 3.84 | | |
| mesh, each link sent (12 directions) | 468 to 469 | 0.95995 | 0.96 | 0 | 0 |
| mesh, each link received (12 directions) | 468 to 469 | 0.95995 | 0.96 | 0 | 0 |
| beamlets, port 0, 1, 2 | 144, 143, 145 | 0.53333 each | 0.5333 | 0 missing | 0 |
| beamlets, all three ports | | 1.60000 | 1.6 | | |

Every mesh direction carried one block frame a block and two credit sets a
block, with no void frame, training message, code error or damaged frame in
the window, at the sender's pins and at the receiver's. The shortfalls of
45 to 52 ppm are the testbench's. Digitizer port 1 is driven from a clock
45 ppm slow (port 0 is 30 ppm fast), so its frames arrive 45 ppm slower
than blocks. Scatter sends a block to the mesh once both port halves are in,
so every mesh frame follows port 1, and the mesh rate is 0.96 Gb/s less
45 ppm, plus the few nanoseconds by which a frame start moves within its
block. The beamlets leave on the node's own block grid and show the stated
rate exactly. A stream 45 ppm slow slips one block in about 22,000, which
this window does not reach.

The pin monitors were checked on `station_errors` (CI set, 635 s, still
passing with them): the mesh bit error from node 1 to node 2 shows as one
damaged frame (`received 2 2 block ffffffd2`, CRC bad, one code error) at
the receiver's pins and none at the sender's, and the digitizer line bit
error shows as one damaged frame of node 3 port 0 at block 22. The table
was seen to fail on planted inputs to the partial run: one received mesh
frame removed (a BSN gap and 0.9399 Gb/s) and one sent frame marked damaged
(one bad CRC and 0.9403 Gb/s).

`make -C tests/station rates` then reads the counters (digitizer, link,
reorder, beamformer and packet counters of every node, two blocks after the
alignment sync and two blocks before the end of the window) and fails on
any error counter that moved. In the running run the second read still
comes at block 1,112, after the streams have ended, from the request
windows of a7df446. The later commit 81dba27 moves it into the window,
because voids after the end of the streams would move `tx_voids` and
`blocks_void`.

### Full run at a50ac8c

`make -C tests/station rates` ran again in a fresh clone of a50ac8c (RTL of
0dc60d3), with the beamformer, port and reorder counters read a deadline
(32 blocks) after the digitizer and link counters, in blocks 98 and 1,116,
beside the release repeat and the long groups (load 7 to 9). Verilator
took 11,155 s of one core. `station_rates` passed (every beamlet against
the model), and `station_planted_rejoin_station_rates` passed: its late
plant failed 12 of 12 rejoin checks, and its note states that the tight
training bounds give every rejoin the same bound there (the first sync,
block 64), so that plant cannot fail in this scenario. The rate table gave
the same rates as the run of 0dc60d3 (digitizer 1.92006 and 1.91991 Gb/s a
port, 3.83997 a node; every mesh direction 0.95996; beamlets 0.53333 a
port and 1.60000 Gb/s a node; 1,024 frames a stream and 341 or 342 beamlet
packets a port, no void, gap or missing source). The beamformer counters
are now clean on every node (`missing_blocks` 0 for every source, 1,017
blocks formed between the reads) and so is `packets_dropped`.

The table still fails, on 28 reorder counters: `blocks_void` +1 or +2 and
`alignment_drops` +1 per source on every node. The reorder buffers count
those at arrival, and the later second read took in the void frames that
scatter sends once the streams have ended, as the note above on 81dba27
had already found for the link counters. The reorder counters are read at
the arrival times again since (the digitizer and link reads, where the run
of 0dc60d3 found them clean); that read has not yet been run at full
length, so the run stays a listed miss (`station-rates`).

### Full run at 775a3ba

`make -C tests/station rates` ran in a fresh clone of 775a3ba (RTL of
0dc60d3) from 16:15 to 19:40, beside the station long group, the planted
reset run and line coverage (load 6 to 14). The run of f1d0b84 before it
had stopped at once: its single request for the digitizer, link and
reorder counters held 71 reads, over the 64 commands a request may hold.
At 775a3ba the reorder counters went in a request of their own, with the
same blocks as the digitizer and link read. Verilator took 12,333 s of
one core.

`station_rates` failed, only on the testbench's request window check, on
every node: the reorder request was sent in block 70 against its latest
block 68, and in block 1,090 against 1,088, because the host sends one
request at a time and the 43 reads before it took about four blocks to
answer. Every beamlet matched the model (1,088 a node) and
`station_planted_rejoin_station_rates` passed. `rate_table.py`, run by
hand on the capture, passed (`rates pass`): the same rates as the runs
above, 1,024 frames a stream with no void, gap or missing source, and
every counter clean across the window on every node: the digitizer, link,
reorder (every error counter 0, `blocks_accepted` 1,018 to 1,020 between
the late reads) and beamformer counters (`missing_blocks` 0, 1,016 blocks
formed) and `packets_dropped` 0.

The reorder request now asks for blocks 70 to 72 and 1,080 to 1,082, after
the reply to the first read and before the second. A run of 1f56af9 was
read at block 105 (800 us simulated): no testbench check had failed, so
the digitizer and link, reorder, and beamformer and port requests before
the window had gone out in their blocks. That run had not finished when
this record was written, and the layout has no full-length result, so the
run stays a listed miss (`station-rates`).

### Full run at 58bcf32 (release 1.3)

`scripts/run_checks.py --group full --only station-rates` in a fresh clone
of 58bcf32 (RTL of 6648d8f), beside two layout runs, line coverage, the
netlist smoke test, the four-state run and the node long group (load 3 to
16 on 15 cores): `station_rates` passed in 13,579 s (Verilator 13,543 s of
one core to 7 ms simulated) and `station_planted_rejoin_station_rates`
passed, so the check, then a listed miss, failed as "listed as a known miss
but passed"; the entry is removed. Every beamlet matched the model (1,088 a
node), every rejoin came at block 64 within its bound, and the rate table
passed (`rates pass`) with the rates of the runs above: digitizer 1.920 Gb/s
a lane, mesh 0.960 Gb/s a direction, beamlets 0.53333 Gb/s a port, 1,024
frames a digitizer and mesh stream, no void, gap or missing source, and
every counter clean on every node (`blocks_accepted` 1,009 to 1,010,
beamformer blocks 1,016, error counters 0, `packets_dropped` 0). No request
window check failed, so the reorder request of blocks 70 to 72 and 1,080 to
1,082 went out in its window.

## Full sync intervals in the units

Each unit runs alone in its own testbench, fed at the level where the count
is kept, with `blocks_per_sync` at 156,250. Every one passed, and each was
run again with a planted input and failed.

| Unit and target | Stimulus | Checks | Blocks | Wall time | Result | Planted input, outcome |
|---|---|---|---|---|---|---|
| Block timing, `make -C tests/control timing-full` | `block_timing` alone, PPS every 75,000,000 `link_clk` cycles from the loading one | strobes 480 cycles apart, BSN up by one across the low-word wrap, sync flag exactly at each interval start and 3 cycles after its PPS, `pps_missing` and `pps_misplaced` 0, `last_regular` set, `next_sync_bsn` after three intervals | 468,761 (three whole intervals) | 106 s | 32 passed | `PLANT=late_pps`, third PPS one block late: 3 failed (`pps_missing` 1, `pps_misplaced` 1, sync 2 not behind its PPS) |
| Digitizer frame stage, `make -C tests/digitizer frame-full` | `dig_frame` alone, deskewed character times at one a cycle, the local BSN one block ahead of each frame | announced BSN, sync flag, verdict and `dig_aligned` of every block; one bad count and one BSN mismatch, each at its block; good blocks per interval | 630,019 (four whole intervals) | 110 s (176 s on the first run) | 10 passed | `PLANT=count`, `blocks_per_sync` one short: 8 failed |
| Reorder read side, `make -C tests/reorder sync-full` | `reorder` with the EBR models, block timing as after a load, the local source writing every block | read BSNs in order, sync flag of every read, missing flags, first local word | 312,555 reads (two whole intervals) | 322 s | 9 passed | `PLANT=count`, a sync every 156,249 blocks: 3 failed |

The first sync of the digitizer run has low word 0xFFFFFFFF while the local
BSN has already wrapped, so the port aligns by restoring the high word one
below the local one (BSN `00012345ffffffff` against local
`0001234600000000`). A frame is lost whole 777 blocks into the third
interval. The next frame is announced with the lost frame's BSN, fails as a
mismatch, and drops alignment. The interval then closes with one block too
few, which counts one bad count at the fourth sync, and the port aligns
again at the fifth by a restore, after the wrap. The first run failed only
on that announced BSN, where the testbench had expected the frame's own
BSN. The RTL follows the specification there (a frame lost whole shows as a
BSN that does not follow), so the testbench was changed, not the RTL.

The block timing run loads `00012345fffd99be`, so the low word wraps 1,000
blocks into the second interval. The reorder run starts at
`000000aafffd9bb2` and wraps 500 blocks into the second interval.

## Not covered

* The unit runs feed the digitizer frame stage and the reorder buffers
  directly, not through the lanes and the mesh, so at full interval length
  the comma search, deskew, character FIFO and the links are not exercised.
  The station run covers them at 64 blocks a sync.
* No unit run has a PPS that is missing or misplaced at the full interval,
  apart from the planted one, and none reloads the timing in mid-run.
