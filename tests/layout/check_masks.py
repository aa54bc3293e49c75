#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tests/layout/check_masks.py: equal layers below Metal1 in two GDS files
# -----------------------------------------------------------------------------
"""The layers below Metal1 of two GDS files, compared by XOR; the metal stack listed."""

import argparse
import os
import re
import sys

FIRST_METAL = "Metal1"
LAST_METAL = "Passiv"
SHOWN = 3


class ReadError(Exception):
    """An input that this check cannot take."""


def read_lyp(path):
    """[(family, full name, (layer, datatype))] in the file's order."""
    # The kit's layer properties list the layers in process order from the substrate
    # up, so the families before Metal1 are the front-end layers and the contact. Each
    # is taken with every datatype that the file gives it, fill included.
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    entries = []
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if match:
            entries.append((name.split(".")[0], name, (int(match.group(1)), int(match.group(2)))))
    families = []
    for family, _name, _key in entries:
        if family not in families:
            families.append(family)
    for needed in (FIRST_METAL, LAST_METAL):
        if needed not in families:
            raise ReadError(f"{path} names no layer {needed}")
    first = families.index(FIRST_METAL)
    last = families.index(LAST_METAL)
    if first == 0 or last < first:
        raise ReadError(f"{path} lists no layer before {FIRST_METAL}, or {LAST_METAL} before it")
    return entries, families[:first], families[first:last + 1]


def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def region(layout, top, key, store):
    """The shapes of one layer below the top cell, as a hierarchical (deep) region."""
    # Deep regions map the second file's cells onto the first's, so the XOR keeps the
    # hierarchy. A region holds polygons alone, so text labels are not compared.
    import klayout.db as db
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


# One XOR a layer, in a pool of processes: each reads both files once
_pair = {}


def open_pair(start, changed, threads):
    import klayout.db as db
    _pair["start"] = read_gds(start)
    _pair["changed"] = read_gds(changed)
    _pair["store"] = db.DeepShapeStore()
    _pair["store"].threads = threads


def compare_layer(key):
    """(polygons in the start, in the changed file, polygons of XOR, XOR area in dbu2, XOR box)"""
    store = _pair["store"]
    first = region(*_pair["start"], key, store)
    second = region(*_pair["changed"], key, store)
    counts = (first.hier_count(), second.hier_count())
    if counts == (0, 0):
        return counts + (0, 0, None)
    xor = first ^ second
    if xor.is_empty():
        return counts + (0, 0, None)
    box = xor.bbox()
    return counts + (xor.count(), xor.area(), (box.left, box.bottom, box.right, box.top))


