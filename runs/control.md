# Control and timing unit, first runs

The control unit (`rtl/control/`, top module `control`) was linted, run
through its testbench, checked against five planted faults, and placed and
routed out of context on the LFE5U-85F, speed grade 8. Every figure below
comes from the working tree in which the unit first landed. The
testbench uses a lock-stable time of 256 `osc_clk` cycles instead of 2,048 to
keep the simulation short. Everything else is at its full value.

## Commands

| Step | Command | Result |
|---|---|---|
| Lint | `make -C tests/control lint` | clean with `-Wall` |
| Testbench | `make -C tests/control test` | 320 passed, 0 failed |
| Planted faults | `make -C tests/control planted` | 5 of 5 caught |
| Place and route, seed 1 | `syn/control/run.sh 1` | every clock met, 3,007 LUTs |
| Place and route, seed 2 | `syn/control/run.sh 2` | every clock met, 3,007 LUTs |

`syn/control/run.sh` runs `yosys -s syn/control/synth.ys`, then

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --threads 2 --seed 1 \
      --json build/control/pnr/control.json --pre-pack syn/control/clocks.py \
      --report build/control/pnr/report_seed1.json --log build/control/pnr/pnr_seed1.log

and `syn/control/report.py`, which fails on a missing report section, a
clock below its target, or LUTs and EBRs over the budget.

## Testbench

The testbench (`tests/control/tb_control.sv`, Verilator 5.046) drives the
command port, answers every register port with a small target model, and
runs every clock a little off its nominal rate, so the block count drifts
about 0.8 `link_clk` cycle per sync interval against the PPS. It simulates
1 ms in about 5 s. From the log:

    bus_clk enabled 106740 ns after PLL lock
    timeout answered 5180 ns after the command was taken
    restart of eth_rx_clk[0]: status 0 11, 1 1, 5 47
    sync strobe 3.24 link_clk cycles after the PPS
    bus_clk enabled 106670 ns after relock
    320 passed, 0 failed

| Case | What is checked |
|---|---|
| Order | 15 commands over 14 regions in one request, with reply stalls: first, last, sequence, reply address, opcode and data of every entry, each command taken after the previous reply |
| One register twice | write then read, three writes, target registers in `link_clk` and `eth_rx_clk[2]` |
| Decode | unaligned, address bits 31:20 set, regions 0x12 and 0xFF, opcodes 0 and 3, mesh regions: status 3 within 4 cycles; offsets without a register: 3 from the target; read-only writes: 4 |
| Domain in reset | `link`, `bf` and `eth_tx` held through `domain_reset`: status 1 within 4 cycles, and the access after the release in the same request is performed |
| Clock stopped | `eth_rx_clk[1]` and `dig_clk[0]` stopped: status 5 within 4 cycles, `domain_state`, `clock_status`, `clock_sticky` and its W1C clear |
| No answer | a silent `bf_clk` target: status 2 from the far-side watchdog; a clock stopped for 8 us, below the detection time: status 2 after 256 cycles, and the late answer is not taken by the next access |
| Reset release | no command taken during a bus reset, one taken in the first cycle after it; accesses during a restart of `eth_rx_clk[0]` end with 5, 1 or 0 and never 2 |
| BSN | loads at 0xFFFF_FFFC and 0xFFFF_FFFF_FFFF_FFFA: the sync strobe carries the loaded BSN, the count carries into bit 32 and wraps at 2^64, the next sync adds `blocks_per_sync`, `bf_clk` copy matches |
| PPS | 2.5 cycles early and late are regular and move the block grid; 100 cycles late counts missing and misplaced; one skipped PPS counts missing; three clear `timing_valid` |
| Peer timing | a peer load sets pending and is taken at the PPS; it is ignored after a host write |
| MDIO | write and read frames decoded by a PHY model, MDC half period 200 ns, MDIO changed only while MDC is low, no contention, busy refusal |
| Reference loss | `bus_clk_enable` low, PLL domains held, then `bus_clk` back 256 `osc_clk` cycles after lock, sticky bits 0, 1, 2 and 9, one training restart |
| Node reset | host registers and port addresses back to their reset values, node number retaken from the straps |

