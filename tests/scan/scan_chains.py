# -----------------------------------------------------------------------------
# tests/scan/scan_chains.py: trace and flush check of the scan chains
# -----------------------------------------------------------------------------
"""Scan chains of the ddm netlist: trace, flush stimulus and flush check."""

import argparse
import json
import re
import sys

CHAINS = 9
PATTERN_WINDOW = 256
WALK_START = 100
WALK_STEP = 8
WALK_GAP = 40
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
CLOCK_PORTS = ("clk", "pclk")
CONSTANT_RE = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


# ---------------------------------------------------------------------------------
# Liberty: pins, directions, functions, flip-flops, scan pins and clock gates.
# ---------------------------------------------------------------------------------
def read_liberty(paths):
    """Returns {cell: {"pins": {pin: {...}}, "ff": bool, "clock_pin": str,
    "scan_in": str, "scan_enable": str, "icg": bool, "icg_clock": str, "icg_test": str}}."""
    cells = {}
    group_re = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute_re = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                line = re.sub(r"/\*.*?\*/", "", line)
                group = group_re.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = {"pins": {}, "ff": False, "clock_pin": None, "scan_in": None,
                                "scan_enable": None, "icg": False, "icg_clock": None,
                                "icg_test": None, "next_state": None}
                        cells[name] = cell
                    elif kind in ("pin", "bus") and cell is not None and not in_group(stack, "test_cell"):
                        cell["pins"].setdefault(name, {"direction": None, "function": None})
                    elif kind == "ff" and cell is not None and not in_group(stack, "test_cell"):
                        cell["ff"] = True
                else:
                    attribute = attribute_re.match(line)
                    if attribute and cell is not None and stack:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        read_attribute(cell, stack, key, value)
                # Braces that open no group this reader knows still nest.
                for _ in range(line.count("{") - (1 if group else 0)):
                    stack.append(("", ""))
                for _ in range(line.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


def in_group(stack, kind):
    return any(entry[0] == kind for entry in stack)


def read_attribute(cell, stack, key, value):
    kind, name = stack[-1]
    if kind == "cell" and key == "clock_gating_integrated_cell":
        cell["icg"] = True
    elif kind == "ff" and key == "clocked_on" and not in_group(stack, "test_cell"):
        cell["clock_pin"] = value.strip()
    elif kind == "ff" and key == "next_state" and not in_group(stack, "test_cell"):
        cell["next_state"] = value
    elif kind == "pin" and in_group(stack, "test_cell"):
        if key == "signal_type" and value == "test_scan_in":
            cell["scan_in"] = name
        elif key == "signal_type" and value == "test_scan_enable":
            cell["scan_enable"] = name
    elif kind in ("pin", "bus"):
        pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
        if key == "direction":
            pin["direction"] = value
        elif key == "function":
            pin["function"] = value.replace(" ", "")
        elif key == "clock_gate_clock_pin" and value == "true":
            cell["icg_clock"] = name
        elif key == "clock_gate_test_pin" and value == "true":
            cell["icg_test"] = name


def buffer_kind(cell):
    """('buffer' | 'inverter', input, output) for a one-input, one-output cell whose
    output is its input or the input's complement; None otherwise."""
    inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
    outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
    if cell["ff"] or cell["icg"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]]["function"] or ""
    source = inputs[0]
    if function in (source, f"({source})"):
        return ("buffer", source, outputs[0])
    if function in (f"!{source}", f"!({source})", f"{source}'", f"({source})'", f"(!{source})"):
        return ("inverter", source, outputs[0])
    return None


def pin_direction(cell, pin):
    """The direction of a pin, or of its bus for a bit such as A_DOUT[3]."""
    info = cell["pins"].get(pin)
    if info is None or info["direction"] is None:
        bus = re.match(r"^(\w+)\[\d+\]$", pin)
        if bus and bus.group(1) in cell["pins"]:
            return cell["pins"][bus.group(1)]["direction"]
        return None if info is None else info["direction"]
    return info["direction"]


