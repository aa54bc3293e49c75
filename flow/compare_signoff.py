#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flow/compare_signoff.py: figures of two sign-off reports side by side
# -----------------------------------------------------------------------------
import argparse
import json
import sys

# Figures that the record of a new base compares with the one before, as an RST table
FIGURES = [
    ("setup slack, func, slow (ns)", "setup_slack_func_slow_1p08V_125C_ns", 3),
    ("setup slack, func, typ (ns)", "setup_slack_func_typ_1p20V_25C_ns", 3),
    ("setup slack, func, fast (ns)", "setup_slack_func_fast_1p32V_m40C_ns", 3),
    ("hold slack, func, slow (ns)", "hold_slack_func_slow_1p08V_125C_ns", 3),
    ("hold slack, func, typ (ns)", "hold_slack_func_typ_1p20V_25C_ns", 3),
    ("hold slack, func, fast (ns)", "hold_slack_func_fast_1p32V_m40C_ns", 3),
    ("setup slack, shift, slow (ns)", "setup_slack_shift_slow_1p08V_125C_ns", 3),
    ("hold slack, shift, fast (ns)", "hold_slack_shift_fast_1p32V_m40C_ns", 3),
    ("mean clk arrival, slow (ns)", "clock_arrival_clk_func_slow_1p08V_125C_ns", 3),
    ("mean pclk arrival, slow (ns)", "clock_arrival_pclk_func_slow_1p08V_125C_ns", 3),
    ("placed cells", "placed_cells", 0),
    ("registers", "registers", 0),
    ("cell area (um2)", "cell_area_um2", 0),
    ("utilization at the end (%)", "utilisation_pct", 2),
    ("power (mW)", "power_mw", 2),
    ("clock power (mW)", "clock_power_mw", 2),
    ("sequential power (mW)", "sequential_power_mw", 2),
    ("combinational power (mW)", "combinational_power_mw", 2),
    ("macro power (mW)", "macro_power_mw", 2),
    ("leakage power (mW)", "leakage_power_mw", 4),
    ("static drop (%)", "ir_drop_pct", 3),
    ("wire length (um)", "wire_length_um", 0),
    ("vias", "vias", 0),
]


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        raise SystemExit(f"compare_signoff: {path} has no figures")
    return report["figures"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    old = figures(args.old)
    new = figures(args.new)
    rows = []
    for title, key, digits in FIGURES:
        for name, table in ((args.old, old), (args.new, new)):
            if key not in table:
                raise SystemExit(f"compare_signoff: {name} has no figure {key}")
        a = old[key]
        b = new[key]
        rows.append((title, f"{a:,.{digits}f}", f"{b:,.{digits}f}", f"{b - a:+,.{digits}f}"))
    widths = [max(len(row[i]) for row in rows + [("figure", args.labels[0], args.labels[1], "change")]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(("figure", args.labels[0], args.labels[1], "change"), widths)), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    lines.append(rule)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