## Planted faults

`tests/control/planted.py` copies the unit, makes one change, and expects
the testbench to fail with a result line (a build failure does not count).

| Fault | Change | Checks failed |
|---|---|---|
| `command_taken_in_reset` | `cmd_ready` not gated by the bus reset | 10 |
| `bsn_carry_lost` | BSN increment without carry into bit 32 | 7 |
| `late_acknowledge_taken` | bridge idle without waiting for the acknowledge | 1 |
| `lock_not_waited_for` | `bus_clk` enabled on lock without the stable time | 8 |
| `no_early_pps_tolerance` | early PPS window of zero cycles | 13 |

## Place and route

Targets are a third above the running clocks. The domains that hold only
synchronizers, dividers and far bridge ends are constrained the same way.

| Clock | Target MHz | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|
| `bus_clk` | 67 | 135.9 | 129.9 |
| `link_clk` | 100 | 119.8 | 118.7 |
| `bf_clk` | 160 | 184.8 | 174.9 |
| `eth_tx_clk` | 167 | 203.2 | 171.5 |
| `eth_rx_clk[0..2]` | 167 | 181.3 min | 219.1 min |
| `link_io_clk` | 200 | 787.4 | 1412.4 |
| `dig_clk[0..1]` | 200 | 466.0 min | 502.0 min |
| `ref_clk` | 13.3 | 483.3 | 482.4 |
| `osc_clk` | 3.2 | 188.5 | 174.0 |

| Resource | Used | Budget |
|---|---|---|
| LUTs (`TRELLIS_COMB`) | 3,007 | 3,600 |
| FFs | 2,625 | |
| EBRs | 0 | 4 |

From the seed 1 log:

    Info: 	          TRELLIS_FF:    2625/  83640     3%
    Info: 	        TRELLIS_COMB:    3007/  83640     3%
    Info: Max frequency for clock       'bus_clk': 135.89 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock      'link_clk': 119.76 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock        'bf_clk': 184.84 MHz (PASS at 160.00 MHz)

The `link_clk` critical path (8.35 ns, 2.86 ns logic and 5.49 ns routing)
runs from `blocks_per_sync` through the 64-bit adders that form the next
sync BSN. It can be cut to one adder, because at every interval start the
new BSN equals the next sync BSN, but with 20 % margin it was left as it is.

The pre-route estimate had the three `eth_rx_clk` domains at 157 to 167
MHz, below target. They passed after routing, and the final figures are the
ones above.

## Cause and fix

The first testbench run never enabled `bus_clk`. The node reset held the
`ref` domain until PLL0 was released, so the reference activity divider
never ran, the supervisor never saw the reference, and PLL0 was never
released. The `ref` domain is now held only during the node reset pulse.

The second run had three failures in the unit. The first command after a
relock got status 5, because the synchronizers that carry the supervisor's
state into `bus_clk` were reset with the bus and read "no clock" for two
cycles after the reset. They now run through the bus reset, since `bus_clk`
runs for some 40 cycles before its reset ends. The training restart strobe
was lost, because its toggle left `osc_clk` in the same cycle as the link
hold release and reached `link_clk` while the link reset was still held. The
toggle now waits until the hold is low. The other failures were testbench
errors (a PPS offset applied one PPS too late, and `deadline` writes that
raced the PPS that validates the timing).

| Run | Result |
|---|---|
| First | 14 passed, 77 failed |
| Second | 345 passed, 6 failed |
| Final | 320 passed, 0 failed |

The check count varies with the number of accesses made during the clock
restart case, which loops until the clock is back.

## Not checked

* The testbench runs two-state only. No four-state run in Icarus was made,
  so unknown values after reset are not checked.
