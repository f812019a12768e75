#!/usr/bin/env python3
"""Read-back of the hand-off GDS."""

import argparse
import json
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read the GDS back and check its top cell and black boxes.")
    parser.add_argument("gds", help="GDS file of the hand-off")
    parser.add_argument("views", help="JSON list of the layout views, which names the black boxes")
    parser.add_argument("--top", default="ruhr_ime", help="name of the top cell")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    with open(arguments.views) as channel:
        expected = set(json.load(channel)["black_boxes"])

    # Read the stream
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL: {arguments.gds} does not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != [arguments.top]:
        faults.append(f"the top cells are {tops}, not {arguments.top}")

    # Find the structures that are referenced but never defined
    # The kit has no layout for the SRAMs, so they stay black boxes.
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    counts = {name: 0 for name in ghosts}
    for top in layout.top_cells():
        for instance in top.each_inst():
            if instance.cell.name in counts:
                counts[instance.cell.name] += instance.size()
    box = layout.top_cells()[0].dbbox() if tops else db.DBox()
    print(f"GDS: top cell {', '.join(tops)}, {layout.cells()} cells, extent {box.width():.3f} x {box.height():.3f} um "
          f"from ({box.left:.3f}, {box.bottom:.3f})")
    for name in ghosts:
        print(f"GDS: black box {name}, {counts[name]} instances")
    if set(ghosts) - expected:
        faults.append(f"structures without a layout that are no declared black box: {sorted(set(ghosts) - expected)}")
    if expected - set(ghosts):
        faults.append(f"declared black boxes that the GDS does not reference as such: {sorted(expected - set(ghosts))}")

    # Give the verdict
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(f"FAIL: read-back of {arguments.gds} failed with {len(faults)} faults")
    print(f"Read-back of {arguments.gds} passed")


if __name__ == "__main__":
    main()
