#!/usr/bin/env python3
"""Changed masks between two GDS files."""

import argparse
import collections
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KLAYOUT_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
FRONT_END = ["well", "fin", "P_SUB", "Gate", "GATE", "Dummy", "GCut", "Active", "Nselect", "Pselect", "SDT",
             "SLVT", "LVT", "SRAMVT", "LIG", "LISD", "V0"]
STACK = [name for level in range(1, 10) for name in (f"M{level}", f"V{level}")] + ["Pad"]
MARKERS = ["SRAMDRC", "BOUNDARY", "TEXT", "COMP", "Die", "DIEAREA"]
MAX_THREADS = 4


class CannotCompare(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and list the layers that differ.")
    parser.add_argument("before", help="GDS of the base release")
    parser.add_argument("after", help="GDS of the metal-only ECO")
    parser.add_argument("--top", required=True, help="name of the top cell in both files")
    parser.add_argument("--first-eco-layer", help="lowest layer that may change (M1, V1, M2, ... Pad)")
    parser.add_argument("--layer-properties", default=os.path.join(KLAYOUT_DIR, "asap7.lyp"),
                        help="KLayout layer properties of the kit, which name the layers")
    parser.add_argument("--technology", default=os.path.join(KLAYOUT_DIR, "asap7.lyt"),
                        help="KLayout technology of the kit, whose DEF layer map names the remaining layers")
    parser.add_argument("--csv", help="layer table to write")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help=f"worker threads, at most {MAX_THREADS}")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--move-instance", metavar="NAME",
                        help="write AFTER as a copy of BEFORE with instance NAME of the top cell moved, and compare nothing")
    parser.add_argument("--move-x", type=float, default=0.054, help="distance of the move in um")
    arguments = parser.parse_args()
    if not arguments.move_instance and arguments.first_eco_layer not in STACK:
        parser.error(f"--first-eco-layer must be one of {', '.join(STACK)}")
    if not 1 <= arguments.threads <= MAX_THREADS:
        parser.error(f"--threads must be 1 to {MAX_THREADS}")
    if arguments.tile <= 0:
        parser.error("--tile must be positive")
    return arguments


def read_layer_names(properties, technology):
    # Name each layer/datatype from the layer properties (name "19 / 0 M1
    # drawing", source "19/0@1"), then from the DEF layer map for those that
    # they leave out.
    names = {}
    try:
        root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotCompare(f"the layer properties {properties} do not read: {error}")
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source)
        if not match:
            raise CannotCompare(f"{properties}: layer source '{source}' is not of the form L/D@N")
        words = (entry.findtext("name") or "").split()
        if len(words) >= 4 and words[1] == "/":
            names[(int(match[1]), int(match[2]))] = " ".join(words[3:])
    try:
        text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    except (OSError, ElementTree.ParseError) as error:
        raise CannotCompare(f"the technology {technology} does not read: {error}")
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CannotCompare(f"no layer names found in {properties} and {technology}")
    return names


def base_name(name):
    return re.split(r"[ .]", name)[0] if name else ""


def stack_rank(key, names):
    # Order the layers bottom up: front end, routing stack, markers, unnamed.
    base = base_name(names.get(key, ""))
    if base in FRONT_END:
        return (0, FRONT_END.index(base), key)
    if base in STACK:
        return (1, STACK.index(base), key)
    if base in MARKERS:
        return (2, MARKERS.index(base), key)
    return (3, 0, key)


def may_change(key, names, first_eco_layer):
    base = base_name(names.get(key, ""))
    return base in STACK and STACK.index(base) >= STACK.index(first_eco_layer)


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CannotCompare(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotCompare(f"{path} does not read: {error}")
    if not layout.has_cell(top_name):
        raise CannotCompare(f"{path} has no cell {top_name}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise CannotCompare(f"the top cells of {path} are {', '.join(tops)}, not {top_name} alone")
    return layout, layout.cell(top_name)


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def multiplicities(layout, top):
    # Count how often each cell is placed below the top, arrays expanded.
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index]:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_counts(layout, top, layers):
    counts = multiplicities(layout, top)
    return {key: sum(layout.cell(index).shapes(layer).size() * count for index, count in counts.items() if count)
            for key, layer in layers.items()}


def drawn_layers(layout, layers):
    # Collect the layers that each cell draws, its children's included.
    keys = {index: key for key, index in layers.items()}
    drawn = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        found = {keys[layer] for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            found |= drawn[child]
        drawn[index] = found
    return drawn


def instance_list(layout, cell):
    instances = collections.Counter()
    for instance in cell.each_inst():
        instances[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), str(instance.a),
                   str(instance.b), instance.na, instance.nb)] += 1
    return instances


