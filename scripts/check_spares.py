#!/usr/bin/env python3
"""Spare cell check."""

import argparse
import collections
import os
import re
import sys
import time

ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIXES = ("TAPCELL",)
REPEATER_PREFIXES = ("BUF", "INV", "CKINV")
SCAN_BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
FLOP_TYPE = "dff"
ITEMS = ["share", "type counts", "distance", "tied inputs", "flip-flops", "record"]
ECO_ITEMS = ["used spares", "freed ties"]
ECO_NET_PREFIX = "eco18_"
SHOWN = 12


class InputError(Exception):
    pass


def progress(message):
    print(message, flush=True)


# Spare set

def read_spare_set(path):
    types = []
    ties = {}
    params = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell" and len(words) == 5 and words[3].isdigit():
                types.append((words[1], words[2], int(words[3]), words[4]))
            elif words[0] == "tie" and len(words) == 3:
                ties[words[1]] = words[2]
            elif words[0] == "param" and len(words) == 3:
                params[words[1]] = words[2]
            else:
                raise InputError(f"{path} line {number} cannot be read: {line.strip()}")
    for name in ("prefix", "reach_um", "share_min_pct", "share_max_pct", "cfg_groups"):
        if name not in params:
            raise InputError(f"{path} has no parameter {name}")
    if not types:
        raise InputError(f"{path} names no spare cell")
    for spare_type, master, count, level in types:
        if level not in ties:
            raise InputError(f"{path}: type {spare_type} is tied {level}, which names no tie cell")
    masters = [master for _, master, _, _ in types] + list(ties.values())
    if len(set(masters)) != len(masters) or len({entry[0] for entry in types}) != len(types):
        raise InputError(f"{path}: a type or master is named twice")
    try:
        numbers = {name: float(params[name]) for name in ("reach_um", "share_min_pct", "share_max_pct")}
        numbers["cfg_groups"] = int(params["cfg_groups"])
    except ValueError as error:
        raise InputError(f"{path}: a parameter is not a number ({error})")
    return {
        "types": types,
        "ties": ties,
        "prefix": params["prefix"],
        "type_of": {master: spare_type for spare_type, master, _, _ in types},
        "level_of": {spare_type: level for spare_type, _, _, level in types},
        "count_of": {spare_type: count for spare_type, _, count, _ in types},
        **numbers,
    }


# LEF macros

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif key == "PROPERTYDEFINITIONS":
                    properties = True
                elif macro is None:
                    if key == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                elif pin is not None:
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    elif words == ["END", pin["name"]]:
                        pin = None
                elif key == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif key == "CLASS":
                    macro["class"] = words[1]
                elif key == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words == ["END", macro["name"]]:
                    if macro["size"] is None:
                        raise InputError(f"{path}: macro {macro['name']} has no size")
                    macros[macro["name"]] = macro
                    macro = None
        if macro is not None:
            raise InputError(f"{path}: macro {macro['name']} does not end")
    if not macros:
        raise InputError("no macro read from the LEF files")
    return macros


# DEF

class Component:
    __slots__ = ("master", "status", "x", "y", "orient")

    def __init__(self, master, status, x, y, orient):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.component_order = []
        self.nets = {}
        self.net_use = {}
        self.pin_net = {}
        self.special_pins = {}
        self.ports = {}
        self.sections = set()


def connections(tokens, where):
    found = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            raise InputError(f"{where}: cannot read the connection at '{' '.join(tokens[index:index + 4])}'")
        end = tokens.index(")", index)
        if end - index < 3:
            raise InputError(f"{where}: short connection '{' '.join(tokens[index:end + 1])}'")
        found.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    return found


def read_component(tokens, layout, path):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{path}: cannot read the component '{' '.join(tokens[:6])}'")
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            try:
                status = token
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            except (IndexError, ValueError):
                raise InputError(f"{path}: cannot read the place of {name}")
            break
    if name in layout.components:
        raise InputError(f"{path}: component {name} is listed twice")
    layout.components[name] = Component(master, status, x, y, orient)
    layout.component_order.append(name)


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    header = True
    net_name = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                    section = words[0]
                    layout.sections.add(section)
                continue
            stripped = line.strip()
            if stripped == f"END {section}":
                if statement or net_name is not None:
                    raise InputError(f"{path}: the last statement of {section} does not end")
                section = None
                continue
            ends = stripped.endswith(";")
            if section in ("NETS", "SPECIALNETS"):
                if net_name is None:
                    words = stripped.split()
                    if len(words) < 2 or words[0] != "-":
                        raise InputError(f"{path}: cannot read the net line '{stripped[:80]}'")
                    net_name = words[1]
                    statement = words[2:]
                    header = True
                elif header:
                    statement.extend(stripped.split())
                elif "+ USE " in line:
                    statement.extend(stripped.split())
                if header and "+" in statement:
                    header = False
                if ends:
                    close_net(layout, section, net_name, statement, path)
                    net_name = None
                    statement = []
                continue
            statement.extend(stripped.split())
            if ends:
                if statement and statement[-1] == ";":
                    statement.pop()
                if section == "COMPONENTS":
                    read_component(statement, layout, path)
                elif section == "PINS":
                    if len(statement) < 2 or statement[0] != "-":
                        raise InputError(f"{path}: cannot read the pin '{' '.join(statement[:6])}'")
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INOUT"
                    layout.ports[statement[1]] = direction
                statement = []
    if section is not None:
        raise InputError(f"{path}: section {section} does not end")
    missing = {"COMPONENTS", "NETS", "SPECIALNETS", "PINS"} - layout.sections
    if layout.units is None or missing:
        raise InputError(f"{path} has no {' or '.join(sorted(missing)) or 'UNITS'} section")
    return layout


