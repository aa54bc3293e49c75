#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tests/layout/check_synth_sha256.py: a synthesized netlist is a release's
# -----------------------------------------------------------------------------
"""Compares the sha256 of a synthesized netlist with the sum that EXPECTED records."""

import argparse
import hashlib
import os
import re
import sys


# EXPECTED: one line 'SHA256  NAME', and '#' lines that say where it came from
def expected_sum(path):
    sums = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"^([0-9a-f]{64})\s+(\S+)$", text)
            if not match:
                raise ValueError(f"{path} line {number} is not 'SHA256  NAME': {text[:80]}")
            sums.append(match.group(1))
    if len(sums) != 1:
        raise ValueError(f"{path} records {len(sums)} sums, not one")
    return sums[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("expected")
    parser.add_argument("netlist")
    parser.add_argument("--result", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--release", default="2.0")
    arguments = parser.parse_args()
    try:
        want = expected_sum(arguments.expected)
        digest = hashlib.sha256()
        size = 0
        with open(arguments.netlist, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
                size += len(block)
        have = digest.hexdigest()
    except (OSError, ValueError) as error:
        # A check that cannot run fails, with its own exit status
        line = f"FAIL {arguments.label}: could not run: {error}"
        code = 5
    else:
        if have == want:
            line = (f"PASS {arguments.label}: {arguments.netlist} ({size} bytes) has sha256 {have}, "
                    f"release {arguments.release}'s ({arguments.expected})")
            code = 0
        else:
            line = (f"FAIL {arguments.label}: {arguments.netlist} ({size} bytes) has sha256 {have}, "
                    f"which is not release {arguments.release}'s {want} ({arguments.expected})")
            code = 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.result)), exist_ok=True)
    with open(arguments.result, "w", encoding="utf-8") as handle:
        handle.write(line + "\n")
    print(line)
    return code


if __name__ == "__main__":
    sys.exit(main())