def shape_list(cell, layer):
    # Compare the geometry alone: property ids differ between two files.
    shapes = collections.Counter()
    for shape in cell.shapes(layer).each():
        if shape.is_text():
            shapes["text " + str(shape.text)] += 1
        elif shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
            shapes[str(shape.polygon)] += 1
        else:
            shapes[str(shape)] += 1
    return shapes


def compare_hierarchy(before, after, top_name):
    # Compare every placed cell of the same name by its instances and, below
    # the top, by its shapes. The top's own shapes are left to the XOR, because
    # the router's segments can be written differently for the same metal.
    cause = collections.defaultdict(set)
    black_boxes = []
    sides = {}
    for side, (layout, top, layers) in (("before", before), ("after", after)):
        drawn = drawn_layers(layout, layers)
        counts = multiplicities(layout, top)
        placed = {layout.cell(index).name: index for index, count in counts.items() if count}
        sides[side] = (layout, layers, drawn, placed)
    names = sorted(set(sides["before"][3]) | set(sides["after"][3]))
    for name in names:
        if name not in sides["before"][3] or name not in sides["after"][3]:
            continue
        cells = {side: sides[side][0].cell(sides[side][3][name]) for side in sides}

        # Instances that only one side holds
        lists = {side: instance_list(sides[side][0], cells[side]) for side in sides}
        for side, other in (("before", "after"), ("after", "before")):
            layout, layers, drawn, placed = sides[side]
            for key in lists[side] - lists[other]:
                child = layout.cell(key[0])
                if child.is_ghost_cell() or not drawn[child.cell_index()]:
                    black_boxes.append(f"{key[0]} at {key[1]} in {name} ({side} only)")
                for layer in drawn[child.cell_index()]:
                    cause[layer].add("instances")

        # Shapes of the cells below the top
        if name == top_name:
            continue
        keys = set(sides["before"][1]) | set(sides["after"][1])
        for key in keys:
            contents = []
            for side in sides:
                layout, layers = sides[side][0], sides[side][1]
                contents.append(shape_list(cells[side], layers[key]) if key in layers else collections.Counter())
            if contents[0] != contents[1]:
                cause[key].add(f"cell {name}")
    return cause, black_boxes


