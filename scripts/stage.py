#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs or its command changed."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(paths, command):
    hasher = hashlib.sha256(command.encode())
    for path in sorted(paths):
        data = Path(path).read_bytes()
        hasher.update(path.encode() + b"\0" + hashlib.sha256(data).digest())
    return hasher.hexdigest()


def expand(items):
    paths = []
    for item in items:
        if item.startswith("@"):
            for line in Path(item[1:]).read_text().split():
                paths.append(line)
            paths.append(item[1:])
        else:
            paths.append(item)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--command", required=True)
    args = parser.parse_args()

    inputs = expand(args.inputs)
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"stage {args.stamp}: missing inputs {missing}")
        return 1

    stamp = Path(args.stamp)
    key = digest(inputs, args.command)
    outputs_present = all(Path(path).exists() for path in args.outputs)
    if stamp.exists() and stamp.read_text().strip() == key and outputs_present:
        print(f"stage {stamp.name}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    result = subprocess.run(args.command, shell=True)
    if result.returncode != 0:
        return result.returncode
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
