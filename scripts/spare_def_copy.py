#!/usr/bin/env python3
"""Faulty DEF copies for the spare check."""

import argparse
import re
import sys

from check_spares import InputError, read_lefs, read_spare_set


def statements(lines, start):
    """Yield (first, last) line indices of the statements of a section."""
    index = start + 1
    while not lines[index].startswith("END "):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        yield first, index
        index += 1


def section_start(lines, name):
    for index, line in enumerate(lines):
        if line is not None and line.startswith(name + " ") and line.rstrip().endswith(";"):
            return index
    raise InputError(f"the DEF has no {name} section")


def statement_name(line):
    words = line.split()
    return words[1] if len(words) > 1 and words[0] == "-" else ""


def drop_group(lines, prefix):
    """Take every cell whose name starts with prefix out of COMPONENTS and NETS."""
    pin = re.compile(r"\( " + re.escape(prefix) + r"\S* \S+ \) ?")
    removed = {"COMPONENTS": 0, "NETS": 0}
    pins = 0
    for section in ("COMPONENTS", "NETS"):
        start = section_start(lines, section)
        for first, last in list(statements(lines, start)):
            if statement_name(lines[first]).startswith(prefix):
                for index in range(first, last + 1):
                    lines[index] = None
                removed[section] += 1
            elif section == "NETS":
                for index in range(first, last + 1):
                    if prefix in lines[index]:
                        lines[index], count = pin.subn("", lines[index])
                        pins += count
        count = int(lines[start].split()[1])
        lines[start] = f"{section} {count - removed[section]} ;\n"
    if not removed["COMPONENTS"]:
        raise InputError(f"no component starts with {prefix}")
    print(f"Removed {removed['COMPONENTS']} components and {removed['NETS']} nets named {prefix}*, "
          f"and {pins} of their pins from other nets")


def float_pin(lines, instance, pin):
    """Take one pin off its net."""
    connection = f"( {instance} {pin} )"
    start = section_start(lines, "NETS")
    found = []
    for first, last in statements(lines, start):
        for index in range(first, last + 1):
            if connection in lines[index]:
                found.append((index, statement_name(lines[first])))
    if len(found) != 1:
        raise InputError(f"{instance}/{pin} is on {len(found)} net lines, not one")
    index, net = found[0]
    lines[index] = lines[index].replace(connection + " ", "").replace(connection, "")
    print(f"Took {instance}/{pin} off net {net}")


def net_statements(lines):
    start = section_start(lines, "NETS")
    found = {}
    for first, last in statements(lines, start):
        found[statement_name(lines[first])] = first
    return start, found


def add_pins(lines, net, pins, create=False):
    """Put pins on a net, which is written anew if create is set and it is missing."""
    start, nets = net_statements(lines)
    connections = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
    shown = ", ".join(f"{instance}/{pin}" for instance, pin in pins)
    if net in nets:
        first = nets[net]
        lines[first] = re.sub(r"^(\s*- \S+)", lambda match: f"{match.group(1)} {connections}", lines[first], count=1)
        print(f"Put {shown} on net {net}")
        return
    if not create:
        raise InputError(f"the DEF has no net {net}")
    end = start + 1
    while not lines[end].startswith("END NETS"):
        end += 1
    lines.insert(end, f"    - {net} {connections} + USE SIGNAL ;\n")
    lines[start] = f"NETS {int(lines[start].split()[1]) + 1} ;\n"
    print(f"Wrote net {net} with {shown}")


def component_master(lines, instance):
    start = section_start(lines, "COMPONENTS")
    for first, _ in statements(lines, start):
        words = lines[first].split()
        if len(words) > 2 and words[1] == instance:
            return words[2]
    raise InputError(f"the DEF has no component {instance}")