def xor_layer(before, after, key, threads, tile):
    # Tile the flattened top cells and XOR the merged regions of each tile.
    # The output is clipped to its own tile, so that no difference is counted
    # twice.
    processor = db.TilingProcessor()
    processor.dbu = before[0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    empty = db.Region()
    for name, (layout, top, layers) in (("a", before), ("b", after)):
        if key in layers:
            processor.input(name, layout, top.cell_index(), layers[key])
        else:
            processor.input(name, empty)
    difference = db.Region()
    processor.output("d", difference)
    processor.queue("_output(d, a ^ b)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")
    return difference


def flat_texts(layout, top, layers, key):
    if key not in layers:
        return collections.Counter()
    texts = db.Texts(top.begin_shapes_rec(layers[key]))
    return collections.Counter(str(text) for text in texts.each())


def compare(arguments):
    names = read_layer_names(arguments.layer_properties, arguments.technology)
    started = time.time()
    files = {}
    for side, path in (("before", arguments.before), ("after", arguments.after)):
        layout, top = read_gds(path, arguments.top)
        layers = layer_map(layout)
        files[side] = (layout, top, layers)
        print(f"Read {path}: {layout.cells()} cells, {len(layers)} layers, dbu {layout.dbu:g} um "
              f"({time.time() - started:.1f} s)", flush=True)
    if files["before"][0].dbu != files["after"][0].dbu:
        raise CannotCompare(f"the database units differ: {files['before'][0].dbu:g} and {files['after'][0].dbu:g} um")

    # Count the flat shapes of each layer
    counts = {side: flat_counts(*files[side]) for side in files}
    keys = sorted(set(files["before"][2]) | set(files["after"][2]), key=lambda key: stack_rank(key, names))

    # Compare the hierarchy
    print("Comparing instances and cell contents", flush=True)
    cause, black_boxes = compare_hierarchy(files["before"], files["after"], arguments.top)
    print(f"Hierarchy compared ({time.time() - started:.1f} s)", flush=True)

    # XOR each layer and compare its texts
    rows = []
    for key in keys:
        layer_started = time.time()
        label = names.get(key, "unnamed")
        before_count = counts["before"].get(key, 0)
        after_count = counts["after"].get(key, 0)
        area = 0.0
        pieces = 0
        if before_count or after_count:
            difference = xor_layer(files["before"], files["after"], key, arguments.threads, arguments.tile)
            area = difference.area() * files["before"][0].dbu ** 2
            pieces = difference.count()
        texts = [flat_texts(*files[side], key) for side in ("before", "after")]
        text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        reasons = sorted(cause.get(key, ()))
        if pieces:
            reasons.insert(0, "xor")
        if text_changes:
            reasons.insert(1 if pieces else 0, "texts")
        status = "differs" if reasons else "same"
        allowed = may_change(key, names, arguments.first_eco_layer)
        rows.append({
            "layer": f"{key[0]}/{key[1]}", "name": label, "class": "eco" if allowed else "base",
            "shapes_before": before_count, "shapes_after": after_count,
            "xor_pieces": pieces, "xor_area_um2": f"{area:.6f}", "text_changes": text_changes,
            "cause": " ".join(reason.replace(" ", ":") for reason in reasons), "status": status,
        })
        print(f"{key[0]:>3}/{key[1]:<3} {label:<16} {rows[-1]['class']:<4} {before_count:>9} {after_count:>9} "
              f"{status:<7} {rows[-1]['cause']} ({time.time() - layer_started:.1f} s)", flush=True)
    return rows, black_boxes, time.time() - started


def write_moved_copy(arguments):
    layout, top = read_gds(arguments.before, arguments.top)
    found = [instance for instance in top.each_inst() if instance.property(1) == arguments.move_instance]
    if len(found) != 1:
        raise CannotCompare(f"{len(found)} instances of {arguments.top} in {arguments.before} are named "
                            f"{arguments.move_instance}, not one")
    instance = found[0]
    before = instance.dcplx_trans
    instance.transform(db.DTrans(arguments.move_x, 0.0))
    print(f"Moved {arguments.move_instance} ({instance.cell.name}) from {before} to {instance.dcplx_trans}")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.after, options)
    print(f"Wrote {arguments.after}")


def write_table(path, rows):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w", newline="") as channel:
        writer = csv.DictWriter(channel, fieldnames=list(rows[0]) if rows else ["layer"])
        writer.writeheader()
        writer.writerows(rows)


def main():
    arguments = parse_arguments()
    if arguments.move_instance:
        try:
            write_moved_copy(arguments)
        except (CannotCompare, RuntimeError) as error:
            print(f"FAIL: cannot write the copy: {error}")
            sys.exit(2)
        return
    print(f"Comparing {arguments.before} with {arguments.after}, top cell {arguments.top}, "
          f"first ECO layer {arguments.first_eco_layer}", flush=True)
    try:
        rows, black_boxes, seconds = compare(arguments)
    except (CannotCompare, RuntimeError) as error:
        print(f"FAIL: cannot compare: {error}")
        sys.exit(2)
    if not rows:
        print("FAIL: cannot compare: neither file has a layer")
        sys.exit(2)
    if arguments.csv:
        write_table(arguments.csv, rows)
        print(f"Wrote {arguments.csv}")

    # Give the verdict
    changed = [row for row in rows if row["status"] == "differs"]
    faults = [row for row in changed if row["class"] == "base"]
    print(f"Layers that differ, bottom up: {', '.join(row['name'] + ' ' + row['layer'] for row in changed) or 'none'}")
    for entry in black_boxes:
        print(f"FAIL: instance of a cell without layout differs: {entry}")
    for row in faults:
        print(f"FAIL: base layer {row['name']} {row['layer']} differs ({row['cause']})")
    print(f"{len(rows)} layers, {len(changed)} differ, {len(faults)} of them below {arguments.first_eco_layer} "
          f"({seconds:.1f} s)")
    if faults or black_boxes:
        print("Changed masks FAILED")
        sys.exit(1)
    print(f"Changed masks passed: every layer below {arguments.first_eco_layer} is equal")


if __name__ == "__main__":
    main()
