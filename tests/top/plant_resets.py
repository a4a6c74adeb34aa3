#!/usr/bin/env python3
"""Planted faults for the bound reset checks: each must make its own check fire."""

import argparse
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# name, file, text, replacement, test that reaches it, check that must fire
PLANTS = [
    ("fifo_reader_keeps_pointer", "rtl/common/async_fifo.sv",
     "reset_sync rd_reset (.clk(rd_clk), .rst_in(rst_any), .rst_out(rd_rst));",
     "reset_sync rd_reset (.clk(rd_clk), .rst_in(rd_rst_async), .rst_out(rd_rst));",
     "top_resets_digitizer", "fifo_replay"),
    ("strobe_seen_set_by_reset", "rtl/common/pulse_sync.sv",
     "if (dst_rst) dst_toggle_seen <= 1'b0;",
     "if (dst_rst) dst_toggle_seen <= 1'b1;",
     "top_resets_quiet", "strobe_spurious"),
    ("bridge_ignores_target_reset", "rtl/control/reg_bridge.sv",
     "assign idle = !pending && !target_in_reset && (req_toggle == ack_at_bus);\n",
     "assign idle = !pending && (req_toggle == ack_at_bus);\n",
     "top_resets_output", "bridge_start_in_reset"),
    ("handoff_source_misses_dest_reset", "rtl/ethernet/handoff_crossing.sv",
     "reset_sync source_reset_sync (.clk(source_clk), .rst_in(reset_any), .rst_out(source_reset));",
     "reset_sync source_reset_sync (.clk(source_clk), .rst_in(source_rst), .rst_out(source_reset));",
     "top_resets_output", "handoff_replay"),
    ("held_dest_misses_source_reset", "rtl/ethernet/held_crossing.sv",
     "reset_sync dest_reset_sync (.clk(dest_clk), .rst_in(reset_any), .rst_out(dest_reset));",
     "reset_sync dest_reset_sync (.clk(dest_clk), .rst_in(dest_rst), .rst_out(dest_reset));",
     "top_resets_output", "held_copy_in_reset"),
    ("slot_reader_keeps_count", "rtl/ethernet/slot_buffer.sv",
     "reset_sync read_reset_sync (.clk(read_clk), .rst_in(reset_any), .rst_out(read_reset));",
     "reset_sync read_reset_sync (.clk(read_clk), .rst_in(read_rst), .rst_out(read_reset));",
     "top_resets_output", "slot_replay"),
    ("fifo_storage_corrupted", "rtl/common/async_fifo.sv",
     "      storage[wr_addr] <= wr_data;",
     "      storage[wr_addr] <= wr_data ^ WIDTH'(1);",
     "top_resets_quiet", "fifo_torn"),
    ("fifo_full_set_by_reset", "rtl/common/async_fifo.sv",
     "if (wr_rst) wr_full <= 1'b0;",
     "if (wr_rst) wr_full <= 1'b1;",
     "top_resets_quiet", "fifo_first_write"),
    ("bridge_watchdog_one_cycle", "rtl/control/reg_bridge.sv",
     "parameter int WATCHDOG_CYCLES = 16,",
     "parameter int WATCHDOG_CYCLES = 2,",
     "top_resets_quiet", "bridge_unanswered"),
    ("bridge_far_side_misses_bus_reset", "rtl/control/reg_bridge.sv",
     "assign far_rst = dest_rst | dest_bus_rst;",
     "assign far_rst = dest_rst;",
     "top_resets_quiet", "bridge_stale_access"),
    ("handoff_record_corrupted", "rtl/ethernet/handoff_crossing.sv",
     "dest_data    <= held;",
     "dest_data    <= held ^ WIDTH'(1);",
     "top_resets_quiet", "handoff_torn"),
    ("handoff_ready_in_reset", "rtl/ethernet/handoff_crossing.sv",
     "assign source_ready = !source_reset && !loaded && (request == acknowledge_sync);",
     "assign source_ready = !loaded && (request == acknowledge_sync);",
     "top_resets_output", "handoff_accept_in_reset"),
    ("held_request_before_load", "rtl/ethernet/held_crossing.sv",
     "    if (source_reset) begin\n      loading <= 1'b0;\n      loaded  <= 1'b0;",
     "    if (source_reset) begin\n      loading <= 1'b0;\n      loaded  <= 1'b1;",
     "top_resets_quiet", "held_stale_copy"),
    ("packet_writer_ignores_reset", "rtl/ethernet/slot_buffer.sv",
     "assign write_free = !write_reset && !write_used[1];",
     "assign write_free = !write_used[1];",
     "top_resets_output", "slot_commit_in_reset"),
    ("slot_count_sync_starts_high", "rtl/ethernet/slot_buffer.sv",
     "bit_sync #(.WIDTH(2)) read_count_sync (",
     "bit_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) read_count_sync (",
     "top_resets_quiet", "slot_first_write"),
    ("command_reader_keeps_pointer", "rtl/ethernet/command_fifo.sv",
     "reset_sync read_reset_sync (.clk(read_clk), .rst_in(reset_any), .rst_out(read_reset));",
     "reset_sync read_reset_sync (.clk(read_clk), .rst_in(read_rst), .rst_out(read_reset));",
     "top_resets_quiet", "command_replay"),
    ("reorder_link_misses_bf_reset", "rtl/reorder/reorder.sv",
     "reset_sync link_cross_reset (.clk(link_clk), .rst_in(link_rst | bf_rst), .rst_out(link_cross_rst));",
     "reset_sync link_cross_reset (.clk(link_clk), .rst_in(link_rst), .rst_out(link_cross_rst));",
     "top_resets_output", "reorder_announce_in_reset"),
    ("reorder_read_survives_reset", "rtl/reorder/reorder.sv",
     "      reading        <= 1'b0;\n      read_word      <= '0;\n",
     "      read_word      <= '0;\n",
     "top_resets_output", "reorder_read_stale"),
    ("reorder_held_bsn_corrupted", "rtl/reorder/reorder.sv",
     "      hold_bsn  <= read_bsn;",
     "      hold_bsn  <= read_bsn ^ 64'd1;",
     "top_resets_quiet", "reorder_torn"),
    ("weight_enable_held", "rtl/beamformer/bf_weight_control.sv",
     "    write_enable <= '0;\n",
     "",
     "top_resets_quiet", "weight_write_in_reset"),
    ("weight_copy_owed_by_reset", "rtl/beamformer/bf_weight_control.sv",
     "    if (bus_rst)\n      read_owed <= 1'b0;",
     "    if (bus_rst)\n      read_owed <= 1'b1;",
     "top_resets_quiet", "weight_copy_stale"),
    ("table_entry_port_ignores_reset", "rtl/scatter/subband_table.sv",
     "  always_ff @(posedge bus_clk)\n    if (bus_rst) begin\n      entry_write   <= 1'b0;\n"
     "      entry_refresh <= 1'b0;\n      refresh_write <= 1'b0;\n      refresh_index <= '0;\n    end else begin\n",
     "  always_ff @(posedge bus_clk)\n    begin\n",
     "top_resets_quiet", "table_write_in_reset"),
    ("table_arm_seen_set_by_reset", "rtl/scatter/subband_table.sv",
     "if (link_cross_rst) request_seen <= 1'b0;",
     "if (link_cross_rst) request_seen <= 1'b1;",
     "top_resets_quiet", "table_arm_stale"),
    ("table_state_not_resent", "rtl/scatter/subband_table.sv",
     "      record_resend <= 1'b1;",
     "      record_resend <= 1'b0;",
     "top_resets_quiet", "table_state_first"),
    ("table_owned_without_request", "rtl/scatter/subband_table.sv",
     "copy_owned <= want_at_bus && !host_touched && !host_write;",
     "copy_owned <= !host_touched && !host_write;",
     "top_resets_quiet", "table_copy_stale"),
    ("weight_write_refused_first", "rtl/beamformer/bf_weight_control.sv",
     "  assign access        = cfg_valid && !bus_rst;",
     "  logic bus_rst_before = 1'b1;\n  always_ff @(posedge bus_clk) bus_rst_before <= bus_rst;\n"
     "  assign access        = cfg_valid && !bus_rst && !bus_rst_before;",
     "reach", "weight_first_write"),
    ("table_entry_held_by_crossing", "rtl/scatter/subband_table.sv",
     "        entry_write   <= entry_host_write;",
     "        entry_write   <= entry_host_write && !bus_cross_rst;",
     "reach", "table_first_write"),
    ("table_arm_in_reset_answered", "rtl/scatter/subband_table.sv",
     "if (cfg_write && cfg_wdata[0] && (busy || bus_cross_rst)) cfg_status <= STATUS_REFUSED;",
     "if (cfg_write && cfg_wdata[0] && busy) cfg_status <= STATUS_REFUSED;",
     "reach", "table_arm_first"),
    ("table_bus_cross_misses_link", "rtl/scatter/subband_table.sv",
     "reset_sync bus_cross_reset  (.clk(bus_clk),  .rst_in(bus_rst | link_rst), .rst_out(bus_cross_rst));",
     "reset_sync bus_cross_reset  (.clk(bus_clk),  .rst_in(bus_rst), .rst_out(bus_cross_rst));",
     "reach", "table_arm_in_reset"),
    ("table_ack_set_by_reset", "rtl/scatter/subband_table.sv",
     "if (bus_cross_rst) record_ack <= 1'b0;",
     "if (bus_cross_rst) record_ack <= 1'b1;",
     "reach", "table_state_stale"),
    ("table_grant_kept_in_reset", "rtl/scatter/subband_table.sv",
     "      grant_link     <= '0;\n      copy_grant     <= '0;\n      copy_withdrawn <= '0;",
     "      grant_link     <= '0;\n      copy_withdrawn <= '0;",
     "reach", "table_copy_in_reset"),
    ("reorder_toggle_reset_stretched", "rtl/reorder/reorder.sv",
     "  pulse_sync read_strobe_sync (\n    .src_clk   (link_clk),\n    .src_rst   (link_cross_rst),",
     "  logic cross_rst_late = 1'b1;\n  always_ff @(posedge link_clk) cross_rst_late <= link_cross_rst;\n"
     "  pulse_sync read_strobe_sync (\n    .src_clk   (link_clk),\n    .src_rst   (link_cross_rst | cross_rst_late),",
     "reach", "reorder_first_announce"),
]

