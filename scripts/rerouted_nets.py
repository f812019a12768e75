#!/usr/bin/env python3
"""Nets rerouted between two routed DEFs."""

import argparse
import hashlib
import re
import sys

ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTION = re.compile(r"^NETS\s+(\d+)\s*;\s*$")
VIA_NAME = re.compile(r"[^\s()*;+\d-]\S*")
KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"}


class DefError(Exception):
    pass


def number(token, where):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{where}: '{token}' is not a number") from None


def read_point(tokens, index, last, where):
    # Take ( x y [ext] ), where * repeats the last point's coordinate
    end = index + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    values = tokens[index + 1:end]
    if end == len(tokens) or len(values) not in (2, 3):
        raise DefError(f"{where}: bad point {' '.join(tokens[index:end + 1])}")
    coords = []
    for axis, token in enumerate(values[:2]):
        if token == "*":
            if last is None:
                raise DefError(f"{where}: '*' with no point before it")
            coords.append(last[axis])
        else:
            coords.append(number(token, where))
    extension = number(values[2], where) if len(values) == 3 else None
    return (coords[0], coords[1], extension), end + 1


def route_shapes(tokens, where):
    """Wires, vias and patches of one routing statement, from the layer name on."""
    if not tokens:
        raise DefError(f"{where}: routing statement without a layer")
    layer = tokens[0]
    index = 1
    rule = ""
    if index < len(tokens) and tokens[index] == "TAPER":
        rule = "TAPER"
        index += 1
    elif index < len(tokens) and tokens[index] == "TAPERRULE":
        if index + 1 >= len(tokens):
            raise DefError(f"{where}: TAPERRULE without a rule")
        rule = "TAPERRULE " + tokens[index + 1]
        index += 2
    if index < len(tokens) and tokens[index] == "STYLE":
        if index + 1 >= len(tokens):
            raise DefError(f"{where}: STYLE without a number")
        rule += f" STYLE {number(tokens[index + 1], where)}"
        index += 2

    shapes = []
    last = None
    mask = ""
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            point, index = read_point(tokens, index, last, where)
            if last is not None:
                shapes.append(("wire", layer, rule, mask, *sorted([last, point], key=repr)))
            last = point
            mask = ""
        elif token == "MASK":
            if index + 1 >= len(tokens):
                raise DefError(f"{where}: MASK without a number")
            mask = str(number(tokens[index + 1], where))
            index += 2
        elif token == "RECT":
            if last is None or index + 6 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise DefError(f"{where}: bad RECT")
            left, bottom, right, top = (number(value, where) for value in tokens[index + 2:index + 6])
            shapes.append(("rect", layer, mask, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            mask = ""
            index += 7
        elif token == "VIRTUAL":
            if last is None or index + 1 >= len(tokens) or tokens[index + 1] != "(":
                raise DefError(f"{where}: bad VIRTUAL point")
            point, index = read_point(tokens, index + 1, last, where)
            shapes.append(("virtual", layer, *sorted([last, point], key=repr)))
            last = point
        elif VIA_NAME.fullmatch(token) and token not in KEYWORDS:
            if last is None:
                raise DefError(f"{where}: via {token} with no point")
            orient = ""
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                orient = tokens[index + 1]
                index += 1
            shapes.append(("via", layer, token, orient, mask, last[0], last[1]))
            mask = ""
            index += 1
        else:
            raise DefError(f"{where}: unexpected '{token}'")

    # Keep a lone point, which a patch of zero length can leave
    if last is None:
        raise DefError(f"{where}: routing statement without a point")
    if not shapes:
        shapes.append(("point", layer, rule, last))
    return shapes


def net_options(tokens, routing, shapes, where):
    """Connections of a header line; a nondefault rule goes with the wiring."""
    pins = []
    option = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(" and not option:
            if routing:
                raise DefError(f"{where}: connection after the routing")
            close = tokens.index(")", index) if ")" in tokens[index:] else -1
            if close - index < 3:
                raise DefError(f"{where}: bad connection {' '.join(tokens[index:])}")
            pins.append(" ".join(tokens[index + 1:close]))
            index = close + 1
        elif token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if not keyword or keyword in ROUTE_STARTS:
                raise DefError(f"{where}: cannot read '+ {keyword}' here")
            if keyword == "NONDEFAULTRULE" and index + 2 < len(tokens):
                shapes.append(("rule", tokens[index + 2]))
            option = True
            index += 2
        elif option:
            index += 1
        else:
            raise DefError(f"{where}: unexpected '{token}'")
    return pins


def digest(items):
    return hashlib.sha1("\n".join(sorted(map(repr, items))).encode()).hexdigest()


def read_nets(path):
    """Wiring and connections of every net in the NETS section, as digests."""
    print(f"rerouted_nets: reading {path}", file=sys.stderr, flush=True)
    nets = {}
    declared = None
    closed = False
    name = None

    try:
        with open(path, encoding="utf-8") as handle:
            for line_number, line in enumerate(handle, start=1):
                if declared is None:
                    match = SECTION.match(line)
                    if match:
                        declared = int(match.group(1))
                    continue
                where = f"{path} line {line_number}"
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "END":
                    if tokens[1:] != ["NETS"]:
                        raise DefError(f"{where}: '{line.strip()}' inside the NETS section")
                    if name is not None:
                        raise DefError(f"{where}: the section ends inside net {name}")
                    closed = True
                    break

                # Start a net
                if tokens[0] == "-":
                    if name is not None:
                        raise DefError(f"{where}: net {name} has no closing ';'")
                    if len(tokens) < 2:
                        raise DefError(f"{where}: net without a name")
                    name = tokens[1]
                    shapes, pins = [], []
                    routing = False
                    tokens = tokens[2:]
                elif name is None:
                    raise DefError(f"{where}: text outside any net")

                ends = bool(tokens) and tokens[-1] == ";"
                if ends:
                    tokens = tokens[:-1]
                if ";" in tokens:
                    raise DefError(f"{where}: ';' inside a line")

                # Split off the routing statement that the line holds
                if tokens[:1] == ["NEW"]:
                    if not routing:
                        raise DefError(f"{where}: NEW before any routing")
                    shapes += route_shapes(tokens[1:], where)
                elif tokens[:1] == ["+"] and len(tokens) > 1 and tokens[1] in ROUTE_STARTS:
                    routing = True
                    shapes += route_shapes(tokens[2:], where)
                else:
                    pins += net_options(tokens, routing, shapes, where)

                # Close the net
                if ends:
                    if name in nets:
                        raise DefError(f"{where}: net {name} is written twice")
                    nets[name] = (digest(shapes), digest(pins))
                    name = None
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: cannot be read ({error})") from None

    if declared is None:
        raise DefError(f"{path}: no NETS section")
    if not closed:
        raise DefError(f"{path}: NETS section has no END NETS")
    if len(nets) != declared:
        raise DefError(f"{path}: NETS declares {declared} nets but holds {len(nets)}")
    print(f"rerouted_nets: {len(nets)} nets in {path}", file=sys.stderr, flush=True)
    return nets


def main():
    parser = argparse.ArgumentParser(description="List the nets whose routing differs between a base DEF and an ECO DEF")
    parser.add_argument("base", help="routed DEF of the released layout")
    parser.add_argument("eco", help="routed DEF of the ECO layout")
    parser.add_argument("-o", "--output", help="file for the list (default: standard output)")
    args = parser.parse_args()

    try:
        base = read_nets(args.base)
        eco = read_nets(args.eco)
    except DefError as error:
        sys.exit(f"rerouted_nets: {error}")

    # Compare net by net
    rerouted = sorted(name for name in base.keys() & eco.keys() if base[name][0] != eco[name][0])
    only_base = sorted(base.keys() - eco.keys())
    only_eco = sorted(eco.keys() - base.keys())
    total = len(rerouted) + len(only_base) + len(only_eco)
    relinked = sum(1 for name in base.keys() & eco.keys() if base[name][1] != eco[name][1])

    lines = [
        f"# base {args.base}: {len(base)} nets",
        f"# eco {args.eco}: {len(eco)} nets",
        f"# rerouted {len(rerouted)}, only in base {len(only_base)}, only in ECO {len(only_eco)}, in all {total}",
        f"# nets in both with other connections: {relinked}",
        "change\tnet\tconnections",
    ]
    for name in rerouted:
        lines.append(f"rerouted\t{name}\t{'changed' if base[name][1] != eco[name][1] else 'same'}")
    lines += [f"only_base\t{name}\t" for name in only_base]
    lines += [f"only_eco\t{name}\t" for name in only_eco]
    text = "\n".join(lines) + "\n"

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"rerouted_nets: wrote {args.output}", file=sys.stderr)
    else:
        sys.stdout.write(text)
    print(f"rerouted_nets: {len(rerouted)} rerouted, {len(only_base)} only in base, "
          f"{len(only_eco)} only in ECO, {total} in all", file=sys.stderr)


if __name__ == "__main__":
    main()