def close_net(layout, section, name, tokens, path):
    if tokens and tokens[-1] == ";":
        tokens = tokens[:-1]
    head = tokens.index("+") if "+" in tokens else len(tokens)
    use = "SIGNAL"
    for index in range(head, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] == "USE" and index + 2 < len(tokens):
            use = tokens[index + 2]
    pins = [pin for pin in connections(tokens[:head], f"{path} net {name}") if pin[0] != "*"]
    if section == "SPECIALNETS":
        for pin in pins:
            layout.special_pins[pin] = name
        return
    if name in layout.nets:
        raise InputError(f"{path}: net {name} is listed twice")
    layout.nets[name] = pins
    layout.net_use[name] = use
    for pin in pins:
        if pin in layout.pin_net:
            raise InputError(f"{path}: pin {pin[0]}/{pin[1]} is on nets {layout.pin_net[pin]} and {name}")
        layout.pin_net[pin] = name


# Connectivity

class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros

    def master(self, instance):
        return self.layout.components[instance].master

    def direction(self, pin):
        instance, name = pin
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports.get(name, ""), "INOUT")
        component = self.layout.components.get(instance)
        if component is None:
            raise InputError(f"a net names {instance}, which is no component")
        macro = self.macros.get(component.master)
        if macro is None or name not in macro["pins"]:
            raise InputError(f"{instance} ({component.master}) has no pin {name} in the LEF files")
        return macro["pins"][name]["direction"]

    def drivers(self, net):
        return [pin for pin in self.layout.nets[net] if self.direction(pin) in ("OUTPUT", "INOUT")]

    def loads(self, net):
        return [pin for pin in self.layout.nets[net] if self.direction(pin) in ("INPUT", "INOUT")]

    def inputs(self, instance):
        macro = self.macros[self.master(instance)]
        return [name for name, pin in macro["pins"].items()
                if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]

    def outputs(self, instance):
        macro = self.macros[self.master(instance)]
        return [name for name, pin in macro["pins"].items()
                if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND")]

    def single_driver(self, net):
        drivers = self.drivers(net)
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        return drivers[0], None

    def source_port(self, net, passes):
        """Follow a net back through cells of the given prefixes to an input port."""
        seen = set()
        inversions = 0
        while True:
            if net in seen:
                return None, inversions, f"loop at net {net}"
            seen.add(net)
            ports = [name for instance, name in self.layout.nets[net]
                     if instance == "PIN" and self.layout.ports.get(name) == "INPUT"]
            if ports:
                return ports[0], inversions, None
            driver, problem = self.single_driver(net)
            if problem:
                return None, inversions, problem
            master = self.master(driver[0])
            if not master.startswith(passes):
                return None, inversions, f"passes {driver[0]} ({master})"
            if master.startswith(INVERTER_PREFIXES):
                inversions += 1
            inputs = self.inputs(driver[0])
            if len(inputs) != 1 or (driver[0], inputs[0]) not in self.layout.pin_net:
                return None, inversions, f"{driver[0]} ({master}) has no single connected input"
            net = self.layout.pin_net[(driver[0], inputs[0])]

    def trace_to_port(self, net, port, passes):
        found, inversions, problem = self.source_port(net, passes)
        if problem:
            return problem
        if found != port:
            return f"reaches port {found}"
        if inversions % 2:
            return f"inverted {inversions} times"
        return None


# Record and chains

def read_record(path):
    columns = ["instance", "cell", "type", "group", "x_um", "y_um", "orient", "clock"]
    entries = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    body = [(number, line) for number, line in enumerate(lines, start=1) if line and not line.startswith("#")]
    if not body or body[0][1].split("\t") != columns:
        raise InputError(f"{path} has no header line {' '.join(columns)}")
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path} line {number} cannot be read: {line}")
        entry = dict(zip(columns, fields))
        try:
            entry["x"], entry["y"] = float(entry["x_um"]), float(entry["y_um"])
        except ValueError:
            raise InputError(f"{path} line {number} has no place: {line}")
        if entry["orient"] not in ORIENTS or entry["clock"] not in ("clk", "cfg_clk", "-"):
            raise InputError(f"{path} line {number} has an unknown orientation or clock: {line}")
        entries.append(entry)
    if not entries:
        raise InputError(f"{path} records no spare")
    names = [entry["instance"] for entry in entries]
    if len(set(names)) != len(names):
        raise InputError(f"{path} records an instance twice")
    return entries


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            match = re.fullmatch(r"chain (\d+) (clk|cfg_clk) (\d+)", text)
            if match:
                if int(match.group(1)) != len(chains):
                    raise InputError(f"{path} line {number}: chain {match.group(1)} out of order")
                chains.append({"domain": match.group(2), "length": int(match.group(3)), "flops": []})
            elif re.fullmatch(r"  \S+", text) and chains:
                chains[-1]["flops"].append(text.strip())
            else:
                raise InputError(f"{path} line {number} cannot be read: {text}")
    if not chains:
        raise InputError(f"{path} lists no chain")
    for index, chain in enumerate(chains):
        if chain["length"] != len(chain["flops"]):
            raise InputError(f"{path}: chain {index} gives {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


# Spare map of an ECO

def read_spare_map(path):
    columns = ["kind", "name", "type", "instance", "pin", "net", "group", "x_um", "y_um", "pin_distance_um"]
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    body = [(number, line) for number, line in enumerate(lines, start=1) if line and not line.startswith("#")]
    if not body or body[0][1].split("\t") != columns:
        raise InputError(f"{path} has no header line {' '.join(columns)}")
    taps = {}
    gates = []
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path} line {number} cannot be read: {line}")
        row = dict(zip(columns, fields))
        kind, name = row["kind"], row["name"]
        if kind == "tap":
            if name in taps or row["net"] == "-":
                raise InputError(f"{path} line {number}: tap {name} is named twice or has no net")
            taps[name] = row["net"]
        elif kind == "gate":
            pins = []
            for word in row["pin"].split():
                pin, _, source = word.partition("=")
                if not pin or not source or pin in dict(pins):
                    raise InputError(f"{path} line {number}: cannot read the pin '{word}' of {name}")
                pins.append((pin, source))
            if not pins or row["net"] != name:
                raise InputError(f"{path} line {number}: gate {name} has no pins or drives net {row['net']}")
            try:
                place = (float(row["x_um"]), float(row["y_um"]))
            except ValueError:
                raise InputError(f"{path} line {number}: gate {name} has no place")
            gates.append({"name": name, "type": row["type"], "instance": row["instance"], "pins": pins,
                          "group": row["group"], "place": place})
        elif kind != "rewire":
            raise InputError(f"{path} line {number} has the unknown kind {kind}")
    if not gates:
        raise InputError(f"{path} uses no spare")

    # Check names, instances and pin sources
    names = list(taps) + [gate["name"] for gate in gates]
    instances = [gate["instance"] for gate in gates]
    if len(set(names)) != len(names) or len(set(instances)) != len(instances):
        raise InputError(f"{path} names a tap, gate or instance twice")
    for gate in gates:
        unknown = [source for _, source in gate["pins"] if source not in names]
        if unknown:
            raise InputError(f"{path}: gate {gate['name']} reads {', '.join(unknown)}, which no tap or gate names")
    return {"taps": taps, "gates": gates}