* Crossing paths are not constrained by nextpnr. The routed maxima in the
  seed 1 log are at most 6.49 ns into `bus_clk` (from `eth_tx_clk`) and
  2.60 ns out of it (into `dig_clk[0]`, a reset path), with 2.27 ns into
  `link_clk` and 2.10 ns into `bf_clk`. Held fields into a far domain must settle
  within two of its cycles and answers into `bus_clk` within two bus cycles,
  which these figures meet, but no script checks them.
* The out-of-context run has no global clock network, so clock skew is not
  part of these figures.
* Grade 7 and the full lock-stable time of 2,048 `osc_clk` cycles were not
  run.
* The mesh regions 0x05 to 0x07 are built as status 3 (`MESH_REGIONS = 0`)
  and were tested only that way.

## Register bridge finish from a flop (release 1.2)

The release run of 67053e6 on grade 7 seed 2 missed `bf_clk` at 112.0 MHz
in the `bf` register bridge. Its `finish` term was a LUT on the unit's
answer flag and the watchdog count, and it fed the clock enables and
synchronous clears of the 40 response flops. The placer put the response
flops at (28,50), the bridge's other flops at (51,74) and one LUT of the
term at (73,65), so the path crossed the die twice:

    Source control.bf_bridge.finish_..._TRELLIS_FF_Q_2.Q
    routing  1.95  4.97 Net control.bf_bridge.finish (53,74) -> (73,65)
    routing  3.40  8.57 Net ..._LUT4_C_Z (73,65) -> (28,50)
    Sink control.bf_bridge.resp_status_TRELLIS_FF_Q.LSR
    1.65 ns logic, 7.28 ns routing

The bridge now decides `finish` a cycle ahead into a flop, from the unit's
`cfg_done` and a watchdog count one short of the limit, so it is set in the
same cycle as before. An assertion in `reg_bridge` checks the flop against
the old term in every cycle out of reset. Two planted faults are caught by
it (`make -C tests/control planted`): a watchdog compare at the old limit
(`finish_watchdog_late`) and the finish taken from the registered answer
flag (`finish_from_answer_flop`). A third planted change, dropping the
`!finish` term, was tried first and found equivalent, because `cfg_done`
is a one-cycle pulse and the watchdog never stays at 14, so it is not in
the list. The control testbench passes (340 passed, 0 failed).

`syn/control/run.sh` now takes the speed grade as its second argument
(8 by default) and names its report and log `report_<grade>_seed<seed>.json`
and `pnr_<grade>_seed<seed>.log`. Out of context on seed 1
(`syn/control/run.sh 1 8` and `1 7`), before at
64bf5c8 and after at 3f6315a. The grade-7 `bf_clk` path before was the
same `finish` into `resp_rdata` (4.74 ns), and after it is `bf_rst` into the
bridge's far-end reset flop.

The `link` bridge has the same change. Its worst whole-node paths ran
from the bridge's address flops, which sit by the top-level stages of the
other `link_clk` regions, into the timing block's write decode (grade 8
seed 4, 10.60 ns with 8.77 ns of routing, also second on grade 7 seeds 2
and 4). The timing region was the only `link_clk` region without a stage
each way, so it now gets a `cfg_stage` inside the control unit, and its
answer reaches the bridge two cycles later, well within the bridge's 16
cycles. The control testbench passes with it (340 passed, 0 failed), and
the ten planted faults of its list are caught, as is an eleventh that hands
the timing block the bridge's strobe ahead of the stage
(`timing_valid_ahead_of_stage`, 31 checks fail).
The top-level planted reset fault `bridge_watchdog_one_cycle` now sets the
watchdog to 2 cycles, because the finish flop needs at least two and the
bridge refuses a shorter one at elaboration.

