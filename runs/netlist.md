# Node testbench on the netlist, and the four-state node run

Two release checks on the whole node: the smoke test of the node testbench
(`top_ci`) on the synthesized netlist, and a short four-state run in Icarus
with no unknown control output after reset. Both pass. They are described in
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

## Four-state run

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
- The four-state run is on the RTL elaborated by Yosys, not on the netlist,
  and lasts 60 us after the settling time. It has no PPS and no timing load,
  the digitizer lanes and mesh inputs are idle, and only one register
  request is sent, so the beamlet path never drives TX_CTL and no domain is
  reset by the host. The data outputs `rgmii_txd` and `mesh_tx_lane` are not
  checked.
- Yosys's mapping of 36-bit `DP16KD` ports (lower half on DOA, no swap) is
  taken as it is. Our `PDPW16KD` model swaps the halves, and neither was
  confirmed against device data.
