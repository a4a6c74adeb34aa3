#!/usr/bin/env python3
"""Plant known bugs in copies of the scatter RTL and check that its testbench fails.

Exits non-zero if a bug does not apply exactly once, or if the testbench passes
with it, or if the clean copy does not pass. Each bug is built once and its
groups run until one of them shows a new failure.
"""

import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
WORK = os.path.join(ROOT, "build", "scatter", "planted")

SCATTER = "scatter/scatter.sv"
TABLE = "scatter/subband_table.sv"
GROUPS = ["main", "timing", "live_copy", "copy_default", "arm", "grant_timeout"]

BUGS = [
    # scheduler
    ("void_limit_one_block_late", SCATTER,
     "age >= {26'd0, void_limit};", "age > {26'd0, void_limit};"),
    ("void_limit_one_block_early", SCATTER,
     "age >= {26'd0, void_limit};", "age + 32'd1 >= {26'd0, void_limit};"),
    ("bad_half_taken_as_good", SCATTER,
     "<= dig_block_good[p] ? GOOD : BAD;", "<= GOOD;"),
    ("no_void_on_later_header", SCATTER,
     "((slot_state[p][next_slot] == EMPTY || !slot_here[p]) && port_ahead[p]);",
     "((slot_state[p][next_slot] == EMPTY || !slot_here[p]) && 1'b0);"),
    ("sync_history_16_blocks", SCATTER,
     "emit_sync    <= sync_history[next_bsn[4:0]];",
     "emit_sync    <= sync_history[{1'b0, next_bsn[3:0]}];"),
    ("sync_history_16_blocks_written", SCATTER,
     "sync_history[block_bsn[4:0]] <= block_sync;",
     "sync_history[{1'b0, block_bsn[3:0]}] <= block_sync;"),
    ("accept_range_8_blocks", SCATTER,
     "frame_ahead[p][31:5] == '0 &&", "frame_ahead[p][31:3] == '0 &&"),
    ("switch_bsn_uses_old_table", SCATTER,
     "$signed(next_bsn - version_switch_bsn) < 0;",
     "$signed(next_bsn - version_switch_bsn) <= 0;"),
    # datapath
    ("polarization_swapped", SCATTER,
     "out_word[16*a +: 16]     <= buffer_data[0][16*(2*a + stage_word[3][0]) +: 16];",
     "out_word[16*a +: 16]     <= buffer_data[0][16*(2*a + !stage_word[3][0]) +: 16];"),
    ("table_register_bypassed", SCATTER,
     "buffer_data[p] <= memory[{next_slot, table_subband}];",
     "buffer_data[p] <= memory[{next_slot, lookup_subband}];"),
    # links without a free slot
    ("start_without_tx_ready", SCATTER,
     "assign tx_blk_start[k]      = block_start && tx_ready[k];",
     "assign tx_blk_start[k]      = block_start;"),
    ("skipped_block_keeps_words", SCATTER,
     "stage_kind[4] == ITEM_WORD && !link_skip[k];", "stage_kind[4] == ITEM_WORD;"),
    ("skip_not_reported", SCATTER,
     "assign tx_skipped[k]        = block_start && !tx_ready[k];",
     "assign tx_skipped[k]        = 1'b0;"),
    # table, arm and message ports
    ("arm_in_past_accepted", TABLE,
     "ahead != '0 && ahead[63:31] == '0", "ahead[63:31] == '0"),
    ("pending_table_not_zeroed", TABLE,
     "message_zero[k] <= message_addr[k][7] && !pending;", "message_zero[k] <= 1'b0;"),
    ("message_banks_swapped", TABLE,
     "message_addr[k][7] ? active_bank_new : active_bank_old",
     "message_addr[k][7] ? active_bank_old : active_bank_new"),
    # table copy
    ("copy_granted_to_every_request", TABLE,
     "copy_grant[request_first] <= 1'b1;", "copy_grant <= copy_request;"),
    ("host_write_during_copy_taken", TABLE,
     "assign busy        = arm_busy | copy_owned;", "assign busy        = arm_busy;"),
    ("host_write_keeps_adoption", TABLE,
     "if (host_write) host_touched <= 1'b1;", "if (1'b0) host_touched <= 1'b1;"),
    ("copy_into_bank_in_use", TABLE,
     "? active_bank_old ^ 2'd3 : active_bank_old ^ 2'd2,",
     "? active_bank_old ^ 2'd3 : active_bank_old,"),
    ("second_copy_allowed", TABLE,
     "assign table_adoptable = !host_touched_at_link && !copy_done &&",
     "assign table_adoptable = !host_touched_at_link &&"),
    ("emission_during_copy", SCATTER,
     "!age_lost && !copy_claim;", "!age_lost;"),
    ("settle_misses_port_evidence", SCATTER,
     "void_limit_next != void_limit || port_ahead_next != port_ahead;", "void_limit_next != void_limit;"),
    ("settle_misses_frame_end", SCATTER,
     "dig_block_start != '0 || dig_block_end != '0 ||", "dig_block_start != '0 ||"),
    ("grant_during_emission", TABLE,
     "end else if (owned_at_link && lookup_idle) begin", "end else if (owned_at_link) begin"),
    ("grant_never_withdrawn", TABLE,
     "end else if (grant_timer[9]) begin", "end else if (1'b0) begin"),
    ("hung_link_granted_again", TABLE,
     "assign request_open = copy_request & ~barred;", "assign request_open = copy_request;"),
    ("copy_not_shown", TABLE,
     "{28'd0, refused, copied_at_bus, done, arm_busy}", "{28'd0, refused, 1'b0, done, arm_busy}"),
    # arm answered with the link_clk decision
    ("arm_answered_at_once", TABLE,
     "end else if (cfg_valid && !entry_read && !(arm_request && !bus_cross_rst)) begin",
     "end else if (cfg_valid && !entry_read) begin"),
    ("refusal_answered_as_done", TABLE,
     "cfg_status <= arm_taken ? STATUS_OK : arm_refused ? STATUS_REFUSED : STATUS_TIMEOUT;",
     "cfg_status <= arm_taken || arm_refused ? STATUS_OK : STATUS_TIMEOUT;"),
    ("cut_arm_always_refused", TABLE,
     "(cut_decided && !pending_at_bus);", "cut_decided;"),
    ("no_arm_timeout", TABLE,
     "assign reply_expired = reply_wait && reply_timer == 7'(ARM_TIMEOUT - 1);",
     "assign reply_expired = 1'b0;"),
    ("arm_in_crossing_reset_done", TABLE,
     "if (cfg_write && cfg_wdata[0] && (busy || bus_cross_rst)) cfg_status <= STATUS_REFUSED;",
     "if (cfg_write && cfg_wdata[0] && busy) cfg_status <= STATUS_REFUSED;"),
    ("arm_into_active_bank", TABLE,
     "if (arm_request) request_bank <= view_bank ^ 2'd1;", "if (arm_request) request_bank <= view_bank;"),
    # active table read-back
    ("active_from_the_arm", TABLE,
     "assign reached = pending && !behind[63];", "assign reached = pending;"),
    ("active_one_block_late", TABLE,
     "assign reached = pending && !behind[63];",
     "assign reached = pending && !behind[63] && behind != '0;"),
    ("since_lost_at_retire", TABLE,
     "since_old          <= switch_point;", "since_old          <= '0;"),
    ("active_entry_reads_shadow", TABLE,
     "entry_addr  <= {cfg_active ? view_bank : shadow_bank, cfg_addr[8:2]};",
     "entry_addr  <= {shadow_bank, cfg_addr[8:2]};"),
    # shadow refreshed from the active table
    ("no_shadow_refresh", TABLE,
     "assign refresh_needed = !view_pending && view_bank != shadow_source;",
     "assign refresh_needed = 1'b0;"),
    ("refresh_misses_last_entry", TABLE,
     "refresh_write && refresh_index == 7'd127)", "refresh_write && refresh_index == 7'd126)"),
    ("host_read_breaks_refresh", TABLE,
     "entry_write   <= entry_host_write;\n        refresh_write <= 1'b0;",
     "entry_write   <= entry_host_write;"),
    ("write_during_refresh_taken", TABLE,
     "assign arm_busy    = host_armed | pending_at_bus | view_pending | refresh_needed;",
     "assign arm_busy    = host_armed | pending_at_bus | view_pending;"),
    ("done_before_refresh", TABLE,
     "end else if (watching && !refresh_needed) begin", "end else if (watching) begin"),
    ("refresh_wins_the_port", TABLE,
     "if (entry_read || entry_host_write) begin\n      entry_addr",
     "if ((entry_read || entry_host_write) && !refresh_needed) begin\n      entry_addr"),
    ("shadow_read_during_refresh_stale", TABLE,
     "assign shadow_bank = view_pending ? view_bank_new : refresh_needed ? view_bank : view_bank ^ 2'd1;",
     "assign shadow_bank = view_pending ? view_bank_new : view_bank ^ 2'd1;"),
    # counter pulses to the links
    ("withdrawal_not_signalled", TABLE,
     "            copy_withdrawn[grant_link] <= 1'b1;\n", ""),
    ("skip_pulse_on_every_void", SCATTER,
     "assign tx_skipped[k]        = block_start && !tx_ready[k];",
     "assign tx_skipped[k]        = (block_start || (at_dest[k+1] && stage_kind[4] == ITEM_VOID)) && !tx_ready[k];"),
]


