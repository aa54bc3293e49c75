#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tests/layout/netlist_bad.py: layout netlist with one gate swapped
# -----------------------------------------------------------------------------
#   netlist_bad.py IN.v OUT.v
import re
import sys

# The first two-input NAND of the stream unit becomes a NOR (same pins A, B, Y).
PATTERN = re.compile(r"^(\s*)sg13g2_nand2_1(\s+\\u_axis\.\S+)", re.MULTILINE)


def main():
    if len(sys.argv) != 3:
        sys.stderr.write("usage: netlist_bad.py IN.v OUT.v\n")
        return 2
    with open(sys.argv[1]) as handle:
        text = handle.read()
    match = PATTERN.search(text)
    if not match:
        sys.stderr.write(f"netlist_bad: no sg13g2_nand2_1 of u_axis in {sys.argv[1]}\n")
        return 1
    text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + text[match.end():]
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"netlist_bad: instance{match.group(2).rstrip()} made sg13g2_nor2_1 from sg13g2_nand2_1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
