#!/usr/bin/env python3
"""Exit non-zero unless a testbench log ends in 'N passed, 0 failed' with N > 0."""

import re
import sys

text = open(sys.argv[1]).read()
found = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.MULTILINE)
if not found:
    print("summary.py: no result line", file=sys.stderr)
    sys.exit(2)
passed, failed = map(int, found[-1])
sys.exit(0 if failed == 0 and passed > 0 else 1)
