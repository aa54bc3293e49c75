#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tools/equiv/spares.py: spare registers that nothing reads, left unpaired
# -----------------------------------------------------------------------------
"""Spare registers that functional mode never reads, left out of a netlist copy."""

import argparse
import itertools
import re
import sys

SPARE_PREFIX = "spare_"
CONSTANT_RE = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
SIMPLE_NAME_RE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
MAX_FUNCTION_INPUTS = 8
MAX_DEPTH = 256


class ReadError(Exception):
    """A netlist or library that this reader cannot take."""


# ---------------------------------------------------------------------------------
# Liberty functions: ! and ' (not), * & and space (and), + | (or), ^ (xor), 0, 1.
# ---------------------------------------------------------------------------------
def parse_function(text):
    """A Liberty function as a nested tuple: ("var", name), ("const", 0|1),
    ("not", e), ("and", a, b), ("or", a, b), ("xor", a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text.replace('"', ""))
    if "".join(tokens) != re.sub(r"\s+", "", text.replace('"', "")):
        raise ReadError(f"cannot read the function '{text}'")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_unary())
        return left

    def parse_unary():
        token = peek()
        if token is None:
            raise ReadError(f"cannot read the function '{text}'")
        if token == "!":
            take()
            node = ("not", parse_unary())
        elif token == "(":
            take()
            node = parse_or()
            if peek() != ")":
                raise ReadError(f"cannot read the function '{text}'")
            take()
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", take())
        else:
            raise ReadError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        raise ReadError(f"cannot read the function '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for child in tree[1:]:
        found |= variables(child)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def outcomes(tree, known):
    """The set of values that tree takes over every value of its unknown inputs, with
    the inputs in known fixed."""
    free = sorted(variables(tree) - set(known))
    if len(free) > MAX_FUNCTION_INPUTS:
        raise ReadError(f"a function of {len(free)} free inputs is beyond this reader")
    seen = set()
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, bits))
        seen.add(evaluate(tree, values))
        if len(seen) == 2:
            break
    return seen


def depends_on(tree, pin, known):
    """True when tree, with the inputs in known fixed, changes with pin for some value
    of the other inputs."""
    if pin not in variables(tree) or pin in known:
        return False
    free = sorted(variables(tree) - set(known) - {pin})
    if len(free) > MAX_FUNCTION_INPUTS:
        raise ReadError(f"a function of {len(free)} free inputs is beyond this reader")
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, bits))
        values[pin] = 0
        low = evaluate(tree, values)
        values[pin] = 1
        if evaluate(tree, values) != low:
            return True
    return False


# ---------------------------------------------------------------------------------
# Liberty cells: pin directions and functions, and the kind of each cell.
# ---------------------------------------------------------------------------------
def read_liberty(paths):
    """{cell: {"pins": {pin: {"direction", "function"}}, "kind": "logic" | "ff" |
    "state", "next_state", "clocked_on", "clear", "preset"}}. A cell with a latch or
    a state table (a clock gate) is of kind "state"."""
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
                test = any(kind == "test_cell" for kind, _name in stack)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = {"pins": {}, "kind": "logic", "next_state": None,
                                "clocked_on": None, "clear": None, "preset": None}
                        cells[name] = cell
                    elif cell is not None and not test:
                        if kind in ("pin", "bus"):
                            cell["pins"].setdefault(name, {"direction": None, "function": None})
                        elif kind == "ff":
                            cell["kind"] = "ff"
                        elif kind in ("latch", "statetable", "ff_bank", "latch_bank"):
                            cell["kind"] = "state"
                else:
                    attribute = attribute_re.match(line)
                    if attribute and cell is not None and stack and not test:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        kind, name = stack[-1]
                        if kind == "ff" and key in ("next_state", "clocked_on", "clear", "preset"):
                            cell[key] = value
                        elif kind in ("pin", "bus") and key in ("direction", "function"):
                            cell["pins"][name][key] = value
                for _ in range(line.count("{") - (1 if group else 0)):
                    stack.append(("", ""))
                for _ in range(line.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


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
# Netlist: one flat module with named pin connections.
# ---------------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(text):
    """(ports {bit: direction}, instances {name: (cell, {pin: net}, {pin: text})})."""
    clean = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    clean = re.sub(r"//[^\n]*", "", clean)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", clean)
    if len(modules) != 1:
        raise ReadError(f"the netlist holds {len(modules)} modules, not one flat module")
    body = clean[clean.index(";", clean.index("module")) + 1:clean.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                               statement, re.S)
        if declaration:
            if declaration.group(1) != "wire":
                for name in declaration.group(5).split(","):
                    name = net_name(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = declaration.group(1)
                    else:
                        ports[name] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            raise ReadError(f"the netlist holds an assign, which this reader does not take: '{statement[:80]}'")
        instance = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ReadError(f"cannot read the statement '{statement[:120]}'")
        cell, name, connections = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = {}
        texts = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [part.strip() for part in net.strip("{}").split(",")]
                for position, bit in enumerate(bits):
                    key = f"{pin}[{len(bits) - 1 - position}]"
                    pins[key] = bit if CONSTANT_RE.match(bit) else net_name(bit)
                    texts[key] = bit
            else:
                pins[pin] = net if CONSTANT_RE.match(net) else net_name(net)
                texts[pin] = net
        instances[name] = (cell, pins, texts)
    return ports, instances


def constant_of(text):
    """0 or 1 for a Verilog constant such as 1'b0, None otherwise."""
    match = re.match(r"^\d*'[bB]([01])$", text)
    return int(match.group(1)) if match else None


