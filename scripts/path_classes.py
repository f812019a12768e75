#!/usr/bin/env python3
"""Worst setup path by class from a sign-off timing table."""

import argparse
import re
import sys

CLASSES = [
    ("round loop", lambda s, e: bool(LOOP.search(s) and LOOP.search(e))),
    ("key expansion", lambda s, e: "u_loader.u_expand." in e),
    ("clock-gate enables", lambda s, e: e.endswith("/ENA")),
    ("key table SRAM inputs", lambda s, e: "u_key_ram.u_macro/" in e),
    ("other SRAM inputs", lambda s, e: "u_macro/" in e),
    ("SRAM outputs", lambda s, e: "u_macro/" in s),
    ("reset inputs", lambda s, e: s in ("rst_n", "cfg_rst_n")),
    ("host_rdata_ready", lambda s, e: s == "host_rdata_ready"),
    ("other input ports", lambda s, e: "/" not in s),
    ("output ports", lambda s, e: "/" not in e),
    ("AXI4-Lite port registers", lambda s, e: "u_axil_port." in s or "u_axil_port." in e),
    ("other clk registers", lambda s, e: True),
]
LOOP = re.compile(r"u_(enc|dec)_unit\.(round_state|round_key|half_state|half_key|sub_word)")


def read_paths(path, check):
    paths = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2].split()[-1] != check:
                continue
            if len(fields) != 7:
                sys.exit(f"{path}: unreadable slack line: {line.strip()}")
            paths.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not paths:
        sys.exit(f"{path}: no {check} paths")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sign-off sta.tsv of one mode and corner")
    parser.add_argument("--check", default="setup", choices=["setup", "hold"])
    parser.add_argument("--margin", type=float, default=10.0, help="count endpoints under this slack (ps)")
    options = parser.parse_args()

    worst = {}
    counts = {}
    for slack, end, start in read_paths(options.table, options.check):
        name = next(label for label, test in CLASSES if test(start, end))
        below = counts.setdefault(name, [0, 0, 0])
        below[0] += 1
        below[1] += slack < 0
        below[2] += slack < options.margin
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)

    print(f"# {options.check} paths of {options.table}, worst by class, written by scripts/path_classes.py")
    print("class\tworst_ps\tendpoints\tnegative\tunder_margin\tstartpoint\tendpoint")
    for name, _ in CLASSES:
        if name in worst:
            slack, start, end = worst[name]
            total, negative, under = counts[name]
            print(f"{name}\t{slack:+.1f}\t{total}\t{negative}\t{under}\t{start}\t{end}")


if __name__ == "__main__":
    main()
