#!/usr/bin/env python3

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Failure(Exception):
    pass


# LAYER NAMES
# The kit's layer properties name each layer and datatype as LAYER.PURPOSE
# (Metal2.drawing on 10/0, Metal2.pin on 10/2, Metal2.text on 10/25).
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        if not name or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Failure(f"no named layers in {path}")
    return names


# An entry of the allowed list is a full name (Metal2.pin), a layer and
# datatype (10/0) or a bare layer name, which stands for its drawing purpose
# alone. Pin, text and every other purpose must be named in full.
def is_allowed(name, key, allowed):
    for entry in allowed:
        if entry == name or entry == f"{key[0]}/{key[1]}" or f"{entry}.drawing" == name:
            return True
    return False


def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    if not top.is_top():
        raise Failure(f"{top_name} is not a top cell in {path}")
    return layout, top


def drawn_layers(layout, top):
    keys = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


# Labels of every cell under the top cell, by cell name, in the cell's own
# coordinates. A moved instance is left to the polygons of its cell.
def labels(layout, top, key):
    index = layout.find_layer(*key)
    found = Counter()
    if index is None:
        return found
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(cell_index)
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            found[(cell.name, text.string, text.x, text.y)] += 1
    return found


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers on which two layouts differ.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True, help="top cell, which both files must hold")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may differ: Metal2 (its drawing purpose), Metal2.pin or 10/2")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rst", help="write the list as reStructuredText")
    parser.add_argument("--layer-properties", help="layer properties of the kit (default: from PDK_ROOT)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        properties = args.layer_properties
        if properties is None:
            if not os.environ.get("PDK_ROOT"):
                raise Failure("PDK_ROOT is not set")
            properties = os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES)
        names = read_layer_names(properties)

        old, old_top = read_gds(args.old, args.top)
        new, new_top = read_gds(args.new, args.top)
        if abs(old.dbu - new.dbu) > 1e-9:
            raise Failure(f"database units differ: {old.dbu} and {new.dbu} um")
        keys = sorted(drawn_layers(old, old_top) | drawn_layers(new, new_top))
        if not keys:
            raise Failure(f"{args.top} draws nothing in either file")

        # XOR
        # Both top cells are compared flat, layer by layer, in deep mode,
        # which keeps the cells' hierarchy while it works. Labels are no
        # polygons, so they are compared as string and position in each cell.
        store = db.DeepShapeStore()
        store.threads = args.threads
        rows = []
        for key in keys:
            regions = []
            for layout, top in ((old, old_top), (new, new_top)):
                index = layout.find_layer(*key)
                regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
            difference = regions[0] ^ regions[1]
            label_count = labels(old, old_top, key)
            label_count.subtract(labels(new, new_top, key))
            moved_labels = sum(abs(count) for count in label_count.values())
            if difference.is_empty() and moved_labels == 0:
                continue
            name = names.get(key, "unnamed")
            area = difference.area() * old.dbu * old.dbu
            rows.append([name, f"{key[0]}/{key[1]}", str(difference.count()), f"{area:.3f}", str(moved_labels),
                         "yes" if is_allowed(name, key, args.allow) else "no"])
    except Failure as error:
        print(f"mask_diff: FAIL: {error}")
        return 1

    seconds = time.monotonic() - start
    outside = [row for row in rows if row[5] == "no"]
    print(f"mask_diff: {args.old} against {args.new}, top cell {args.top}")
    for row in rows:
        print(f"  {row[0]:<24} {row[1]:>7}  {row[2]:>8} polygons  {row[3]:>12} um2  {row[4]:>5} labels  allowed {row[5]}")
    print(f"mask_diff: {len(keys)} layers compared, {len(rows)} differ, {len(outside)} outside the allowed list"
          f" ({' '.join(args.allow) or 'none'}), {seconds:.0f} s with {args.threads} threads")

    if args.rst:
        lines = ["Mask layers that differ", "=======================", "",
                 f"``{args.old}`` against ``{args.new}``, top cell ``{args.top}``, {len(keys)} layers compared.",
                 f"Allowed: {', '.join(args.allow) or 'none'}.", ""]
        if rows:
            lines += rst_table(["layer", "GDS", "XOR polygons", "XOR area (um2)", "labels", "allowed"], rows)
        else:
            lines.append("No layer differs.")
        with open(args.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if outside:
        print("mask_diff: FAIL: differs outside the allowed list on " + ", ".join(row[0] for row in outside))
        return 1
    print("mask_diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
