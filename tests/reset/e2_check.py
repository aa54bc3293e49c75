#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tests/reset/e2_check.py: outcomes of the APB reset cases
# -----------------------------------------------------------------------------
"""Compare the lines of tests/reset/e2_bench.v with the outcome of each case.

Rule m2 is the specification of stepping m2 (doc/interface.rst, recovery after a
reset). Rule e2 is the released steppings' behaviour as erratum E2 states it
(doc/integration.rst, section 14.2). Edges count rising pclk edges: ef from the
reset's fall (edge 1 is the first after it, edge 0 the last before it), er from its
rise, and a transfer is counted at the edge that ends its access phase.
"""

import argparse
import glob
import re
import sys

CTRL_BEFORE = 0x1500
CTRL_WRITTEN = 0x0A00
SUBLEN_BEFORE = 0x80
SUBLEN_WRITTEN = 0x100
SUBLEN_RESET = 0x1000
RUNNING = 0x1
APPLY_PENDING = 0x2
CMD_PENDING = 0x4
TAKE_EDGES = 7
COMMANDS = ("start", "stop", "start_apply")


def fields(line):
    return dict(re.findall(r"(\w+)=(\S+)", line))


def outcome(case, rule, id_value):
    """Expected fields of one case under the rule, with the outcome's name."""
    kind = case["kind"]
    kind_type = case["type"]
    ef = int(case["ef"])
    er = int(case["er"])
    late = case["late"] == "1"
    want = {}

    if kind == "rst_n":
        ctrl_base = CTRL_BEFORE
        sublen_base = SUBLEN_BEFORE
    else:
        ctrl_base = 0
        sublen_base = SUBLEN_RESET

    # every transfer but a command
    if kind_type not in COMMANDS:
        held = kind != "rst_n" and er <= 3
        if held:
            name = "refused" if rule == "m2" else "unserved"
            want["pslverr"] = 1 if rule == "m2" else 0
            if kind_type.startswith("read"):
                want["rdata"] = 0
        else:
            name = "served"
            want["pslverr"] = 0
            if kind_type == "read_id":
                want["rdata"] = id_value
            elif kind_type == "read_ctrl":
                want["rdata"] = ctrl_base
            elif kind_type == "read_sublen":
                want["rdata"] = sublen_base
            elif kind_type == "read_status" and kind != "rst_n":
                # limit L1: RUNNING's copy is rebuilt in the two edges after the release
                running = 1 if kind == "presetn" and er >= 6 else 0
                want["rdata&%d" % (RUNNING | CMD_PENDING)] = running
                if er <= 5:
                    name = "served, RUNNING 0 (L1)"
        want["ctrl"] = CTRL_WRITTEN if kind_type == "write_ctrl" and not held else ctrl_base
        want["sublen"] = SUBLEN_WRITTEN if kind_type == "write_sublen" and not held else sublen_base
        want["status&%d" % RUNNING] = RUNNING if kind == "presetn" else 0
        return name, want

    # commands: START or STOP with interrupt enables, once with APPLY as well
    if kind == "rst_n":
        last_refused = 3 if late else 2
        if ef <= 0:
            name = "accepted before the fall"
            state = "cleared"
        elif ef <= 2 and rule == "e2":
            # the released steppings: clk_up falls only at the second pclk edge after
            # the fall, so a command ending at edge 1 or 2 is accepted and cleared
            name = "cleared"
            state = "cleared"
        elif ef <= 2:
            # stepping m2: clk_up falls with rst_n, so the command is refused
            name = "refused at the fall"
            state = "refused"
        elif er <= last_refused:
            name = "refused" if rule == "m2" else "dropped"
            state = name
        else:
            name = "served"
            state = "served"
    else:
        if er <= 3:
            state = "refused" if rule == "m2" else "unserved"
        elif er == 4:
            state = "refused" if rule == "m2" else "dropped"
        else:
            state = "served"
        name = state

    if state == "refused":
        want.update(pslverr=1, ctrl=ctrl_base, cmd_first=0, taken=0)
        if kind != "rst_n" and er + 2 <= 3:
            # the STATUS read after it is refused as well
            want["cmd_first"] = -1
        if kind_type == "start_apply":
            want["first&%d" % APPLY_PENDING] = 0
    elif state == "unserved":
        want.update(pslverr=0, ctrl=ctrl_base, cmd_first=0, taken=0)
    elif state == "dropped":
        want.update(pslverr=0, ctrl=CTRL_WRITTEN, cmd_first=0, taken=0)
        if kind_type == "start_apply":
            want["first&%d" % APPLY_PENDING] = APPLY_PENDING
    elif state == "cleared":
        # taken only when its clk edge came before the fall, cleared otherwise; either
        # way the reset ends it and CMD_PENDING reads 0 from edge 5 after the fall
        want.update(pslverr=0, ctrl=CTRL_WRITTEN, cmd_first=1, taken_is_predicted=1, cmd_zero_from=5,
                    after_fall_take=0)
        if ef >= 1:
            want["taken"] = 0
    else:
        want.update(pslverr=0, ctrl=CTRL_WRITTEN, cmd_first=1, taken=1)
    # the run after all settles: presetn alone leaves it going, the others end it
    if kind == "presetn":
        if kind_type != "stop":
            want["status&%d" % RUNNING] = RUNNING
    else:
        want["status&%d" % RUNNING] = RUNNING if state == "served" and kind_type != "stop" else 0
    return name, want