| Grade | Tree | LUTs | FFs | `bus_clk` | `link_clk` | `bf_clk` |
|---|---|---|---|---|---|---|
| 8 | before (64bf5c8) | 3,459 | 2,702 | 140.4 MHz | 145.8 MHz | 227.1 MHz |
| 8 | finish flop (3f6315a) | 3,338 | 2,708 | 128.9 MHz | 140.5 MHz | 264.6 MHz |
| 8 | and timing stage | 3,359 | 2,789 | 147.5 MHz | 151.2 MHz | 307.6 MHz |
| 7 | before (64bf5c8) | 3,459 | 2,702 | 131.6 MHz | 121.8 MHz | 210.9 MHz |
| 7 | finish flop (3f6315a) | 3,338 | 2,708 | 120.2 MHz | 133.1 MHz | 242.8 MHz |
| 7 | and timing stage | 3,359 | 2,789 | 112.5 MHz | 126.2 MHz | 253.7 MHz |

Targets are 67, 100 and 160 MHz. The LUT changes are ABC's mapping of the
whole unit, and the `bus_clk` figures move with placement. Out of context
neither bridge crossed the die, so these runs show only that the flop and
the stage take the logic off the paths. The whole-node figures need the
release runs, which were not made here.

## Release 1.2: RGMII receive delay trim

The trim adds `rx_delay_control` to the `bus_clk` register file: three tap
controllers with their tracked taps, the settings of ports 1 and 2, port
0's tentative and confirmed settings, its revert timer (26 bits for
50,000,000 cycles) and revert count, and the read-back of the pairing in
use. The first node synthesis showed port 0's pairing leaving `bus_clk`
through the tentative-or-confirmed multiplexer into the `eth_rx_clk[0]`
synchronizer, which the crossing check rejected (`bus_clk -> eth_rx_clk[0]
... no enable from a synchronizer`). The pairing now leaves from a flop of
its own, and the check passes (413 groups, 41 rows, 8 of 8 cases, commit
3d9534f).

`syn/control/run.sh 1 8` and `syn/control/run.sh 1 7` (seed 1) were run on
3d9534f, and the same flow on the control sources of main (64bf5c8) as the
baseline, with the third-faster targets of `syn/control/clocks.py`:

```
resource           used   budget
LUTs               3620     3600
FFs                2814
EBRs                  0        4
bus_clk            140.4     67.0      (grade 8)
bus_clk            124.2     67.0      (grade 7)
FAIL: 3620 LUTs over the budget of 3600
```

| Figure, seed 1 | Grade 8 before | Grade 8 after | Grade 7 before | Grade 7 after |
|---|---:|---:|---:|---:|
| LUTs (nextpnr) | 3,459 | 3,620 | 3,459 | 3,620 |
| Flip-flops | 2,702 | 2,814 | 2,702 | 2,814 |
| EBRs | 0 | 0 | 0 | 0 |
| `bus_clk` MHz (target 67) | 140.4 | 140.4 | 131.6 | 124.2 |
| `link_clk` MHz (100) | 145.8 | 145.8 | 121.8 | 132.9 |
| `bf_clk` MHz (160) | 227.1 | 222.1 | 210.9 | 191.8 |
| `eth_rx_clk[k]` MHz, worst (167) | 218.2 | 199.4 | 171.8 | 181.2 |

The feature costs 161 LUTs, 112 flip-flops and no EBR out of context, and
every clock still meets its target on both grades. The LUT count is now 20
above the unit's share of 3,600, so `control-ooc` and `control-ooc-grade7`
are listed misses. In the node netlist the trim adds 261 LUTs and 133
flip-flops (48,274 and 40,611 against 48,013 and 40,478 at 67053e6), which
include the 15 IDDRX1F re-pairing flops and the pairing synchronizers in
`eth_rx_clk[k]`; the 15 DELAYF cells pack into the RGMII I/O logic cells
(`make pack`, 67 IOLOGIC as before).

The control testbench runs the trim with a revert time of 2,000 cycles and
a model of the cells' tap counts: 384 checks pass (340 before, at
64bf5c8). Three planted faults were caught: a reset that stops the timer
without counting a revert (2 checks failed), a tap walk in the wrong
direction (11) and a confirmation accepted without a tentative setting (2).

