# -----------------------------------------------------------------------------
# tests/reset/causes.py: the drivers of unknown outputs in a netlist
# -----------------------------------------------------------------------------
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402

ASYNC_PINS = ("RESET_B", "SET_B")


def driver_of(design, net):
    """(instance, cell, buffers passed, inversions) that drives net, or
    (None, reason, buffers passed, inversions)."""
    passed = 0
    inverted = 0
    for _ in range(64):
        driver = design.drivers.get(net)
        if driver is None:
            return None, "no driver", passed, inverted
        kind, name, _pin = driver
        if kind == "port":
            return None, f"input port {name}", passed, inverted
        if kind == "assign":
            net = name
            continue
        cell = design.cell(name)
        passing = scan_chains.buffer_kind(cell)
        if passing is None:
            return name, design.instances[name][0], passed, inverted
        passed += 1
        inverted ^= 1 if passing[0] == "inverter" else 0
        net = design.pin_net(name, passing[1])
        if net is None:
            return None, f"{name} has an open input", passed, inverted
    return None, "more than 64 buffers", passed, inverted


def reset_source(design, instance, pin):
    """What the flip-flop's reset or set pin is driven from, in words."""
    net = design.pin_net(instance, pin)
    if net is None:
        return f"{pin} tied to a constant"
    source, what, _passed, inverted = driver_of(design, net)
    if source is None:
        return f"{pin} from {what}"
    cell = design.cells[what]
    for info in cell["pins"].values():
        if info["direction"] == "output" and info["function"] in ("0", "1"):
            return f"{pin} held at {int(info['function']) ^ inverted} by the tie cell {source}"
    return f"{pin} from {source} ({what})"


def chain_ends(record):
    """{last flip-flop: chain} from the stitching record."""
    ends = {}
    for chain, entry in scan_chains.read_record(record).items():
        ends[entry["last"]] = chain
    return ends


def main():
    if "--" not in sys.argv or len(sys.argv) < 6:
        sys.exit("usage: python3 tests/reset/causes.py NETLIST.v CHAINS.txt PORT ... -- LIBERTY ...")
    split = sys.argv.index("--")
    netlist, record = sys.argv[1], sys.argv[2]
    ports, liberty = sys.argv[3:split], sys.argv[split + 1:]
    design = scan_chains.Design(netlist, liberty)
    ends = chain_ends(record)
    # One line a port: its driver through buffers and inverters, and for a flip-flop its
    # reset or set and the scan chain that it ends, if any
    for port in ports:
        instance, what, passed, _inverted = driver_of(design, port)
        if instance is None:
            print(f"CAUSE {port}: {what} (after {passed} buffers)")
            continue
        cell = design.cells[what]
        if not cell["ff"]:
            print(f"CAUSE {port}: driven by {instance} ({what}, logic) through {passed} buffers")
            continue
        pins = [pin for pin in ASYNC_PINS if pin in cell["pins"]]
        reset = "; ".join(reset_source(design, instance, pin) for pin in pins) or "no reset or set pin"
        chain = f", the last flip-flop of scan chain {ends[instance]}" if instance in ends else ""
        register = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
        print(f"CAUSE {port}: driven through {passed} buffers by the flip-flop {instance} "
              f"({what}, {reset}; register {register}){chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
