#!/usr/bin/env python3
"""Routing congestion around the spare groups."""

import argparse
import math
import os
import sys
import time

import numpy

RECORD_COLUMNS = ["instance", "cell", "type", "group", "x_um", "y_um", "orient", "clock"]
REPORTED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LOCAL_LAYERS = ["M2", "M3", "M4"]
LOCAL_NAME = "M2-M4"
GROUP_CUTS = ["V1", "V2", "V3"]
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
VIA_ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
TOP_GROUPS = 5

# A tile needs a quarter of its area free of macro blockage to be measured.
# Slivers beside a macro otherwise show the wiring of its pins over almost no
# tracks.
MEASURED_SHARE = 0.25

# Heat map
PALETTE = ["#ffffcc", "#ffeda0", "#fed976", "#feb24c", "#fd8d3c", "#fc4e2a", "#e31a1c", "#bd0026", "#800026"]
UNMEASURED_COLOUR = "#d0d0d0"
GROUP_COLOUR = "#0044ff"
MACRO_COLOUR = "#000000"
CHARACTER_WIDTH = 13
LEGEND_ROW = 22


class InputError(Exception):
    pass


def progress(message):
    print(message, flush=True)


def open_text(path, what):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}")


# Technology LEF

def read_tech_lef(path):
    layers = {}
    order = []
    vias = {}
    block = None
    quoted = False
    with open_text(path, "technology LEF") as handle:
        for number, line in enumerate(handle, start=1):

            # Skip property strings, which hold rules of their own
            if line.count('"') % 2:
                quoted = not quoted
                continue
            words = line.split()
            if quoted or not words or words[0].startswith("#"):
                continue
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    block = ("layer", words[1])
                    layers[words[1]] = {"type": None, "direction": None, "pitch": None, "index": len(order)}
                    order.append(words[1])
                elif words[0] == "VIA" and len(words) >= 2:
                    block = ("via", words[1])
                    vias[words[1]] = []
                elif words[0] in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                    block = ("other", words[1])
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = ("other", words[0])
                continue
            kind, name = block
            if words[0] == "END" and words[1:2] == [name]:
                block = None
            elif kind == "layer" and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif kind == "layer" and words[0] == "DIRECTION":
                layers[name]["direction"] = words[1]
            elif kind == "layer" and words[0] == "PITCH":
                try:
                    layers[name]["pitch"] = [float(word) for word in words[1:] if word != ";"]
                except ValueError:
                    raise InputError(f"{path} line {number}: cannot read the pitch of {name}")
            elif kind == "via" and words[0] == "LAYER":
                vias[name].append(words[1])
    if block is not None:
        raise InputError(f"{path}: {block[0]} {block[1]} does not end")

    # Take the pitch across the preferred direction
    # A pair of pitches gives x then y, so a horizontal layer takes the second.
    routing = {}
    for name in order:
        layer = layers[name]
        if layer["type"] != "ROUTING":
            continue
        if layer["direction"] not in ("HORIZONTAL", "VERTICAL") or not layer["pitch"]:
            raise InputError(f"{path}: routing layer {name} has no direction or pitch")
        pitches = layer["pitch"]
        pitch = pitches[1] if len(pitches) > 1 and layer["direction"] == "HORIZONTAL" else pitches[0]
        routing[name] = {"horizontal": layer["direction"] == "HORIZONTAL", "pitch": pitch}
    missing = [name for name in REPORTED_LAYERS if name not in routing]
    if missing:
        raise InputError(f"{path} has no routing layer {', '.join(missing)}")
    return {"layers": layers, "routing": routing, "vias": vias}


def via_layers(technology, name, names, where):
    # Sort the via's layers into bottom metal, cut and top metal
    layers = technology["layers"]
    unknown = [layer for layer in names if layer not in layers]
    if unknown:
        raise InputError(f"{where}: via {name} uses unknown layer {unknown[0]}")
    cuts = sorted({layer for layer in names if layers[layer]["type"] == "CUT"})
    metals = sorted({layer for layer in names if layers[layer]["type"] == "ROUTING"}, key=lambda layer: layers[layer]["index"])
    if len(cuts) != 1 or len(metals) != 2:
        raise InputError(f"{where}: via {name} does not join two metals through one cut")
    return {"cut": cuts[0], "bottom": metals[0], "top": metals[1]}


