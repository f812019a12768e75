#!/usr/bin/env python3
"""Threshold census of a layout: cells, library leakage and slack by flavour."""

import argparse
import collections
import csv
import glob
import gzip
import os
import re
import sys

FLAVORS = ("SLVT", "LVT", "RVT")
SUFFIX = {"SLVT": "SL", "LVT": "L", "RVT": "R"}
CLASSES = ("logic", "clock_tree", "hold_buffer", "port_buffer", "scan_flop")
SLACK_BINS = ((None, 10), (10, 20), (20, 35), (35, 60), (60, 110), (110, 250), (250, None))


def read_leakage(platform, corner):
    """Cell leakage in pW from the state-free leakage group of each cell."""
    leakage = {}
    pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{corner}_nldm_2*.lib*")
    files = sorted(glob.glob(pattern))
    if not files:
        sys.exit(f"leakage_census: no Liberty files match {pattern}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        group = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                if re.match(r"\s*leakage_power\s*\(\s*\)", line):
                    group = {"value": None, "when": False}
                    continue
                if group is None:
                    continue
                match = re.match(r"\s*value\s*:\s*([-0-9.eE+]+)", line)
                if match:
                    group["value"] = float(match.group(1))
                if re.match(r"\s*when\s*:", line):
                    group["when"] = True
                if re.match(r"\s*related_pg_pin\s*:\s*VDD", line) and not group["when"] and cell:
                    leakage[cell] = group["value"]
                if "}" in line:
                    group = None
    if not leakage:
        sys.exit(f"leakage_census: no cell leakage read at {corner}")
    return leakage


def read_delay(platform, corner):
    """Middle value of each cell's first rise delay table, in ps."""
    delay = {}
    pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{corner}_nldm_2*.lib*")
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for number, (start, cell) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            table = re.search(r"cell_rise\s*\(\s*\w+\s*\)\s*\{.*?values\s*\((.*?)\)\s*;", text[start:end], re.S)
            if not table:
                continue
            rows = [[float(item) for item in row.strip('"').split(",")] for row in re.findall(r'"[^"]*"', table.group(1))]
            delay[cell] = rows[len(rows) // 2][len(rows[0]) // 2]
    if not delay:
        sys.exit(f"leakage_census: no delay tables read at {corner}")
    return delay


def read_census(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    needed = {"instance", "master", "flavor", "class", "setup_slack_ps", "hold_slack_ps"}
    if not rows or not needed <= set(rows[0]):
        sys.exit(f"leakage_census: {path} lacks the census columns")
    for row in rows:
        if row["flavor"] not in FLAVORS or row["class"] not in CLASSES:
            sys.exit(f"leakage_census: {path}: unknown flavour or class in {row}")
    return rows


def other_flavor(master, flavor):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_" + SUFFIX[flavor], master)


def slack_bin(text):
    if text == "none":
        return "unconstrained"
    slack = float(text)
    for low, high in SLACK_BINS:
        if (low is None or slack >= low) and (high is None or slack < high):
            if low is None:
                return f"under {high} ps"
            if high is None:
                return f"{low} ps and over"
            return f"{low} to {high} ps"
    return "unconstrained"


def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = [title, ""]
    lines.append("  ".join(str(item).rjust(width) for item, width in zip(header, widths)))
    for row in rows:
        lines.append("  ".join(str(item).rjust(width) for item, width in zip(row, widths)))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("census", help="census TSV written by the threshold stage")
    parser.add_argument("report", help="report to write")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--instances", help="per-instance power table of a power analysis (instance, cell, leakage_w)")
    parser.add_argument("--paths", help="worst setup path to each endpoint, written by the census stage")
    parser.add_argument("--margin", type=float, default=10.0, help="setup margin kept at SS, ps")
    args = parser.parse_args()

    rows = read_census(args.census)
    leakage = {corner: read_leakage(args.platform, corner) for corner in ("SS", "TT", "FF")}
    for row in rows:
        if row["master"] not in leakage["SS"]:
            sys.exit(f"leakage_census: {row['master']} has no leakage in the SS libraries")

    lines = [f"Threshold census of {args.census}", ""]

    # Cells by class and flavour
    counts = collections.Counter((row["class"], row["flavor"]) for row in rows)
    body = [[name] + [counts[(name, flavor)] for flavor in FLAVORS] + [sum(counts[(name, flavor)] for flavor in FLAVORS)]
            for name in CLASSES]
    body.append(["all"] + [sum(counts[(name, flavor)] for name in CLASSES) for flavor in FLAVORS] + [len(rows)])
    lines += table("Cells by class and flavour", ["class"] + list(FLAVORS) + ["all"], body)
    slvt = sum(counts[(name, "SLVT")] for name in CLASSES)
    lines.append(f"SLVT share {100.0 * slvt / len(rows):.2f} % of {len(rows)} cells")
    lines.append("")

    # Library leakage by class and flavour at each corner
    for corner in ("SS", "TT", "FF"):
        sums = collections.defaultdict(float)
        for row in rows:
            sums[(row["class"], row["flavor"])] += leakage[corner][row["master"]]
        body = [[name] + [f"{sums[(name, flavor)] * 1e-6:.2f}" for flavor in FLAVORS]
                + [f"{sum(sums[(name, flavor)] for flavor in FLAVORS) * 1e-6:.2f}"] for name in CLASSES]
        total = sum(sums.values())
        body.append(["all"] + [f"{sum(sums[(name, flavor)] for name in CLASSES) * 1e-6:.2f}" for flavor in FLAVORS]
                    + [f"{total * 1e-6:.2f}"])
        lines += table(f"Library leakage of the standard cells at {corner}, uW (state-free value)",
                       ["class"] + list(FLAVORS) + ["all"], body)

    # Flavour ratios of the cells in the design
    for corner in ("SS", "TT", "FF"):
        ratios = []
        for low, high in (("SLVT", "LVT"), ("LVT", "RVT")):
            masters = [row["master"] for row in rows if row["flavor"] in (low, high)]
            fast = sum(leakage[corner][other_flavor(master, low)] for master in masters)
            slow = sum(leakage[corner][other_flavor(master, high)] for master in masters)
            ratios.append(f"{low}/{high} {fast / slow:.2f}")
        lines.append(f"Leakage ratio at {corner} over this design's masters: {', '.join(ratios)}")
    lines.append("")

    # Candidates by setup slack
    bins = [slack_bin(text) for text in ("5", "15", "25", "40", "80", "150", "300", "none")]
    one_step = collections.defaultdict(float)
    to_rvt = collections.defaultdict(float)
    number = collections.Counter()
    for row in rows:
        if row["class"] == "clock_tree" or row["flavor"] == "RVT":
            continue
        key = (slack_bin(row["setup_slack_ps"]), row["flavor"])
        now = leakage["SS"][row["master"]]
        step = "LVT" if row["flavor"] == "SLVT" else "RVT"
        number[key] += 1
        one_step[key] += now - leakage["SS"][other_flavor(row["master"], step)]
        to_rvt[key] += now - leakage["SS"][other_flavor(row["master"], "RVT")]
    body = []
    for name in bins:
        body.append([name, number[(name, "SLVT")], number[(name, "LVT")],
                     f"{(one_step[(name, 'SLVT')] + one_step[(name, 'LVT')]) * 1e-6:.2f}",
                     f"{(to_rvt[(name, 'SLVT')] + to_rvt[(name, 'LVT')]) * 1e-6:.2f}"])
    body.append(["all", sum(number[(name, "SLVT")] for name in bins), sum(number[(name, "LVT")] for name in bins),
                 f"{sum(one_step.values()) * 1e-6:.2f}", f"{sum(to_rvt.values()) * 1e-6:.2f}"])
    lines += table("Cells outside the clock tree that could take a slower flavour, by setup slack at SS; "
                   "library leakage saved at SS, uW",
                   ["setup slack", "SLVT", "LVT", "one step", "to RVT"], body)

    # Leakage of a power analysis by flavour
    if args.instances:
        flavors = {row["instance"].replace("\\", ""): row["flavor"] for row in rows}
        classes = {row["instance"].replace("\\", ""): row["class"] for row in rows}
        sums = collections.defaultdict(float)
        with open(args.instances, newline="") as handle:
            for item in csv.DictReader(handle, delimiter="\t"):
                name = item["instance"].replace("\\", "")
                if name in flavors:
                    sums[(classes[name], flavors[name])] += float(item["leakage_w"])
                elif float(item["leakage_w"]) > 0:
                    sums[("other", "other")] += float(item["leakage_w"])
        body = [[name] + [f"{sums[(name, flavor)] * 1e3:.4f}" for flavor in FLAVORS] for name in CLASSES]
        body.append(["macros and others", "", "", f"{sums[('other', 'other')] * 1e3:.4f}"])
        lines += table(f"Leakage of {args.instances} by class and flavour, mW", ["class"] + list(FLAVORS), body)
        lines.append(f"Total {sum(sums.values()) * 1e3:.4f} mW")
        lines.append("")

    # Delay cost of one step
    delay = read_delay(args.platform, "SS")
    step_ratio = {}
    masters = collections.Counter(row["master"] for row in rows if row["class"] != "clock_tree")
    for low, high in (("SLVT", "LVT"), ("LVT", "RVT")):
        fast = sum(count * delay.get(other_flavor(master, low), 0.0) for master, count in masters.items()
                   if other_flavor(master, high) in delay)
        slow = sum(count * delay.get(other_flavor(master, high), 0.0) for master, count in masters.items()
                   if other_flavor(master, low) in delay)
        step_ratio[low] = slow / fast
        lines.append(f"Delay ratio {high}/{low} at SS over this design's masters (middle of the rise table): {slow / fast:.3f}")
    lines.append("")

    # Savings that the worst paths allow
    # A cell is safe where every endpoint's worst path through it keeps the
    # margin with all its candidates stepped; it fits where its own step alone
    # keeps it. The two bound what a swap by slack saves.
    if args.paths:
        candidate = {row["instance"].replace("\\", ""): row for row in rows
                     if row["class"] != "clock_tree" and row["flavor"] != "RVT"}
        unsafe = set()
        alone = set()
        seen = set()
        with open(args.paths) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    sys.exit(f"leakage_census: {args.paths}: unreadable line {line!r}")
                slack = float(fields[0])
                cost = {}
                for item in fields[1].split():
                    name, _, value = item.rpartition(":")
                    if name in candidate:
                        cost[name] = float(value) * (step_ratio[candidate[name]["flavor"]] - 1.0)
                total = sum(cost.values())
                for name, own in cost.items():
                    seen.add(name)
                    if slack - args.margin < total:
                        unsafe.add(name)
                    if slack - args.margin >= own:
                        alone.add(name)
        per_instance = {}
        if args.instances:
            with open(args.instances, newline="") as handle:
                for item in csv.DictReader(handle, delimiter="\t"):
                    per_instance[item["instance"].replace("\\", "")] = float(item["leakage_w"]) * 1e3
        leak_ratio = {}
        for low, high in (("SLVT", "LVT"), ("LVT", "RVT")):
            fast = sum(leakage["SS"][other_flavor(row["master"], low)] for row in candidate.values())
            slow = sum(leakage["SS"][other_flavor(row["master"], high)] for row in candidate.values())
            leak_ratio[low] = fast / slow

        def saving(names):
            total = 0.0
            for name in names:
                row = candidate[name]
                now = per_instance.get(name, leakage["SS"][row["master"]] * 1e-9)
                total += now * (1.0 - 1.0 / leak_ratio[row["flavor"]])
            return total

        unknown = set(candidate) - seen
        safe = (set(candidate) - unsafe) - unknown
        unit = "mW of the power analysis" if args.instances else "mW of library leakage"
        lines.append(f"Candidates {len(candidate)}, on no endpoint's worst path {len(unknown)}")
        lines.append(f"Safe with every candidate on its paths stepped: {len(safe)} cells, one step saves {saving(safe):.4f} {unit}")
        lines.append(f"Fit with their own step alone: {len(alone | safe)} cells, one step saves {saving(alone | safe):.4f} {unit}")
        lines.append(f"All candidates one step: {saving(candidate):.4f} {unit}")
        lines.append("")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
