#!/usr/bin/env python3
"""Floorplan picture of the layout."""

import argparse
import collections
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Units by instance name, in legend order
UNITS = [
    ("Round encrypt", "#d62728", r"g_round\[\d+\]\.u_enc_unit\."),
    ("Round decrypt", "#1f77b4", r"g_round\[\d+\]\.u_dec_unit\."),
    ("Write buffer", "#1b7837", r"u_write_buffer\.(?!u_encrypt\.|u_merge\.)"),
    ("Write encrypt, merge", "#b2df8a", r"u_write_buffer\.u_(encrypt|merge)\."),
    ("Read tracker, return", "#8c6bb1", r"u_read_(tracker|return)\."),
    ("Host port", "#ff7f00", r"u_host_port\."),
    ("Media port", "#8c510a", r"u_media_port\."),
    ("Front end, hazards", "#f781bf", r"u_front_end\."),
    ("Tweak path", "#c7b400", r"u_tweak_path\."),
    ("Key table logic", "#00a6b4", r"u_key_table\."),
    ("AXI4-Lite, status", "#fdd835", r"u_(axil_port|status)\."),
]
# Threshold flavours, with the released flavour where a swap changed it
FLAVOURS = [
    ("SLVT", "#d62728", None),
    ("LVT", "#ff7f0e", None),
    ("RVT", "#c8c8c8", None),
    ("LVT, was SLVT", "#74c476", None),
    ("RVT, was SLVT or LVT", "#1b7837", None),
]
NEUTRALS = {
    "clock": ("Clock tree", "#3c3c3c"),
    "other": ("Other", "#9e9e9e"),
    "tap": ("Tap cells", "#c4c4c4"),
    "decap": ("Decap cells", "#d8cfb8"),
    "fill": ("Fill", "#f0f0eb"),
}

# SRAM roles by instance name
MACRO_ROLES = [
    (r"wbuf_even", "write buffer|data even"),
    (r"wbuf_odd", "write buffer|data odd"),
    (r"wbuf_enable", "byte|enables"),
    (r"tracker", "read|tracker"),
    (r"key", "key table"),
]

# Picture text
FONT_SIZE = 3
CHARACTER_WIDTH = 13
LABEL_HEIGHT = 16
LEGEND_COLUMNS = 3
ROW_PITCH = 22

# Marked cells and drawn nets
# PALE_DEPTH is the share of each unit colour kept under drawn nets, and
# ROUTE_WIDTH the width of a drawn wire in pixels.
CELL_MARK = "#00c000"
PALE_DEPTH = 0.45
ROUTE_COLOURS = {"M1": "#000000", "M2": "#e000e0", "M3": "#0040ff", "M4": "#e00000", "M5": "#8000ff",
                 "M6": "#00a060", "M7": "#c08000", "M8": "#0000c0", "M9": "#c00060"}
ROUTE_WIDTH = 3

# Nets wider than this carry no votes
FANOUT_LIMIT = 64

PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
RECTANGLE = re.compile(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a finished layout with its cells coloured by unit.")
    parser.add_argument("def_file", help="DEF of the final stage")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--report", help="text file for the unit assignment table")
    parser.add_argument("--flavour-from", metavar="DEF",
                        help="colour the cells by threshold flavour against the released layout in DEF")
    parser.add_argument("--mark", metavar="CHANGES",
                        help="ring the cells that an ECO's change list (eco_changes.tsv) gives as added")
    parser.add_argument("--spares", metavar="RECORD",
                        help="ring the spare groups of the spare stage's record (spares.tsv)")
    parser.add_argument("--mark-cells", metavar="TABLE",
                        help="fill and ring the cells named in a column of a TSV table")
    parser.add_argument("--cell-column", default="instance", metavar="HEADING",
                        help="column of --mark-cells that holds the instance names (default: instance)")
    parser.add_argument("--cell-rows", metavar="FIRST",
                        help="read only the rows of --mark-cells whose first field is FIRST")
    parser.add_argument("--cells-label", default="Marked cell", help="legend text of --mark-cells")
    parser.add_argument("--draw-nets", metavar="LIST",
                        help="draw the routed wires of the nets in the first column of LIST, a colour for each layer, over paler cells")
    parser.add_argument("--nets-label", default="Drawn net", help="legend text of --draw-nets, before the layer")
    parser.add_argument("--window", metavar="X0,Y0,X1,Y1", type=window_argument,
                        help="draw only this part of the die, in um")
    return parser.parse_args()


def window_argument(text):
    try:
        x0, y0, x1, y1 = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not four numbers X0,Y0,X1,Y1")
    if x1 <= x0 or y1 <= y0:
        raise argparse.ArgumentTypeError(f"'{text}' has no area")
    return x0, y0, x1, y1


def lef_files():
    # Take the views from the flow settings, as the layout stages do
    script = "source flow/settings.tcl; puts [join [concat $cell_lefs $macro_lefs] \\n]"
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment, cwd=repository)
    if result.returncode != 0:
        sys.exit(f"flow/settings.tcl could not be read: {result.stderr.strip()}")
    return result.stdout.split()


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def read_def(path):
    layout = {"design": "", "units": None, "die": None, "components": [], "pins": [], "nets": []}
    section = None
    statement = []
    header = None
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["units"] = int(words[-2])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            # Read components, one statement each
            if section == "COMPONENTS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    words = text.split()
                    placed = PLACEMENT.search(text)
                    if placed:
                        layout["components"].append((words[1], words[2], int(placed.group(1)),
                                                     int(placed.group(2)), placed.group(3)))

            # Keep signal pins with their first shape
            elif section == "PINS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if "USE POWER" in text or "USE GROUND" in text:
                        continue
                    placed = PLACEMENT.search(text)
                    shape = RECTANGLE.search(text)
                    if placed and shape:
                        layout["pins"].append((text.split()[1], int(placed.group(1)), int(placed.group(2)),
                                               placed.group(3), [int(value) for value in shape.groups()]))

            # Collect net connections up to the wiring
            elif section == "NETS":
                if stripped.startswith("- "):
                    header = [stripped]
                elif header is not None and not stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "NEW")):
                    header.append(stripped)
                elif header is not None:
                    add_net(layout, header)
                    header = None
                if header is not None and stripped.endswith(";"):
                    add_net(layout, header)
                    header = None
    if layout["units"] is None or layout["die"] is None:
        sys.exit(f"{path} has no units or die area")
    return layout


def add_net(layout, header):
    name, rest = re.match(r"-\s+(\S+)(.*)", " ".join(header)).groups()
    connections, _, options = rest.partition("+")
    members = [instance for instance, pin in CONNECTION.findall(connections) if instance != "PIN"]
    layout["nets"].append((name, members, "USE CLOCK" in options))


def plain(name):
    return name.replace("\\", "")


def classify(layout, masters):
    patterns = [re.compile(pattern) for _, _, pattern in UNITS]
    kinds = []
    units = []
    for component in layout["components"]:
        name = plain(component[0])
        master = component[1]
        kind = masters.get(master, {}).get("class", "")
        if kind.startswith("BLOCK"):
            kinds.append("macro")
        elif "WELLTAP" in kind:
            kinds.append("tap")
        elif "DECAP" in master.upper():
            kinds.append("decap")
        elif "SPACER" in kind or master.upper().startswith("FILL"):
            kinds.append("fill")
        else:
            kinds.append("cell")
        unit = -1
        for index, pattern in enumerate(patterns):
            if pattern.match(name):
                unit = index
                break
        units.append(unit)
    return kinds, units


def assign_by_connectivity(layout, kinds, units):
    index_of = {component[0]: index for index, component in enumerate(layout["components"])}

    # Mark the clock tree
    # A cell whose nets are all clock nets is a tree buffer or inverter. Clock
    # gates also drive a clock net but keep their enable, so they stay in
    # their unit.
    clock_nets = collections.Counter()
    signal_nets = collections.Counter()
    cell_nets = collections.defaultdict(list)
    for name, members, is_clock in layout["nets"]:
        cells = [index_of[member] for member in members if member in index_of]
        for cell in cells:
            (clock_nets if is_clock else signal_nets)[cell] += 1
        if is_clock or not 2 <= len(cells) <= FANOUT_LIMIT:
            continue
        for cell in cells:
            cell_nets[cell].append(cells)
    for cell in clock_nets:
        if kinds[cell] == "cell" and units[cell] < 0 and signal_nets[cell] == 0:
            kinds[cell] = "clock"

    # Spread the units out from the named cells
    # Each round gives every unassigned neighbour of the last round's cells the
    # unit with the most votes among its assigned neighbours, so the nearest
    # named cells decide. A net shares one vote among its other cells, so that
    # wide nets weigh less. Clock nets and nets of more than FANOUT_LIMIT cells
    # do not vote, because they reach every unit.
    hops = [0 if unit >= 0 else -1 for unit in units]
    frontier = [cell for cell, unit in enumerate(units) if unit >= 0]
    hop = 0
    while frontier:
        hop += 1
        candidates = set()
        for cell in frontier:
            for cells in cell_nets[cell]:
                for other in cells:
                    if units[other] < 0 and kinds[other] == "cell":
                        candidates.add(other)
        decided = []
        for cell in sorted(candidates):
            votes = collections.defaultdict(float)
            for cells in cell_nets[cell]:
                share = 1.0 / (len(cells) - 1)
                for other in cells:
                    if other != cell and units[other] >= 0:
                        votes[units[other]] += share
            unit = max(sorted(votes), key=lambda key: votes[key])
            decided.append((cell, unit))
        for cell, unit in decided:
            units[cell] = unit
            hops[cell] = hop
        frontier = [cell for cell, _ in decided]
    return hops