# Plants of the test "reach" run the directed bench of tb_reset_reach.sv on
# the three modules alone, which takes seconds rather than minutes.
#
# The bus side must also skip its own in-reset decisions for the bridge plant,
# and the packetizer its own idle in a buffer reset for the slot plant. The
# entry port plant also needs a shadow refresh owed from configuration, so
# that the refresh runs while the power-up reset still holds the bus.
EXTRA = {
    "table_entry_port_ignores_reset": [
        ("rtl/scatter/subband_table.sv", "logic [1:0] shadow_source = 2'd0;", "logic [1:0] shadow_source = 2'd1;"),
    ],
    "packet_writer_ignores_reset": [
        ("rtl/ethernet/beamlet_packetizer.sv",
         "      if (buffer_reset)\n        state <= IDLE;\n", ""),
    ],
    "bridge_ignores_target_reset": [
        ("rtl/control/reg_executor.sv",
         "          else if (decode_target == TARGET_BRIDGE && bridge_in_reset[decode_index])\n"
         "            reply_status <= STATUS_IN_RESET;\n", ""),
        ("rtl/control/reg_executor.sv",
         "          if (target == TARGET_BRIDGE && bridge_in_reset[target_index]) begin\n"
         "            reply_status <= STATUS_IN_RESET;\n"
         "            state        <= REPLY;\n"
         "          end else if (expired) begin",
         "          if (expired) begin"),
    ],
}