# Cell and macro LEFs

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        obstruction = False
        with open_text(path, "LEF") as handle:
            for number, line in enumerate(handle, start=1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if site is not None:
                    if words[0] == "SIZE" and len(words) >= 4:
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words == ["END", site]:
                        site = None
                elif macro is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "class": "", "size": None, "blocks": set()}
                    elif words[0] == "SITE" and len(words) == 2:
                        site = words[1]
                elif words == ["END", macro["name"]]:
                    if macro["size"] is None:
                        raise InputError(f"{path}: macro {macro['name']} has no size")
                    masters[macro["name"]] = macro
                    macro = None
                    obstruction = False
                elif obstruction:
                    if words[0] == "LAYER":
                        macro["blocks"].add(words[1])
                    elif words == ["END"]:
                        obstruction = False
                elif words[0] == "OBS":
                    obstruction = True
                elif words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise InputError(f"{path} line {number}: cannot read the size of {macro['name']}")
        if macro is not None:
            raise InputError(f"{path}: macro {macro['name']} does not end")
    if not masters:
        raise InputError("no macro read from the LEF files")
    return masters, sites


# Spare record

def read_record(path):
    groups = {}
    header = None
    with open_text(path, "spare record") as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != RECORD_COLUMNS:
                    raise InputError(f"{path} line {number}: header is not {' '.join(RECORD_COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(RECORD_COLUMNS):
                raise InputError(f"{path} line {number}: cannot read '{line.strip()}'")
            entry = dict(zip(RECORD_COLUMNS, fields))
            groups.setdefault(entry["group"], []).append(entry["instance"])
    if header is None or not groups:
        raise InputError(f"{path} lists no spare cell")
    return groups


# DEF

class Wiring:
    def __init__(self, tile, columns, rows, routing):
        self.tile = tile
        self.columns = columns
        self.rows = rows
        self.length = {layer: [0.0] * (columns * rows) for layer in routing}
        self.wrong_way = {layer: 0.0 for layer in routing}
        self.vias = {}
        self.counts = {"nets": 0, "routed nets": 0, "rule nets": 0, "segments": 0, "vias": 0, "patches": 0}

    def column(self, x):
        return min(max(int(x // self.tile), 0), self.columns - 1)

    def row(self, y):
        return min(max(int(y // self.tile), 0), self.rows - 1)

    def add_run(self, cells, fixed, start, end, horizontal):
        # Clip the run to the tile edges along it
        tile = self.tile
        if horizontal:
            base = self.row(fixed) * self.columns
            step = 1
            index = self.column(start)
            last = self.columns - 1
        else:
            base = self.column(fixed)
            step = self.columns
            index = self.row(start)
            last = self.rows - 1
        while True:
            edge = (index + 1) * tile
            if end <= edge or index == last:
                cells[base + index * step] += end - start
                return
            cells[base + index * step] += edge - start
            start = edge
            index += 1

    def add_point(self, cells, x, y, amount):
        cells[self.row(y) * self.columns + self.column(x)] += amount


def read_point(tokens, index, previous, where):
    # Read ( x y [extension] ), where * repeats the previous coordinate
    try:
        end = tokens.index(")", index)
    except ValueError:
        raise InputError(f"{where}: point without ')'")
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise InputError(f"{where}: cannot read the point '{' '.join(tokens[index:end + 1])}'")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise InputError(f"{where}: '*' without a previous point")
            point.append(previous[axis])
        else:
            try:
                point.append(int(value))
            except ValueError:
                raise InputError(f"{where}: cannot read the coordinate '{value}'")
    return (point[0], point[1]), end + 1


def read_route(tokens, wiring, technology, vias, where):
    routing = technology["routing"]
    if not tokens:
        raise InputError(f"{where}: routing without a layer")
    layer = tokens[0]
    if layer not in routing:
        raise InputError(f"{where}: unknown routing layer '{layer}'")
    index = 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens[index] == "STYLE":
            raise InputError(f"{where}: wiring of a non-orthogonal STYLE is not measured")
        index += 2 if tokens[index] == "TAPERRULE" else 1
    current = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            point, index = read_point(tokens, index, current, where)
            if current is not None:
                add_segment(wiring, routing, layer, current, point, where)
            current = point
        elif token == "VIRTUAL":
            if tokens[index + 1:index + 2] != ["("]:
                raise InputError(f"{where}: VIRTUAL without a point")
            current, index = read_point(tokens, index + 1, current, where)
        elif token == "MASK":
            index += 2
        elif token == "RECT":
            if current is None or tokens[index + 1:index + 2] != ["("] or tokens[index + 6:index + 7] != [")"]:
                raise InputError(f"{where}: cannot read the patch '{' '.join(tokens[index:index + 7])}'")
            try:
                left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
            except ValueError:
                raise InputError(f"{where}: cannot read the patch '{' '.join(tokens[index:index + 7])}'")
            along = abs(right - left) if routing[layer]["horizontal"] else abs(top - bottom)
            wiring.add_point(wiring.length[layer], current[0] + (left + right) / 2, current[1] + (bottom + top) / 2, along)
            wiring.counts["patches"] += 1
            index += 7
        elif token in vias:
            if current is None:
                raise InputError(f"{where}: via {token} without a point")
            via = vias[token]
            if layer not in (via["bottom"], via["top"]):
                raise InputError(f"{where}: via {token} does not land on {layer}")
            cells = wiring.vias.setdefault(via["cut"], [0] * (wiring.columns * wiring.rows))
            wiring.add_point(cells, current[0], current[1], 1)
            wiring.counts["vias"] += 1
            layer = via["top"] if layer == via["bottom"] else via["bottom"]
            index += 1
            if index < len(tokens) and tokens[index] in VIA_ORIENTATIONS:
                index += 1
        elif token == ";" and index == len(tokens) - 1:
            index += 1
        else:
            raise InputError(f"{where}: cannot read '{token}' in the routing")


def add_segment(wiring, routing, layer, start, end, where):
    (x1, y1), (x2, y2) = start, end
    if y1 == y2 and x1 != x2:
        wiring.add_run(wiring.length[layer], y1, min(x1, x2), max(x1, x2), True)
        if not routing[layer]["horizontal"]:
            wiring.wrong_way[layer] += abs(x2 - x1)
    elif x1 == x2 and y1 != y2:
        wiring.add_run(wiring.length[layer], x1, min(y1, y2), max(y1, y2), False)
        if routing[layer]["horizontal"]:
            wiring.wrong_way[layer] += abs(y2 - y1)
    elif x1 != x2:
        raise InputError(f"{where}: segment ({x1} {y1}) to ({x2} {y2}) is not orthogonal")
    wiring.counts["segments"] += 1


def read_routing_line(words, wiring, technology, vias, where):
    # Split the line at NEW into single routes
    start = None
    for index, word in enumerate(words):
        if word == "NEW" or (word in ROUTING_KEYWORDS and index > 0 and words[index - 1] == "+"):
            if start is not None:
                read_route(words[start:index], wiring, technology, vias, where)
            start = index + 1
        elif start is not None and word == "+":
            read_route(words[start:index], wiring, technology, vias, where)
            start = None
    if start is not None:
        read_route(words[start:], wiring, technology, vias, where)


def is_routing(words):
    if words[0] == "NEW":
        return True
    return any(word in ROUTING_KEYWORDS and words[index - 1] == "+" for index, word in enumerate(words) if index > 0)


def read_def(path, technology, tile_um):
    layout = {"design": "", "units": None, "die": None, "rows": [], "components": {}, "sections": set()}
    vias = {name: via_layers(technology, name, layers, path) for name, layers in technology["vias"].items()}
    wiring = None
    section = None
    statement = []
    routed = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the DEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                key = words[0]
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(words[3])
                elif key == "DESIGN":
                    layout["design"] = words[1]
                elif key == "DIEAREA":
                    values = [int(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = values[0::2], values[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    layout["rows"].append(words)
                elif key in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section = key
                    layout["sections"].add(key)
                    if key == "NETS":
                        wiring = start_wiring(layout, technology, tile_um, path)
                elif key == "END" and words[1:2] == ["DESIGN"]:
                    layout["sections"].add("END DESIGN")
                continue
            if words[0] == "END" and words[1:2] == [section]:
                layout["sections"].add("END " + section)
                section = None
                statement = []
                continue
            where = f"{path} line {number}"

            # Generated vias
            if section == "VIAS":
                statement.extend(words)
                if words[-1] == ";":
                    name = statement[1]
                    if "LAYERS" in statement:
                        at = statement.index("LAYERS")
                        names = statement[at + 1:at + 4]
                    else:
                        names = [statement[at + 1] for at, word in enumerate(statement) if word in ("RECT", "POLYGON")]
                    vias[name] = via_layers(technology, name, names, where)
                    statement = []

            # Placed instances
            elif section == "COMPONENTS":
                statement.extend(words)
                if words[-1] == ";":
                    read_component(statement, layout, where)
                    statement = []

            # Regular wiring
            # A line within a net's routing that is neither a route nor an
            # option is an error, so that no wrapped route goes unmeasured.
            elif section == "NETS":
                if words[0] == "-":
                    wiring.counts["nets"] += 1
                    routed = False
                if "NONDEFAULTRULE" in words:
                    wiring.counts["rule nets"] += 1
                if is_routing(words):
                    if words[0] != "NEW":
                        wiring.counts["routed nets"] += 1
                    read_routing_line(words, wiring, technology, vias, where)
                    routed = True
                elif routed and words[0] != "+":
                    raise InputError(f"{where}: cannot read the routing line '{line.strip()}'")
                if words[-1] == ";":
                    routed = False
    for needed in ("NETS", "END NETS", "COMPONENTS", "END COMPONENTS", "END DESIGN"):
        if needed not in layout["sections"]:
            raise InputError(f"{path} has no {needed}" + (" (cut short?)" if needed.startswith("END") else " section"))
    if wiring.counts["routed nets"] == 0:
        raise InputError(f"{path}: the NETS section holds no routing")
    return layout, wiring


def start_wiring(layout, technology, tile_um, path):
    if layout["units"] is None or layout["die"] is None:
        raise InputError(f"{path} has no units or die area ahead of its NETS section")
    left, bottom, right, top = layout["die"]
    if left != 0 or bottom != 0:
        raise InputError(f"{path}: die area does not start at the origin")
    tile = tile_um * layout["units"]
    return Wiring(tile, math.ceil(right / tile), math.ceil(top / tile), technology["routing"])


def read_component(tokens, layout, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{where}: cannot read the component '{' '.join(tokens[:6])}'")
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            try:
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            except (IndexError, ValueError):
                raise InputError(f"{where}: cannot read the place of {tokens[1]}")
            layout["components"][tokens[1].replace("\\", "")] = (tokens[2],) + place
            return


# Tile geometry

def box_of(component, masters, units, where):
    master, x, y, orient = component
    if master not in masters:
        raise InputError(f"{where}: no LEF view of {master}")
    width, height = masters[master]["size"]
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def spread_area(grid, box, tile, sign=1):
    # Add the box's area to every tile that it covers
    rows, columns = grid.shape
    left, bottom, right, top = box
    for row in range(max(int(bottom // tile), 0), min(math.ceil(top / tile), rows)):
        height = min(top, (row + 1) * tile) - max(bottom, row * tile)
        if height <= 0:
            continue
        for column in range(max(int(left // tile), 0), min(math.ceil(right / tile), columns)):
            width = min(right, (column + 1) * tile) - max(left, column * tile)
            if width > 0:
                grid[row, column] += sign * width * height


def tile_range(box, tile, shape):
    rows, columns = shape
    left, bottom, right, top = box
    return (max(int(bottom // tile), 0), min(max(math.ceil(top / tile), int(bottom // tile) + 1), rows),
            max(int(left // tile), 0), min(max(math.ceil(right / tile), int(left // tile) + 1), columns))


def tile_areas(layout, wiring, masters, sites, technology):
    units = layout["units"]
    tile = wiring.tile
    shape = (wiring.rows, wiring.columns)

    # Clip the tiles to the die
    clipped = numpy.zeros(shape)
    spread_area(clipped, layout["die"], tile)

    # Place the macros and their blocked layers
    macros = []
    blocked = {layer: numpy.zeros(shape) for layer in technology["routing"]}
    for name, component in sorted(layout["components"].items()):
        master = masters.get(component[0])
        if master is None or master["class"] != "BLOCK":
            continue
        box = box_of(component, masters, units, name)
        macros.append((name, box))
        for layer in master["blocks"] & set(blocked):
            spread_area(blocked[layer], box, tile)

    # Lay out the rows, less any macro over them
    rows = numpy.zeros(shape)
    for words in layout["rows"]:
        try:
            site, x, y = words[2], int(words[3]), int(words[4])
            count_x, count_y, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
        except (IndexError, ValueError):
            raise InputError(f"cannot read the row '{' '.join(words)}'")
        if site not in sites:
            raise InputError(f"no LEF site {site} for row {words[1]}")
        width, height = (round(value * units) for value in sites[site])
        box = (x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)
        spread_area(rows, box, tile)
        for _, macro in macros:
            overlap = (max(box[0], macro[0]), max(box[1], macro[1]), min(box[2], macro[2]), min(box[3], macro[3]))
            if overlap[0] < overlap[2] and overlap[1] < overlap[3]:
                spread_area(rows, overlap, tile, -1)
    if not rows.any():
        raise InputError("the DEF has no rows")
    available = {layer: clipped - blocked[layer] for layer in technology["routing"]}
    return {"clipped": clipped, "rows": rows, "available": available, "macros": macros}


# Utilisation

def utilisation(wiring, areas, technology, layers):
    # Return used and available track length of the layers, in um
    units = areas["units"]
    full = (wiring.tile / units) ** 2
    used = numpy.zeros(areas["clipped"].shape)
    capacity = numpy.zeros(areas["clipped"].shape)
    measured = numpy.ones(areas["clipped"].shape, dtype=bool)
    for layer in layers:
        pitch = technology["routing"][layer]["pitch"]
        available = areas["available"][layer] / units ** 2
        used += numpy.array(wiring.length[layer]).reshape(used.shape) / units
        capacity += available / pitch
        measured &= available >= MEASURED_SHARE * full
    ratio = numpy.full(used.shape, numpy.nan)
    ratio[measured] = used[measured] / capacity[measured]
    return {"used": used, "capacity": capacity, "measured": measured, "ratio": ratio}


def percentile_rank(values, value):
    return 100.0 * numpy.searchsorted(values, value, side="right") / len(values)


def track_share(figures, cells):
    cells = cells & figures["measured"]
    capacity = figures["capacity"][cells].sum()
    return figures["used"][cells].sum() / capacity if capacity > 0 else math.nan


def measure_groups(groups, layout, masters, wiring, areas, local, per_layer):
    units = layout["units"]
    tile = wiring.tile
    shape = areas["clipped"].shape
    results = []
    for group in sorted(groups):
        found = [layout["components"][name] for name in groups[group] if name in layout["components"]]
        if not found:
            raise InputError(f"group {group} of the record has no cell in the DEF")
        boxes = [box_of(component, masters, units, group) for component in found]
        box = (min(entry[0] for entry in boxes), min(entry[1] for entry in boxes),
               max(entry[2] for entry in boxes), max(entry[3] for entry in boxes))
        row_first, row_end, column_first, column_end = tile_range(box, tile, shape)
        inner = numpy.zeros(shape, dtype=bool)
        inner[row_first:row_end, column_first:column_end] = True
        outer = numpy.zeros(shape, dtype=bool)
        outer[max(row_first - 1, 0):row_end + 1, max(column_first - 1, 0):column_end + 1] = True
        ring = outer & ~inner
        inner_measured = inner & local["measured"]
        area = areas["clipped"][inner].sum() / units ** 2
        results.append({
            "group": group,
            "cells": len(found),
            "missing": len(groups[group]) - len(found),
            "box": tuple(value / units for value in box),
            "tiles": int(inner.sum()),
            "utilisation": track_share(local, inner),
            "peak": float(numpy.nanmax(local["ratio"][inner_measured])) if inner_measured.any() else math.nan,
            "ring": track_share(local, ring),
            "layers": {layer: track_share(figures, inner) for layer, figures in per_layer.items()},
            "vias": {cut: sum(wiring.vias.get(cut, [0] * inner.size)[index] for index in numpy.flatnonzero(inner)) / area
                     for cut in GROUP_CUTS},
        })
    return results


# Report

def figure(value, digits=3):
    return "n/a" if value is None or (isinstance(value, float) and math.isnan(value)) else f"{value:.{digits}f}"


def write_report(arguments, layout, wiring, areas, local, per_layer, population, results, started):
    units = layout["units"]
    tile_um = wiring.tile / units
    lines = []
    stamp = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(os.path.getmtime(arguments.def_file)))
    lines.append("Routing congestion around the spare groups")
    lines.append("")
    lines.append(f"DEF: {arguments.def_file} (written {stamp})")
    lines.append(f"Spare record: {arguments.record}")
    lines.append(f"Technology LEF: {arguments.tech_lef}")
    lines.append(f"Tiles: {tile_um:g} um, {wiring.columns} x {wiring.rows}; {int(population.sum())} tiles hold rows "
                 f"and are measured (at least {MEASURED_SHARE:.0%} of the tile free of macro blockage on {LOCAL_NAME})")
    lines.append(f"Wiring read from NETS: {wiring.counts['routed nets']} routed of {wiring.counts['nets']} nets, "
                 f"{wiring.counts['segments']} segments, {wiring.counts['vias']} vias, {wiring.counts['patches']} patches")
    lines.append("Utilisation is the wire length in a tile times the layer's track pitch over the tile's free area, "
                 "that is the share of the tracks taken.")
    lines.append("Group boxes are taken from the DEF places of the record's cells.")
    lines.append(f"Not counted: the power grid (SPECIALNETS), whose M2 rails take tracks, and the wider spacing of the "
                 f"{wiring.counts['rule nets']} nets on a non-default rule, whose wires count as one track.")
    lines.append("")

    # Design distribution
    lines.append("Tile utilisation over the tiles with rows")
    header = f"{'Layer':<7} {'Pitch um':>8} {'Wire mm':>9} {'Wrong way':>9} {'Median':>7} {'P90':>7} {'P99':>7} {'Max':>7}"
    lines.append(header)
    lines.append("-" * len(header))
    distribution = {}
    for name, figures in list(per_layer.items()) + [(LOCAL_NAME, local)]:
        cells = population & figures["measured"]
        values = numpy.sort(figures["ratio"][cells])
        distribution[name] = values
        if name == LOCAL_NAME:
            pitch, wire, wrong = "", figures["used"].sum() / 1000, sum(wiring.wrong_way[layer] for layer in LOCAL_LAYERS)
        else:
            pitch, wire, wrong = f"{figures['pitch']:.3f}", figures["used"].sum() / 1000, wiring.wrong_way[name]
        wrong_share = wrong / units / (wire * 1000) if wire > 0 else 0.0
        lines.append(f"{name:<7} {pitch:>8} {wire:>9.1f} {wrong_share:>9.1%} {numpy.percentile(values, 50):>7.3f} "
                     f"{numpy.percentile(values, 90):>7.3f} {numpy.percentile(values, 99):>7.3f} {values[-1]:>7.3f}")
    lines.append("")
    lines.append("Vias per um2 over the tiles with rows")
    header = f"{'Cut':<5} {'Vias':>8} {'Median':>7} {'P90':>7} {'P99':>7}"
    lines.append(header)
    lines.append("-" * len(header))
    tile_area = areas["clipped"] / units ** 2
    for cut in sorted(wiring.vias, key=lambda name: (len(name), name)):
        counts = numpy.array(wiring.vias[cut], dtype=float).reshape(tile_area.shape)
        density = numpy.sort(counts[population] / tile_area[population])
        lines.append(f"{cut:<5} {int(counts.sum()):>8} {numpy.percentile(density, 50):>7.2f} "
                     f"{numpy.percentile(density, 90):>7.2f} {numpy.percentile(density, 99):>7.2f}")
    lines.append("")

    # Groups, densest first
    values = distribution[LOCAL_NAME]
    p90 = numpy.percentile(values, 90)
    ordered = sorted(results, key=lambda entry: (-entry["utilisation"] if not math.isnan(entry["utilisation"]) else 1, entry["group"]))
    lines.append(f"Spare groups by {LOCAL_NAME} utilisation of the tiles that their box touches, densest first")
    lines.append(f"(Pct is the share of the tiles with rows at or below the figure; Ring is the ring of one tile around them)")
    layer_columns = " ".join(f"{layer:>5}" for layer in LOCAL_LAYERS)
    via_columns = " ".join(f"{cut + '/um2':>7}" for cut in GROUP_CUTS)
    header = (f"{'Rank':>4} {'Group':<5} {'Box x,y um':>13} {'Tiles':>5} {'Util':>6} {'Pct':>5} {'Peak':>6} "
              f"{'Ring':>6} {'Pct':>5} {layer_columns} {via_columns}")
    lines.append(header)
    lines.append("-" * len(header))
    for rank, entry in enumerate(ordered, start=1):
        left, bottom = entry["box"][:2]
        layer_values = " ".join(f"{figure(entry['layers'][layer], 2):>5}" for layer in LOCAL_LAYERS)
        via_values = " ".join(f"{entry['vias'][cut]:>7.2f}" for cut in GROUP_CUTS)
        marker = " *" if entry["peak"] > p90 else ""
        lines.append(f"{rank:>4} {entry['group']:<5} {left:>6.1f},{bottom:>6.1f} {entry['tiles']:>5} "
                     f"{figure(entry['utilisation']):>6} {percentile_rank(values, entry['utilisation']):>5.1f} "
                     f"{figure(entry['peak']):>6} {figure(entry['ring']):>6} {percentile_rank(values, entry['ring']):>5.1f} "
                     f"{layer_values} {via_values}{marker}")
    lines.append(f"(* a tile of the group is above the design's 90th percentile, {p90:.3f})")
    lines.append("")

    # Headline figures
    group_values = numpy.array([entry["utilisation"] for entry in results])
    median = float(numpy.median(group_values))
    hot = [entry["group"] for entry in ordered if entry["peak"] > p90]
    missing = [f"{entry['group']} ({entry['missing']})" for entry in results if entry["missing"]]
    lines.append("Summary")
    lines.append(f"Design {LOCAL_NAME} tile utilisation: median {numpy.percentile(values, 50):.3f}, "
                 f"90th percentile {p90:.3f}, 99th percentile {numpy.percentile(values, 99):.3f}")
    lines.append(f"Groups: {len(results)}, median group {median:.3f} "
                 f"(at the design's {percentile_rank(values, median):.1f}th percentile)")
    lines.append("Densest five: " + ", ".join(f"{entry['group']} {entry['utilisation']:.3f}" for entry in ordered[:TOP_GROUPS]))
    lines.append(f"Groups with a tile above the 90th percentile: {len(hot)}" + (f" ({', '.join(hot)})" if hot else ""))
    if missing:
        lines.append("Record cells not in the DEF, by group: " + ", ".join(missing))
    lines.append(f"Read and measured in {time.time() - started:.1f} s")
    return lines, values


# Heat map

def draw_heat_map(path, layout, wiring, local, areas, results, values, step, width):
    import klayout.db as db
    from layout_picture import save_view

    units = layout["units"]
    left, bottom, right, top = layout["die"]
    bins = len(PALETTE)

    # Size the picture around the die
    margin = 16
    title_band = 40
    legend_rows = 3
    legend_band = 30 + legend_rows * LEGEND_ROW + 10
    pixel = (right - left) / (width - 2 * margin)
    frame = db.Box(round(left - margin * pixel), round(bottom - legend_band * pixel),
                   round(right + margin * pixel), round(top + title_band * pixel))
    height = round(frame.height() / pixel)

    def point(x, y):
        return db.Point(round(frame.left + x * pixel), round(frame.top - y * pixel))

    picture = db.Layout()
    picture.dbu = 1.0 / units
    cell = picture.create_cell("heat_map")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = picture.layer(len(layers) + 1, 0)
        return cell.shapes(layers[key])

    # Colour the tiles by bin
    tile = wiring.tile
    for row in range(wiring.rows):
        for column in range(wiring.columns):
            box = db.Box(round(column * tile), round(row * tile), round(min((column + 1) * tile, right)),
                         round(min((row + 1) * tile, top)))
            if not local["measured"][row, column]:
                shapes("unmeasured").insert(box)
                continue
            shapes(min(int(local["ratio"][row, column] / step), bins - 1)).insert(box)
    shapes("die").insert(db.Box(left, bottom, right, top))

    # Outline the macros and the groups
    for _, box in areas["macros"]:
        shapes("macro").insert(db.Box(*box))

    def write(string, x, y, key="text", align=db.Text.HAlignLeft):
        text = db.Text(string, db.Trans(point(x, y)))
        text.halign = align
        text.valign = db.Text.VAlignCenter
        shapes(key).insert(text)

    for entry in results:
        box = db.Box(*(round(value * units) for value in entry["box"]))
        shapes("group").insert(box)
        label_width = CHARACTER_WIDTH * len(entry["group"]) + 4
        x = round((box.right - frame.left) / pixel) + 3
        if x + label_width > width - margin:
            x = round((box.left - frame.left) / pixel) - 3 - label_width
        y = round((frame.top - box.center().y) / pixel)
        shapes("label").insert(db.Box(point(x, y + 7), point(x + label_width, y - 7)))
        write(entry["group"], x + 2, y)

    # Write the title and the legend
    write(f"{layout['design']}: {LOCAL_NAME} track utilisation in {tile / units:g} um tiles (median "
          f"{numpy.percentile(values, 50):.2f}, 90th percentile {numpy.percentile(values, 90):.2f})",
          margin, title_band // 2)
    entries = [(index, f"{index * step:.2f} to {(index + 1) * step:.2f}" + (" and above" if index == bins - 1 else ""))
               for index in range(bins)]
    entries += [("unmeasured", "not measured (macro)"), ("group", "spare group"), ("macro", "SRAM macro")]
    columns = math.ceil(len(entries) / legend_rows)
    column_width = (width - 2 * margin) // columns
    legend_top = height - legend_rows * LEGEND_ROW - 8
    for number, (key, label) in enumerate(entries):
        x = margin + (number // legend_rows) * column_width
        y = legend_top + (number % legend_rows) * LEGEND_ROW + LEGEND_ROW // 2
        shapes(key).insert(db.Box(point(x, y + 7), point(x + 22, y - 7)))
        write(label, x + 28, y)

    # Set the colours and the drawing order
    # Later layers are drawn on top. A style is a fill colour, or None for a
    # hollow shape, a frame colour and a frame width in pixels.
    styles = [(index, colour, colour, 0) for index, colour in enumerate(PALETTE)]
    styles += [("unmeasured", UNMEASURED_COLOUR, UNMEASURED_COLOUR, 0), ("die", None, "#000000", 1),
               ("macro", None, MACRO_COLOUR, 2), ("group", None, GROUP_COLOUR, 2),
               ("label", "#ffffff", GROUP_COLOUR, 1), ("text", "#000000", "#000000", 0)]
    save_view(picture, layers, styles, path, width, height, frame)
    return width, height


def main():
    parser = argparse.ArgumentParser(description="Measure the routed wiring around the spare groups of a layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--record", required=True, help="spares.tsv of the spare stage")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layer pitches")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--tile", type=float, default=5.0, help="tile edge in um (default 5)")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--image", required=True, help="PNG heat map to write")
    parser.add_argument("--width", type=int, default=1400, help="heat map width in pixels")
    arguments = parser.parse_args()
    started = time.time()
    if arguments.tile <= 0:
        parser.error("--tile must be positive")

    try:
        # Read the views and the record
        progress(f"Reading the technology LEF {arguments.tech_lef}")
        technology = read_tech_lef(arguments.tech_lef)
        masters, sites = read_lefs(arguments.lef)
        progress(f"Read {len(masters)} LEF macros from {len(arguments.lef)} files")
        groups = read_record(arguments.record)
        progress(f"Read {sum(len(names) for names in groups.values())} spare cells in {len(groups)} groups from {arguments.record}")

        # Read the layout, which must not change meanwhile
        if not os.path.isfile(arguments.def_file):
            raise InputError(f"cannot read the DEF {arguments.def_file}: no such file")
        before = os.stat(arguments.def_file)
        progress(f"Reading {arguments.def_file} ({before.st_size / 1e6:.1f} MB)")
        layout, wiring = read_def(arguments.def_file, technology, arguments.tile)
        after = os.stat(arguments.def_file)
        if (after.st_mtime, after.st_size) != (before.st_mtime, before.st_size):
            raise InputError(f"{arguments.def_file} changed while it was read")
        progress(f"Read {wiring.counts['routed nets']} routed nets, {wiring.counts['segments']} segments and "
                 f"{wiring.counts['vias']} vias in {time.time() - started:.1f} s")

        # Measure the tiles and the groups
        unknown = sorted({component[0] for component in layout["components"].values()} - set(masters))
        if unknown:
            raise InputError(f"no LEF view of {len(unknown)} masters of the DEF, such as {', '.join(unknown[:3])}")
        areas = tile_areas(layout, wiring, masters, sites, technology)
        areas["units"] = layout["units"]
        per_layer = {}
        for layer in REPORTED_LAYERS:
            per_layer[layer] = utilisation(wiring, areas, technology, [layer])
            per_layer[layer]["pitch"] = technology["routing"][layer]["pitch"]
        local = utilisation(wiring, areas, technology, LOCAL_LAYERS)
        population = (areas["rows"] > 0) & local["measured"]
        if not population.any():
            raise InputError("no tile holds rows outside the macros")
        progress(f"Measured {int(population.sum())} tiles with rows of {wiring.rows * wiring.columns}")
        results = measure_groups(groups, layout, masters, wiring, areas, local, per_layer)
        progress(f"Measured {len(results)} spare groups")
    except InputError as error:
        sys.exit(f"spare congestion: {error}")

    # Draw the heat map, then write the report
    # The colour steps are whole hundredths, so that nine of them reach the
    # design's 99th percentile.
    lines, values = write_report(arguments, layout, wiring, areas, local, per_layer, population, results, started)
    step = math.ceil(numpy.percentile(values, 99) / len(PALETTE) * 100) / 100
    os.makedirs(os.path.dirname(os.path.abspath(arguments.image)), exist_ok=True)
    width, height = draw_heat_map(arguments.image, layout, wiring, local, areas, results, values, step, arguments.width)
    if not os.path.isfile(arguments.image) or os.path.getsize(arguments.image) == 0:
        sys.exit(f"spare congestion: the heat map {arguments.image} was not written")
    lines.insert(-1, f"Heat map: {arguments.image}, {width} x {height} pixels, drawn with the klayout Python module "
                     f"(colour steps of {step:.2f})")
    for line in lines:
        print(line)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"Wrote {arguments.report}")


if __name__ == "__main__":
    main()
