#!/usr/bin/env python3
"""GDS of the finished layout."""

import argparse
import fnmatch
import json
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream the final DEF with the cells' layouts into one GDS.")
    parser.add_argument("views", help="JSON list of the layout views, written by the finishing stage")
    parser.add_argument("output", help="GDS file to write")
    return parser.parse_args()


def load_views(path):
    with open(path) as channel:
        views = json.load(channel)
    for key in ("def", "technology", "lef", "gds", "black_boxes"):
        if key not in views:
            sys.exit(f"{path} has no entry '{key}'")
    for name in [views["def"], views["technology"], *views["lef"], *views["gds"]]:
        if not os.path.isfile(name):
            sys.exit(f"{name} does not exist")
    return views


def reader_options(views):
    # Name every LEF by its full path, since the technology's own LEF paths
    # count from the DEF's folder and a missing LEF drops the vias silently.
    technology = db.Technology()
    technology.load(views["technology"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in views["lef"]]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(name) for name in views["gds"]]
    options.lefdef_config = config
    return options


def macro_names(lef_files):
    names = set()
    for name in lef_files:
        with open(name) as channel:
            for line in channel:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def placed_vias(def_file):
    # Count the vias that the DEF's wiring places: a via name follows the
    # closing bracket of a point.
    words = {"(", ")", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE",
             "USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "WEIGHT", "SOURCE", "PROPERTY"}
    count = 0
    inside = False
    with open(def_file) as channel:
        for line in channel:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] in ("NETS", "SPECIALNETS"):
                inside = True
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] in ("NETS", "SPECIALNETS"):
                inside = False
                continue
            if not inside:
                continue
            for before, token in zip(tokens, tokens[1:]):
                if before == ")" and token not in words and not token.lstrip("-").isdigit():
                    count += 1
    return count


def main():
    arguments = parse_arguments()
    views = load_views(arguments.views)

    # Read the DEF with the cells' layouts
    print(f"Reading {views['def']} with {len(views['lef'])} LEF and {len(views['gds'])} GDS files")
    layout = db.Layout()
    layout.read(views["def"], reader_options(views))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"the DEF gives {len(tops)} top cells, not one")
    top = tops[0]

    # Check that every placed master has its layout
    masters = macro_names(views["lef"])
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
    empty = []
    missing = []
    for name in sorted(set(counts) & masters):
        cell = layout.cell(name)
        if cell.is_empty() or cell.is_ghost_cell():
            if any(fnmatch.fnmatch(name, pattern) for pattern in views["black_boxes"]):
                empty.append(name)
            else:
                missing.append(name)
    if missing:
        sys.exit(f"{len(missing)} placed cells have no layout: {', '.join(missing[:10])}")
    for name in empty:
        print(f"Black box {name}: the kit has no layout for it")

    # Check that the vias came along
    vias = sum(count for name, count in counts.items() if name.startswith("VIA"))
    expected = placed_vias(views["def"])
    if vias != expected:
        sys.exit(f"the streamed layout holds {vias} vias, the DEF places {expected}")
    instances = sum(count for name, count in counts.items() if name in masters)
    print(f"Streamed {instances} instances of {len(set(counts) & masters)} masters and {vias} vias")

    # Write the GDS
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    print(f"Wrote {arguments.output} with top cell {top.name}")


if __name__ == "__main__":
    main()
