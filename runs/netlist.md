# Node testbench on the netlist, and the four-state node run

Two release checks on the whole node: the smoke test of the node testbench
(`top_ci`) on the synthesized netlist, and a short four-state run in Icarus
with no unknown control output after reset. The smoke test passes. The
four-state run now runs on a generic netlist from unknown state and fails,
see below. Both are described in
Verification, Netlist simulation, and run in the `full` group
(`netlist-top-smoke`, `node-four-state`). Tools: Yosys 0.69, Verilator 5.046,
Icarus Verilog 13. The machine was shared with other jobs (load average 15
to 37), so the wall times are long.

## Cell models

The first build of the testbench on the netlist stopped in Verilator with
`Parameter not found: 'INITVAL_2C'` on `PDPW16KD`. `synth_ecp5` gives every
hard cell all of its parameters, and our `PDPW16KD` model had no `INITVAL`.
A first look at the cell list showed a larger gap. The netlist holds 81
`DP16KD`, of which 37 come from Yosys's own memory mapping at 9, 18 and 36
bits, with byte enables and read-before-write, four of them (the subband
table copies) with non-zero `INITVAL` and both ports writing. Our model
covered only the 9-bit write-A read-B shape of the reorder buffers, and the
`DP16KD` of the installed Yosys's `cells_sim.v` is an empty black box.

The `sim/ecp5` model of `DP16KD` now covers the three widths, byte enables,
the three write modes, `INITVAL` and the output registers, and `PDPW16KD`
takes the `INITVAL` parameters and stops the simulation if any is non-zero.
A model keeps no `localparam`, because synthesis reads `DP16KD.v` as its
black box and gave every instance the local parameters as parameters, which
Icarus then refused. `tests/netlist/ram_models.sh` compares the model with
RTL memories of each shape through `synth_ecp5` (82,350 reads, 0 differ),
and a netlist synthesized with one changed initial word fails it (7 reads
differ). The model before this change did not elaborate on that netlist.

| Cells in the node netlist | Count | Model |
|---|---|---|
| `LUT4`, `TRELLIS_FF`, `CCU2C`, `PFUMX`, `L6MUX21`, `TRELLIS_DPR16X4` | 35,671, 36,432, 5,069, 4,689, 395, 280 | Yosys `common_sim.vh`, `ccu2c_sim.vh` |
| `DP16KD`, `PDPW16KD`, `MULT18X18D` | 81, 55, 96 | `sim/ecp5` |
| I/O and clocking cells | 111 | `sim/ecp5` |
| `$_TBUF_` | 1 | `tests/netlist/ecp5_cells.v` |

## Smoke test on the netlist

`make netlist-sim` at commit 4a88c10, from an empty `build/netlist`, with
synthesis redone because `DP16KD.v` had changed:

    top_ci                       pass  [265 s]
        beamlets: 64 expected, 0 failed, 34 outside the range ignored
        replies: 22 expected, 0 failed
    top_planted_top_ci           pass  [0 s]
        beamlet 00010000ffffffe0 payload byte 42 flipped in the expected file: 0 failed before, 1 after
    2 passed, 0 failed

| Step | Wall time |
|---|---|
| synthesis (`make synth`) | 235 s |
| netlist written (`write_verilog`) | 13 s |
| Verilator build of the testbench, `-j 3` | about 720 s |
| `top_ci`, 1,645 us simulated (6.2 us/s) | 265 s |
| `make netlist-sim` in all | 1,226 s |

An earlier build on the netlist of a synthesis from before the model change
passed the same way (`top_ci` 436 s on a busier machine). The testbench
wrote 17 passing checks and no failing one, and captured 56, 33 and 34
frames on the three ports.

## Four-state run on the elaborated RTL

`make -C tests/netlist test` at commit 4a88c10 (wall time 339 s for the
four parts):

