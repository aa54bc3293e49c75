# -----------------------------------------------------------------------------
# tests/reset/spare_bad.py: netlist with a spare on the other reset tree
# -----------------------------------------------------------------------------
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--":
        sys.exit("usage: python3 tests/reset/spare_bad.py NETLIST.v OUT.v -- LIBERTY ...")
    netlist, out, liberty = sys.argv[1], sys.argv[2], sys.argv[4:]
    design = scan_chains.Design(netlist, liberty)
    first = {}
    for name in sorted(design.flops(), key=lambda n: (len(n), n)):
        if name.startswith("spare_"):
            cell = design.cell(name)
            port = design.source(design.pin_net(name, cell["clock_pin"]) or "", True)
            first.setdefault(port, name)
    if "clk" not in first or "pclk" not in first:
        sys.exit(f"spare_bad: no spare flip-flop on clk or on pclk in {netlist}")
    # The first clk spare takes its RESET_B from the first pclk spare's reset net
    victim, donor = first["clk"], first["pclk"]
    donor_net = design.pin_net(donor, "RESET_B")
    with open(netlist, encoding="utf-8") as handle:
        text = handle.read()
    pattern = re.compile(r"(\bsg13g2_\w+\s+" + re.escape(victim) + r"\s*\([^;]*?\.RESET_B\()([^()]*)(\))", re.S)
    match = pattern.search(text)
    if match is None or not donor_net:
        sys.exit(f"spare_bad: no RESET_B connection of {victim} or {donor} in {netlist}")
    written = donor_net if re.match(r"^[A-Za-z_][\w$]*$", donor_net) else f"\\{donor_net} "
    text = text[:match.start(2)] + written + text[match.end(2):]
    with open(out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"spare_bad: RESET_B of {victim} (clk) moved from {match.group(2).strip()} to {donor_net}, "
          f"the reset net of {donor} (pclk)")


if __name__ == "__main__":
    main()