def summarize(layout, masters, kinds, units, hops):
    def area(index):
        width, height = masters.get(layout["components"][index][1], {}).get("size", (0.0, 0.0))
        return width * height

    logic = [index for index, kind in enumerate(kinds) if kind == "cell"]
    total_area = sum(area(index) for index in logic)
    named = [index for index in logic if hops[index] == 0]
    assigned = [index for index in logic if units[index] >= 0]
    other = [index for index in logic if units[index] < 0]
    lines = []
    lines.append(f"Logic cells (without tap, fill, decap and clock tree): {len(logic)}, {total_area:.1f} um2")
    lines.append(f"Named after their unit: {len(named)} cells ({100 * len(named) / len(logic):.2f}%), "
                 f"{100 * sum(area(index) for index in named) / total_area:.1f}% of the area")
    assigned_area = sum(area(index) for index in assigned)
    lines.append(f"Assigned in all: {len(assigned)} cells ({100 * len(assigned) / len(logic):.2f}%), "
                 f"{100 * assigned_area / total_area:.2f}% of the area")
    by_hop = collections.Counter(hops[index] for index in assigned if hops[index] > 0)
    lines.append("Assigned by connectivity, by hop: " + ", ".join(f"{hop}: {count}" for hop, count in sorted(by_hop.items())))
    lines.append(f"Other (no unit reached): {len(other)} cells, {sum(area(index) for index in other):.1f} um2")
    for kind in ("clock", "tap", "decap", "fill"):
        members = [index for index, value in enumerate(kinds) if value == kind]
        lines.append(f"{NEUTRALS[kind][0]}: {len(members)} cells, {sum(area(index) for index in members):.1f} um2")
    lines.append("")
    lines.append(f"{'Unit':<24} {'cells':>7} {'named':>7} {'area um2':>9} {'SLVT':>6} {'LVT':>6} {'RVT':>6}")
    for unit, (label, _, _) in enumerate(UNITS):
        members = [index for index in logic if units[index] == unit]
        count_named = sum(1 for index in members if hops[index] == 0)
        mix = collections.Counter(flavour(layout["components"][index][1]) for index in members)
        lines.append(f"{label:<24} {len(members):>7} {count_named:>7} {sum(area(index) for index in members):>9.1f} "
                     f"{mix['SL']:>6} {mix['L']:>6} {mix['R']:>6}")
    return lines


def pin_edges(layout):
    left, bottom, right, top = layout["die"]
    edges = collections.defaultdict(list)
    for name, x, y, orientation, shape in layout["pins"]:
        box = db.Box(*shape).transformed(db.Trans(ORIENTATIONS.get(orientation, db.Trans.R0), x, y))
        centre = box.center()
        distances = {"west": centre.x - left, "south": centre.y - bottom,
                     "east": right - centre.x, "north": top - centre.y}
        edge = min(sorted(distances), key=lambda key: distances[key])
        edges[edge].append((centre.x if edge in ("south", "north") else centre.y, plain(name), box))
    for pins in edges.values():
        pins.sort()
    return edges


def edge_caption(edge, pins):
    # List the pin groups by their first word, in the order met along the edge
    groups = collections.OrderedDict()
    for _, name, _ in pins:
        groups.setdefault(re.sub(r"\[\d+\]$", "", name).split("_")[0], []).append(name)
    words = []
    for group, names in groups.items():
        words.append(re.sub(r"\[\d+\]$", "", names[0]) if len(set(names)) == 1 else f"{group}_*")
    return f"{edge.capitalize()}: {len(pins)} pins ({', '.join(words)})"


