#!/usr/bin/env python3
"""Mutant copy of one RTL module"""

import argparse
import re
import sys


def fail(message):
    print(f"mutate: {message}", file=sys.stderr)
    sys.exit(1)


def declared_width(text, name):
    match = re.search(r"\blogic\s*\[([^\]:]+):([^\]]+)\]\s*" + re.escape(name) + r"\b", text)
    if not match:
        fail(f"no vector declaration of {name}")
    high, low = match.group(1).replace(" ", ""), match.group(2).replace(" ", "")
    if low != "0":
        fail(f"{name} does not start at bit 0")
    if high.isdigit():
        return str(int(high) + 1)
    if high.endswith("-1"):
        return high[:-2]
    return f"({high}+1)"


def bit_mask(width, bit):
    return f"{width}'(1 << {bit})"


def invert_register(text, name, bit, line):
    # Rename the flop and drive the old name from its inverted output
    assignments = list(re.finditer(r"^(\s*)" + re.escape(name) + r"(\s*<=)", text, re.M))
    if len(assignments) != 1:
        fail(f"expected one nonblocking assignment to {name}, found {len(assignments)}")

    # Find the always block that holds the flop
    found_line = text.count("\n", 0, assignments[0].start()) + 1
    lines = text.splitlines()
    block_line = next((number for number in range(found_line, 0, -1)
                       if lines[number - 1].lstrip().startswith("always")), 0)
    if line and line not in (found_line, block_line):
        fail(f"{name} is assigned on line {found_line} in the block of line {block_line}, not on line {line}")

    start, end = assignments[0].span()
    stored = f"{name}_stored"
    text = text[:start] + assignments[0].group(1) + stored + assignments[0].group(2) + text[end:]

    # Declare the stored copy after the port list or the old declaration
    width = declared_width(text, name)
    header_end = re.search(r"^\);[ \t]*$", text, re.M)
    if not header_end:
        fail("no end of the port list")
    declaration = re.search(r"\blogic\s*\[[^\]]+\]\s*" + re.escape(name) + r"\b.*$", text, re.M)
    place = max(header_end.end(), declaration.end())
    insert = (f"\n  logic [{width}-1:0] {stored};\n"
              f"  assign {name} = {stored} ^ {bit_mask(width, bit)};")
    return text[:place] + insert + text[place:]


def change_operand(text, context, name, bit, kind, line):
    # Change one bit of an operand inside a unique piece of source
    places = [match.start() for match in re.finditer(re.escape(context), text)]
    if len(places) != 1:
        fail(f"expected '{context}' once, found it {len(places)} times")
    found_line = text.count("\n", 0, places[0]) + 1
    if line and found_line != line:
        fail(f"'{context}' is on line {found_line}, not {line}")
    operand = re.compile(r"\b" + re.escape(name) + r"\b")
    if len(operand.findall(context)) != 1:
        fail(f"expected {name} once in '{context}'")
    width = declared_width(text, name)
    mask = bit_mask(width, bit)
    changed = {
        "stuck1": f"({name} | {mask})",
        "stuck0": f"({name} & ~{mask})",
        "invert": f"({name} ^ {mask})",
    }[kind]
    new_context = operand.sub(lambda _: changed, context)
    return text.replace(context, new_context)


def replace_text(text, old, new, line):
    # Replace one piece of source, picked by its line where it recurs
    places = [match.start() for match in re.finditer(re.escape(old), text)]
    if line:
        places = [place for place in places if text.count("\n", 0, place) + 1 == line]
    if len(places) != 1:
        where = f" on line {line}" if line else ""
        fail(f"expected '{old}' once{where}, found it {len(places)} times")
    start = places[0]
    return text[:start] + new + text[start + len(old):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="module to change")
    parser.add_argument("--line", type=int, default=0, help="source line that the change must fall on")
    parser.add_argument("--invert-register", metavar="NAME:BIT")
    parser.add_argument("--operand", metavar="NAME:BIT:stuck0|stuck1|invert")
    parser.add_argument("--context", help="source text that holds the operand")
    parser.add_argument("--replace", nargs=2, metavar=("OLD", "NEW"), help="source text and its replacement")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Check the module
    header = re.compile(r"^module\s+" + re.escape(args.module) + r"\b", re.M)
    if len(header.findall(text)) != 1:
        fail(f"module {args.module} not found once in {args.source}")

    # Apply the change
    if args.invert_register:
        name, bit = args.invert_register.split(":")
        text = invert_register(text, name, int(bit), args.line)
        summary = f"{name}[{bit}] inverted at the register output"
    elif args.operand:
        if not args.context:
            fail("--operand needs --context")
        name, bit, kind = args.operand.split(":")
        if kind not in ("stuck0", "stuck1", "invert"):
            fail(f"unknown change {kind}")
        text = change_operand(text, args.context, name, int(bit), kind, args.line)
        summary = f"{name}[{bit}] {kind} in '{args.context}'"
    elif args.replace:
        old, new = args.replace
        text = replace_text(text, old, new, args.line)
        summary = f"'{old}' replaced by '{new}'"
    else:
        fail("no change given")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"mutate: {args.module} in {args.output}: {summary}")


if __name__ == "__main__":
    main()