# ---------------------------------------------------------------------------------
# The proof
# ---------------------------------------------------------------------------------
class Design:
    def __init__(self, text, liberty, constants):
        self.cells = read_liberty(liberty)
        self.ports, self.instances = read_netlist(text)
        self.loads = {}
        self.functions = {}
        for name, (cell_name, pins, _texts) in self.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                raise ReadError(f"cell {cell_name} of {name} is in no Liberty file")
            for pin, net in pins.items():
                direction = pin_direction(cell, pin)
                if direction is None:
                    raise ReadError(f"{name} ({cell_name}) has no pin {pin} in Liberty")
                if direction == "input" and constant_of(net) is None:
                    self.loads.setdefault(net, []).append((name, pin))
        self.constants = {}
        self.propagate(constants)

    def function(self, cell_name, key):
        """The parsed function of an output pin, or of a flip-flop's next state."""
        if (cell_name, key) not in self.functions:
            cell = self.cells[cell_name]
            text = cell["next_state"] if key == "@next_state" else cell["pins"][key]["function"]
            self.functions[(cell_name, key)] = parse_function(text) if text else None
        return self.functions[(cell_name, key)]

    def known_inputs(self, name):
        """Input pins of an instance that hold a constant in functional mode."""
        cell_name, pins, _texts = self.instances[name]
        known = {}
        for pin, net in pins.items():
            value = constant_of(net)
            if value is None:
                value = self.constants.get(net)
            if value is not None and pin_direction(self.cells[cell_name], pin) == "input":
                known[pin] = value
        return known

    def logic_outputs(self, name):
        cell_name, pins, _texts = self.instances[name]
        cell = self.cells[cell_name]
        return [(pin, pins.get(pin)) for pin, info in cell["pins"].items()
                if info["direction"] == "output"]

    def propagate(self, constants):
        """Nets that hold a constant in functional mode: the held ports, tie cells and
        every logic cell whose output the constants decide (into self.constants)."""
        values = self.constants
        work = []
        for port, value in constants.items():
            if port not in self.ports or self.ports[port] != "input":
                raise ReadError(f"the held input {port} is no input port of the netlist")
            values[port] = value
            work.append(port)
        for name, (cell_name, _pins, _texts) in self.instances.items():
            if self.cells[cell_name]["kind"] == "logic":
                self.decide(name, values, work)
        while work:
            net = work.pop()
            for name, _pin in self.loads.get(net, []):
                if self.cells[self.instances[name][0]]["kind"] == "logic":
                    self.decide(name, values, work)

    def decide(self, name, values, work):
        cell_name = self.instances[name][0]
        known = self.known_inputs(name)
        for pin, net in self.logic_outputs(name):
            if net is None or net in values or constant_of(net) is not None:
                continue
            tree = self.function(cell_name, pin)
            if tree is None:
                continue
            seen = outcomes(tree, known)
            if len(seen) == 1:
                values[net] = seen.pop()
                work.append(net)

    def reads(self, name, pin):
        """How an instance takes the value at one input pin in functional mode:
        ("unread", why), ("passes", [output nets]) or ("read", why)."""
        cell_name = self.instances[name][0]
        cell = self.cells[cell_name]
        known = self.known_inputs(name)
        if cell["kind"] == "ff":
            controls = " ".join(cell[key] or "" for key in ("clocked_on", "clear", "preset"))
            if pin in re.findall(r"[A-Za-z_]\w*", controls):
                return ("read", f"pin {pin} is a clock, clear or preset")
            tree = self.function(cell_name, "@next_state")
            if tree is None:
                return ("read", "a flip-flop without a next state")
            if depends_on(tree, pin, known):
                return ("read", f"its next state {cell['next_state']} reads {pin}")
            held = ", ".join(f"{key}={value}" for key, value in sorted(known.items())) or "nothing held"
            return ("unread", f"next state {cell['next_state']} with {held}")
        if cell["kind"] == "state":
            return ("read", "a latch or clock gate")
        passes = []
        functions = 0
        for output, net in self.logic_outputs(name):
            tree = self.function(cell_name, output)
            if tree is None:
                continue
            functions += 1
            if depends_on(tree, pin, known) and net is not None:
                passes.append(net)
        if functions == 0:
            return ("read", "a cell without a function (a macro)")
        if not passes:
            held = ", ".join(f"{key}={value}" for key, value in sorted(known.items())) or "nothing held"
            return ("unread", f"output does not follow {pin} with {held}")
        return ("passes", passes)

    def ends(self, net):
        """Every end of the paths from net: [(kind, text)], kind "unread" or "read"."""
        # A path ends well at a pin that its cell does not read with the constants (the
        # scan data pin of a flip-flop whose scan enable is held off) or at no load. A
        # read pin, a macro, a clock gate or latch, or an output port is a read.
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if depth > MAX_DEPTH:
                found.append(("read", f"net {current}: more than {MAX_DEPTH} cells in a row"))
                continue
            if self.ports.get(current) in ("output", "inout"):
                found.append(("read", f"output port {current}"))
            for name, pin in self.loads.get(current, []):
                kind, what = self.reads(name, pin)
                where = f"{name}/{pin} ({self.instances[name][0]})"
                if kind == "passes":
                    for output in what:
                        stack.append((output, depth + 1))
                else:
                    found.append((kind, f"{where}: {what}"))
        return found


