#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tests/layout/netlist_bad.py: wrong layout netlists for the equivalence stage
# -----------------------------------------------------------------------------
import re
import sys

# The first two-input NAND of the stream unit, which every fault but the extra register
# changes
TARGET = re.compile(r"^(\s*)sg13g2_nand2_1(\s+(\\u_axis\.\S+)\s*)\((.*?)\);", re.MULTILINE | re.S)
SPARE_FF = re.compile(r"^\s*sg13g2_sdfrbp_1\s+(spare_(\d+)_ff)\s*\((.*?)\);", re.MULTILINE | re.S)
BAD_NET = "spare_bad_net"


def fail(message):
    sys.stderr.write(f"netlist_bad: {message}\n")
    return 1


def first_spare_group(text):
    """The spare flip-flop of the lowest group number and that number."""
    groups = sorted((int(match.group(2)), match) for match in SPARE_FF.finditer(text))
    return groups[0] if groups else (None, None)


def rewire_a(text, target, net):
    """The target NAND with its input A on net; returns the new text and the old net."""
    body = target.group(4)
    old = re.search(r"\.A\(([^()]*)\)", body)
    if not old:
        return None, None
    new_body = body[:old.start()] + f".A({net})" + body[old.end():]
    return text[:target.start(4)] + new_body + text[target.end(4):], old.group(1).strip()


def main():
    arguments = sys.argv[1:]
    mode = "swap"
    if arguments and arguments[0] in ("--spare-ff", "--spare-gate", "--extra-register"):
        mode = arguments.pop(0)[2:]
    if len(arguments) != 2:
        sys.stderr.write("usage: netlist_bad.py [--spare-ff | --spare-gate | --extra-register] IN.v OUT.v\n")
        return 2
    with open(arguments[0]) as handle:
        text = handle.read()
    target = TARGET.search(text)
    if not target:
        return fail(f"no sg13g2_nand2_1 of u_axis in {arguments[0]}")
    name = target.group(3)
    # The NAND made a NOR on the same pins
    if mode == "swap":
        text = text[:target.start()] + target.group(1) + "sg13g2_nor2_1" + target.group(2) + "(" \
            + target.group(4) + ");" + text[target.end():]
        report = f"instance {name} made sg13g2_nor2_1 from sg13g2_nand2_1"
    # A spare register read in functional mode
    elif mode == "spare-ff":
        group, spare = first_spare_group(text)
        if spare is None:
            return fail(f"no spare flip-flop sg13g2_sdfrbp_1 spare_*_ff in {arguments[0]}")
        q_net = re.search(r"\.Q\(([^()]*)\)", spare.group(3))
        if not q_net or not q_net.group(1).strip():
            return fail(f"{spare.group(1)} has no net on Q")
        text, old = rewire_a(text, target, q_net.group(1).strip())
        if text is None:
            return fail(f"{name} has no pin A")
        report = f"input A of {name} moved from {old} to {q_net.group(1).strip()}, the output Q of {spare.group(1)}"
    # A register that nothing reads, not named spare_*
    elif mode == "extra-register":
        group, spare = first_spare_group(text)
        if spare is None:
            return fail(f"no spare flip-flop sg13g2_sdfrbp_1 spare_*_ff in {arguments[0]}")
        pins = re.sub(r"\.(Q|Q_N)\(\s*[^()]*\)", r".\1()", spare.group(3))
        copy = f"\n sg13g2_sdfrbp_1 extra_{group}_ff ({pins});"
        text = text[:spare.end()] + copy + text[spare.end():]
        report = f"register extra_{group}_ff added, a copy of {spare.group(1)} with its outputs open"
    # A spare gate's open output wired into a functional net
    else:
        group, _spare = first_spare_group(text)
        if group is None:
            return fail(f"no spare group in {arguments[0]}")
        gate_re = re.compile(r"^(\s*sg13g2_nand2_1\s+spare_%d_nand0\s*\()(.*?)\);" % group, re.MULTILINE | re.S)
        gate = gate_re.search(text)
        if not gate:
            return fail(f"no sg13g2_nand2_1 spare_{group}_nand0 in {arguments[0]}")
        if re.search(r"\.Y\(\s*\S", gate.group(2)):
            return fail(f"the output Y of spare_{group}_nand0 is not open")
        pins = re.sub(r",?\s*\.Y\(\s*\)", "", gate.group(2))
        text = text[:gate.start()] + gate.group(1) + pins + f",\n    .Y({BAD_NET}));" + text[gate.end():]
        target = TARGET.search(text)
        text, old = rewire_a(text, target, BAD_NET)
        if text is None:
            return fail(f"{name} has no pin A")
        declaration = re.search(r"^\s*wire\s", text, re.MULTILINE)
        text = text[:declaration.start()] + f"\n wire {BAD_NET};" + text[declaration.start():]
        report = f"input A of {name} moved from {old} to {BAD_NET}, the output Y of spare_{group}_nand0 (inputs tied low)"
    with open(arguments[1], "w") as handle:
        handle.write(text)
    print(f"netlist_bad: {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