# ---------------------------------------------------------------------------------
# Netlist: one flat module, instances with named pin connections, bit-level nets.
# ---------------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Returns (ports {bit: direction}, instances {name: (cell, {pin: net})},
    aliases [(lhs, rhs)])."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        raise SystemExit(f"scan_chains: {path} holds {len(modules)} modules, not one flat module")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    aliases = []
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                               statement, re.S)
        if declaration:
            if declaration.group(1) in ("input", "output", "inout"):
                for name in declaration.group(5).split(","):
                    name = net_name(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = declaration.group(1)
                    else:
                        ports[name] = declaration.group(1)
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit(f"scan_chains: cannot read the statement '{statement[:120]}'")
        cell, name, connections = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                # A bus pin: the first element is its highest bit.
                bits = [part.strip() for part in net.strip("{}").split(",")]
                for position, bit in enumerate(bits):
                    if not CONSTANT_RE.match(bit):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = net_name(bit)
            elif not CONSTANT_RE.match(net):
                pins[pin] = net_name(net)
        instances[name] = (cell, pins)
    return ports, instances, aliases


# ---------------------------------------------------------------------------------
# trace
# ---------------------------------------------------------------------------------
class Design:
    def __init__(self, netlist, liberty):
        self.cells = read_liberty(liberty)
        self.ports, self.instances, aliases = read_netlist(netlist)
        self.errors = []
        self.drivers = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name, None)
            elif direction == "output":
                self.loads.setdefault(name, []).append(("port", name, None))
        for lhs, rhs in aliases:
            # assign lhs = rhs: taken as a buffer from rhs to lhs.
            self.drivers[lhs] = ("assign", rhs, None)
            self.loads.setdefault(rhs, []).append(("assign", lhs, None))
        for name, (cell, pins) in self.instances.items():
            if cell not in self.cells:
                raise SystemExit(f"scan_chains: cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                direction = pin_direction(self.cells[cell], pin)
                if direction is None:
                    raise SystemExit(f"scan_chains: {name} ({cell}) has no pin {pin} in Liberty")
                if direction == "output":
                    self.drivers[net] = ("inst", name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append(("inst", name, pin))

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def pin_net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def is_scan_flop(self, instance):
        cell = self.cell(instance)
        return cell["ff"] and cell["scan_in"] is not None

    def flops(self):
        return [name for name in self.instances if self.cell(name)["ff"]]

    def forward(self, net, parity=0, depth=0):
        """Scan data pins and output ports reached from net through buffers and
        inverters: [(kind, name, parity)]."""
        reached = []
        if depth > 64:
            self.errors.append(f"net {net}: more than 64 buffers in a row")
            return reached
        for kind, name, pin in self.loads.get(net, []):
            if kind == "port":
                # Only a scan output ends a chain; other outputs are functional loads.
                if name.startswith(f"{SCAN_OUT}["):
                    reached.append(("port", name, parity))
            elif kind == "assign":
                reached.extend(self.forward(name, parity, depth + 1))
            else:
                cell = self.cell(name)
                if cell["ff"] and pin == cell["scan_in"]:
                    reached.append(("flop", name, parity))
                    continue
                passing = buffer_kind(cell) or self.shift_gate(name, pin)
                if passing and pin == passing[1]:
                    output = self.pin_net(name, passing[2])
                    if output is not None:
                        step = 1 if passing[0] == "inverter" else 0
                        reached.extend(self.forward(output, parity ^ step, depth + 1))
        return reached

    def shift_gate(self, instance, pin):
        """('buffer', pin, output) for a two-input AND whose other input is scan_en:
        in shift, scan_en is 1 and the gate passes pin; None otherwise."""
        cell = self.cell(instance)
        inputs = [p for p, info in cell["pins"].items() if info["direction"] == "input"]
        outputs = [p for p, info in cell["pins"].items() if info["direction"] == "output"]
        if cell["ff"] or cell["icg"] or len(inputs) != 2 or len(outputs) != 1 or pin not in inputs:
            return None
        function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "")
        if function.strip("()") not in ("A*B", "B*A", "A&B", "B&A"):
            return None
        other = inputs[1] if inputs[0] == pin else inputs[0]
        other_net = self.pin_net(instance, other)
        if other_net is None or self.source(other_net, False) != SCAN_ENABLE:
            return None
        return ("buffer", pin, outputs[0])

    def source(self, net, through_clock_gates):
        """The input port that drives net through buffers, inverters and (if asked)
        clock gates' clock pins; None if logic or nothing drives it."""
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            kind, name, pin = driver
            if kind == "port":
                return name
            if kind == "assign":
                net = name
                continue
            cell = self.cell(name)
            passing = buffer_kind(cell)
            if passing:
                net = self.pin_net(name, passing[1])
            elif through_clock_gates and cell["icg"]:
                net = self.pin_net(name, cell["icg_clock"])
            else:
                return None
            if net is None:
                return None
        return None

    def trace(self, index):
        """One chain from scan_in[index]: its flip-flops, in order, with the parity of
        the inversions before each, and the parity at scan_out[index]."""
        members = []
        seen = set()
        net = f"{SCAN_IN}[{index}]"
        end = f"{SCAN_OUT}[{index}]"
        while True:
            reached = self.forward(net)
            if len(reached) != 1:
                where = f"after {members[-1][0]}" if members else f"at {net}"
                what = "nothing" if not reached else ", ".join(name for _kind, name, _p in reached)
                self.errors.append(f"chain {index}: {len(reached)} continuations {where} ({what})")
                return members, None
            kind, name, parity = reached[0]
            if kind == "port":
                if name != end:
                    self.errors.append(f"chain {index}: ends at port {name}, not {end}")
                    return members, None
                return members, parity
            if name in seen:
                self.errors.append(f"chain {index}: loops back to {name}")
                return members, None
            seen.add(name)
            members.append((name, parity))
            cell = self.cell(name)
            outputs = [pin for pin, info in cell["pins"].items()
                       if info["direction"] == "output" and info["function"] in ("IQ", "(IQ)")]
            net = self.pin_net(name, outputs[0]) if outputs else None
            if net is None:
                self.errors.append(f"chain {index}: {name} has no true output joined")
                return members, None


# trace: follows each chain from the port scan_in[k] through the scan data pins of the
# scan flip-flops (and any buffer or inverter between them) to the port scan_out[k].
# Every flip-flop must be a scan flip-flop on exactly one chain; no chain forks, loops
# or ends elsewhere; every scan enable and clock gate test pin comes from scan_en; no
# chain mixes clk and pclk flip-flops. Lengths and ends are compared with the
# stitching record (runs/scan_chains.txt).
def read_record(path):
    """runs/scan_chains.txt: {chain: {"clock", "length", "first", "last"}}."""
    record = {}
    line_re = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+\d+\s+(\S+)\s+\.\.\s+(\S+)\s*$")
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = line_re.match(line)
            if match:
                record[int(match.group(1))] = {
                    "clock": match.group(2),
                    "length": int(match.group(3)),
                    "first": match.group(4).replace("\\", ""),
                    "last": match.group(5).replace("\\", ""),
                }
    if len(record) != CHAINS:
        raise SystemExit(f"scan_chains: {path} records {len(record)} chains, not {CHAINS}")
    return record


def command_trace(arguments):
    design = Design(arguments.netlist, arguments.liberty)
    record = read_record(arguments.record)
    flops = design.flops()
    plain = [name for name in flops if not design.is_scan_flop(name)]
    for name in plain[:10]:
        design.errors.append(f"{name} ({design.instances[name][0]}) is no scan flip-flop")
    if len(plain) > 10:
        design.errors.append(f"... and {len(plain) - 10} more flip-flops without scan")

    # Scan enable of every scan flip-flop and test pin of every clock gate.
    no_enable = []
    for name, (cell_name, _pins) in design.instances.items():
        cell = design.cells[cell_name]
        pin = cell["scan_enable"] if cell["ff"] else cell["icg_test"] if cell["icg"] else None
        if pin is None:
            continue
        if design.source(design.pin_net(name, pin) or "", False) != SCAN_ENABLE:
            no_enable.append(f"{name}/{pin}")
    for entry in no_enable[:10]:
        design.errors.append(f"{entry} is not driven from the port {SCAN_ENABLE}")

    chains = []
    on_chain = {}
    for index in range(CHAINS):
        members, out_parity = design.trace(index)
        clocks = {}
        for name, _parity in members:
            cell = design.cell(name)
            port = design.source(design.pin_net(name, cell["clock_pin"]) or "", True)
            clocks.setdefault(port, []).append(name)
            if name in on_chain:
                design.errors.append(f"{name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
        for port in clocks:
            if port not in CLOCK_PORTS:
                design.errors.append(f"chain {index}: {len(clocks[port])} flip-flops clocked from "
                                     f"{port or 'logic'}, e.g. {clocks[port][0]}")
        if len(clocks) > 1:
            counts = ", ".join(f"{len(v)} on {k}" for k, v in sorted(clocks.items(), key=str))
            design.errors.append(f"chain {index} mixes clocks: {counts}")
        complete = out_parity is not None
        chain = {
            "chain": index,
            "complete": complete,
            "length": len(members) if complete else None,
            "flops_reached": len(members),
            "clocks": sorted(str(port) for port in clocks),
            "parity": out_parity,
            "inverters_inside": sum(1 for i in range(1, len(members))
                                    if members[i][1] != members[i - 1][1]),
            "first": members[0][0] if members else None,
            "last": members[-1][0] if members else None,
        }
        expected = record[index]
        if complete:
            if chain["length"] != expected["length"]:
                design.errors.append(f"chain {index}: {chain['length']} flip-flops in the netlist, "
                                     f"{expected['length']} in {arguments.record}")
            if chain["clocks"] != [expected["clock"]]:
                design.errors.append(f"chain {index}: clock {chain['clocks']} in the netlist, "
                                     f"{expected['clock']} in {arguments.record}")
            for end in ("first", "last"):
                if chain[end] != expected[end]:
                    design.errors.append(f"chain {index}: {end} flip-flop {chain[end]} in the netlist, "
                                         f"{expected[end]} in {arguments.record}")
        chains.append(chain)

    off_chain = [name for name in flops if name not in on_chain and design.is_scan_flop(name)]
    for name in off_chain[:10]:
        design.errors.append(f"{name} is on no chain")
    if len(off_chain) > 10:
        design.errors.append(f"... and {len(off_chain) - 10} more scan flip-flops on no chain")

    summary = {
        "netlist": arguments.netlist,
        "flops": len(flops),
        "scan_flops": len(flops) - len(plain),
        "on_chains": len(on_chain),
        "chains": chains,
        "errors": design.errors,
    }
    with open(arguments.out, "w", encoding="utf-8") as handle:
        json.dump(summary, handle, indent=1)

    print(f"netlist: {arguments.netlist}")
    print(f"flip-flops: {len(flops)}, scan flip-flops: {summary['scan_flops']}, on chains: {len(on_chain)}")
    # spare flip-flops (spare_*), found by name among the flip-flops: each on a chain of
    # its own clock, like any other (the chains' clock check above)
    spares = [name for name in flops if name.startswith("spare_")]
    by_chain = {}
    for name in spares:
        if name in on_chain:
            by_chain[on_chain[name]] = by_chain.get(on_chain[name], 0) + 1
    where = ", ".join(f"chain {chain} {count}" for chain, count in sorted(by_chain.items()))
    print(f"spare flip-flops (spare_*): {len(spares)}, on chains: {sum(by_chain.values())}"
          f"{' (' + where + ')' if where else ''}")
    print(f"{'chain':<6} {'clock':<6} {'traced':>7} {'recorded':>9}  inverted  ends")
    for chain in chains:
        traced = chain["length"] if chain["complete"] else f"({chain['flops_reached']})"
        print(f"{chain['chain']:<6} {','.join(chain['clocks']) or '-':<6} {traced!s:>7} "
              f"{record[chain['chain']]['length']:>9}  {str(bool(chain['parity'])):<8}  "
              f"{chain['first']} .. {chain['last']}")
    for error in design.errors:
        print(f"ERROR {error}")
    print(f"trace: {'FAIL' if design.errors else 'PASS'} ({len(design.errors)} errors)")
    return 1 if design.errors else 0


# ---------------------------------------------------------------------------------
# stimulus and check
# ---------------------------------------------------------------------------------
# stimulus: chain k receives 0011 repeated (phase k) with a walking one at cycle
# 100 + 8k between 40 zeros each side; the stimulus is the longest chain plus 256
# cycles. check: a chain's simulated length is the only delay at which its output
# equals its input from then to the end; it must equal the traced and recorded lengths.
def pattern_bit(chain, cycle):
    """The bit applied to scan_in[chain] at cycle: 0011 repeated (phase chain), and a
    walking one at WALK_START + WALK_STEP * chain alone among WALK_GAP zeros each side."""
    walk = WALK_START + WALK_STEP * chain
    if abs(cycle - walk) <= WALK_GAP:
        return 1 if cycle == walk else 0
    return 1 if (cycle + chain) % 4 >= 2 else 0


def stimulus_length(chains, record):
    longest = max(max(chain["length"] or 0, chain["flops_reached"], record[chain["chain"]]["length"])
                  for chain in chains)
    return longest + PATTERN_WINDOW


def load_chains(path):
    with open(path, encoding="utf-8") as handle:
        return json.load(handle)["chains"]


def command_stimulus(arguments):
    chains = load_chains(arguments.chains)
    record = read_record(arguments.record)
    cycles = stimulus_length(chains, record)
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write(f"// generated by tests/scan/scan_chains.py: scan_in[8:0], one word a cycle, {cycles} cycles\n")
        for cycle in range(cycles):
            word = "".join(str(pattern_bit(chain, cycle)) for chain in reversed(range(CHAINS)))
            handle.write(word + "\n")
    print(cycles)
    return 0


def read_words(path):
    words = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(line)
    return words


def measure(stimulus, response, longest):
    """The delays d (1 .. longest) and polarities at which response[t] equals
    stimulus[t - d] (inverted if polarity is 1) for every t from d to the end."""
    found = []
    cycles = len(response)
    for polarity in (0, 1):
        for delay in range(1, longest + 1):
            if all(response[t] is not None and response[t] == stimulus[t - delay] ^ polarity
                   for t in range(delay, cycles)):
                found.append((delay, polarity))
    return found


def command_check(arguments):
    chains = load_chains(arguments.chains)
    record = read_record(arguments.record)
    stimulus_words = read_words(arguments.stimulus)
    response_words = read_words(arguments.response)
    cycles = len(stimulus_words)
    if len(response_words) != cycles:
        print(f"ERROR the response holds {len(response_words)} words, the stimulus {cycles}")
        print(f"0 passed, {CHAINS} failed")
        return 1
    longest = cycles - PATTERN_WINDOW
    passed = 0
    print(f"{'chain':<6} {'simulated':>9} {'traced':>7} {'recorded':>9}  result")
    for chain in chains:
        index = chain["chain"]
        column = CHAINS - 1 - index
        stimulus = [int(word[column]) for word in stimulus_words]
        response = [int(word[column]) if word[column] in "01" else None for word in response_words]
        found = measure(stimulus, response, longest)
        expected = record[index]["length"]
        problems = []
        if len(found) != 1:
            problems.append("the pattern does not come out unchanged at any one delay"
                            if not found else f"several delays fit: {found}")
            simulated = "-"
        else:
            delay, polarity = found[0]
            simulated = str(delay)
            if not chain["complete"]:
                problems.append("the trace found no complete chain")
            elif delay != chain["length"]:
                problems.append(f"comes out after {delay} shifts, the netlist holds {chain['length']}")
            if delay != expected:
                problems.append(f"comes out after {delay} shifts, {arguments.record} records {expected}")
            if chain["complete"] and polarity != chain["parity"]:
                problems.append("comes out inverted" if polarity else "comes out not inverted")
        traced = chain["length"] if chain["complete"] else "-"
        result = "pass" if not problems else "FAIL: " + "; ".join(problems)
        print(f"{index:<6} {simulated:>9} {traced!s:>7} {expected:>9}  {result}")
        passed += 0 if problems else 1
    print(f"{passed} passed, {CHAINS - passed} failed")
    return 0 if passed == CHAINS else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--liberty", required=True, nargs="+")
    trace.add_argument("--record", required=True)
    trace.add_argument("--out", required=True)
    stimulus = commands.add_parser("stimulus")
    stimulus.add_argument("--chains", required=True)
    stimulus.add_argument("--record", required=True)
    stimulus.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--record", required=True)
    check.add_argument("--stimulus", required=True)
    check.add_argument("--response", required=True)
    arguments = parser.parse_args()
    handler = {"trace": command_trace, "stimulus": command_stimulus, "check": command_check}
    return handler[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