| Part | Result | Wall time |
|---|---|---|
| `four-state` | pass: resets released at 43.58 us, 19 bits checked from 63.58 to 123.58 us, none unknown | 158 s |
| `planted` (`mdio_oe` without reset) | caught: `mdio_oe` and `phy_mdio` X at 63.58 us | 169 s |
| `rams`, `rams-planted` | 0 of 82,350 reads differ, planted: 7 differ | about 10 s |

The clean run was repeated at 20ab3bb, which only reads the request file to
its length, with the same result in 148 s.

In the clean run the register request put one reply frame on port 0 (two
changes of `rgmii_tx_ctl[0]`), and the MDIO read gave 128 changes of
`phy_mdc` and two of `mdio_oe`. The LEDs and the PHY resets held 0 and 1.

The first version of the testbench waited for a time limit with `wait` on an
expression of `$realtime`, which never wakes, and the run had to be stopped
after 9 minutes. The limits are now delays in their own processes, and
`four_state.py` stops a run after 900 s and fails it.

Through the check runner at 9b9e6ea, with the synthesis and the simulator
build of the run above kept:

    $ scripts/run_checks.py --group full --only netlist-top-smoke node-four-state
    netlist-top-smoke                pass  [262 s]
    node-four-state                  pass  [359 s]
    2 passed, 0 failed

## Four-state run on a generic netlist

The run above is short and idle (no PPS, no timing load, one request), so
it never reaches the paths that leave a flop unknown, and it was rebuilt.
`tests/netlist/generic_netlist.sh` has Yosys write a generic netlist of
`node_top`, with the hierarchy kept, the logic as gates and each register
as a whole word. A register starts at the RTL's initial value, written as a
reg initializer, or else at X. Inferred memories are arrays with no initial
block unless the RTL gives one. The `DP16KD` and `PDPW16KD` that the RTL
instantiates (the 44 reorder buffer and 55 weight memory blocks) keep our
models, which start from their `INITVAL` contents, zero unless set, as the
device loads them at configuration. Enables and synchronous resets become
multiplexers ahead of plain flops (`dffunmap`), because a flop written as
`if (enable)` holds its value when the enable is X.

The testbench waits for every domain reset to end and checks 40 pin bits
from 1 us later to 150 us after the first PPS: `led`, `rgmii_txc`,
`rgmii_tx_ctl`, `rgmii_txd`, `phy_mdc`, `phy_mdio`, the MDIO output enable,
`phy_reset_n`, `mesh_tx_clk` and `mesh_tx_lane`. Port 0 gets three requests
before the PPS (a `design_id` read, the timing load with 16 blocks per
sync, and the header and `packet_enable` of all three ports) and three
during the traffic (an MDIO read of PHY 1, a weight row write, and counter
reads). The run fails unless every port sends two beamlet frames, every
request is answered, each link sends a training message (K23.7 on lane 0 at
the pins) and every pin other than the LEDs and PHY resets moves. The
digitizer lanes and the mesh inputs stay low.

`make -C tests/netlist test` at 8131f5f (RTL of 01ec055 with the reset
synchronizers as before), and `four_state.py` with the same test files on
a worktree of 388e9f6 beside it:

| Run | Design | Result | Wall time |
|---|---|---|---|
| four-state | 8131f5f | pass, 0 of 40 bits unknown; 7 beamlet frames a port, 6 of 6 requests answered, 69 training messages a link | 1,990 s |
| planted `mdio_oe` without reset | 8131f5f | caught: `mdio_oe` and `phy_mdio` X at 44.580 us, exactly the planted pins | 1,960 s |
| `rams`, `rams-planted` | 8131f5f | 0 of 82,350 reads differ; planted: 7 differ | |
| four-state | 388e9f6 | fails, 40 failures | 1,976 s |