def escaped(text):
    """A net or instance name as Verilog writes it."""
    return text if SIMPLE_NAME_RE.match(text) else f"\\{text} "


def instance_re(cell_name, name):
    """The statement of one instance in the netlist text."""
    return re.compile(r"^[ \t]*" + re.escape(cell_name) + r"[ \t]+" + re.escape(escaped(name).rstrip())
                      + r"[ \t]*\(.*?\);[ \t]*\n", re.S | re.M)


def leave_out(text, design, registers, renames=None):
    """The netlist text without the given registers, their output nets held at 0, and
    with each instance in renames under its new name."""
    # The constant 0 changes nothing that functional mode reads, by the proof. A renamed
    # spare keeps its cell and connections, so the paired comparison proves its
    # next-state function against the golden register of that name.
    assigns = []
    for name in registers:
        cell_name, pins, texts = design.instances[name]
        pattern = instance_re(cell_name, name)
        matches = pattern.findall(text)
        if len(matches) != 1:
            raise ReadError(f"the instance {name} is written {len(matches)} times, not once")
        text = pattern.sub("", text, count=1)
        for pin, net in pins.items():
            if pin_direction(design.cells[cell_name], pin) == "output" and net in design.loads:
                assigns.append(f"  assign {texts[pin]} = 1'b0;\n")
    for name, new_name in (renames or {}).items():
        cell_name = design.instances[name][0]
        head = re.compile(r"^([ \t]*" + re.escape(cell_name) + r"[ \t]+)" + re.escape(escaped(name).rstrip())
                          + r"([ \t]*\()", re.M)
        text, count = head.subn(lambda match: match.group(1) + escaped(new_name) + match.group(2), text)
        if count != 1:
            raise ReadError(f"the instance {name} is written {count} times, not once")
    end = text.rindex("endmodule")
    comment = "  // spare registers read by nothing in functional mode, left out (tools/equiv/spares.py)\n"
    if renames:
        comment += "".join(f"  // spare {name} renamed {new_name}: paired by list (tools/equiv/spares.py)\n"
                           for name, new_name in renames.items())
    return text[:end] + (comment + "".join(assigns) if assigns or renames else "") + text[end:]


def golden_register(golden, register):
    """The instance names of the golden's flip-flops named register, or register
    followed by the synthesis suffix $...: [(name, cell)]."""
    return sorted((name, cell_name) for name, (cell_name, _pins, _texts) in golden.instances.items()
                  if (name == register or name.startswith(register + "$"))
                  and golden.cells[cell_name]["kind"] == "ff")