def read_spare_maps(paths, prefixes):
    # Each ECO's map reads its own taps and names its gates' nets with its
    # own prefix, so the gates keep their map's sources.
    if len(paths) != len(prefixes):
        raise InputError(f"{len(paths)} spare maps and {len(prefixes)} net prefixes")
    gates = []
    for path, prefix in zip(paths, prefixes):
        spare_map = read_spare_map(path)
        sources = dict(spare_map["taps"])
        sources.update({gate["name"]: prefix + gate["name"] for gate in spare_map["gates"]})
        for gate in spare_map["gates"]:
            gates.append(dict(gate, net=prefix + gate["name"], sources=sources, map=path))
    instances = [gate["instance"] for gate in gates]
    if len(set(instances)) != len(instances):
        raise InputError("two spare maps use one spare")
    return {"gates": gates, "prefixes": list(prefixes)}


def read_chain_count(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+scan_chains\s+(\d+)\s*$", line)
            if match:
                return int(match.group(1))
    raise InputError(f"{path} sets no scan_chains")


# Spares in the layout

def spare_name_pattern(prefix):
    return re.compile(re.escape(prefix) + r"(g\d+)_([a-z0-9]+)_(\d+)(_tie)?")


class Spares:
    def __init__(self, layout, spare_set):
        pattern = spare_name_pattern(spare_set["prefix"])
        self.gates = {}
        self.ties = {}
        self.odd = []
        for name in layout.component_order:
            if not name.startswith(spare_set["prefix"]):
                continue
            match = pattern.fullmatch(name)
            if not match:
                self.odd.append(name)
            elif match.group(4):
                self.ties[name] = match.group(1)
            else:
                self.gates[name] = (match.group(1), match.group(2))
        self.groups = sorted({group for group, _ in self.gates.values()} | set(self.ties.values()))


def centre(component, macro, units):
    width, height = macro["size"]
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


# Items

def item_share(context):
    layout, macros, spare_set = context["layout"], context["macros"], context["set"]
    prefix = spare_set["prefix"]
    tie_masters = set(spare_set["ties"].values())
    used = context.get("used", {})
    placed = spares = spare_ties = free = free_ties = 0
    for name, component in layout.components.items():
        if component.status not in ("PLACED", "FIXED"):
            continue
        macro = macros.get(component.master)
        if macro is None:
            raise InputError(f"master {component.master} of {name} is in no LEF file")
        if macro["class"] == "BLOCK" or component.master.startswith(FILL_PREFIXES + TAP_PREFIXES):
            continue
        placed += 1
        if name.startswith(prefix):
            spares += 1
            tie = component.master in tie_masters
            if tie:
                spare_ties += 1
            if name.removesuffix("_tie") not in used:
                free += 1
                free_ties += tie
    if not placed or not spares:
        return False, f"{spares} spare cells among {placed} placed cells", []
    share = 100.0 * spares / placed
    bare = 100.0 * (spares - spare_ties) / (placed - spare_ties)
    low, high = spare_set["share_min_pct"], spare_set["share_max_pct"]
    passed = low <= share <= high
    figure = (f"{share:.2f}% ({spares} spare cells of {placed} placed cells, bounds {low:g}% to {high:g}%); "
              f"without tie cells {bare:.2f}% ({spares - spare_ties} of {placed - spare_ties}); "
              f"placed cells {placed} with spares, {placed - spares} without")
    if "used" not in context:
        return passed, figure, []
    lines = [f"free spares: {100.0 * free / placed:.2f}% ({free} of {placed} placed cells, "
             f"{free - free_ties} spares with their tie cells); "
             f"without tie cells {100.0 * (free - free_ties) / (placed - spare_ties):.2f}% "
             f"({free - free_ties} of {placed - spare_ties}); {len(used)} spares used"]
    return passed, figure, [], lines


def item_counts(context):
    layout, spare_set, spares, record = context["layout"], context["set"], context["spares"], context["record"]
    problems = []
    counts = collections.defaultdict(collections.Counter)
    for name, (group, name_type) in spares.gates.items():
        master = layout.components[name].master
        master_type = spare_set["type_of"].get(master)
        if master_type != name_type:
            problems.append(f"{name} is a {master}, not a {name_type} of the set")
            continue
        counts[group][name_type] += 1
        tie = name + "_tie"
        expected = spare_set["ties"][spare_set["level_of"][name_type]]
        if tie not in spares.ties:
            problems.append(f"{name} has no tie cell {tie}")
        elif layout.components[tie].master != expected:
            problems.append(f"{tie} is a {layout.components[tie].master}, not {expected}")
    for tie in spares.ties:
        if tie[:-len("_tie")] not in spares.gates:
            problems.append(f"tie cell {tie} has no spare")
    wanted = collections.Counter(spare_set["count_of"])
    for group in spares.groups:
        if counts[group] != wanted:
            differences = [f"{spare_type} {counts[group][spare_type]}/{wanted[spare_type]}"
                           for spare_type in sorted(set(wanted) | set(counts[group]))
                           if counts[group][spare_type] != wanted[spare_type]]
            problems.append(f"group {group} holds {', '.join(differences)} (found/set)")
    for name in spares.odd:
        problems.append(f"{name} carries the spare prefix but no spare name")
    recorded = sorted({entry["group"] for entry in record})
    missing = sorted(set(recorded) - set(spares.groups))
    extra = sorted(set(spares.groups) - set(recorded))
    if missing or extra:
        problems.append(f"layout has {len(spares.groups)} groups, the record {len(recorded)}"
                        + (f" (missing {', '.join(missing)})" if missing else "")
                        + (f" (not recorded {', '.join(extra)})" if extra else ""))
    spares_per_group = sum(wanted.values())
    figure = (f"{len(spares.groups)} groups (record {len(recorded)}), each {spares_per_group} spares "
              f"({', '.join(f'{t} {c}' for t, c in wanted.items())}) with a tie cell each")
    return not problems, figure, problems


def item_distance(context):
    spare_set, spares = context["set"], context["spares"]
    types = [spare_type for spare_type, _, _, _ in spare_set["types"]]
    names, points = logic_cells(context)
    groups = spare_places(context, spares.gates)
    labels = sorted(groups)
    if not names or not labels:
        return False, f"{len(names)} logic cells, {len(labels)} groups", []
    reach, nearest, method = reach_of(points, labels, groups, types)
    worst = max(range(len(names)), key=lambda index: reach[index])
    limit = spare_set["reach_um"]
    beyond = [index for index in range(len(names)) if reach[index] > limit]
    incomplete = [label for label in labels if any(not groups[label][t] for t in types)]
    problems = [f"{names[index]} is {format_reach(reach[index])} from {labels[nearest[index]]}"
                for index in sorted(beyond, key=lambda index: -reach[index])]
    problems += [f"group {label} lacks a type and reaches no cell" for label in incomplete]
    figure = (f"farthest logic cell {names[worst]} {format_reach(reach[worst])} from {labels[nearest[worst]]}, "
              f"reach {limit:g} um, {len(beyond)} of {len(names)} logic cells beyond it "
              f"({len(labels)} groups, {method})")
    if "used" not in context:
        return not problems, figure, problems
    return not problems, figure, problems, free_reach(context, names, points, types)


def free_reach(context, names, points, types):
    # Report the reach of the free spares without judging it, since every
    # ECO takes spares and leaves some groups without a type.
    used, spares = context["used"], context["spares"]
    groups = spare_places(context, [name for name in spares.gates if name not in used])
    labels = sorted(groups)
    complete = [label for label in labels if all(groups[label][t] for t in types)]
    lacking = [f"{label} ({', '.join(t for t in types if not groups[label][t])})"
               for label in spares.groups if label not in complete]
    lines = [f"free spares: {len(complete)} of {len(spares.groups)} groups still hold every type"
             + (f", not {', '.join(lacking)}" if lacking else "")]
    if not complete:
        return lines + ["free spares: no group holds every type, so no logic cell is reached"]
    reach, nearest, _ = reach_of(points, labels, groups, types)
    worst = max(range(len(names)), key=lambda index: reach[index])
    limit = context["set"]["reach_um"]
    beyond = sum(value > limit for value in reach)
    lines.append(f"free spares: farthest logic cell {names[worst]} {format_reach(reach[worst])} "
                 f"from {labels[nearest[worst]]}, {beyond} of {len(names)} logic cells beyond {limit:g} um")
    return lines


def spare_places(context, names):
    layout, macros, spare_set, spares = context["layout"], context["macros"], context["set"], context["spares"]
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for name in names:
        group, spare_type = spares.gates[name]
        component = layout.components[name]
        if component.status in ("PLACED", "FIXED") and spare_set["type_of"].get(component.master) == spare_type:
            groups[group][spare_type].append(centre(component, macros[component.master], layout.units))
    return groups


def logic_cells(context):
    if "logic_cells" in context:
        return context["logic_cells"]
    layout, macros, prefix = context["layout"], context["macros"], context["set"]["prefix"]
    names = []
    points = []
    for name, component in layout.components.items():
        if component.status not in ("PLACED", "FIXED") or name.startswith(prefix):
            continue
        macro = macros[component.master]
        if macro["class"] == "BLOCK" or component.master.startswith(FILL_PREFIXES + TAP_PREFIXES):
            continue
        names.append(name)
        points.append(centre(component, macro, layout.units))
    context["logic_cells"] = (names, points)
    return names, points


def reach_of(points, labels, groups, types):
    try:
        import numpy
    except ImportError:
        numpy = None
    if numpy is not None:
        reach, nearest = distances_numpy(numpy, points, labels, groups, types)
        return reach, nearest, "numpy"
    reach, nearest = distances_grid(points, labels, groups, types)
    return reach, nearest, "bounding-box search"


def format_reach(value):
    return "unreached" if value == float("inf") else f"{value:.2f} um"


def distances_numpy(numpy, points, labels, groups, types):
    xs = numpy.array([point[0] for point in points])
    ys = numpy.array([point[1] for point in points])
    best = numpy.full(len(points), numpy.inf)
    nearest = numpy.zeros(len(points), dtype=int)
    for index, label in enumerate(labels):
        reach = numpy.zeros(len(points))
        for spare_type in types:
            cells = groups[label][spare_type]
            if not cells:
                reach[:] = numpy.inf
                break
            closest = numpy.full(len(points), numpy.inf)
            for x, y in cells:
                numpy.minimum(closest, numpy.abs(xs - x) + numpy.abs(ys - y), out=closest)
            numpy.maximum(reach, closest, out=reach)
        better = reach < best
        best[better] = reach[better]
        nearest[better] = index
    return best.tolist(), nearest.tolist()


def distances_grid(points, labels, groups, types):
    # Groups are tried nearest first by their bounding box, which bounds the
    # distance from below, and the search stops once the box is farther than
    # the best group found.
    boxes = []
    for label in labels:
        cells = [cell for spare_type in types for cell in groups[label][spare_type]]
        complete = all(groups[label][spare_type] for spare_type in types)
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        boxes.append((min(xs), min(ys), max(xs), max(ys), complete))
    best_all = []
    nearest_all = []
    for x, y in points:
        order = sorted(range(len(labels)), key=lambda index: max(0, boxes[index][0] - x, x - boxes[index][2])
                       + max(0, boxes[index][1] - y, y - boxes[index][3]))
        best = float("inf")
        nearest = 0
        for index in order:
            x0, y0, x1, y1, complete = boxes[index]
            if max(0, x0 - x, x - x1) + max(0, y0 - y, y - y1) >= best:
                break
            if not complete:
                continue
            reach = max(min(abs(x - cx) + abs(y - cy) for cx, cy in groups[labels[index]][spare_type])
                        for spare_type in types)
            if reach < best:
                best = reach
                nearest = index
        best_all.append(best)
        nearest_all.append(nearest)
    return best_all, nearest_all


def item_ties(context):
    layout, netlist, spares = context["layout"], context["netlist"], context["spares"]
    used = context.get("used", {})
    problems = []
    tied_pins = 0
    for name, (_, spare_type) in sorted(spares.gates.items()):
        if name in used:
            continue
        master = layout.components[name].master
        if master not in context["macros"]:
            problems.append(f"{name}: master {master} is in no LEF file")
            continue
        inputs = netlist.inputs(name)
        tied = ["D"] if spare_type == FLOP_TYPE else inputs
        tie = name + "_tie"
        seen = set()
        for pin in inputs:
            if (name, pin) in layout.special_pins:
                problems.append(f"{name}/{pin} is on supply net {layout.special_pins[(name, pin)]}")
                continue
            net = layout.pin_net.get((name, pin))
            if net is None:
                problems.append(f"{name}/{pin} is unconnected")
                continue
            if layout.net_use[net] in ("POWER", "GROUND"):
                problems.append(f"{name}/{pin} is on supply net {net}")
                continue
            if pin not in tied:
                continue
            tied_pins += 1
            if net in seen:
                continue
            seen.add(net)
            drivers = netlist.drivers(net)
            if [driver[0] for driver in drivers] != [tie]:
                shown = ", ".join("/".join(driver) for driver in drivers) or "nothing"
                problems.append(f"{name}/{pin} on net {net} is driven by {shown}, not by {tie}")
            strangers = ["/".join(load) for load in netlist.loads(net) if load[0] != name]
            if strangers:
                problems.append(f"tie net {net} also drives {', '.join(strangers[:4])}")
        if spare_type != FLOP_TYPE:
            for pin in netlist.outputs(name):
                if (name, pin) in layout.pin_net:
                    problems.append(f"output {name}/{pin} is on net {layout.pin_net[(name, pin)]}")
    figure = f"{tied_pins} spare inputs on their own tie nets, {len(spares.gates)} spares"
    if "used" in context:
        figure = (f"{tied_pins} spare inputs on their own tie nets, {len(spares.gates) - len(used)} free spares "
                  f"of {len(spares.gates)}")
    return not problems, figure, problems


def item_flops(context):
    layout, netlist, spare_set, spares = context["layout"], context["netlist"], context["set"], context["spares"]
    chains, chain_count, record = context["chains"], context["chain_count"], context["record"]
    problems = []
    recorded_clock = {entry["instance"]: entry["clock"] for entry in record}
    flops = sorted(name for name, (_, spare_type) in spares.gates.items() if spare_type == FLOP_TYPE)
    place = {}
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            place.setdefault(flop, []).append((index, position))

    # Clock and scan enable
    cfg_groups = set()
    for name in flops:
        clock = recorded_clock.get(name)
        if clock not in ("clk", "cfg_clk"):
            problems.append(f"{name} has no clock in the record")
            continue
        net = layout.pin_net.get((name, "CLK"))
        trouble = "CLK is unconnected" if net is None else netlist.trace_to_port(net, clock, REPEATER_PREFIXES)
        if trouble:
            problems.append(f"{name} CLK does not reach {clock}: {trouble}")
        elif clock == "cfg_clk":
            cfg_groups.add(spares.gates[name][0])
        net = layout.pin_net.get((name, "SE"))
        trouble = "SE is unconnected" if net is None else netlist.trace_to_port(net, "scan_en", REPEATER_PREFIXES)
        if trouble:
            problems.append(f"{name} SE does not reach scan_en: {trouble}")
    clk_groups = {spares.gates[name][0] for name in flops if recorded_clock.get(name) == "clk"}
    for group in spares.groups:
        if group not in clk_groups:
            problems.append(f"group {group} keeps no clk flip-flop")
    if len(cfg_groups) < spare_set["cfg_groups"]:
        problems.append(f"{len(cfg_groups)} cfg_clk groups, fewer than {spare_set['cfg_groups']}")

    # Chain places and links
    for name in flops:
        places = place.get(name, [])
        if len(places) != 1:
            problems.append(f"{name} stands in {len(places)} chain places")
            continue
        index, position = places[0]
        chain = chains[index]["flops"]
        if chains[index]["domain"] != recorded_clock.get(name):
            problems.append(f"{name} ({recorded_clock.get(name)}) is in chain {index} of {chains[index]['domain']}")
        previous = (chain[position - 1], "QN") if position else (f"scan_in_buffer_{index}", "Y")
        following = (chain[position + 1], "SI") if position + 1 < len(chain) else (f"scan_out_buffer_{index}", "A")
        trouble = scan_source(netlist, layout, (name, "SI"), previous)
        if trouble:
            problems.append(f"{name} SI (chain {index} place {position + 1}): {trouble}")
        trouble = scan_sinks(netlist, layout, (name, "QN"), following)
        if trouble:
            problems.append(f"{name} QN (chain {index} place {position + 1}): {trouble}")

    lost = sorted(flop for flop in place if flop.startswith(spare_set["prefix"]) and flop not in spares.gates)
    problems += [f"{flop} is in the chain file and not in the layout" for flop in lost]

    # Chain lengths
    lengths = collections.defaultdict(list)
    for chain in chains:
        lengths[chain["domain"]].append(chain["length"])
    if len(chains) != chain_count:
        problems.append(f"{len(chains)} chains, not {chain_count}")
    for domain, values in lengths.items():
        if max(values) - min(values) > 1:
            problems.append(f"{domain} chains hold {min(values)} to {max(values)} flops")
    spread = "; ".join(f"{len(values)} {domain} chain{'s' if len(values) > 1 else ''} of {span(values)} flops"
                       for domain, values in sorted(lengths.items(), key=lambda item: item[0] != "clk"))
    figure = (f"{len(flops)} spare flops, {len(cfg_groups)} cfg_clk groups ({', '.join(sorted(cfg_groups)) or 'none'}, "
              f"at least {spare_set['cfg_groups']}); "
              f"{spread} (rule: the chains of one clock differ by at most one flop)")
    lines = ["chain lengths: " + " ".join(f"{index}:{chain['domain']}:{chain['length']}"
                                          for index, chain in enumerate(chains))]
    return not problems, figure, problems, lines


def span(values):
    return str(min(values)) if min(values) == max(values) else f"{min(values)} to {max(values)}"


def scan_source(netlist, layout, pin, expected):
    net = layout.pin_net.get(pin)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver, trouble = netlist.single_driver(net)
        if trouble:
            return trouble
        if driver == expected:
            return None
        if driver[0] == "PIN" or not netlist.master(driver[0]).startswith(SCAN_BUFFER_PREFIXES) \
                or driver[0].startswith(("scan_in_buffer_", "scan_out_buffer_")):
            return f"driven by {'/'.join(driver)}, not by {'/'.join(expected)}"
        inputs = netlist.inputs(driver[0])
        net = layout.pin_net.get((driver[0], inputs[0])) if len(inputs) == 1 else None
    return f"no driver path to {'/'.join(expected)}"


def scan_sinks(netlist, layout, pin, expected):
    net = layout.pin_net.get(pin)
    if net is None:
        return "unconnected"
    reached = []
    waiting = [net]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            return f"loop at net {net}"
        seen.add(net)
        for load in netlist.loads(net):
            if load == expected or load[0] == "PIN":
                reached.append(load)
            elif netlist.master(load[0]).startswith(SCAN_BUFFER_PREFIXES) \
                    and not load[0].startswith(("scan_in_buffer_", "scan_out_buffer_")):
                for output in netlist.outputs(load[0]):
                    if (load[0], output) in layout.pin_net:
                        waiting.append(layout.pin_net[(load[0], output)])
            else:
                reached.append(load)
    if reached != [expected]:
        shown = ", ".join("/".join(load) for load in reached[:4]) or "nothing"
        return f"reaches {shown}, not only {'/'.join(expected)}"
    return None


def item_record(context):
    layout, spare_set, record = context["layout"], context["set"], context["record"]
    units = layout.units
    pattern = spare_name_pattern(spare_set["prefix"])
    problems = []
    names = set()
    kept = 0
    for entry in record:
        name = entry["instance"]
        names.add(name)
        match = pattern.fullmatch(name)
        if not match or match.group(1) != entry["group"] or (match.group(4) and entry["type"] != "tie") \
                or (not match.group(4) and entry["type"] != match.group(2)):
            problems.append(f"{name} is recorded as {entry['type']} of {entry['group']}, which its name contradicts")
            continue
        component = layout.components.get(name)
        if component is None:
            problems.append(f"{name} is missing")
            continue
        changes = recorded_changes(component, entry, units)
        if changes:
            problems.append(f"{name}: {'; '.join(changes)}")
        else:
            kept += 1
    extra = [name for name in layout.component_order if name.startswith(spare_set["prefix"]) and name not in names]
    problems += [f"{name} carries the prefix {spare_set['prefix']} and is not recorded" for name in extra]
    figure = f"{kept} of {len(record)} recorded spares in place, FIXED and unchanged, {len(extra)} unrecorded"
    return not problems, figure, problems


def recorded_changes(component, entry, units):
    changes = []
    if component.master != entry["cell"]:
        changes.append(f"master {component.master}, recorded {entry['cell']}")
    if component.x is None or (component.x, component.y) != (round(entry["x"] * units), round(entry["y"] * units)):
        changes.append(f"at {place_text(component, units)}, recorded {entry['x_um']} {entry['y_um']}")
    if component.orient != ORIENTS[entry["orient"]]:
        changes.append(f"orientation {component.orient}, recorded {ORIENTS[entry['orient']]}")
    if component.status != "FIXED":
        changes.append(f"status {component.status}")
    return changes


def place_text(component, units):
    if component.x is None:
        return "no place"
    return f"{component.x / units:.3f} {component.y / units:.3f}"


# Items of an ECO

def item_used(context):
    layout, macros, netlist = context["layout"], context["macros"], context["netlist"]
    spare_set, spares, spare_map = context["set"], context["spares"], context["map"]
    problems = []
    counts = collections.defaultdict(collections.Counter)
    inputs_on = outputs_on = 0
    for gate in spare_map["gates"]:
        name = gate["instance"]
        if name not in spares.gates:
            problems.append(f"the map's gate {gate['name']} takes {name}, which is no spare of the layout")
            continue

        # Compare the spare with the map's row
        group, name_type = spares.gates[name]
        component = layout.components[name]
        master_type = spare_set["type_of"].get(component.master)
        if gate["type"] != name_type or master_type != name_type:
            problems.append(f"{name} ({component.master}) is no {gate['type']}, as the map's gate {gate['name']} needs")
            continue
        if gate["group"] != group:
            problems.append(f"{name} is in {group}, the map gives {gate['group']}")
        if component.x is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = centre(component, macros[component.master], layout.units)
        if abs(x - gate["place"][0]) > 0.0005 or abs(y - gate["place"][1]) > 0.0005:
            problems.append(f"{name} has its centre at {x:.3f} {y:.3f}, the map gives "
                            f"{gate['place'][0]:.3f} {gate['place'][1]:.3f}")
        counts[group][name_type] += 1
        if name_type == FLOP_TYPE:
            problems.append(f"{name} is a spare flip-flop, whose use this check does not cover")
            continue

        # Check the inputs against the map's nets
        source_net = gate["sources"]
        named = dict(gate["pins"])
        inputs = netlist.inputs(name)
        for pin in sorted(set(named) - set(inputs)):
            problems.append(f"the map gives {name} an input {pin}, which {component.master} lacks")
        for pin in inputs:
            net = layout.pin_net.get((name, pin))
            if pin not in named:
                problems.append(f"{name}/{pin} is on net {net or 'none'} and the map names no source for it")
            elif (name, pin) in layout.special_pins:
                problems.append(f"{name}/{pin} is on supply net {layout.special_pins[(name, pin)]}")
            elif net != source_net[named[pin]]:
                problems.append(f"{name}/{pin} is on net {net or 'none'}, the map gives "
                                f"{source_net[named[pin]]} ({named[pin]})")
            else:
                inputs_on += 1

        # Check that the output alone drives its ECO net
        wanted = gate["net"]
        for pin in netlist.outputs(name):
            net = layout.pin_net.get((name, pin))
            if net != wanted:
                problems.append(f"{name}/{pin} is on net {net or 'none'}, not on {wanted}")
                continue
            drivers = netlist.drivers(net)
            loads = netlist.loads(net)
            if drivers != [(name, pin)]:
                problems.append(f"net {net} is driven by {', '.join('/'.join(driver) for driver in drivers)}")
            elif not loads:
                problems.append(f"net {net} of {name}/{pin} drives nothing")
            else:
                outputs_on += 1

    # Find spares in use that the map does not name
    unnamed = 0
    for name in sorted(spares.gates):
        if name in context["used"]:
            continue
        trouble = spare_in_use(layout, netlist, name, spares.gates[name][1])
        if trouble:
            unnamed += 1
            problems.append(f"{name} is in use and the map does not name it: {trouble}")

    others = "1 other spare" if unnamed == 1 else f"{unnamed} other spares"
    prefixes = ", ".join(f"{prefix}*" for prefix in spare_map["prefixes"])
    maps = "the map" if len(spare_map["prefixes"]) == 1 else "the maps"
    owners = "the map's" if len(spare_map["prefixes"]) == 1 else "the maps'"
    figure = (f"{len(spare_map['gates'])} spares in {maps}, {inputs_on} inputs on {owners} nets, "
              f"{outputs_on} outputs alone on their {prefixes} nets; {others} in use")
    types = [spare_type for spare_type, _, _, _ in spare_set["types"]]
    total = collections.Counter()
    for group_counts in counts.values():
        total.update(group_counts)
    lines = ["used by type: " + ", ".join(f"{t} {total[t]}" for t in types if total[t]),
             "used by group: " + ", ".join(f"{group} {sum(counts[group].values())} ("
                                           + " ".join(f"{t} {counts[group][t]}" for t in types if counts[group][t])
                                           + ")" for group in sorted(counts))]
    return not problems, figure, problems, lines


def spare_in_use(layout, netlist, name, spare_type):
    tie = name + "_tie"
    tied = ["D"] if spare_type == FLOP_TYPE else netlist.inputs(name)
    for pin in tied:
        net = layout.pin_net.get((name, pin))
        if net is None:
            continue
        drivers = [driver[0] for driver in netlist.drivers(net)]
        if drivers != [tie]:
            return f"{pin} on net {net}, driven by {', '.join(drivers) or 'nothing'}"
    if spare_type != FLOP_TYPE:
        for pin in netlist.outputs(name):
            if (name, pin) in layout.pin_net:
                return f"{pin} on net {layout.pin_net[(name, pin)]}"
    return None


def item_freed_ties(context):
    layout, netlist, spare_set, record = context["layout"], context["netlist"], context["set"], context["record"]
    spares, spare_map = context["spares"], context["map"]
    recorded = {entry["instance"]: entry for entry in record}
    problems = []
    open_outputs = unloaded = 0
    for gate in spare_map["gates"]:
        spare = gate["instance"]
        tie = spare + "_tie"
        component = layout.components.get(tie)
        if component is None:
            problems.append(f"{tie} of the used spare {spare} is missing")
            continue

        # Compare the tie cell with the set and the record
        level = spare_set["level_of"].get(spares.gates.get(spare, ("", ""))[1])
        if component.master != spare_set["ties"].get(level):
            problems.append(f"{tie} is a {component.master}, not the tie cell of {spare}")
        if tie not in recorded:
            problems.append(f"{tie} is not recorded")
        else:
            changes = recorded_changes(component, recorded[tie], layout.units)
            if changes:
                problems.append(f"{tie}: {'; '.join(changes)}")

        # Check that the tie cell drives nothing
        outputs = netlist.outputs(tie)
        if not outputs:
            problems.append(f"{tie} ({component.master}) has no output in the LEF files")
        for pin in outputs:
            net = layout.pin_net.get((tie, pin))
            if net is None:
                open_outputs += 1
                continue
            loads = netlist.loads(net)
            if loads:
                shown = ", ".join("/".join(load) for load in loads[:4])
                problems.append(f"{tie}/{pin} drives {shown} on net {net}")
            else:
                unloaded += 1
    figure = (f"{len(spare_map['gates'])} tie cells of used spares, {open_outputs} with the output open, "
              f"{unloaded} on a net without load")
    return not problems, figure, problems


# Main

def load(context, key, reader, *arguments):
    if isinstance(arguments[0], str):
        label = arguments[0]
    else:
        label = "the LEF files" if key == "macros" else " and ".join(arguments[0])
    started = time.time()
    try:
        context[key] = reader(*arguments)
    except (OSError, InputError, ValueError) as error:
        context["broken"].append(f"{key}: {error}")
        progress(f"Cannot read {label}: {error}")
        return
    progress(f"Read {label} in {time.time() - started:.1f} s")


def newer_inputs(layout, inputs):
    # A record or chain file newer than the DEF comes from a later run of the
    # flow, which may still be running, so the files cannot be compared.
    try:
        stamp = os.path.getmtime(layout)
        return [f"{path} is newer than {layout}, so they come from different runs"
                for path in inputs if os.path.getmtime(path) > stamp]
    except OSError:
        return []


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against the spare set and the spare stage's record.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--set", dest="set_file", required=True, help="spare set")
    parser.add_argument("--record", required=True, help="spares.tsv of the spare stage")
    parser.add_argument("--chains", required=True, help="scan chain file of the layout")
    parser.add_argument("--settings", required=True, help="flow settings that set scan_chains")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--used-map", metavar="FILE", action="append", default=[],
                        help="spare map of a metal-only ECO on the layout, once for each ECO, oldest first")
    parser.add_argument("--eco-net-prefix", action="append", default=[],
                        help=f"prefix of the nets that each map's gates drive, in the maps' order "
                             f"(default {ECO_NET_PREFIX} for a single map)")
    args = parser.parse_args()
    prefixes = args.eco_net_prefix or ([ECO_NET_PREFIX] if len(args.used_map) == 1 else [])

    context = {"broken": []}
    items = ITEMS + (ECO_ITEMS if args.used_map else [])
    map_names = " and ".join(args.used_map)
    if args.used_map:
        progress(f"Spare check of {args.def_file} with the spare map{'s' if len(args.used_map) > 1 else ''} {map_names}")
    else:
        progress(f"Spare check of {args.def_file}")
    load(context, "set", read_spare_set, args.set_file)
    load(context, "macros", read_lefs, args.lef)
    load(context, "record", read_record, args.record)
    load(context, "chains", read_chains, args.chains)
    load(context, "chain_count", read_chain_count, args.settings)
    load(context, "layout", read_def, args.def_file)
    if args.used_map:
        load(context, "map", read_spare_maps, args.used_map, prefixes)
    if "map" in context:
        context["used"] = {gate["instance"]: gate for gate in context["map"]["gates"]}
    for problem in newer_inputs(args.def_file, [args.record, args.chains]):
        context["broken"].append(problem)
        progress(problem)
    if "layout" in context and "set" in context:
        context["spares"] = Spares(context["layout"], context["set"])
    if "layout" in context and "macros" in context:
        context["netlist"] = Netlist(context["layout"], context["macros"])

    needs = {
        "share": ["layout", "macros", "set"],
        "type counts": ["layout", "set", "spares", "record"],
        "distance": ["layout", "macros", "set", "spares"],
        "tied inputs": ["layout", "macros", "set", "spares", "netlist"],
        "flip-flops": ["layout", "set", "spares", "netlist", "record", "chains", "chain_count"],
        "record": ["layout", "set", "record"],
        "used spares": ["layout", "macros", "set", "spares", "netlist", "map"],
        "freed ties": ["layout", "set", "spares", "netlist", "record", "map"],
    }
    if args.used_map:
        for item in ("share", "distance", "tied inputs"):
            needs[item].append("map")
    checks = {"share": item_share, "type counts": item_counts, "distance": item_distance,
              "tied inputs": item_ties, "flip-flops": item_flops, "record": item_record,
              "used spares": item_used, "freed ties": item_freed_ties}
    failed = []
    for number, item in enumerate(items, start=1):
        missing = [key for key in needs[item] if key not in context]
        extra_lines = []
        if missing:
            passed, figure, problems = False, f"cannot be evaluated, no {', '.join(missing)}", []
        else:
            try:
                result = checks[item](context)
            except (InputError, KeyError, ValueError, IndexError) as error:
                result = (False, f"cannot be evaluated: {type(error).__name__} {error}", [])
            passed, figure, problems = result[:3]
            if len(result) > 3:
                extra_lines = result[3]
        print(f"{'pass' if passed else 'FAIL'} {number}. {item}: {figure}", flush=True)
        for line in extra_lines:
            print(f"  {line}")
        for problem in problems[:SHOWN]:
            print(f"  {problem}")
        if len(problems) > SHOWN:
            print(f"  ... and {len(problems) - SHOWN} more")
        if not passed:
            failed.append(str(number))

    for problem in context["broken"]:
        print(f"FAIL input {problem}")
    if failed or context["broken"]:
        reasons = [f"items {', '.join(failed)} failed"] if failed else []
        if context["broken"]:
            count = len(context["broken"])
            reasons.append(f"{count} input problem{'s' if count > 1 else ''}")
        print(f"Spare check FAILED: {', '.join(reasons)}")
        return 1
    if args.used_map:
        maps = " and ".join(os.path.normpath(path) for path in args.used_map)
        print(f"Spare check passed: {len(items)} items on {os.path.normpath(args.def_file)} "
              f"with the spare map{'s' if len(args.used_map) > 1 else ''} {maps}")
        return 0
    print(f"Spare check passed: {len(items)} items on {os.path.normpath(args.def_file)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