def plant(name, build, jobs):
    """Copy the RTL, plant one fault, build the testbench and run until the first check fires."""
    entry = next(item for item in PLANTS if item[0] == name)
    _, path, text, replacement, test, rule = entry
    start = time.monotonic()
    work = build / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    for file, old, new in [(path, text, replacement)] + EXTRA.get(name, []):
        target = work / file
        source = target.read_text()
        if source.count(old) != 1:
            return name, False, "planted text not found once in %s" % file, time.monotonic() - start
        target.write_text(source.replace(old, new))

    if test == "reach":
        subprocess.run(["make", "-s", "-C", str(ROOT / "tests" / "top"), "reach", "BUILD=%s" % work,
                        "RTL=%s" % (work / "rtl"), "REACH_FLAGS=+reset_check_stop"],
                       capture_output=True, text=True)
        log = work / "reach" / "run.txt"
        return judge(name, rule, log, start)

    files = []
    for line in (ROOT / "rtl" / "node.f").read_text().split():
        files.append(str(work / line) if line.startswith("rtl/") else str(ROOT / line))
    (work / "node.f").write_text("\n".join(files) + "\n")

    built = subprocess.run(["make", "-s", "-C", str(ROOT / "tests" / "top"), "sim", "BUILD=%s" % work,
                            "FILELIST=%s" % (work / "node.f"), "JOBS=%d" % jobs],
                           capture_output=True, text=True)
    sim = work / "sim" / "Vtb_top"
    if built.returncode != 0 or not sim.exists():
        return name, False, "build failed", time.monotonic() - start

    subprocess.run([sys.executable, str(ROOT / "tests" / "top" / "run_top.py"), "--sim", str(sim),
                    "--build", str(work), "--group", "long", "--jobs", "1", test],
                   cwd=ROOT / "tests" / "top", capture_output=True, text=True,
                   env=dict(os.environ, RESET_CHECK_STOP="1"))
    return judge(name, rule, work / "runs" / test / "sim.log", start)


def judge(name, rule, log, start):
    """The plant is caught when the first check to fire in the log is its own."""
    lines = [line for line in log.read_text().splitlines() if line.startswith("reset check: FAIL")] \
        if log.exists() else []
    first = lines[0][len("reset check: FAIL "):] if lines else "no check fired"
    return name, bool(lines) and first.startswith(rule), first, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "top_plants"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("plants", nargs="*")
    args = parser.parse_args()
    build = Path(args.build)
    names = args.plants or [item[0] for item in PLANTS]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda name: plant(name, build, 1), names))
    for name, caught, first, seconds in results:
        print("%-34s %s  [%.0f s]\n    %s" % (name, "caught" if caught else "MISSED", seconds, first), flush=True)
    missed = sum(1 for result in results if not result[1])
    print("%d caught, %d missed" % (len(results) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