def macro_role(name):
    for pattern, role in MACRO_ROLES:
        if re.search(pattern, name):
            return role.split("|")
    parts = name.split(".")
    return [parts[-2] if len(parts) > 1 else parts[0]]


def macro_label(lines, box, dbu, pixel):
    # Fit upper-case text into the macro, turned when that makes it larger
    generator = db.TextGenerator.default_generator()
    shapes = [generator.text(line.upper(), dbu, 1.0) for line in lines]
    line_width = max(shape.bbox().width() for shape in shapes)
    glyph = max(shape.bbox().height() for shape in shapes)
    pitch = round(1.6 * glyph)
    block = pitch * (len(lines) - 1) + glyph
    cap = LABEL_HEIGHT * pixel / glyph
    upright = min(0.8 * box.width() / line_width, 0.7 * box.height() / block, cap)
    turned = min(0.8 * box.height() / line_width, 0.7 * box.width() / block, cap)
    region = db.Region()
    for index, shape in enumerate(shapes):
        region += shape.moved(-shape.bbox().width() // 2, -index * pitch)
    region.move(0, -region.bbox().center().y)
    rotation = 90 if turned > upright else 0
    centre = box.center()
    return region.transformed(db.ICplxTrans(max(upright, turned), rotation, False, centre.x, centre.y))


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else ""


def classify_flavours(layout, kinds, released):
    before = {component[0]: component[1] for component in released["components"]}
    groups = []
    for (name, master, _, _, _), kind in zip(layout["components"], kinds):
        now = flavour(master)
        was = flavour(before.get(name, master))
        if kind != "cell" or not now:
            groups.append(-1)
        elif now == was:
            groups.append({"SL": 0, "L": 1, "R": 2}[now])
        else:
            groups.append(3 if now == "L" else 4)
    return groups


def read_added(path, layout):
    # Find each added cell of the change list among the components
    index_of = {plain(component[0]): index for index, component in enumerate(layout["components"])}
    added = []
    with open(path) as channel:
        if channel.readline().rstrip("\n").split("\t") != ["change", "name", "master"]:
            sys.exit(f"{path} has no change list header")
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "added":
                continue
            if plain(fields[1]) not in index_of:
                sys.exit(f"{path}: added cell {fields[1]} is not in the layout")
            added.append(index_of[plain(fields[1])])
    return added


def read_spare_groups(path, layout):
    # Centre of each group, from its cells' places in the record
    places = {}
    try:
        with open(path) as record:
            for line in record:
                if line.startswith("#") or line.startswith("instance\t") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 8:
                    sys.exit(f"{path}: cannot read '{line.strip()}'")
                places.setdefault(fields[3], []).append((float(fields[4]), float(fields[5])))
    except OSError as error:
        sys.exit(f"{path}: {error}")
    if not places:
        sys.exit(f"{path} lists no spare group")
    units_per_micron = layout["units"]
    centres = []
    for group in sorted(places):
        xs = [x for x, _ in places[group]]
        ys = [y for _, y in places[group]]
        centres.append((round((min(xs) + max(xs)) / 2 * units_per_micron), round((min(ys) + max(ys)) / 2 * units_per_micron)))
    return centres


def read_marked_cells(path, heading, first, layout):
    # Find the instances of one column among the components
    # A "-" stands for a row without an instance, such as a tapped net.
    index_of = {plain(component[0]): index for index, component in enumerate(layout["components"])}
    marked = []
    column = None
    try:
        with open(path) as table:
            for line in table:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if column is None:
                    if heading not in fields:
                        sys.exit(f"{path} has no column '{heading}'")
                    column = fields.index(heading)
                    continue
                if len(fields) <= column:
                    sys.exit(f"{path}: cannot read '{line.strip()}'")
                if first is not None and fields[0] != first:
                    continue
                name = plain(fields[column])
                if name == "-":
                    continue
                if name not in index_of:
                    sys.exit(f"{path}: cell {name} is not in the layout")
                if index_of[name] not in marked:
                    marked.append(index_of[name])
    except OSError as error:
        sys.exit(f"{path}: {error}")
    if not marked:
        sys.exit(f"{path} names no cell in column '{heading}'" + (f" of a '{first}' row" if first else ""))
    return marked


def read_net_list(path):
    names = []
    try:
        with open(path) as listing:
            lines = [line for line in listing if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"{path}: {error}")
    if lines and lines[0].split("\t")[0].strip() == "net":
        lines = lines[1:]
    for line in lines:
        name = plain(line.split("\t")[0].strip())
        if name not in names:
            names.append(name)
    if not names:
        sys.exit(f"{path} lists no net")
    return names


def read_routes(path, names):
    # Collect the statements of the listed nets
    wanted = set(names)
    statements = {}
    inside = False
    current = None
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                current = plain(stripped.split()[1])
                if current not in wanted:
                    current = None
                else:
                    statements[current] = []
            if current:
                statements[current].append(stripped)
            if stripped.endswith(";"):
                current = None
    missing = [name for name in names if name not in statements]
    if missing:
        sys.exit(f"{path} has no net {', '.join(missing[:5])}")
    return {name: parse_wiring(name, " ".join(statements[name])) for name in names}


def parse_wiring(name, text):
    # Read the ROUTED and NEW segments as wires, patches and vias by layer
    # A wire is kept as its centre line and given a width when it is drawn.
    tokens = re.findall(r"[()]|[^\s()]+", text) + [";"]
    pieces = []
    position = 0

    def fail(reason):
        sys.exit(f"net {name}: {reason}, near '{' '.join(tokens[max(position - 6, 0):position + 6])}'")

    def numbers(count, last=None):
        nonlocal position
        if tokens[position] != "(" or ")" not in tokens[position:]:
            fail("a point is missing")
        end = tokens.index(")", position)
        values = tokens[position + 1:end]
        if len(values) not in count:
            fail(f"{len(values)} numbers in a point")
        result = []
        for place, value in enumerate(values[:count[0]]):
            if value == "*" and last is not None and place < 2:
                result.append(last[place])
            elif re.fullmatch(r"-?\d+", value):
                result.append(int(value))
            else:
                fail(f"'{value}' is not a coordinate")
        position = end + 1
        return tuple(result)

    while position < len(tokens):
        if tokens[position] != "+" or tokens[position + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position += 1
            continue
        position += 2

        # Read one segment, then go on while NEW follows
        while True:
            layer = tokens[position]
            if layer in ("(", ")", "+", ";", "NEW"):
                fail("a segment has no layer")
            position += 1
            while tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
                position += 1 if tokens[position] == "TAPER" else 2
            last = None
            while tokens[position] not in ("NEW", "+", ";"):
                token = tokens[position]
                if token == "(":
                    point = numbers((2, 3), last)
                    if last is not None and point != last:
                        pieces.append(("wire", layer, last, point))
                    last = point
                elif token == "MASK":
                    position += 2
                elif token == "VIRTUAL":
                    position += 1
                    last = numbers((2,), last)
                elif token == "RECT" and last is not None:
                    position += 1
                    x0, y0, x1, y1 = numbers((4,))
                    pieces.append(("patch", layer, (last[0] + x0, last[1] + y0), (last[0] + x1, last[1] + y1)))
                elif re.fullmatch(r"[A-Za-z_][\w\[\]./-]*", token) and last is not None:
                    pieces.append(("via", layer, last, last))
                    position += 1
                    if tokens[position] in ORIENTATIONS:
                        position += 1
                else:
                    fail(f"'{token}' is not part of a route")
            if last is None:
                fail(f"a segment on {layer} has no point")
            if tokens[position] != "NEW":
                break
            position += 1
    if not pieces:
        sys.exit(f"net {name} has no routed wire")
    return pieces


def route_shapes(pieces, width):
    # Give every wire and via the drawing width
    # Patches keep their own size. The ends are extended by half a width, so
    # that bends close.
    half = width // 2
    shapes = collections.defaultdict(list)
    for kind, layer, (x0, y0), (x1, y1) in pieces:
        if kind == "patch":
            shapes[layer].append(db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif x0 == x1 or y0 == y1:
            shapes[layer].append(db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        else:
            shapes[layer].append(db.Path([db.Point(x0, y0), db.Point(x1, y1)], width, half, half).polygon())
    return shapes


def save_view(picture, layers, styles, output, width, height, frame):
    # Draw each layer in its style and save one pass without oversampling
    # Oversampling smooths the cells but more than doubles the file.
    view = lay.LayoutView()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for key, fill_colour, frame_colour, line in styles:
        if key not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[key]).layer}/0@1"
        properties.fill_color = int((fill_colour or "#ffffff")[1:], 16)
        properties.frame_color = int(frame_colour[1:], 16)
        properties.dither_pattern = 1 if fill_colour is None else 0
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.save_image_with_options(output, width, height, 0, 1, 0, frame.to_dtype(picture.dbu), False)


def draw(layout, masters, kinds, units, output, width, groups=UNITS, marks=(), mark_label="Added by the ECO",
         cells=(), cells_label="Marked cell", routes=None, nets_label="Drawn net", window=None):
    units_per_micron = layout["units"]
    left, bottom, right, top = layout["die"]
    view = db.Box(left, bottom, right, top)
    if window:
        view = db.Box(*(round(value * units_per_micron) for value in window))
        if not view.overlaps(db.Box(left, bottom, right, top)):
            sys.exit(f"the window {window} lies outside the die")

    # Keep to the window when there is one
    # Shapes outside it would show through the bands of text around it.
    def clipped(box):
        return box & view if window else box

    # List the legend entries that the layout has
    present = set(kinds)
    if any(kind == "cell" and unit < 0 for kind, unit in zip(kinds, units)):
        present.add("other")
    entries = [(unit, label) for unit, (label, _, _) in enumerate(groups)]
    entries += [(kind, label) for kind, (label, _) in NEUTRALS.items() if kind in present]
    entries += [("macro", "SRAM macro")] + ([] if window else [("pins", "Pins")])
    if marks:
        entries.append(("mark", mark_label))
    if cells:
        entries.append(("cells", cells_label))
    route_layers = []
    if routes:
        route_layers = sorted({piece[1] for pieces in routes.values() for piece in pieces}, key=route_order)
        entries += [(("route", layer), f"{nets_label}, {layer}") for layer in route_layers]
    legend_rows = -(-len(entries) // LEGEND_COLUMNS)

    # Size the picture around the die
    # Text keeps its pixel size, so the bands around the die are given in
    # pixels and the die takes the rest of the width.
    margin = 14
    top_band = 44
    bottom_band = 40 + legend_rows * ROW_PITCH + 10
    pixel = view.width() / (width - 2 * margin)
    frame = db.Box(round(view.left - margin * pixel), round(view.bottom - bottom_band * pixel),
                   round(view.right + margin * pixel), round(view.top + top_band * pixel))
    height = round(frame.height() / pixel)

    def point(x, y):
        return db.Point(round(frame.left + x * pixel), round(frame.top - y * pixel))

    picture = db.Layout()
    picture.dbu = 1.0 / units_per_micron
    cell = picture.create_cell("picture")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = picture.layer(len(layers) + 1, 0)
        return cell.shapes(layers[key])

    def cell_box(index):
        _, master, x, y, orientation = layout["components"][index]
        size_x, size_y = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        return db.Box(x, y, x + round(size_x * units_per_micron), y + round(size_y * units_per_micron))

    # Draw the cells by unit and kind
    fill = db.Region()
    for index, (name, master, x, y, orientation) in enumerate(layout["components"]):
        box = clipped(cell_box(index))
        if box.empty():
            continue
        kind = kinds[index]
        if kind == "fill":
            fill.insert(box)
        elif kind == "macro":
            shapes("macro").insert(box)
            label = macro_label(macro_role(plain(name)), cell_box(index), picture.dbu, pixel)
            shapes("macro label").insert(label & db.Region(view) if window else label)
        elif kind == "cell":
            shapes(units[index] if units[index] >= 0 else "other").insert(box)
        else:
            shapes(kind).insert(box)
    shapes("fill").insert(fill.merged())

    # Ring the added cells
    # A cell is far smaller than a pixel, so each gets a ring of fixed size.
    ring = round(10 * pixel)
    for x, y in marks:
        box = clipped(db.Box(x - ring, y - ring, x + ring, y + ring))
        if not box.empty():
            shapes("mark").insert(box)
    shapes("die").insert(clipped(db.Box(left, bottom, right, top)))

    # Draw the listed nets, lowest layer first
    if routes:
        line = round(ROUTE_WIDTH * pixel)
        by_layer = collections.defaultdict(list)
        for pieces in routes.values():
            for layer, boxes in route_shapes(pieces, line).items():
                by_layer[layer] += boxes
        for layer in route_layers:
            region = db.Region()
            for shape in by_layer[layer]:
                region.insert(shape)
            shapes(("route", layer)).insert(region & db.Region(view) if window else region)

    # Fill and ring the marked cells
    # The fill shows the cell where it is several pixels large, the ring
    # finds it where it is not.
    rim = round(5 * pixel)
    for index in cells:
        box = cell_box(index)
        for key, shape in (("cells", box), ("cell ring", box.enlarged(rim, rim))):
            shape = clipped(shape)
            if not shape.empty():
                shapes(key).insert(shape)

    # Draw the pins as ticks outside the die
    tick = round(8 * pixel)
    edges = pin_edges(layout)
    for edge, pins in ({} if window else edges).items():
        for _, _, box in pins:
            half = max(box.width(), box.height(), round(pixel)) // 2
            x, y = box.center().x, box.center().y
            ticks = {"south": db.Box(x - half, bottom - tick, x + half, bottom),
                     "north": db.Box(x - half, top, x + half, top + tick),
                     "west": db.Box(left - tick, y - half, left, y + half),
                     "east": db.Box(right, y - half, right + tick, y + half)}
            shapes("pins").insert(ticks[edge])

    def write(string, x, y, align=db.Text.HAlignLeft):
        text = db.Text(string, db.Trans(point(x, y)))
        text.halign = align
        text.valign = db.Text.VAlignCenter
        shapes("text").insert(text)

    # Write the edge captions and the outline
    north_row = 20
    south_row = top_band + round(view.height() / pixel) + 24
    outline = f"{(right - left) / units_per_micron:.2f} x {(top - bottom) / units_per_micron:.2f} um"
    if window:
        x0, y0, x1, y1 = window
        write(f"Window x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um", margin, south_row)
        length = scale_length(view.width() / units_per_micron)
        bar = round(length * units_per_micron / pixel)
        shapes("pins").insert(db.Box(point(margin, north_row + 3), point(margin + bar, north_row - 3)))
        write(f"{length:g} um", margin + bar + 10, north_row)
    else:
        for edge, row in (("north", north_row), ("south", south_row)):
            if edge in edges:
                write(edge_caption(edge, edges[edge]), margin, row)
    write(f"{layout['design']}, {outline}", width - margin, south_row, db.Text.HAlignRight)

    # Draw the legend in columns
    x = margin
    legend_top = height - legend_rows * ROW_PITCH - 6
    for column in range(LEGEND_COLUMNS):
        members = entries[column * legend_rows:(column + 1) * legend_rows]
        for row, (key, label) in enumerate(members):
            y = legend_top + row * ROW_PITCH + ROW_PITCH // 2
            shapes(key).insert(db.Box(point(x, y + 8), point(x + 24, y - 8)))
            write(label, x + 32, y)
        if members:
            x += 32 + CHARACTER_WIDTH * max(len(label) for _, label in members) + 24

    # Draw the cells paler under the nets, which get lost among the unit
    # colours otherwise
    def tone(colour):
        if not routes:
            return colour
        return "#" + "".join(f"{round(255 - PALE_DEPTH * (255 - int(colour[place:place + 2], 16))):02x}"
                             for place in (1, 3, 5))

    # Set the colours and the drawing order
    # Layers listed later are drawn on top. A style is a fill colour, or None
    # for a hollow shape, a frame colour and a frame width in pixels.
    styles = [(kind, tone(colour), tone(colour), 0) for kind, (_, colour) in reversed(NEUTRALS.items())]
    styles += [(unit, tone(colour), tone(colour), 0) for unit, (_, colour, _) in enumerate(groups)]
    styles += [("die", None, "#000000", 1), ("pins", "#202020", "#202020", 0),
               ("macro", "#ffffff", "#000000", 2), ("macro label", "#000000", "#000000", 0),
               ("mark", None, "#e7298a", 2)]
    styles += [(("route", layer), ROUTE_COLOURS[layer], ROUTE_COLOURS[layer], 0) for layer in route_layers]
    styles += [("cells", CELL_MARK, "#000000", 1), ("cell ring", None, CELL_MARK, 2)]
    styles += [("text", "#000000", "#000000", 0)]
    save_view(picture, layers, styles, output, width, height, frame)
    return width, height


def route_order(layer):
    if layer not in ROUTE_COLOURS:
        sys.exit(f"no colour for routing layer {layer}")
    return list(ROUTE_COLOURS).index(layer)


def scale_length(span):
    # Pick the longest bar of 1, 2 or 5 times a power of ten within a fifth of the span
    power = 10 ** math.floor(math.log10(span / 5))
    return max(step * power for step in (1, 2, 5) if step * power <= span / 5)


def main():
    arguments = parse_arguments()
    started = time.time()

    # Read the views and the layout
    print(f"Reading {arguments.def_file}")
    masters = read_masters(lef_files())
    layout = read_def(arguments.def_file)
    print(f"Read {len(layout['components'])} components, {len(layout['pins'])} signal pins and "
          f"{len(layout['nets'])} nets in {time.time() - started:.1f} s")
    missing = sorted({component[1] for component in layout["components"] if component[1] not in masters})
    if missing:
        sys.exit(f"no LEF view for {', '.join(missing[:5])}")

    # Assign every cell to a unit
    kinds, units = classify(layout, masters)
    if "cell" not in kinds:
        sys.exit(f"{arguments.def_file} has no placed standard cells")
    hops = assign_by_connectivity(layout, kinds, units)
    summary = summarize(layout, masters, kinds, units, hops)
    for line in summary:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as channel:
            channel.write("\n".join(summary) + "\n")

    # Colour by flavour instead of unit
    groups = UNITS
    if arguments.flavour_from:
        print(f"Reading the released layout {arguments.flavour_from}")
        released = read_def(arguments.flavour_from)
        units = classify_flavours(layout, kinds, released)
        groups = FLAVOURS
        for index, (label, _, _) in enumerate(FLAVOURS):
            print(f"Flavour {label}: {units.count(index)} cells")

    # Note the cells that an ECO added
    marks = []
    if arguments.mark:
        marks = read_added(arguments.mark, layout)
        units_per_micron = layout["units"]
        for index in marks:
            name, master, x, y, _ = layout["components"][index]
            print(f"Marked {plain(name)} ({master}) at {x / units_per_micron:.2f}, {y / units_per_micron:.2f} um")
        if not marks:
            sys.exit(f"{arguments.mark} lists no added cell")
        marks = [tuple(layout["components"][index][2:4]) for index in marks]
    mark_label = "Added by the ECO"
    if arguments.spares:
        marks = read_spare_groups(arguments.spares, layout)
        mark_label = "Spare group"
        print(f"Marked {len(marks)} spare groups")

    # Note the listed cells
    cells = []
    if arguments.mark_cells:
        cells = read_marked_cells(arguments.mark_cells, arguments.cell_column, arguments.cell_rows, layout)
        units_per_micron = layout["units"]
        for index in cells:
            name, master, x, y, _ = layout["components"][index]
            print(f"Marked {plain(name)} ({master}) at {x / units_per_micron:.2f}, {y / units_per_micron:.2f} um")
        print(f"Marked {len(cells)} cells of {arguments.mark_cells}")

    # Read the wiring of the listed nets
    routes = None
    if arguments.draw_nets:
        names = read_net_list(arguments.draw_nets)
        print(f"Reading the wiring of {len(names)} nets")
        routes = read_routes(arguments.def_file, names)
        lengths = collections.Counter()
        vias = 0
        for pieces in routes.values():
            for kind, layer, (x0, y0), (x1, y1) in pieces:
                if kind == "wire":
                    lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / layout["units"]
                vias += kind == "via"
        print(f"Drawn nets: {len(routes)}, {vias} vias, wire "
              + ", ".join(f"{layer} {lengths[layer]:.1f} um" for layer in sorted(lengths, key=route_order)))

    # Count what the window leaves out
    if arguments.window:
        x0, y0, x1, y1 = (round(value * layout["units"]) for value in arguments.window)
        inside = db.Box(x0, y0, x1, y1)
        cells_out = [index for index in cells if not inside.contains(db.Point(*layout["components"][index][2:4]))]
        nets_out = [name for name, pieces in (routes or {}).items()
                    if any(not inside.contains(db.Point(*point)) for piece in pieces for point in piece[2:])]
        print(f"Outside the window: {len(cells_out)} marked cells, {len(nets_out)} drawn nets")

    # Draw the picture
    print(f"Drawing {arguments.output}")
    width, height = draw(layout, masters, kinds, units, arguments.output, arguments.width, groups, marks, mark_label,
                         cells, arguments.cells_label, routes, arguments.nets_label, arguments.window)
    print(f"Wrote {arguments.output}, {width} x {height} pixels, {os.path.getsize(arguments.output) // 1024} kB, "
          f"in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