def compare_all(start, changed, keys, threads):
    """compare_layer of every key, the layers spread over the processes"""
    # A layer's XOR runs on one core in the deep mode, so the layers go to separate
    # processes; the metal stack takes about a minute and a half in one.
    import multiprocessing
    from concurrent.futures import ProcessPoolExecutor
    workers = max(1, min(threads, len(keys)))
    with ProcessPoolExecutor(max_workers=workers, mp_context=multiprocessing.get_context("spawn"),
                             initializer=open_pair, initargs=(start, changed, 1)) as pool:
        return dict(zip(keys, pool.map(compare_layer, keys)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--result", required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    detail = []
    try:
        entries, below, metal = read_lyp(arguments.lyp)
        name_of = {}
        family_of = {}
        for family, name, key in entries:
            name_of.setdefault(key, name)
            family_of.setdefault(key, family)
        start_layout, start_top = read_gds(arguments.start)
        changed_layout, changed_top = read_gds(arguments.changed)
        if abs(start_layout.dbu - changed_layout.dbu) > 1e-12:
            raise ReadError(f"the database units differ: {start_layout.dbu} and {changed_layout.dbu}")
        present = set()
        for layout, top in ((start_layout, start_top), (changed_layout, changed_top)):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if not top.begin_shapes_rec(index).at_end():
                    present.add((info.layer, info.datatype))
        # Compared: the kit's layers below Metal1, and every other layer with shapes that
        # is not metal, such as cell boundaries, markers and layers the kit does not name.
        # Listed, not judged: the metal stack, whose masks a metal-only change may redraw.
        kit_below = sorted(key for key, family in family_of.items() if family in below)
        compared = sorted(set(kit_below) | {key for key in present if family_of.get(key) not in metal})
        stack = sorted(key for key in present if family_of.get(key) in metal)
        dbu = start_layout.dbu
        start_top_name = start_top.name
        changed_top_name = changed_top.name
        del start_layout, start_top, changed_layout, changed_top
        # the routing layers first, since they take longest
        results = compare_all(arguments.start, arguments.changed, stack + compared, arguments.threads)
    except (OSError, ReadError, ImportError) as error:
        # A check that cannot run fails, with its own exit status
        line = f"FAIL {arguments.label}: could not run: {error}"
        write(arguments.result, line, detail)
        return 5

    def label(key):
        return f"{name_of.get(key, 'unnamed').replace('.drawing', '')} {key[0]}/{key[1]}"

    def where(result):
        polygons, area, box = result[2:]
        return (f"{polygons} polygons of XOR, {area * dbu * dbu:.3f} um2, within "
                f"({box[0] * dbu:.3f}, {box[1] * dbu:.3f}) .. ({box[2] * dbu:.3f}, {box[3] * dbu:.3f}) um")

    drawn = []
    empty = []
    others = []
    differences = []
    detail.append(f"start:   {os.path.abspath(arguments.start)} (top cell {start_top_name})")
    detail.append(f"changed: {os.path.abspath(arguments.changed)} (top cell {changed_top_name})")
    detail.append(f"layer properties: {arguments.lyp}")
    detail.append(f"layers below {FIRST_METAL} (the kit's order): {', '.join(below)}")
    detail.append(f"metal stack, listed and not judged: {', '.join(metal)}")
    detail.append("")
    detail.append(f"{'layer':<28} {'start':>10} {'changed':>10} {'xor':>8}   (polygons in the hierarchy; XOR flat)")
    for key in compared:
        counts = results[key][:2]
        if counts == (0, 0):
            empty.append(key)
            continue
        polygons = results[key][2]
        detail.append(f"{label(key):<28} {counts[0]:>10} {counts[1]:>10} {polygons:>8}")
        below_metal = family_of.get(key) in below
        (drawn if below_metal else others).append(f"{label(key)} ({counts[0]} polygons in the hierarchy)")
        if polygons:
            differences.append(f"{label(key)}: {where(results[key])}")

    # metal and via layers against the start; text labels are no mask shapes
    changed_masks = []
    same_masks = []
    labels_only = []
    detail.append("")
    detail.append(f"{'metal stack':<28} {'start':>10} {'changed':>10} {'xor':>8}   {'xor area um2':>12}")
    for key in stack:
        counts = results[key][:2]
        if counts == (0, 0):
            labels_only.append(label(key))
            continue
        polygons, area = results[key][2:4]
        detail.append(f"{label(key):<28} {counts[0]:>10} {counts[1]:>10} {polygons:>8}   {area * dbu * dbu:>12.3f}")
        if polygons:
            changed_masks.append(key)
        else:
            same_masks.append(key)
    changed_families = []
    for key in changed_masks:
        if family_of[key] not in changed_families:
            changed_families.append(family_of[key])
    if changed_masks:
        masks_text = (f"metal and via layers that differ from the start ({len(changed_masks)}): "
                      + ", ".join(f"{label(key)} ({results[key][2]} polygons of XOR)" for key in changed_masks)
                      + f", the masks {', '.join(changed_families)}")
    else:
        masks_text = "no metal or via layer differs from the start"
    masks_text += f"; equal to the start ({len(same_masks)}): {', '.join(label(key) for key in same_masks) or 'none'}"

    empty_below = [label(key) for key in empty if family_of.get(key) in below]
    fill = [label(key) for key in kit_below if name_of.get(key, "").endswith(".filler")]
    fill_state = [f"{item} ({'no shapes in either' if key in empty else 'compared'})"
                  for item, key in zip(fill, [key for key in kit_below if name_of.get(key, "").endswith(".filler")])]
    detail.append("")
    detail.append(f"kit layers below {FIRST_METAL} with no shape in either file ({len(empty_below)}): {', '.join(empty_below)}")
    detail.append(f"metal and via layers that differ from the start: "
                  + ("; ".join(f"{label(key)}: {where(results[key])}" for key in changed_masks) or "none"))
    detail.append(f"metal stack layers with text labels alone, not compared ({len(labels_only)}): "
                  f"{', '.join(labels_only) or 'none'}")
    start_name = os.path.relpath(os.path.abspath(arguments.start))
    changed_name = os.path.relpath(os.path.abspath(arguments.changed))
    if differences:
        line = (f"FAIL {arguments.label}: {changed_name} and {start_name} differ below {FIRST_METAL} or on a layer "
                f"that is not metal: {'; '.join(differences[:SHOWN])}"
                + (f"; {len(differences) - SHOWN} more layers" if len(differences) > SHOWN else ""))
        write(arguments.result, line, detail)
        return 1
    line = (f"PASS {arguments.label}: {changed_name} equals {start_name} in every layer below {FIRST_METAL} "
            f"(XOR empty): {', '.join(drawn)}; the other {len(empty_below)} datatypes of the kit's layers below "
            f"{FIRST_METAL} ({', '.join(below)}) hold no shape in either, fill included "
            f"({', '.join(fill_state)}); also equal, neither metal nor below it: "
            f"{', '.join(others) if others else 'none'}; {masks_text}")
    write(arguments.result, line, detail)
    return 0


def write(path, line, detail):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(line + "\n" + "\n".join(detail) + ("\n" if detail else ""))
    print(line)
    for text in detail:
        print(text)


if __name__ == "__main__":
    sys.exit(main())