def tie_output(lines, macros, spare):
    tie = spare + "_tie"
    master = component_master(lines, tie)
    outputs = [name for name, pin in macros.get(master, {"pins": {}})["pins"].items()
               if pin["direction"] == "OUTPUT"]
    if len(outputs) != 1:
        raise InputError(f"{tie} ({master}) has {len(outputs)} outputs in the LEF files")
    return tie, outputs[0]


def pin_on_net(lines, instance, pin):
    connection = f"( {instance} {pin} )"
    start = section_start(lines, "NETS")
    for first, last in statements(lines, start):
        if any(connection in lines[index] for index in range(first, last + 1)):
            return True
    return False


def retie_pin(lines, macros, instance, pin):
    """Move a used spare's input back onto its own tie net."""
    tie, output = tie_output(lines, macros, instance)
    float_pin(lines, instance, pin)
    pins = [(instance, pin)] if pin_on_net(lines, tie, output) else [(tie, output), (instance, pin)]
    add_pins(lines, instance + "_tied", pins, create=True)


def spare_pin(text, prefix):
    instance, _, pin = text.rpartition("/")
    if not instance.startswith(prefix) or not pin:
        raise InputError(f"{text} is no spare pin")
    return instance, pin


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with faults on its spare cells.")
    parser.add_argument("def_file", help="DEF of the layout")
    parser.add_argument("output", help="DEF copy to write")
    parser.add_argument("--set", dest="set_file", default="flow/spare_set.txt", help="spare set, for the prefix")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files, for the tie cells' outputs")
    fault = parser.add_mutually_exclusive_group()
    fault.add_argument("--drop-group", metavar="GROUP", help="group to remove, such as g07")
    fault.add_argument("--float-pin", metavar="INSTANCE/PIN", help="spare input to take off its tie net")
    parser.add_argument("--retie-pin", metavar="INSTANCE/PIN", action="append", default=[],
                        help="input of a used spare to move back onto its own tie net")
    parser.add_argument("--tie-onto", nargs=2, metavar=("SPARE", "NET"), action="append", default=[],
                        help="move the output of the spare's tie cell onto an existing net")
    parser.add_argument("--move-pin", nargs=2, metavar=("INSTANCE/PIN", "NET"), action="append", default=[],
                        help="move a spare's pin onto an existing net")
    args = parser.parse_args()
    edits = args.retie_pin or args.tie_onto or args.move_pin
    if not (args.drop_group or args.float_pin or edits):
        parser.error("no fault is given")
    if args.drop_group and edits:
        parser.error("--drop-group takes no other fault")
    if (args.retie_pin or args.tie_onto) and not args.lef:
        parser.error("--retie-pin and --tie-onto need --lef")

    try:
        prefix = read_spare_set(args.set_file)["prefix"]
        print(f"Reading {args.def_file}")
        with open(args.def_file) as handle:
            lines = handle.readlines()
        if args.drop_group:
            if not re.fullmatch(r"g\d+", args.drop_group):
                raise InputError(f"{args.drop_group} is no group label")
            drop_group(lines, f"{prefix}{args.drop_group}_")
        elif args.float_pin:
            float_pin(lines, *spare_pin(args.float_pin, prefix))
        macros = read_lefs(args.lef) if args.lef else {}
        for text in args.retie_pin:
            retie_pin(lines, macros, *spare_pin(text, prefix))
        for spare, net in args.tie_onto:
            if not spare.startswith(prefix):
                raise InputError(f"{spare} is no spare")
            instance, pin = tie_output(lines, macros, spare)
            if pin_on_net(lines, instance, pin):
                float_pin(lines, instance, pin)
            add_pins(lines, net, [(instance, pin)])
        for text, net in args.move_pin:
            instance, pin = spare_pin(text, prefix)
            if pin_on_net(lines, instance, pin):
                float_pin(lines, instance, pin)
            add_pins(lines, net, [(instance, pin)])
    except (OSError, InputError, ValueError) as error:
        print(f"spare_def_copy: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(line for line in lines if line is not None)
    print(f"Wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