# Rows kept in the list that no test can tell from the clean design, each with
# the reason. They are still run and reported, but do not fail the run.
EQUIVALENT = {
    "host_read_breaks_refresh":
        "the cycles after a host read hold the refresh and clear its phase anyway",
}


def make(copy, *arguments):
    return subprocess.run(["make", "-s", "-C", os.path.join(ROOT, "tests", "scatter"), *arguments,
                           f"RTL={copy}/rtl", f"BUILD={copy}/sim", "JOBS=1"],
                          capture_output=True, text=True)


# A failed RTL assertion stops the simulation before its result line, so it
# is reported as a failing test of its own.
def run_group(copy, group):
    result = make(copy, "run", f"GROUP={group}")
    failing = set(re.findall(r"^FAIL (\w+)", result.stdout, re.MULTILINE))
    assertions = re.findall(r"Assertion failed in (\S+?):", result.stdout + result.stderr)
    failing |= {f"assertion_{scope.replace('.', '_')}" for scope in assertions}
    summaries = re.findall(r"^\d+ passed, \d+ failed$", result.stdout, re.MULTILINE)
    if assertions and not summaries:
        summaries = [f"stopped by an assertion in {assertions[0]}"]
    return result.returncode, failing, summaries


def prepare(name):
    copy = os.path.join(WORK, name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    return copy


def run(baseline, name, path, old, new):
    copy = prepare(name)
    target = os.path.join(copy, "rtl", path)
    text = open(target).read()
    if text.count(old) != 1:
        print(f"scatter {name}: planted text found {text.count(old)} times")
        return False
    open(target, "w").write(text.replace(old, new))
    if make(copy, "build").returncode != 0:
        print(f"scatter {name}: NOT CAUGHT (does not build)")
        return False
    # The groups that exercise the planted file come first, and the run stops
    # at the first group with a new failure. A bug counts as caught only by a
    # test that passes on the clean design, and a group without its result
    # line fails the bug.
    order = GROUPS if path == SCATTER else list(reversed(GROUPS))
    results = []
    for group in order:
        code, failing, summaries = run_group(copy, group)
        new_failures = sorted(failing - baseline)
        results.append(f"{group}: {'; '.join(summaries) or 'no result line'}")
        if len(summaries) != 1:
            print(f"scatter {name}: NOT CAUGHT ({group} gave no result line)", flush=True)
            return False
        if new_failures:
            print(f"scatter {name}: caught ({', '.join(results)}; newly failing: {', '.join(new_failures)})",
                  flush=True)
            return True
    print(f"scatter {name}: NOT CAUGHT ({', '.join(results)})", flush=True)
    return False


def main():
    copy = prepare("clean")
    if make(copy, "build").returncode != 0:
        print("scatter clean: does not build")
        sys.exit(1)
    baseline = set()
    clean_ok = True
    for group in GROUPS:
        code, failing, summaries = run_group(copy, group)
        if len(summaries) != 1:
            print(f"scatter clean: no result line in group {group}")
            sys.exit(1)
        baseline |= failing
        clean_ok = clean_ok and code == 0 and not failing
        print(f"scatter clean {group}: {summaries[0]}", flush=True)
    print(f"scatter clean: failing: {', '.join(sorted(baseline)) or 'none'}", flush=True)
    # up to three testbench builds at a time
    workers = int(os.environ.get("PLANTED_JOBS", "3"))
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(lambda bug: run(baseline, *bug), BUGS))
    missed = [bug[0] for bug, caught in zip(BUGS, results) if not caught]
    equivalent = [name for name in missed if name in EQUIVALENT]
    for name in equivalent:
        print(f"scatter {name}: equivalent, {EQUIVALENT[name]}")
    print(f"{sum(results)} caught, {len(missed) - len(equivalent)} not caught, {len(equivalent)} equivalent")
    sys.exit(0 if len(missed) == len(equivalent) and clean_ok else 1)


if __name__ == "__main__":
    main()