On the RTL of 388e9f6 the resets ended at 43.580 us and all nine mesh lanes
were X from the first check, so no link sent a training message. Each port
went unknown at its first beamlet frame, and the replies that followed were
lost:

    FAIL mesh_tx_lane[0] is x at 44.580 us
    ...
    FAIL rgmii_txd[8] is x at 83.106 us
    FAIL rgmii_tx_ctl[2] is x at 83.106 us
    FAIL rgmii_tx_ctl[0] is x at 89.506 us
    FAIL rgmii_tx_ctl[1] is x at 95.906 us
    FAIL request 3 got no reply
    register replies: 3 of 6 requests answered
    checked 40 bits from 44.6 to 227.0 us, 40 failures

A first version of this run started the instantiated RAMs at X too. On the
RTL with the initial values it then failed on `rgmii_txd` alone, at each
port's first beamlet frame, from the weight memory, of which only one row
was ever written: every source is missing, so the beamformer masks the
samples to zero, but the `MULT18X18D` model gives X for zero times X. The
device loads the primitives' `INITVAL` at configuration, which is zero for
every instance, so the run now starts them there, and the interface states
that both weight banks hold zero at configuration.

The reorder buffers start at zero in this run and are never read with data,
because every source is missing. No run with digitizer data was made.

A first version flattened the node and wrote every flop bit as its own
process with `if (E)` for the enable. On the old RTL it showed no unknown
pin up to 80 us, because the enables held the flops. The hierarchical
netlist with word registers compiles in Icarus in about 20 s. The Yosys
step took 436 to 549 s and the simulation to 227 us about 1,500 s, with two
or three runs side by side and place-and-route runs on the machine.

## Smoke test at the configuration values

`scripts/run_checks.py --group full --only netlist-top-smoke` in the main
tree with the netlist of 4700766 (the RTL of 01ec055 with the reset
synchronizers as before): `top_ci` on the netlist passed with its planted
beamlet caught, 5,533 s in all on a machine shared with layout, CI and long
test runs.

## Smoke test and four-state run at release 1.3

`scripts/run_checks.py --group full --only netlist-top-smoke
node-four-state ...` in a fresh clone of 58bcf32 (RTL of 6648d8f), beside
two layout runs, line coverage, the station rate run and the node long
group. The clone synthesized the release netlist, SHA-256
`12318f88...395b920c`.

| Check | Result | Wall time |
|---|---|---|
| `netlist-top-smoke` | `top_ci` on the netlist passed, its planted beamlet caught | 3,639 s |
| `node-four-state` | 40 pin bits checked from 44.6 to 227.0 us, 0 failures; planted `mdio_oe_without_reset` gave 2 failures on `mdio_oe` and `phy_mdio` only; RAM comparison 82,350 reads, 0 differ, planted RAM case 7 differ | 1,314 s |

## Other checks after the model change

The new `DP16KD` model is also the one of every RTL simulation, and the new
synthesis feeds the netlist checks of CI stage 2. All were run at 20ab3bb
(the model is unchanged since c8d1726):

| Check | Result |
|---|---|
| reorder unit testbench | 18 passed, 0 failed |
| `make lint` | 4 tops clean |
| `make -C tests/ram_drivers test node` | 0 paths on 416 RAM cells |
| `make -C tests/crossings test` | 8 passed, 0 failed |
| `top_ci` on the RTL, with the bound reset checks | pass, 162 s |

## Not checked

- Only `top_ci` runs on the netlist. The other node tests were not run on
  it, and `top_enable_edge` cannot pass there, because its probe needs the
  RTL hierarchy.
- The bound reset checks are left out of the netlist build.
- The netlist has no delays, and no SDF was simulated.
- The four-state run keeps the digitizer lanes and mesh inputs low, so the
  capture and receive paths see no data, and no domain is reset by the host.
  The instantiated RAMs start from their `INITVAL` contents and the RAM
  output latches of the primitive models at zero.
- Yosys's mapping of 36-bit `DP16KD` ports (lower half on DOA, no swap) is
  taken as it is. Our `PDPW16KD` model swaps the halves, and neither was
  confirmed against device data.