def observed(case, key):
    if "&" in key:
        name, mask = key.split("&")
        return int(case[name], 16) & int(mask)
    if key in ("rdata", "ctrl", "sublen"):
        return int(case[key], 16)
    if key == "cmd_first":
        return int(case["cmd"][0]) if case["cmd"][0] in "01" else -1
    if key == "taken_is_predicted":
        return int(case["before_fall"] == case["predicted"])
    if key == "after_fall_take":
        return int(case["taken"] == "1" and case["before_fall"] == "0")
    if key == "cmd_zero_from":
        edges = [int(x) for x in case["cmdef"].split(",")]
        bits = case["cmd"]
        late_ones = [e for e, bit in zip(edges, bits) if e >= 5 and bit != "0"]
        return 5 if not late_ones else min(late_ones) + 100
    return int(case[key])


def check(cases, longs, rule, id_value):
    """Findings under the rule, and the outcome seen for each group of cases."""
    findings = []
    table = {}
    for case in cases:
        name, want = outcome(case, rule, id_value)
        where = "%s %s ending at edge %s after the fall (%s after the rise%s)" % (
            case["kind"], case["type"], case["ef"], case["er"], ", late clk release" if case["late"] == "1" else "")
        if case["pready"] != "1":
            findings.append("%s: PREADY %s" % (where, case["pready"]))
        for key, value in want.items():
            seen = observed(case, key)
            if seen != value:
                findings.append("%s: %s %s, not %s (%s)" % (where, key, hex(seen) if seen > 9 else seen,
                                                            hex(value) if value > 9 else value, name))
        if case["taken"] == "1" and case["latency"] != str(TAKE_EDGES):
            findings.append("%s: taken at clk edge %s after its end, not %d" % (where, case["latency"], TAKE_EDGES))
        group = (case["kind"], case["type"] if case["type"] in COMMANDS else "other", name)
        if case["kind"] == "rst_n" and case["type"] in COMMANDS and name in ("refused", "dropped", "served"):
            name = name + (" (late release)" if case["late"] == "1" else " (early release)")
            group = (case["kind"], case["type"], name)
        by_fall = case["kind"] == "rst_n" and int(case["ef"]) <= 2
        table.setdefault(group, set()).add(("f" if by_fall else "r") + case["ef" if by_fall else "er"])

    for line in longs:
        if "status" in line:
            if int(line["ctrl"], 16) != 0 or int(line["sublen"], 16) != SUBLEN_RESET:
                findings.append("presetn held %s ns: a transfer inside it had an effect" % line["len"])
            continue
        want = 1 if rule == "m2" else 0
        if line["pready"] != "1" or int(line["pslverr"]) != want or int(line["rdata"], 16) != 0:
            findings.append("presetn held low, transfer %s at %s ns: PSLVERR %s, PREADY %s, PRDATA %s; not PSLVERR %d, "
                            "PREADY 1, PRDATA 0" % (line["index"], line["low"], line["pslverr"], line["pready"],
                                                    line["rdata"], want))
    return findings, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rule", choices=["m2", "e2"])
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    cases = []
    longs = []
    ids = set()
    planned = set()
    for pattern in args.logs:
        for path in glob.glob(pattern):
            for line in open(path):
                if line.startswith("E2_CASE "):
                    cases.append(fields(line))
                elif line.startswith("E2_LONG "):
                    longs.append(fields(line))
                elif line.startswith("E2_ID "):
                    ids.add(int(line.split()[1], 16))
                elif line.startswith("E2_SUMMARY "):
                    planned.add(re.search(r"of (\d+) planned", line).group(1))
    if len(ids) != 1 or len(planned) != 1:
        print("FAIL no cases or parts that disagree: ID %s, planned %s" % (sorted(ids), sorted(planned)))
        return 1
    id_value = ids.pop()
    total = len(cases) + len({line["id"] for line in longs})
    expected = int(planned.pop())

    findings, table = check(cases, longs, args.rule, id_value)
    if total != expected:
        findings.insert(0, "%d cases of %d planned" % (total, expected))
    lates = {case["late"] for case in cases if case["kind"] == "rst_n" and case["type"] in COMMANDS}
    if lates != {"0", "1"}:
        findings.append("rst_n commands ran with only one clk release order: late %s" % sorted(lates))
    taken_before = {case["before_fall"] for case in cases if case["kind"] == "rst_n" and int(case["ef"]) <= 0}
    if taken_before != {"0", "1"}:
        findings.append("no command ending before rst_n fell was both taken and cleared")

    # the m2 rule on the same cases, so that the e2 rule's cases are seen to differ
    m2_findings = check(cases, longs, "m2", id_value)[0] if args.rule == "e2" else []

    print("cases: %d of %d planned, ID %08x" % (total, expected, id_value))
    print("outcomes by kind, transfer and end edge (fN: edge N after the fall, rN: after the rise):")
    for (kind, kind_type, name), edges in sorted(table.items()):
        ordered = sorted(edges, key=lambda edge: (edge[0] == "r", int(edge[1:])))
        print("  %-8s %-12s %-32s %s" % (kind, kind_type, name, " ".join(ordered)))
    for finding in findings[:40]:
        print("finding: " + finding)
    if args.rule == "e2":
        print("cases that fail the m2 specification: %d" % len(m2_findings))
        for finding in m2_findings[:12]:
            print("  m2: " + finding)
    if findings:
        print("FAIL %d findings under rule %s" % (len(findings), args.rule))
        return 1
    if args.rule == "e2" and not m2_findings:
        print("FAIL the cases pass the m2 specification: erratum E2 is not reproduced")
        return 1
    print("PASS every case as rule %s gives%s" % (
        args.rule, ", %d findings under the m2 specification" % len(m2_findings) if args.rule == "e2" else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
