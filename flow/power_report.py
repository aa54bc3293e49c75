#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flow/power_report.py: workload power by cell class and unit
# -----------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

SPLIT = ("internal_w", "switching_w", "leakage_w")

# A line's total differs from the sum of its parts by single-precision rounding (up to
# 1.2e-7 of it), the file's sum from the sign-off's power_mw by the rounding of its digits.
LINE_TOLERANCE = 1e-6
TOTAL_TOLERANCE_MW = 0.001

# Q outputs that draw less switching power than this toggle rarely or never.
QUIET_W = 1e-8

CLOCK_PORTS = ("clk", "pclk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
DELAY = re.compile(r"^sg13g2_dlygate")
SRAM = re.compile(r"^RM_IHPSG13_")
TIE = re.compile(r"^sg13g2_tie")
FILL = re.compile(r"^sg13g2_(fill|decap|antenna)")
LAG = re.compile(r"^u_array\.g_group\[(\d+)\]\.g_lag\[(\d+)\]\.u_lag\.(.*)$")
SPARE = re.compile(r"^spare_")
HOLD = re.compile(r"^hold\d+$")

# Classes of table 1, in their order
CLASSES = (
    "flip-flops, gated",
    "flip-flops, ungated",
    "clock tree buffers and inverters",
    "clock gates",
    "logic",
    "other buffers and inverters",
    "hold cells",
    "SRAMs",
    "ties, fill and the rest",
)
LEAKAGE_ROW = "leakage (all cells)"

# Cells outside every unit, by the name that the step which made them gives
# (flow/cell_list.tcl uses the same patterns)
LOOSE_CELLS = (
    (re.compile(r"^(tree_scan_en_|scan_en_port|test_mode_port|scan_out_buf_|scan_out_gate_)"), "(scan)"),
    (re.compile(r"^rst_tree_"), "(reset trees)"),
    (re.compile(r"^(input|output)\d+$"), "(port buffers)"),
    (re.compile(r"^rebuffer\d+$"), "(timing buffers)"),
    (re.compile(r"^(fanout|load_slew|split|wire|max_length|max_cap)\d+$"), "(fanout and slew buffers)"),
    (re.compile(r"^tie_"), "(ties)"),
    (re.compile(r"^FILLER_"), "(fill)"),
)


class PowerError(Exception):
    pass


def mw(watts):
    return watts * 1e3


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------------

def read_instances(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path} is missing")
    instances = {}
    problems = []
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("instance", "cell", "total_w"):
            if column not in header:
                raise PowerError(f"{path}: no column {column} in its header")
        split = [column for column in SPLIT if column in header]
        if split and len(split) != len(SPLIT):
            missing = ", ".join(column for column in SPLIT if column not in header)
            raise PowerError(f"{path}: the header splits the power but has no column {missing}")
        index = {column: header.index(column) for column in header}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                problems.append(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
                continue
            name = fields[index["instance"]]
            try:
                values = {column: float(fields[index[column]]) for column in split + ["total_w"]}
            except ValueError:
                problems.append(f"{path} line {number}: a power value is not a number")
                continue
            if any(value != value for value in values.values()):
                problems.append(f"{path} line {number}: a power value is NaN")
                continue
            if split:
                parts = sum(values[column] for column in SPLIT)
                if abs(parts - values["total_w"]) > LINE_TOLERANCE * abs(values["total_w"]) + 1e-15:
                    problems.append(f"{path} line {number}: total_w {values['total_w']:.6g} W of {name} "
                                    f"is not internal_w + switching_w + leakage_w ({parts:.6g} W)")
            if name in instances:
                problems.append(f"{path} line {number}: {name} again")
                continue
            instances[name] = {"cell": fields[index["cell"]], **values}
    if len(problems) > 10:
        problems = problems[:10] + [f"{path}: {len(problems) - 10} more faulty lines"]
    if not instances:
        problems.append(f"{path} holds no instance")
    return instances, bool(split), problems


def read_figures(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path} is missing: the total and the layout cannot be held to the sign-off's")
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise PowerError(f"{path} cannot be read: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise PowerError(f"{path} has no figure power_mw")
    text = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            text = item.get("text", "")
    layouts = {key: value for key, value in report.get("inputs", {}).items() if key.endswith(".def")}
    return {"name": report.get("name", ""), "power_mw": power, "text": text, "layouts": layouts}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# DEF: the components and, of every net, the instance pins and ports on it
def read_layout(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path} is missing")
    masters = {}
    nets = {}
    declared = {}
    section = None
    net = None
    wiring = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise PowerError(f"{path} line {number}: unparsed component")
                    masters[unescape(words[1])] = words[2]
                elif words[0] != "+":
                    raise PowerError(f"{path} line {number}: unparsed component line")
            elif section == "NETS":
                if words[0] == "-":
                    if len(words) < 2:
                        raise PowerError(f"{path} line {number}: unparsed net")
                    net = []
                    nets[unescape(words[1])] = net
                    wiring = False
                    text = text[2:].split(None, 1)[1] if len(words) > 2 else ""
                if net is None:
                    raise PowerError(f"{path} line {number}: net line outside a net")
                if wiring:
                    continue
                head = text.split("+", 1)[0]
                wiring = "+" in text or ";" in text
                for instance, pin in connection.findall(head):
                    net.append((unescape(instance), unescape(pin)))
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise PowerError(f"{path}: no {section} section")
    if len(masters) != declared["COMPONENTS"]:
        raise PowerError(f"{path}: {len(masters)} components read, {declared['COMPONENTS']} declared")
    if len(nets) != declared["NETS"]:
        raise PowerError(f"{path}: {len(nets)} nets read, {declared['NETS']} declared")
    return masters, nets


# ---------------------------------------------------------------------------------
# Clock trees: from each clock port through buffers, inverters and clock gates
# ---------------------------------------------------------------------------------

def trace_clocks(masters, nets):
    pins = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins.setdefault(instance, {})[pin] = name
    sinks = {}
    tree = set()
    gates = {}
    strays = []
    for port in CLOCK_PORTS:
        if port not in nets:
            continue
        frontier = [(port, None)]
        seen = {port}
        while frontier:
            following = []
            for name, gate in frontier:
                for instance, pin in nets[name]:
                    if instance == "PIN" or pin in OUTPUT_PINS:
                        continue
                    master = masters.get(instance, "")
                    output = None
                    if BUFFER.match(master):
                        tree.add(instance)
                        output = pins[instance].get("X") or pins[instance].get("Y")
                        below = gate
                    elif CLOCK_GATE.match(master) and pin == "CLK":
                        gates[instance] = port
                        output = pins[instance].get("GCLK")
                        below = instance
                    elif (FLOP.match(master) and pin == "CLK") or (SRAM.match(master) and pin == "A_CLK"):
                        sinks[instance] = (port, gate)
                    else:
                        strays.append(f"{instance}/{pin}")
                    if output and output not in seen:
                        seen.add(output)
                        following.append((output, below))
            frontier = following
    unclocked = sorted(name for name, master in masters.items() if FLOP.match(master) and name not in sinks)
    if unclocked:
        raise PowerError(f"{len(unclocked)} flip-flops are reached from no clock port through buffers "
                         f"and clock gates (first {unclocked[0]})")
    return sinks, tree, gates, strays


# ---------------------------------------------------------------------------------
# Classes and units
# ---------------------------------------------------------------------------------

def cell_class(name, master, sinks, tree):
    if SRAM.match(master):
        return "SRAMs"
    if FLOP.match(master):
        return "flip-flops, gated" if sinks[name][1] else "flip-flops, ungated"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if name in tree:
        return "clock tree buffers and inverters"
    # The hold repair names its buffers holdN, and delay cells under other names are
    # buffers that it resized: no other step chooses a delay cell.
    if HOLD.match(name) or DELAY.match(master):
        return "hold cells"
    if BUFFER.match(master):
        return "other buffers and inverters"
    if TIE.match(master) or FILL.match(master) or not master.startswith("sg13g2_"):
        return "ties, fill and the rest"
    return "logic"


def cell_unit(name, kind):
    if "." in name:
        return name.split(".", 1)[0]
    if SPARE.match(name):
        return "(spare cells)"
    if kind == "clock tree buffers and inverters":
        return "(clock tree)"
    if kind == "hold cells":
        return "(hold cells)"
    for pattern, unit in LOOSE_CELLS:
        if pattern.match(name):
            return unit
    return "ddm (top level)"


def register_name(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


class Tally:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.gated = 0
        self.quiet = 0
        self.idle = 0
        self.idle_w = 0.0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.total = 0.0

    def add(self, row, flop=False, gated=False):
        self.cells += 1
        self.internal += row.get("internal_w", 0.0)
        self.switching += row.get("switching_w", 0.0)
        self.leakage += row.get("leakage_w", 0.0)
        self.total += row["total_w"]
        if flop:
            self.flops += 1
            self.gated += gated
            if row.get("switching_w", row["total_w"]) < QUIET_W:
                self.quiet += 1
                if not gated:
                    self.idle += 1
                    self.idle_w += row["total_w"]


def analyse(instances, masters, nets):
    missing = sorted(set(instances) - set(masters))
    extra = sorted(set(masters) - set(instances))
    if missing or extra:
        first = (missing or extra)[0]
        raise PowerError(f"the power file and the layout differ: {len(missing)} instances missing in the layout, "
                         f"{len(extra)} components missing in the power file (first {first})")
    sinks, tree, gates, strays = trace_clocks(masters, nets)
    classes = {kind: Tally() for kind in CLASSES}
    units = {}
    lags = {}
    registers = {}
    bits = {}
    candidates = {}
    for name, row in instances.items():
        master = masters[name]
        kind = cell_class(name, master, sinks, tree)
        flop = kind.startswith("flip-flops")
        gated = kind == "flip-flops, gated"
        classes[kind].add(row, flop, gated)
        unit = cell_unit(name, kind)
        units.setdefault(unit, Tally()).add(row, flop, gated)
        lag = LAG.match(name)
        if lag:
            number = 8 * int(lag.group(1)) + int(lag.group(2))
            lags.setdefault(number, Tally()).add(row, flop, gated)
            if flop:
                register = re.match(r"([^\[$.]+)(?:\[(\d+)\])?", lag.group(3))
                registers.setdefault(register.group(1), Tally()).add(row, flop, gated)
                if register.group(2) is not None:
                    key = (register.group(1), int(register.group(2)))
                    bits.setdefault(key, Tally()).add(row, flop, gated)
        elif unit == "u_array":
            lags.setdefault("outside", Tally()).add(row, flop, gated)
        if flop and unit != "(spare cells)":
            group = candidates.setdefault(unit, {})
            group.setdefault(register_name(name.split(".", 1)[-1]), Tally()).add(row, flop, gated)
    total = sum(row["total_w"] for row in instances.values())
    if abs(sum(tally.total for tally in classes.values()) - total) > 1e-9:
        raise PowerError("the classes do not add up to the file's total")
    if abs(sum(tally.total for tally in units.values()) - total) > 1e-9:
        raise PowerError("the units do not add up to the file's total")
    return {"classes": classes, "units": units, "lags": lags, "registers": registers, "bits": bits,
            "candidates": candidates, "gates": gates, "strays": strays, "tree": tree, "sinks": sinks}


# ---------------------------------------------------------------------------------
# Text tables: columns set by the rule under the heading, so that compare can read them
# ---------------------------------------------------------------------------------

def table(header, rows, widths, totals=None):
    widths = [max([width] + [len(str(row[index])) for row in [header] + rows + ([totals] if totals else [])])
              for index, width in enumerate(widths)]

    def line(values):
        cells = [f"{values[0]:<{widths[0]}}"] + [f"{value:>{width}}" for value, width in zip(values[1:], widths[1:])]
        return "  ".join(cells).rstrip()
    lines = [line(header), "  ".join("-" * width for width in widths)]
    lines += [line(row) for row in rows]
    if totals:
        lines += ["  ".join("-" * width for width in widths), line(totals)]
    return "\n".join(lines)


def read_table(lines, start):
    """Rows of the first table at or after lines[start], split at its rule's columns."""
    for at in range(start, len(lines) - 1):
        if re.fullmatch(r"-+( +-+)+", lines[at + 1]):
            break
    else:
        return None, len(lines)
    spans = [match.span() for match in re.finditer(r"-+", lines[at + 1])]
    rows = []
    at += 2
    while at < len(lines) and lines[at].strip():
        if not re.fullmatch(r"-+( +-+)+", lines[at]):
            rows.append([lines[at][begin:end].strip() for begin, end in spans])
        at += 1
    return rows, at


# Paragraphs wrapped; tables and indented lines as they are
def write_text(path, out):
    text = "\n".join(item if "\n" in item or item.startswith(" ") else textwrap.fill(item, 100)
                     for item in out)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".tmp", "w", encoding="utf-8") as handle:
        handle.write(text + "\n")
    os.replace(path + ".tmp", path)


def count(value):
    return f"{value:,}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


# ---------------------------------------------------------------------------------
# Report of one revision
# ---------------------------------------------------------------------------------

def report(arguments):
    tsv = os.path.join(arguments.run, "power", "instances.tsv")
    instances, split, problems = read_instances(tsv)
    figures = read_figures(os.path.join(arguments.run, "report.json"))
    masters, nets = read_layout(arguments.layout)
    layout_sum = sha256(arguments.layout)
    total = sum(row["total_w"] for row in instances.values())
    if figures:
        if abs(mw(total) - figures["power_mw"]) > TOTAL_TOLERANCE_MW:
            problems.append(f"the instances in {tsv} sum to {mw(total):.3f} mW, but report.json gives "
                            f"power_mw {figures['power_mw']:.3f} mW")
        if not figures["layouts"]:
            problems.append("report.json names no layout, so the DEF cannot be held to the sign-off's")
        elif layout_sum not in figures["layouts"].values():
            problems.append(f"{arguments.layout} is not the layout that the sign-off read "
                            f"({', '.join(figures['layouts'])}: its sha256 differs)")
    if problems:
        raise PowerError(*problems)
    result = analyse(instances, masters, nets)

    out = []
    title = f"Power of {arguments.name} at the workload"
    out += [title, "=" * len(title), ""]
    out.append("Inputs:")
    out.append(f"  power per instance  {tsv} ({count(len(instances))} instances)")
    out.append(f"  layout              {arguments.layout} ({count(len(masters))} components, "
               f"{count(len(nets))} nets, sha256 {layout_sum[:12]})")
    if split:
        sums = (f"internal {mw(sum(r['internal_w'] for r in instances.values())):.3f} mW, "
                f"switching {mw(sum(r['switching_w'] for r in instances.values())):.3f} mW, "
                f"leakage {mw(sum(r['leakage_w'] for r in instances.values())):.3f} mW, ")
    else:
        sums = ""
    out.append(f"  sums of the file    {sums}total {mw(total):.3f} mW")
    if figures:
        out.append(f"  sign-off figure     power_mw {figures['power_mw']:.3f} mW of {figures['name']} "
                   f"({os.path.join(arguments.run, 'report.json')})")
        if figures["text"]:
            out.append(f"                      {figures['text']}")
    else:
        out.append("  sign-off figure     none (no report.json beside the power folder)")
    out.append("")

    # By class
    out += ["1. Power by class", "-" * 17, ""]
    sinks = result["sinks"]
    gates = result["gates"]
    out.append(f"A flip-flop is gated when its clock comes through one of the {len(gates)} clock gates, and "
               f"ungated when it comes from the clk or pclk port through buffers alone. The clock tree is "
               f"every buffer and inverter between a clock port and its sinks ({count(len(sinks))} "
               f"flip-flops and SRAM clock pins), the trunk and the buffers below the gates included. "
               f"Hold cells are the hold repair's buffers (holdN) and every delay cell. Leakage of all "
               f"cells stands in its own line, so that the class lines hold internal and switching "
               f"power alone.")
    out.append("")
    rows = []
    classes = result["classes"]
    for kind in CLASSES:
        tally = classes[kind]
        dynamic = tally.internal + tally.switching if split else tally.total
        each = f"{1e6 * dynamic / tally.cells:.3f}" if tally.cells else "-"
        rows.append([kind, count(tally.cells), f"{mw(tally.internal):.3f}" if split else "-",
                     f"{mw(tally.switching):.3f}" if split else "-", f"{mw(dynamic):.3f}", each,
                     share(dynamic, total)])
    leakage = sum(tally.leakage for tally in classes.values())
    if split:
        rows.append([LEAKAGE_ROW, "", "", "", f"{mw(leakage):.3f}", "", share(leakage, total)])
    out.append(table(["class", "cells", "internal mW", "switching mW", "mW", "uW/cell", "%"], rows,
                     [34, 8, 11, 12, 8, 8, 6],
                     ["total", count(len(instances)), "", "", f"{mw(total):.3f}", "", "100.0"]))
    out.append("")
    strays = result["strays"]
    if strays:
        out.append(f"Clock nets also reach {len(strays)} pins that are no buffer, gate or sink input "
                   f"(first {strays[0]}).")
    else:
        out.append("The clock nets reach nothing but buffers, inverters, clock gates and sinks.")
    domains = {port: sum(1 for name, (root, gate) in sinks.items() if root == port and FLOP.match(masters[name]))
               for port in CLOCK_PORTS}
    out.append("Flip-flops by clock: " + ", ".join(f"{port} {count(domains[port])}" for port in CLOCK_PORTS) + ".")
    out.append("")

    # By unit
    out += ["2. Power by unit", "-" * 16, ""]
    out.append("A unit is the top-level instance in a cell's name. Cells that belong to none are listed by the "
               "step that made them, in parentheses. The power of a line includes its leakage.")
    out.append("")
    units = result["units"]
    named = sorted((unit for unit in units if not unit.startswith("(")), key=lambda unit: -units[unit].total)
    loose = sorted((unit for unit in units if unit.startswith("(")), key=lambda unit: -units[unit].total)
    rows = []
    for unit in named + loose:
        tally = units[unit]
        rows.append([unit, count(tally.cells), count(tally.flops), count(tally.gated), f"{mw(tally.total):.3f}",
                     share(tally.total, total)])
    flops = sum(tally.flops for tally in units.values())
    gated = sum(tally.gated for tally in units.values())
    out.append(table(["unit", "cells", "flip-flops", "gated", "mW", "%"], rows, [26, 8, 10, 8, 8, 6],
                     ["total", count(len(instances)), count(flops), count(gated), f"{mw(total):.3f}", "100.0"]))
    out.append("")

    # Correlator array
    lags = result["lags"]
    numbers = sorted(key for key in lags if key != "outside")
    if numbers:
        out += ["3. Correlator array by lag", "-" * 26, ""]
        outside = lags.get("outside", Tally())
        array = units.get("u_array", Tally())
        out.append(f"The array's {len(numbers)} lags draw {mw(array.total - outside.total):.3f} mW of its "
                   f"{mw(array.total):.3f} mW. The rest ({count(outside.cells)} cells, {count(outside.flops)} "
                   f"flip-flops, {mw(outside.total):.3f} mW) is the broadcast, code line and dump control "
                   f"of the groups. The flip-flops of a lag by register, as a mean over the lags:")
        out.append("")
        rows = []
        registers = result["registers"]
        for register in sorted(registers, key=lambda key: -registers[key].total):
            tally = registers[register]
            rows.append([register, f"{tally.flops / len(numbers):.2f}", f"{tally.gated / len(numbers):.2f}",
                         f"{tally.quiet / len(numbers):.2f}", f"{1e3 * mw(tally.total) / len(numbers):.2f}",
                         f"{1e6 * tally.total / tally.flops:.3f}"])
        every = [registers[key] for key in registers]
        out.append(table(["register", "flip-flops", "gated", "quiet", "uW a lag", "uW each"], rows,
                         [12, 10, 8, 8, 9, 8],
                         ["all", f"{sum(t.flops for t in every) / len(numbers):.2f}",
                          f"{sum(t.gated for t in every) / len(numbers):.2f}",
                          f"{sum(t.quiet for t in every) / len(numbers):.2f}",
                          f"{1e3 * mw(sum(t.total for t in every)) / len(numbers):.2f}", ""]))
        out.append("")
        out.append("A quiet flip-flop's Q output draws under 0.01 uW of switching power: it toggled rarely or "
                   "never in the workload. The switching power of a Q output follows its toggle rate, so the "
                   "bits of the registers of eight bits or more that are clocked every cycle, at least in part, "
                   "show where their activity lies (means over the lags):")
        out.append("")
        bits = result["bits"]
        wide = sorted(register for register, tally in registers.items()
                      if tally.flops >= 8 * len(numbers) and tally.gated < tally.flops)
        rows = []
        for register in wide:
            for key in sorted(key for key in bits if key[0] == register):
                tally = bits[key]
                rows.append([f"{register}[{key[1]}]", f"{tally.gated}/{tally.flops}",
                             f"{1e6 * tally.internal / tally.flops:.3f}", f"{1e6 * tally.switching / tally.flops:.4f}"])
        out.append(table(["bit", "gated", "internal uW", "switching uW"], rows, [12, 8, 11, 12]))
        out.append("")
        out.append("Each lag (number 8 x group + lag):")
        out.append("")
        rows = []
        for number in numbers:
            tally = lags[number]
            rows.append([str(number), count(tally.cells), count(tally.flops), count(tally.gated),
                         f"{mw(tally.total):.3f}"])
        out.append(table(["lag", "cells", "flip-flops", "gated", "mW"], rows, [4, 6, 10, 6, 7]))
        out.append("")

    # Gating candidates
    section = 4 if numbers else 3
    heading = f"{section}. Gating candidates"
    out += [heading, "-" * len(heading), ""]
    out.append("The netlist does not show which registers share an enable in the RTL. It does show the "
               "flip-flops that take every clock edge while their Q output stays quiet (under 0.01 uW of "
               "switching power, toggled rarely or never in the workload). Their power is almost all "
               "clock-pin internal power, which a clock gate in front of them would save, together with "
               "the tree's share. The spare flip-flops are left out. By unit:")
    out.append("")
    candidates = result["candidates"]
    idle_w = {unit: sum(tally.idle_w for tally in candidates[unit].values()) for unit in candidates}
    rows = []
    for unit in sorted(candidates, key=lambda unit: -idle_w[unit]):
        groups = candidates[unit].values()
        rows.append([unit, count(sum(tally.flops - tally.gated for tally in groups)),
                     count(sum(tally.idle for tally in groups)), f"{mw(idle_w[unit]):.3f}",
                     count(sum(tally.gated for tally in groups))])
    out.append(table(["unit", "ungated", "quiet", "quiet mW", "gated"], rows, [26, 8, 8, 9, 8],
                     ["total", count(sum(t.flops - t.gated for g in candidates.values() for t in g.values())),
                      count(sum(t.idle for g in candidates.values() for t in g.values())),
                      f"{mw(sum(idle_w.values())):.3f}",
                      count(sum(t.gated for g in candidates.values() for t in g.values()))]))
    out.append("")
    out.append("Registers with at least four quiet ungated flip-flops, by unit (indices of generate "
               "blocks as [*]):")
    out.append("")
    rows = []
    for unit in sorted(candidates):
        for register, tally in sorted(candidates[unit].items(), key=lambda item: -item[1].idle_w):
            if tally.idle >= 4:
                rows.append([unit, register, f"{tally.idle} of {tally.flops}", f"{mw(tally.idle_w):.3f}"])
    out.append(table(["unit", "register", "quiet", "mW"], rows, [10, 40, 12, 7]))
    out.append("")

    write_text(arguments.out, out)
    print(f"power_report: {arguments.out}: {mw(total):.3f} mW in {count(len(instances))} instances")


# ---------------------------------------------------------------------------------
# Compare: revisions side by side, the first of each set the reference
# ---------------------------------------------------------------------------------

def read_report(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path} is missing")
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    found = {}
    for heading, key in (("1. Power by class", "classes"), ("2. Power by unit", "units")):
        if heading not in lines:
            raise PowerError(f"{path}: no section '{heading}'")
        rows, _ = read_table(lines, lines.index(heading))
        if not rows:
            raise PowerError(f"{path}: no table under '{heading}'")
        values = {}
        for row in rows:
            try:
                if key == "classes":
                    values[row[0]] = (row[1].replace(",", ""), float(row[4]))
                else:
                    values[row[0]] = (row[2].replace(",", ""), row[3].replace(",", ""), float(row[4]))
            except (IndexError, ValueError):
                raise PowerError(f"{path}: unparsed line under '{heading}': {' '.join(row)}")
        if "total" not in values:
            raise PowerError(f"{path}: no total under '{heading}'")
        parts = sum(value[-1] for name, value in values.items() if name != "total")
        if abs(parts - values["total"][-1]) > 0.0005 * len(values) + 1e-6:
            raise PowerError(f"{path}: the lines under '{heading}' sum to {parts:.3f} mW, "
                             f"its total is {values['total'][-1]:.3f} mW")
        found[key] = values
    return found


def compare(arguments):
    out = []
    title = "Power of the revisions compared"
    out += [title, "=" * len(title), ""]
    out.append("Each set compares its later revisions with its first, from their power reports: "
               + "; ".join(", ".join(entry for entry in group) for group in arguments.set) + ".")
    out.append("")
    section = 0
    for group in arguments.set:
        if len(group) < 2:
            raise PowerError(f"a set needs two revisions or more: {' '.join(group)}")
        revisions = []
        for entry in group:
            if "=" not in entry:
                raise PowerError(f"{entry} is not NAME=REPORT")
            name, path = entry.split("=", 1)
            revisions.append((name, read_report(path)))
        first = revisions[0]
        for key, label in (("classes", "class"), ("units", "unit")):
            section += 1
            heading = f"{section}. {' and '.join(name for name, _ in revisions[1:])} against {first[0]}, by {label}"
            out += [heading, "-" * len(heading), ""]
            names = []
            for _, found in revisions:
                names += [name for name in found[key] if name not in names and name != "total"]
            names.append("total")
            if key == "classes":
                out.append(f"Cells and power of each class ({first[0]} first), with each later revision's "
                           f"difference from {first[0]}:")
            else:
                out.append(f"Flip-flops, gated flip-flops and power of each unit ({first[0]} first), with "
                           f"each later revision's difference from {first[0]}:")
            out.append("")
            header = [label]
            widths = [34 if key == "classes" else 26]
            for index, (name, _) in enumerate(revisions):
                if key == "classes":
                    header += [f"{name} cells", f"{name} mW"]
                    widths += [max(8, len(name) + 6), max(8, len(name) + 3)]
                else:
                    header += [f"{name} ffs", f"{name} gated", f"{name} mW"]
                    widths += [max(8, len(name) + 4), max(8, len(name) + 6), max(8, len(name) + 3)]
                if index:
                    header += ["diff mW", "diff %"]
                    widths += [8, 7]
            rows = []
            for name in names:
                row = [name]
                reference = first[1][key].get(name)
                for index, (_, found) in enumerate(revisions):
                    value = found[key].get(name)
                    if value:
                        row += [count(int(part)) if part else "" for part in value[:-1]] + [f"{value[-1]:.3f}"]
                    else:
                        row += ["-"] * (2 if key == "classes" else 3)
                    if index:
                        before = reference[-1] if reference else 0.0
                        after = value[-1] if value else 0.0
                        row += [f"{after - before:+.3f}",
                                f"{100.0 * (after - before) / before:+.1f}" if before else "-"]
                rows.append(row)
            out.append(table(header, rows, widths))
            out.append("")
    write_text(arguments.out, out)
    print(f"power_report: {arguments.out}: {len(arguments.set)} sets compared")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by cell class and by unit.")
    modes = parser.add_subparsers(dest="mode", required=True)
    one = modes.add_parser("report", help="report of one revision")
    one.add_argument("--name", required=True, help="revision, for the title")
    one.add_argument("--run", required=True, help="sign-off folder with power/instances.tsv")
    one.add_argument("--def", dest="layout", required=True, help="the revision's layout DEF")
    one.add_argument("--out", required=True)
    many = modes.add_parser("compare", help="reports side by side")
    many.add_argument("--set", action="append", nargs="+", required=True, metavar="NAME=REPORT",
                      help="revisions compared, the first the reference")
    many.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.mode == "report":
            report(arguments)
        else:
            compare(arguments)
    except PowerError as error:
        for message in error.args:
            print(f"power_report: ERROR {message}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
