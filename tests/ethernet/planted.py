#!/usr/bin/python3
"""Plants each listed bug in a copy of the RTL and expects the named check to fail."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# name, file, original text, planted text, check that must fail. A fault
# shown to be equivalent stays listed with its reason and is not counted.
EQUIVALENT = {
    "arbiter grants in mid-frame":
        "a grant registered outside IDLE is taken only in IDLE, at most one byte time sooner, "
        "so the gap stays above 12 bytes (argued from the RTL, not run)",
    "transmit reset does not spoil the FCS":
        "the same reset clears the packet buffer, whose abort spoils the FCS",
}

PLANTED = [
    ("BSN modulo 3 of the low 32 bits", "beamlet_router.sv",
     "level[0][i] = block_bsn[2*i +: 2];",
     "level[0][i] = (i < 16) ? block_bsn[2*i +: 2] : 2'd0;",
     "round robin by BSN mod 3 across the 32-bit wrap"),
    ("IPv4 checksum without end-around carry", "beamlet_packetizer.sv",
     "checksum <= ~fold_sum(sum);",
     "checksum <= ~sum[15:0];",
     "beamlet frames byte for byte"),
    ("X and Y swapped in the payload", "beamlet_packetizer.sv",
     "{route_beam, 6'd0} + 10'(route_word_index)",
     "{route_beam, 6'd0} + 10'(route_word_index ^ 6'd1)",
     "beamlet frames byte for byte"),
    ("select bit of app_bsn ignored", "beamlet_packetizer.sv",
     "field_select[SELECT_APP_BSN]         ? app_bsn            : bsn",
     "1'b0                                 ? app_bsn            : bsn",
     "select bits take the register value"),
    ("FCS sent uncomplemented", "eth_tx_mac.sv",
     "tx_byte   <= failed ? crc[8*count[1:0] +: 8] : ~crc[8*count[1:0] +: 8];",
     "tx_byte   <= crc[8*count[1:0] +: 8];",
     "ARP request answered"),
    ("inter-frame gap of 4 bytes", "eth_tx_mac.sv",
     "if (count == 4'd11)",
     "if (count == 4'd3)",
     "main: preamble, SFD, no TX_ER, minimum length, gap of 12"),
    ("arbiter grants in mid-frame", "eth_tx_mac.sv",
     "if (rst || state != IDLE || granted)",
     "if (rst || granted)",
     "reply ready during a beamlet frame follows it"),
    ("transmit reset does not spoil the FCS", "eth_tx_mac.sv",
     "if (in_frame && (rst || source_abort[current]))",
     "if (in_frame && source_abort[current])",
     "eth_tx_clk reset in mid-frame"),
    ("pending reply ends the frame on the wire", "eth_tx_mac.sv",
     "if ((!in_data || last_data) && min_done) begin",
     "if (((!in_data || last_data) && min_done) || source_request[2]) begin",
     "reply ready during a beamlet frame follows it"),
    ("abort and reset do not spoil the FCS", "eth_tx_mac.sv",
     "if (in_frame && (rst || source_abort[current]))",
     "if (1'b0)",
     "eth_tx_clk reset in mid-frame"),
    ("ARP target address not compared", "eth_rx_parser.sv",
     "if (at_arp_target_ip && data != own_ip_byte)",
     "if (1'b0)",
     "ARP request answered"),
    ("receive FCS not checked", "eth_rx_mac.sv",
     "frame_good <= !errored && (crc == CRC32_RESIDUE);",
     "frame_good <= !errored;",
     "bad FCS frames dropped"),
    ("IPv4 header checksum of requests not checked", "eth_rx_parser.sv",
     "checksum_ok <= fold_sum(header_sum) == 16'hFFFF;",
     "checksum_ok <= 1'b1;",
     "malformed requests dropped"),
    ("request committed without space", "command_fifo.sv",
     "assign commit = end_in && ok_in && !write_reset && !overflow && bus_alive;",
     "assign commit = end_in && ok_in && !write_reset && bus_alive;",
     "request that does not fit dropped whole"),
    ("bus clock not watched", "command_fifo.sv",
     "assign commit = end_in && ok_in && !write_reset && !overflow && bus_alive;",
     "assign commit = end_in && ok_in && !write_reset && !overflow;",
     "requests dropped while the bus side is in reset or without clock"),
    ("last command flagged one late", "command_fifo.sv",
     "assign cmd_last   = (remaining == 7'd1);",
     "assign cmd_last   = (remaining == 7'd0);",
     "register request: commands out in order"),
    ("blocks formed while packet_enable is clear", "beamlet_packetizer.sv",
     "assign start_own = route_start && route_own && packet_enable;",
     "assign start_own = route_start && route_own;",
     "disabled from reset: packet_enable reads 0"),
    ("source IPv4 address write ignored", "beamlet_packetizer.sv",
     "if (write_select[R_IP_SRC_ADDR]) ip_src_addr        <= access_wdata;",
     "if (1'b0) ip_src_addr        <= access_wdata;",
     "new eth_src_mac and ip_src_addr of port 2"),
    ("header registers cleared by a bf_clk reset", "beamlet_packetizer.sv",
     "    if (node_rst) begin\n      eth_dst_mac",
     "    if (node_rst || rst) begin\n      eth_dst_mac",
     "bf_clk reset keeps packet_enable and app_station_id"),
]

COMMON = ["rtl/common/node_pkg.sv", "rtl/common/crc32_pkg.sv", "rtl/ethernet/eth_pkg.sv",
          "rtl/common/bit_sync.sv", "rtl/common/reset_sync.sv"]


def build(rtl_dir, sim_dir, log):
    sources = [ROOT / f for f in COMMON[:2]] + [rtl_dir / "eth_pkg.sv"] \
        + [ROOT / f for f in COMMON[3:]] \
        + sorted(p for p in rtl_dir.glob("*.sv") if p.name != "eth_pkg.sv")
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_eth_ports", "-Mdir", str(sim_dir)] \
        + [str(s) for s in sources] + [str(HERE / "tb_eth_ports.sv")]
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.build)
    caught = 0
    missed = 0
    for number, (name, file, original, planted, check) in enumerate(PLANTED):
        # An equivalent row is not run, but its line must still be there.
        if name in EQUIVALENT:
            if (ROOT / "rtl" / "ethernet" / file).read_text().count(original) != 1:
                print(f"MISSED {name}: planting text not found once in {file}")
                missed += 1
            else:
                print(f"EQUIVALENT {name}: {EQUIVALENT[name]}")
            continue
        directory = work / f"bug{number:02d}"
        if directory.exists():
            shutil.rmtree(directory)
        rtl_dir = directory / "rtl"
        shutil.copytree(ROOT / "rtl" / "ethernet", rtl_dir)
        text = (rtl_dir / file).read_text()
        if text.count(original) != 1:
            print(f"MISSED {name}: planting text not found once in {file}")
            missed += 1
            continue
        (rtl_dir / file).write_text(text.replace(original, planted))
        if not build(rtl_dir, directory / "sim", directory / "build.txt"):
            print(f"MISSED {name}: does not build")
            missed += 1
            continue
        run = subprocess.run([sys.executable, str(HERE / "run_tests.py"), "--sim",
                              str(directory / "sim" / "Vtb_eth_ports"), "--work",
                              str(directory / "work")], capture_output=True, text=True,
                             timeout=1800)
        failed = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        if run.returncode != 0 and any(check in line for line in failed):
            caught += 1
            print(f"CAUGHT {name}: {len(failed)} checks failed, including '{check}'")
        else:
            missed += 1
            print(f"MISSED {name}: '{check}' did not fail ({len(failed)} failures)")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
