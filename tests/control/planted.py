#!/usr/bin/env python3
"""Plant known faults in copies of the control unit and check that the testbench fails on each."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# name, file, original text, planted text
FAULTS = [
    ("command_taken_in_reset", "reg_executor.sv",
     "assign cmd_ready   = (state == IDLE) && !rst;",
     "assign cmd_ready   = (state == IDLE);"),
    ("bsn_carry_lost", "block_timing.sv",
     "assign bsn_next = take_load ? next_sync_bsn : block_bsn + 1'b1;",
     "assign bsn_next = take_load ? next_sync_bsn : {block_bsn[63:32], block_bsn[31:0] + 32'd1};"),
    ("late_acknowledge_taken", "reg_bridge.sv",
     "assign idle = !pending && !target_in_reset && (req_toggle == ack_at_bus);",
     "assign idle = !pending && !target_in_reset;"),
    ("finish_watchdog_late", "reg_bridge.sv",
     "(|(cfg_done & active_select) || watchdog == WATCHDOG_BITS'(WATCHDOG_CYCLES - 2));",
     "(|(cfg_done & active_select) || watchdog == WATCHDOG_BITS'(WATCHDOG_CYCLES - 1));"),
    ("finish_from_answer_flop", "reg_bridge.sv",
     "(|(cfg_done & active_select) || watchdog == WATCHDOG_BITS'(WATCHDOG_CYCLES - 2));",
     "(answer_done || watchdog == WATCHDOG_BITS'(WATCHDOG_CYCLES - 2));"),
    ("timing_valid_ahead_of_stage", "control.sv",
     "    .cfg_valid            (timing_valid_access),",
     "    .cfg_valid            (link_valid[0]),"),
    ("lock_not_waited_for", "clock_supervisor.sv",
     "          if (pll_stable[0]) begin",
     "          if (pll_ok[0]) begin"),
    ("no_early_pps_tolerance", "block_timing.sv",
     "assign early_window = last_block && in_early_cycles;",
     "assign early_window = last_block && at_last_cycle;"),
    ("late_window_one_short", "block_timing.sv",
     "in_late_cycles  <= cycle_restart || cycle < 9'(PPS_TOLERANCE - 1);",
     "in_late_cycles  <= cycle_restart || cycle < 9'(PPS_TOLERANCE - 2);"),
    ("last_block_kept_from_reset", "block_timing.sv",
     "              interval_last   <= cfg_wdata[23:0] - 1'b1;\n",
     ""),
    ("blocks_per_sync_floor_two", "block_timing.sv",
     "assign bps_ok      = !timing_valid && cfg_wdata[23:0] >= BLOCKS_PER_SYNC_MIN;",
     "assign bps_ok      = !timing_valid && cfg_wdata[23:0] >= 24'd2;"),
    ("revert_not_counted_at_reset", "rx_delay_control.sv",
     "assign revert       = pending && (any_reset_seen || timer_end);",
     "assign revert       = pending && timer_end;"),
    ("tap_walks_away", "rx_delay_control.sv",
     "direction <= target < present;",
     "direction <= target > present;"),
    ("confirmation_never_refused", "control_regs.sv",
     "refused  = cfg_wdata[0] && !rx_tentative;",
     "refused  = 1'b0;"),
    ("command_taken_in_reset_at_store", "reply_store.sv",
     "assign cmd_ready = !rst && !held_valid && !outstanding",
     "assign cmd_ready = !held_valid && !outstanding"),
    ("store_disabled", "reply_store.sv",
     "repeated = known && entry_sequence[known_index] == held_sequence;",
     "repeated = 1'b0;"),
    ("lookup_before_commit", "reply_store.sv",
     "assign lookup_ready  = held_valid && !outstanding && !capture_busy;",
     "assign lookup_ready  = held_valid && !outstanding;"),
    ("commit_without_last_entry", "reply_store.sv",
     "if (capture_phase == 2'd3 && capture_open && capture_keep && last_taken)",
     "if (capture_phase == 2'd3 && capture_open && capture_keep)"),
    ("stored_flag_lost", "reply_store.sv",
     "      reply_stored   = 1'b1;",
     "      reply_stored   = 1'b0;"),
    ("newest_entry_evicted", "reply_store.sv",
     "if (entry_age[i] == HOST_BITS'(HOSTS - 1))",
     "if (entry_age[i] == '0)"),
    ("replay_without_drain", "reply_store.sv",
     "state         <= held_last ? REPLAY : DRAIN;",
     "state         <= REPLAY;"),
    ("eth_tx_reset_request_stored", "reply_store.sv",
     "capture_keep     <= !reset_write;",
     "capture_keep     <= 1'b1;"),
    ("store_kept_at_bus_reset", "control.sv",
     "  reply_store store (\n    .clk                 (bus_clk),\n    .rst                 (bus_rst),",
     "  reply_store store (\n    .clk                 (bus_clk),\n    .rst                 (bus_node_rst),"),
    ("store_cleared_at_eth_rx_reset", "control.sv",
     "  reply_store store (\n    .clk                 (bus_clk),\n    .rst                 (bus_rst),",
     "  reply_store store (\n    .clk                 (bus_clk),\n    .rst                 (bus_rst || bridge_in_reset[3]),"),
]


def run_fault(name, file_name, original, planted, build):
    work = build / name
    shutil.rmtree(work, ignore_errors=True)
    rtl = work / "rtl"
    shutil.copytree(ROOT / "rtl" / "common", rtl / "common")
    shutil.copytree(ROOT / "rtl" / "control", rtl / "control")

    target = rtl / "control" / file_name
    text = target.read_text()
    if text.count(original) != 1:
        return "fault site not found once"
    target.write_text(text.replace(original, planted))

    result = subprocess.run(
        ["make", "-s", "-C", str(ROOT / "tests" / "control"), "test",
         f"RTL={rtl}", f"BUILD={work / 'build'}"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "log.txt").write_text(result.stdout)

    assertion = re.search(r"%Error: \S+: Assertion failed in", result.stdout)
    if assertion and result.returncode != 0:
        return "caught (assertion)"
    found = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
    if not found:
        return "no result line (build failed?)"
    failed = int(found[-1][1])
    if result.returncode != 0 and failed > 0:
        return f"caught ({failed} checks failed)"
    return "MISSED"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "control" / "planted"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    caught = 0
    for name, file_name, original, planted in FAULTS:
        if args.only and name not in args.only:
            continue
        verdict = run_fault(name, file_name, original, planted, build)
        print(f"{name:28s} {verdict}", flush=True)
        caught += verdict.startswith("caught")

    total = len(args.only) if args.only else len(FAULTS)
    print(f"{caught} passed, {total - caught} failed")
    return 0 if caught == total else 1


if __name__ == "__main__":
    sys.exit(main())