Not checked: other seeds, the synthesis spread (an earlier synthesis of the
same RTL before the pairing flop gave 3,855 LUTs, with ABC mapping the
read multiplexers differently), and the trim's logic in the routed node.

## Reply store (release 1.2)

The reply store (`rtl/control/reply_store.sv`) sits between the command
FIFO and the executor. Its RTL as timed here is that of commit 95cd22e
(unchanged since), and the baseline is the control unit of 64bf5c8
synthesized and routed the same way. Both were run with
`syn/control/run.sh SEED SPEED` (the speed grade is now its second
argument) against the same targets, a third above the running clocks.

| Resource (Yosys) | 64bf5c8 | 95cd22e | Store |
|---|---|---|---|
| LUT4 | 2,701 | 3,520 | +819 |
| CCU2C | 296 | 318 | +22 |
| LUTs by the unit table's rule | 3,293 | 4,156 | +863 |
| `TRELLIS_COMB` after packing | 3,459 | 4,334 | +875 |
| Flip-flops | 2,702 | 3,587 | +885 |
| EBRs (`DP16KD`) | 0 | 2 | +2 |

About 370 of the flip-flops are the four host entries (key, sequence
number, last entry index, slot and age), 200 the held command, and most of
the rest the captured and replayed entry. A first version formed the slot's
EBR block as `3s + r` with a multiply and got two `MULT18X18D`, and it
passed the sequence number and reply address of every entry through a
multiplexer; both went, which saved 117 LUT4 and 176 flip-flops.

`bus_clk`, where the whole store runs, meets its target on every run. Its
worst path now runs from the held source address through the key compare
and the sequence compare of the matching entry into the age update, where
the baseline had 131 to 140 MHz.

| Clock (target MHz) | 64bf5c8 g8 s1 | g8 s1 | g8 s2 | g8 s3 | 64bf5c8 g7 s1 | g7 s1 | g7 s2 | g7 s3 |
|---|---|---|---|---|---|---|---|---|
| `bus_clk` (67) | 140.4 | 80.6 | 78.7 | 82.7 | 131.6 | 70.3 | 73.4 | 72.7 |
| `link_clk` (100) | 145.8 | 112.9 | 109.6 | 115.5 | 121.9 | **96.5** | **89.1** | **92.6** |
| `bf_clk` (160) | 227.1 | 167.7 | 188.5 | 202.1 | 210.9 | **157.0** | 172.1 | 175.0 |
| `eth_tx_clk` (167) | 210.8 | **165.6** | **162.0** | 175.0 | 204.1 | **148.9** | **154.1** | **155.5** |
| `eth_rx_clk[0..2]` (167), least | 218.2 | **166.6** | 191.6 | 193.5 | 171.8 | **145.0** | 170.3 | **155.5** |

Grade 8 seed 3 meets every clock. The misses are in paths that the store
does not touch (block timing's interval count in `link_clk`, the far ends
of the `eth_tx` and `eth_rx` bridges into their output ports), which the
larger unit places further apart. The baseline was routed on seed 1 only,
so how much of the drop is seed noise was not measured. The unit is now
over its LUT share of 3,600 on both counts, and `syn/control/report.py`
fails on that as well as on the clocks above, so the `control-ooc` check
fails.

The RAM write driver check (`scripts/check_ram_drivers.py`) finds 0 paths
from an asynchronously reset flop to the 110 write pins of the two EBRs in
the unit's netlist.

## Out of context at the RTL of 0dc60d3 (run at 388e9f6)

`bash syn/control/run.sh 1` and `bash syn/control/run.sh 1 7`, seed 1, run
to write the expected failure lines of the listed misses. Grade 8 met
every clock and failed only on the share (`FAIL: 4561 LUTs over the budget
of 3600`, 3,785 flip-flops, 2 EBRs). Grade 7 stopped on `link_clk`, 97.27
MHz against 100, so its run never reached the LUT count. Neither was
repeated after the flops got their configuration values.
