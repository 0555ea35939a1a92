#!/usr/bin/env python3
"""Merged layout of the block."""

import re
import sys

import klayout.db as db

# Layers that only a drawn device has (sky130 diffusion and poly)
DEVICE_LAYERS = [(65, 20), (66, 20)]


def placed_in_def(path, masters):
    """Count the components of each master in a DEF."""
    counts = {master: 0 for master in masters}
    in_components = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- \S+ (\S+)", line)
                if match and match.group(1) in counts:
                    counts[match.group(1)] += 1
    return counts


def check(gds_path, def_path, top_name, masters):
    layout = db.Layout()
    layout.read(gds_path)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        faults.append(f"{len(tops)} top cells, such as {tops[:3]}, not {top_name} alone")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        faults.append(f"{len(empty)} empty cells, such as {empty[:3]}")

    expected = placed_in_def(def_path, masters)
    top = layout.cell(top_name)
    device_layers = [layout.find_layer(layer, datatype) for layer, datatype in DEVICE_LAYERS]
    for master in masters:
        cell = layout.cell(master)
        if cell is None:
            faults.append(f"no cell {master}")
            continue
        below = len(cell.called_cells())
        devices = 0
        for index in device_layers:
            if index is None:
                continue
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end() and devices < 1000:
                devices += 1
                shapes.next()
        placed = 0
        if top is not None:
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == master)
        print(f"gds: {master} holds {below} cells and {'1000 or more' if devices >= 1000 else devices} "
              f"device shapes, placed {placed} times, the DEF {expected[master]}")
        if devices < 1000:
            faults.append(f"{master} has {devices} device shapes, so its layout is not merged")
        if placed != expected[master] or placed == 0:
            faults.append(f"{master} placed {placed} times, the DEF places it {expected[master]} times")

    for fault in faults:
        print(f"gds: FAIL {fault}")
    if faults:
        return 1
    print(f"gds: {top_name} is one tree of {layout.cells()} cells with every macro drawn")
    return 0


def empty(gds_path, out_path, master):
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(master)
    if cell is None:
        print(f"bad: no cell {master} in {gds_path}")
        return 1
    cell.clear()
    layout.write(out_path)
    print(f"bad: {master} emptied in {out_path}")
    return 0


USAGE = """usage:
  handoff_gds.py check GDS DEF TOP MASTER...   one top cell, no empty cell, each
                                               macro drawn in full and placed as
                                               often as the DEF places it
  handoff_gds.py empty GDS OUT MASTER          copy with one macro's drawing taken out
"""


def main(argv):
    if len(argv) >= 6 and argv[1] == "check":
        return check(argv[2], argv[3], argv[4], argv[5:])
    if len(argv) == 5 and argv[1] == "empty":
        return empty(argv[2], argv[3], argv[4])
    print(USAGE.strip(), file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
