#!/usr/bin/env python3
"""Command line for the node's registers and bring-up."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import yankton_host as host  # noqa: E402


def report(results, print_line=print):
    failed = 0
    for name, problems in results:
        print_line("%-52s %s" % (name, "pass" if not problems else "FAIL"))
        for text in problems:
            print_line("    | %s" % text)
        failed += bool(problems)
    print_line("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


def command_read(args, client):
    for name in args.registers:
        address = host.address_of(name)
        print("%-24s 0x%05X  0x%08X" % (name, address, client.read(address)))
    return 0


def command_write(args, client):
    if len(args.pairs) % 2:
        raise SystemExit("write takes register and value pairs")
    commands = [(host.WRITE, host.address_of(name), int(value, 0))
                for name, value in zip(args.pairs[::2], args.pairs[1::2])]
    failed = 0
    for start in range(0, len(commands), host.MAX_COMMANDS):
        for _, status, address, data in client.transact(commands[start:start + host.MAX_COMMANDS]):
            print("0x%05X  0x%08X  status %d (%s)" % (address, data, status, host.STATUS_NAMES.get(status, "?")))
            failed += status != 0
    return 1 if failed else 0


def command_bringup(args, client):
    plan = host.bringup_plan(host.load_config(args.config))
    return report(host.run_live(plan, client))


def command_record(args):
    config = host.load_config(args.config)
    plan = host.bringup_plan(config)
    host.record(plan, args.frames, plant=args.plant)
    print("%d requests written to %s%s" % (len(plan.steps), args.frames,
                                          ", planted %s" % args.plant if args.plant else ""))
    return 0


def command_check(args):
    config = host.load_config(args.config)
    plan = host.bringup_plan(config)
    capture = Path(args.capture)
    results = host.check_capture(plan, host.read_frames(capture / "port0.hex"))
    least = config["flow_blocks"] // 3 - 1
    for port in config["ports"]:
        problems, count = host.check_beamlets(config, port, host.read_frames(capture / ("port%d.hex" % port)),
                                              config["node_number"], least)
        results.append(("beamlet frames of port %d (%d)" % (port, count), problems[:6]))
    return report(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--node", default="10.0.0.1", help="IPv4 address of the node's port 0")
    parser.add_argument("--port", type=int, default=host.REGISTER_PORT)
    parser.add_argument("--timeout", type=float, default=0.2, help="seconds before a request is sent again")
    commands = parser.add_subparsers(dest="command", required=True)

    item = commands.add_parser("read", help="read registers by name or address")
    item.add_argument("registers", nargs="+")
    item = commands.add_parser("write", help="write register and value pairs in one request")
    item.add_argument("pairs", nargs="+")
    item = commands.add_parser("bringup", help="run the bring-up sequence against a node")
    item.add_argument("--config")
    item = commands.add_parser("record", help="write the bring-up's request frames to a file")
    item.add_argument("--config")
    item.add_argument("--frames", required=True)
    item.add_argument("--plant", choices=["ipv4-checksum"])
    item = commands.add_parser("check", help="check captured replies and beamlets against the bring-up")
    item.add_argument("--config")
    item.add_argument("--capture", required=True, help="folder with port0.hex to port2.hex")
    args = parser.parse_args()

    if args.command == "record":
        return command_record(args)
    if args.command == "check":
        return command_check(args)
    client = host.UdpClient(args.node, args.port, args.timeout)
    try:
        return {"read": command_read, "write": command_write, "bringup": command_bringup}[args.command](args, client)
    except host.RegisterError as error:
        print("error: %s" % error)
        return 1
    finally:
        client.close()


if __name__ == "__main__":
    sys.exit(main())
