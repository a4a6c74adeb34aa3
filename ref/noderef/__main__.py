import argparse
import sys
import time

from .compare import compare
from .station import ScenarioError, Station, load_scenario
from .stimulus import write_outputs


def build(arguments):
    start = time.monotonic()
    station = Station(load_scenario(arguments.scenario))
    manifest, notes = write_outputs(station, arguments.out, lanes=not arguments.no_lanes)
    for key, value in manifest:
        print("%-24s %s" % (key, value))
    for note in notes:
        print(note)
    print("written to %s in %.1f s" % (arguments.out, time.monotonic() - start))
    return 0


def check(arguments):
    try:
        report = compare(arguments.expected, arguments.capture)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("cannot compare: %s" % error)
        print("0 passed, 1 failed")
        return 1
    for text in report.lines:
        print(text)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed or not report.passed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m noderef")
    commands = parser.add_subparsers(dest="command", required=True)
    build_parser = commands.add_parser("build", help="expected packets and stimulus of a scenario")
    build_parser.add_argument("scenario")
    build_parser.add_argument("--out", required=True)
    build_parser.add_argument("--no-lanes", action="store_true", help="skip the digitizer lane files")
    compare_parser = commands.add_parser("compare", help="check captured port frames")
    compare_parser.add_argument("expected", help="the expected directory of a build")
    compare_parser.add_argument("capture", help="directory with port0.hex, port1.hex and port2.hex")
    arguments = parser.parse_args(argv)
    if arguments.command == "build":
        try:
            return build(arguments)
        except ScenarioError as error:
            print("scenario error: %s" % error, file=sys.stderr)
            return 2
    return check(arguments)


sys.exit(main())
