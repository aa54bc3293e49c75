#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tests/layout/check_floorplan.py: starting utilization, aspect and die
# -----------------------------------------------------------------------------
import argparse
import os
import shlex
import subprocess
import sys

# Targets of the specification (doc/plan.rst, sections 1 and 5), typed in.
UTILIZATION = 0.54
ASPECT = 1.4
# Tolerances (doc/checks.rst, section 3).
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.03


MEASURE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "measure_outline.tcl")


class Unreadable(Exception):
    pass


def measure(database, target):
    """Figures of a database, by a place-and-route session (DDM_PNR, exported by make)."""
    if "DDM_PNR" not in os.environ:
        raise Unreadable("DDM_PNR is not set: run the check through make")
    if not os.path.isfile(database):
        raise Unreadable(f"no database {database}")
    if os.path.exists(target):
        os.remove(target)
    env = dict(os.environ, DDM_DATABASE=os.path.abspath(database), DDM_MEASURE=os.path.abspath(target))
    log = target[:-len(".txt")] + ".log"
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(os.environ["DDM_PNR"]) + [MEASURE], env=env,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Unreadable(f"the measurement of {database} ended in exit {status}: see {log}")
    return read_measure(target)


def read_measure(path):
    """The figures of measure_outline.tcl; every line must parse."""
    if not os.path.isfile(path):
        raise Unreadable(f"no measurement {path}")
    fields = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "database":
                    fields[key] = " ".join(words[1:])
                elif key in ("die", "core") and len(words) == 5:
                    fields[key] = [float(word) for word in words[1:]]
                elif key in ("cells", "macros", "physical", "spares") and len(words) == 3:
                    fields[key] = (int(words[1]), float(words[2]))
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("database", "die", "core", "cells", "macros", "physical", "spares"):
        if key not in fields:
            raise Unreadable(f"{path}: no line '{key}'")
    return fields


def size(box):
    return box[2] - box[0], box[3] - box[1]


def judge(floorplan, spares, routed):
    """Failures and figure lines."""
    failures = []
    lines = []
    core_w, core_h = size(floorplan["core"])
    die_w, die_h = size(floorplan["die"])
    cells = floorplan["cells"][1]
    macros = floorplan["macros"][1]
    spare_count, spare_area = spares["spares"]
    # The spare cells come from the spare stage's database, since the floorplan has none
    utilization = (cells + spare_area + macros) / (core_w * core_h)
    core_aspect = core_w / core_h
    die_aspect = die_w / die_h
    lines.append(f"floorplan {floorplan['database']}")
    lines.append(f"  die {die_w:.2f} x {die_h:.2f} um, aspect {die_aspect:.3f}")
    lines.append(f"  core {core_w:.2f} x {core_h:.2f} um ({core_w * core_h:.0f} um2), aspect {core_aspect:.3f}")
    lines.append(f"  cells {floorplan['cells'][0]} ({cells:.0f} um2), macros {floorplan['macros'][0]} ({macros:.0f} um2), "
                 f"physical-only {floorplan['physical'][0]} (not counted)")
    lines.append(f"spares {spares['database']}: {spare_count} spare cells (spare_*), {spare_area:.0f} um2, "
                 f"{100 * spare_area / cells:.2f} % of the floorplan's cell area")
    lines.append(f"  utilization {100 * utilization:.2f} % with the spares, {100 * (cells + macros) / (core_w * core_h):.2f} % "
                 f"without (target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.1f} points)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {100 * utilization:.2f} % is not {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.1f} %")
    if floorplan["spares"][0]:
        failures.append(f"the floorplan already holds {floorplan['spares'][0]} spare cells, which would be counted twice")
    if not spare_count:
        failures.append(f"the spare stage's database {spares['database']} holds no spare cell (spare_*)")
    if not all(abs(a - b) < 0.0005 for a, b in zip(spares["core"], floorplan["core"])):
        failures.append("the spare stage's core differs from the floorplan's")
    if floorplan["macros"][0] != 6:
        failures.append(f"the floorplan holds {floorplan['macros'][0]} macros, not 6")
    for name, aspect in (("core", core_aspect), ("die", die_aspect)):
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
            failures.append(f"{name} aspect {aspect:.3f} is not {ASPECT} +- {ASPECT_TOLERANCE}")
    for revision, measure in routed:
        same_die = all(abs(a - b) < 0.0005 for a, b in zip(measure["die"], floorplan["die"]))
        same_core = all(abs(a - b) < 0.0005 for a, b in zip(measure["core"], floorplan["core"]))
        rw, rh = size(measure["die"])
        lines.append(f"{revision} {measure['database']}: die {rw:.2f} x {rh:.2f} um"
                     f"{'' if same_die else ' (differs)'}, core {'as' if same_core else 'differs from'} the floorplan's")
        if not same_die:
            failures.append(f"{revision} die {rw:.2f} x {rh:.2f} um differs from the floorplan's {die_w:.2f} x {die_h:.2f} um")
        if not same_core:
            failures.append(f"{revision} core differs from the floorplan's")
    figures = (f"utilization {100 * utilization:.2f} % with {spare_count} spare cells, die {die_w:.2f} x {die_h:.2f} um (aspect {die_aspect:.3f}), "
               f"core aspect {core_aspect:.3f}; die of {', '.join(r for r, _ in routed)} equal to the floorplan's")
    return failures, lines, figures


def main():
    parser = argparse.ArgumentParser(description="floorplan check")
    parser.add_argument("floorplan")
    parser.add_argument("routed", nargs="+", help="REV=DATABASE")
    parser.add_argument("--spares", required=True, help="the spare stage's database (4_1_spares.odb)")
    parser.add_argument("--result", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    lines = []
    folder = os.path.splitext(os.path.abspath(args.result))[0]
    os.makedirs(folder, exist_ok=True)
    try:
        floorplan = measure(args.floorplan, os.path.join(folder, "measure_floorplan.txt"))
        spares = measure(args.spares, os.path.join(folder, "measure_spares.txt"))
        routed = []
        for item in args.routed:
            revision, sep, path = item.partition("=")
            if not sep:
                raise Unreadable(f"argument {item} is not REV=DATABASE")
            routed.append((revision, measure(path, os.path.join(folder, f"measure_{revision}.txt"))))
        failures, lines, figures = judge(floorplan, spares, routed)
    except (Unreadable, ZeroDivisionError) as error:
        failures, figures = [f"could not run: {error}"], ""
    first = f"FAIL {args.label}: {'; '.join(failures)}" if failures else f"PASS {args.label}: {figures}"
    text = first + "\n" + "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    with open(args.result, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
