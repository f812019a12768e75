#!/usr/bin/env python3
"""Faulty DEF copies for the spare check."""

import argparse
import re
import sys

from check_spares import InputError, read_spare_set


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


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one spare group removed or one spare input floating.")
    parser.add_argument("def_file", help="DEF of the layout")
    parser.add_argument("output", help="DEF copy to write")
    parser.add_argument("--set", dest="set_file", default="flow/spare_set.txt", help="spare set, for the prefix")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--drop-group", metavar="GROUP", help="group to remove, such as g07")
    fault.add_argument("--float-pin", metavar="INSTANCE/PIN", help="spare input to take off its tie net")
    args = parser.parse_args()

    try:
        prefix = read_spare_set(args.set_file)["prefix"]
        print(f"Reading {args.def_file}")
        with open(args.def_file) as handle:
            lines = handle.readlines()
        if args.drop_group:
            if not re.fullmatch(r"g\d+", args.drop_group):
                raise InputError(f"{args.drop_group} is no group label")
            drop_group(lines, f"{prefix}{args.drop_group}_")
        else:
            instance, _, pin = args.float_pin.rpartition("/")
            if not instance.startswith(prefix) or not pin:
                raise InputError(f"{args.float_pin} is no spare pin")
            float_pin(lines, instance, pin)
    except (OSError, InputError) as error:
        print(f"spare_def_copy: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(line for line in lines if line is not None)
    print(f"Wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
