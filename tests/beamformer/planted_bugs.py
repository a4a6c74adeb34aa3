#!/usr/bin/env python3
"""Plant known bugs in copies of the beamformer RTL and check that the testbench catches each."""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl" / "beamformer"
WORK = ROOT / "build" / "beamformer" / "planted"

# name, file, original text, planted text
BUGS = [
    ("round half to even", "bf_requantizer.sv",
     "bias          <= sum[29] ? half_less : half;",
     "bias          <= (shift_held == 0) ? '0 : half_less + 23'(sum[shift_held]);"),
    ("shared EBR select off by one", "bf_weight_memory.sv",
     "select_b_pipe[0] <= (read_row < 11'd256)",
     "select_b_pipe[0] <= (read_row <= 11'd256)"),
    ("missing sources not masked", "beamformer.sv",
     "assign source_mask[96*m +: 96] = {96{!in_missing[m]}};",
     "assign source_mask[96*m +: 96] = {96{1'b1}};"),
    ("switch at any block", "beamformer.sv",
     "if (start_go && start_sync && requested_seen != active_bank) begin",
     "if (start_go && requested_seen != active_bank) begin"),
    ("row write accepted while armed", "bf_weight_control.sv",
     "assign row_write     = access && cfg_write && (cfg_addr == ROW_WRITE) && !refuse",
     "assign row_write     = access && cfg_write && (cfg_addr == ROW_WRITE)"),
    ("row read captured one cycle early", "beamformer.sv",
     "if (read_flight[MEMORY_LATENCY-1]) begin",
     "if (read_flight[MEMORY_LATENCY-2]) begin"),
    ("row read bank select inverted", "bf_weight_control.sv",
     "assign read_bank = cfg_wdata[16] ? active_view : !active_view;",
     "assign read_bank = cfg_wdata[16] ? !active_view : active_view;"),
    ("saturation of the imaginary part not counted", "beamformer.sv",
     "if (out_valid && (saturated_real || saturated_imag))",
     "if (out_valid && saturated_real)"),
    ("missing blocks counted for source 0 only", "beamformer.sv",
     "if (out_block_end && out_missing[m])",
     "if (out_block_end && out_missing[0])"),
    ("shift cleared by a bf_clk reset", "beamformer.sv",
     "    if (bf_node_rst)\n      requant_shift <= SHIFT_RESET;",
     "    if (bf_node_rst || bf_rst)\n      requant_shift <= SHIFT_RESET;"),
    ("sample hold released two cycles early", "beamformer.sv",
     "busy_long    <= busy_next > 4'd1;",
     "busy_long    <= busy_next > 4'd3;"),
    ("acceptance blind to a block start at the edge", "beamformer.sv",
     "accept_ready <= (open_next || in_block_start) && busy_next == 0;",
     "accept_ready <= open_next && busy_next == 0;"),
]


def main():
    caught = 0
    missed = 0
    for index, (name, file, original, planted) in enumerate(BUGS):
        copy = WORK / f"bug{index}"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(RTL, copy / "rtl")
        path = copy / "rtl" / file
        text = path.read_text()
        if text.count(original) != 1:
            print(f"{name}: line to plant the bug in not found exactly once in {file}")
            missed += 1
            continue
        path.write_text(text.replace(original, planted))

        result = subprocess.run(
            [sys.executable, str(ROOT / "tests" / "beamformer" / "run_tests.py"),
             "--rtl", str(copy / "rtl"), "--work", str(copy / "sim")],
            capture_output=True, text=True)
        closing = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
        built = "did not build" not in result.stdout
        if result.returncode != 0 and built:
            caught += 1
            print(f"{name}: caught ({closing})")
        else:
            missed += 1
            print(f"{name}: MISSED ({closing})")

    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