def check_pairs(design, golden, pairs):
    """The listed spares and golden registers: ({spare: golden name}, [problems])."""
    renames = {}
    problems = []
    for spare, register in pairs:
        if spare not in design.instances:
            problems.append(f"the pairing list names {spare}, which the netlist lacks")
            continue
        if not spare.startswith(SPARE_PREFIX) or design.cells[design.instances[spare][0]]["kind"] != "ff":
            problems.append(f"the pairing list names {spare} ({design.instances[spare][0]}), not a spare flip-flop")
            continue
        if spare in renames:
            problems.append(f"the pairing list names {spare} twice")
            continue
        found = golden_register(golden, register)
        if len(found) != 1:
            problems.append(f"the golden netlist holds {len(found)} flip-flops named {register}, not one"
                            + (f": {', '.join(name for name, _cell in found[:3])}" if found else ""))
            continue
        name = found[0][0]
        if name in design.instances:
            problems.append(f"the netlist already holds {name}, which the list pairs with {spare}")
            continue
        if name in renames.values():
            problems.append(f"the pairing list pairs {name} twice")
            continue
        renames[spare] = name
    return renames, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1, held in functional mode")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pair", action="append", default=[],
                        help="SPARE=REGISTER: a spare flip-flop paired with a golden register by list")
    parser.add_argument("--golden", help="the golden netlist, which names the paired registers")
    arguments = parser.parse_args()
    pairs = []
    for entry in arguments.pair:
        spare, _sep, register = entry.partition("=")
        if not spare or not register:
            print(f"spares: --pair {entry} is not SPARE=REGISTER", file=sys.stderr)
            return 5
        pairs.append((spare, register))
    if pairs and not arguments.golden:
        print("spares: --pair needs --golden", file=sys.stderr)
        return 5
    constants = {}
    for entry in arguments.constant:
        port, _sep, value = entry.partition("=")
        if value not in ("0", "1"):
            print(f"spares: --constant {entry} is not PORT=0|1", file=sys.stderr)
            return 5
        constants[port] = int(value)
    try:
        with open(arguments.netlist, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        design = Design(text, arguments.liberty, constants)
        renames = {}
        refused = []
        if pairs:
            with open(arguments.golden, encoding="utf-8", errors="replace") as handle:
                golden_ports, golden_instances = read_netlist(handle.read())
            for name, (cell_name, _pins, _texts) in golden_instances.items():
                if cell_name not in design.cells:
                    raise ReadError(f"cell {cell_name} of {name} in the golden netlist is in no Liberty file")
            golden = argparse.Namespace(cells=design.cells, ports=golden_ports, instances=golden_instances)
            renames, refused = check_pairs(design, golden, pairs)
        spares = sorted(name for name, (cell_name, _pins, _texts) in design.instances.items()
                        if name.startswith(SPARE_PREFIX) and design.cells[cell_name]["kind"] != "logic"
                        and name not in renames)
        lines = []
        read = []
        unread_pins = 0
        open_outputs = 0
        for name in spares:
            cell_name = design.instances[name][0]
            if design.cells[cell_name]["kind"] != "ff":
                read.append(f"{name} ({cell_name}): a spare latch or clock gate, which this check does not take")
                continue
            ends = []
            for pin, net in design.logic_outputs(name):
                if net is None or net not in design.loads:
                    open_outputs += 1
                    lines.append(f"{name}/{pin}: open")
                    continue
                for kind, what in design.ends(net):
                    ends.append((kind, what))
                    lines.append(f"{name}/{pin} -> {what}{'' if kind == 'unread' else '  READ'}")
            unread_pins += sum(1 for kind, _what in ends if kind == "unread")
            for kind, what in ends:
                if kind == "read":
                    read.append(f"{name} is read in functional mode: {what}")
        paired_text = ", ".join(f"{spare} = {name}" for spare, name in renames.items())
        for spare, name in renames.items():
            lines.append(f"{spare}: paired by list with the golden register {name}, exempt from the unread rule")
        if refused:
            summary = f"pairing list refused ({len(refused)} problems): {refused[0]}"
        elif read:
            summary = f"spare registers read in functional mode ({len(read)} reads; READ lines in the report): {read[0]}"
        else:
            summary = (f"{len(spares)} spare registers (spare_*) read by nothing in functional mode"
                       + (f", {len(renames)} paired by list ({paired_text})" if pairs else "")
                       + f": their outputs reach {unread_pins} pins that functional mode does not read, "
                       f"{open_outputs} outputs open")
            with open(arguments.out, "w", encoding="utf-8") as handle:
                handle.write(leave_out(text, design, spares, renames))
    except (ReadError, OSError) as error:
        print(f"spares: {error}", file=sys.stderr)
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write(f"could not run: {error}\n")
        return 5
    held = ", ".join(f"{port}={value}" for port, value in sorted(constants.items()))
    with open(arguments.report, "w", encoding="utf-8") as handle:
        handle.write(f"{summary}\n")
        handle.write(f"netlist: {arguments.netlist}\nheld in functional mode: {held}\n")
        handle.write(f"spare registers: {len(spares)}\n")
        if pairs:
            handle.write(f"pairing list: {', '.join(f'{spare}={register}' for spare, register in pairs)}"
                         f" (golden {arguments.golden})\n")
        for entry in refused:
            handle.write(f"REFUSED {entry}\n")
        for entry in read:
            handle.write(f"READ {entry}\n")
        handle.write("\n".join(lines) + "\n")
    print(summary)
    return 1 if read or refused else 0


if __name__ == "__main__":
    sys.exit(main())
