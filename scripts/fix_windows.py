#!/usr/bin/env python3
"""Sign-off DRC windows that hold a fix's changed wiring."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

CUT_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changed", help="changed_nets.txt of the fix")
    parser.add_argument("drc", help="the DRC folder of the fix's sign-off run")
    args = parser.parse_args()

    nets = []
    with open(args.changed) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 5:
                nets.append((fields[0], db.DBox(*map(float, fields[1:]))))
            elif len(fields) != 2 or fields[1] != "none":
                sys.exit(f"fix windows: unreadable line in {args.changed}: {line.strip()}")
    if not nets:
        sys.exit(f"fix windows: no routed net in {args.changed}")

    paths = sorted(glob.glob(os.path.join(args.drc, "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not paths:
        sys.exit(f"fix windows: no window GDS in {args.drc}")
    # A window's clip is the box of its cut layers V1 to V6. Wires and rails that cross it, and
    # the die's outline, reach beyond it.
    windows = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        extent = db.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in CUT_LAYERS:
                extent += top.dbbox_per_layer(index)
        if extent.empty():
            sys.exit(f"fix windows: {path} holds no via")
        windows.append((os.path.basename(path)[:-4], extent))

    inside = 0
    for name, box in nets:
        held = [window for window, extent in windows if extent.overlaps(box) or extent.contains(box.center())]
        whole = [window for window, extent in windows if extent.contains(box.p1) and extent.contains(box.p2)]
        if whole:
            inside += 1
        extents = dict(windows)
        where = (f"inside {whole[0]} {extents[whole[0]]}" if whole else
                 "partly in " + ", ".join(f"{window} {extents[window]}" for window in held) if held else "in no window")
        print(f"Fix windows: {name} at ({box.left:.1f}, {box.bottom:.1f}) to ({box.right:.1f}, {box.top:.1f}) um: {where}")
    touched = sum(1 for name, box in nets if any(extent.overlaps(box) for window, extent in windows))
    print(f"Fix windows: {inside} of {len(nets)} changed nets lie wholly inside one of the {len(windows)} DRC windows, "
          f"{touched} touch one")


if __name__ == "__main__":
    main()
