#!/usr/bin/env python3
"""Check from a nextpnr-ecp5 log that every DCCA clock got a primary clock line.

nextpnr's global router skips, without a warning, a DCCA clock with fabric
inputs (EBR, multiplier or PLL clock pins) once globals 0 to 7 are taken,
and the general router then carries that clock. This check reads the log:

* the DCCA count of the last device utilisation table,
* the "routing clock net NET using global N" lines of the global router,
* the plan printed by syn/node/globals.py, where present.

It fails when the counts differ, when a clock the plan marks as having fabric
inputs got a global of 8 or above, when a reset got a global outside 4 to 7,
when a planned net was not routed, or when any of these sections is missing
from the log.

Usage: check_globals.py NEXTPNR_LOG [STDOUT_CAPTURE ...] [--plan-required]

The plan is printed by the pre-route script on standard output, which the
nextpnr log file does not hold, so the flows pass that capture as well.
"""
import re
import sys


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    paths = [arg for arg in argv[1:] if not arg.startswith("--")]
    plan_required = "--plan-required" in argv[1:]
    text = ""
    for path in paths:
        try:
            text += open(path, encoding="utf-8", errors="replace").read() + "\n"
        except OSError as err:
            print("check_globals: FAIL, cannot read %s: %s" % (path, err))
            return 1
    log_text = open(paths[0], encoding="utf-8", errors="replace").read()

    dcca = re.findall(r"^Info:\s+DCCA:\s+(\d+)/\s*\d+", log_text, re.M)
    routed = re.findall(r"routing clock net (\S+) using global (\d+)", log_text)
    plan = re.findall(r"^globals: order\s+\d+\s+\S+\s+(\S+)\s+(fabric|reset|clock pins only)",
                      text, re.M)
    errors = []
    if not dcca:
        errors.append("no DCCA line in a device utilisation table")
    if "Routing globals..." not in log_text:
        errors.append("the log has no global routing section")
    if plan_required and not plan:
        errors.append("the log has no plan from syn/node/globals.py")

    routed_map = {}
    for net, glb in routed:
        routed_map[net.replace("$glbnet$", "")] = int(glb)
    if dcca:
        n_dcca = int(dcca[-1])
        if len(routed) != n_dcca:
            errors.append("%d DCCA clocks but %d routed onto globals" % (n_dcca, len(routed)))
    for net, kind in plan:
        if net not in routed_map:
            errors.append("clock %s has no global" % net)
        elif kind == "fabric" and routed_map[net] >= 8:
            errors.append("clock %s has fabric inputs but global %d" % (net, routed_map[net]))
        elif kind == "reset" and not 4 <= routed_map[net] <= 7:
            errors.append("reset %s got global %d, which reaches LSR only through general routing"
                          % (net, routed_map[net]))

    for net, glb in sorted(routed_map.items(), key=lambda item: item[1]):
        print("check_globals: global %2d %s" % (glb, net))
    if errors:
        for err in errors:
            print("check_globals: FAIL, " + err)
        return 1
    print("check_globals: pass, %d clocks on globals" % len(routed))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
