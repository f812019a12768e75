#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 16
BLOCK = 64
MARKER_OFFSET = 8
WINDOW = 32

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def say(text):
    print(f"scan-sim: {text}", flush=True)


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
            say(f"pass {text}")
        else:
            self.failed += 1
            say(f"FAIL {text}")
        return ok


def plain(name):
    return name.replace("\\", "").strip()


def cell_kind(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


# Netlist reading
# Only single-net pin connections are kept, which is all that the scan
# paths, clocks and scan enables use.
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+ruhr_ime\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path} holds no module ruhr_ime")
    listed = len(re.findall(r"^\s*SDF\w+\s", match.group(1), re.M))
    cells = {}
    drivers = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]*?)\s*\)")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("assign "):
            left, _, right = statement[7:].partition("=")
            drivers[plain(left)] = ("assign", plain(right))
            continue
        head = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not head or head.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        cell, name, body = head.group(1), plain(head.group(2)), head.group(3)
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(body) if net.strip()}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    read = sum(1 for cell, _ in cells.values() if cell.startswith("SDF"))
    if read != listed:
        raise ValueError(f"{path} lists {listed} scan flops but {read} were read")
    return cells, drivers


def back_through_buffers(net, cells, drivers, allow):
    """Follow a net back through the given cell kinds to a port; return (port, inversions)."""
    inversions = 0
    for _ in range(1000):
        driver = drivers.get(net)
        if driver is None:
            return net, inversions
        if driver[0] == "assign":
            net = driver[1]
            continue
        cell, pins = cells[driver[0]]
        kind = cell_kind(cell)
        if kind.startswith("ICG") and "ICG" in allow:
            net = pins.get("CLK")
        elif kind.startswith(("BUF", "HB")) and "BUF" in allow:
            net = pins.get("A")
        elif kind.startswith(("INV", "CKINV")) and "INV" in allow:
            inversions += 1
            net = pins.get("A")
        else:
            return None, inversions
    return None, inversions


def trace_chain(index, cells, drivers):
    """Walk back from scan_out[index] to scan_in[index] and list the path."""
    net = f"scan_out[{index}]"
    start = f"scan_in[{index}]"
    flops = []
    inverters = 0
    inversions_after = []
    seen = set()
    while net != start:
        if net in seen:
            return flops, inverters, inversions_after, f"loops at net {net}"
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return flops, inverters, inversions_after, f"net {net} has no driver"
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin = driver
        cell, pins = cells[name]
        kind = cell_kind(cell)
        if kind.startswith("SDF") and pin == "QN":
            inversions_after.append(inverters + len(flops))
            flops.append(name)
            net = pins.get("SI")
        elif kind.startswith(("BUF", "HB")):
            net = pins.get("A")
        elif kind.startswith(("INV", "CKINV")):
            inverters += 1
            net = pins.get("A")
        else:
            return flops, inverters, inversions_after, f"{name} ({cell}) drives the path"
        if net is None:
            return flops, inverters, inversions_after, f"{name} has an open input"
    flops.reverse()
    inversions_after.reverse()
    return flops, inverters, inversions_after, None


def read_chain_record(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                _, index, domain, length = line.split()
                current = int(index)
                chains[current] = {"domain": domain, "length": int(length), "flops": []}
            elif current is not None and line.startswith(" "):
                chains[current]["flops"].append(plain(line))
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


# Structure of the chains
def check_structure(netlist, record, tally):
    cells, drivers = read_netlist(netlist)
    scan_flops = {name for name, (cell, _) in cells.items() if cell_kind(cell).startswith("SDF")}
    plain_flops = [name for name, (cell, _) in cells.items() if cell_kind(cell).startswith(("DFF", "DHL", "DLL"))]
    say(f"{netlist}: {len(cells)} cells, {len(scan_flops)} scan flops")
    tally.check(not plain_flops, f"no flop without scan ({len(plain_flops)} found)")

    chains = {}
    on_chains = set()
    for index in range(CHAINS):
        flops, inverters, inversions_after, error = trace_chain(index, cells, drivers)
        expected = record.get(index)
        domains = set()
        bad_enables = 0
        for name in flops:
            pins = cells[name][1]
            port, inverted = back_through_buffers(pins.get("CLK"), cells, drivers, {"ICG", "BUF", "INV"})
            domains.add(port if not inverted % 2 else f"inverted {port}")
            port, inverted = back_through_buffers(pins.get("SE"), cells, drivers, {"BUF", "INV"})
            if port != "scan_en" or inverted % 2:
                bad_enables += 1
        chains[index] = {
            "flops": flops,
            "inverters": inverters,
            "inversions_after": inversions_after,
            "complete": error is None,
        }
        on_chains.update(flops)
        problems = []
        if error:
            problems.append(f"trace stops after {len(flops)} flops: {error}")
        if expected is None:
            problems.append("no chain in the record")
        elif error is None and flops != expected["flops"]:
            first = next((i for i, (a, b) in enumerate(zip(flops, expected["flops"])) if a != b),
                         min(len(flops), len(expected["flops"])))
            problems.append(f"netlist chain of {len(flops)} flops differs from the record's {expected['length']} at position {first}")
        if len(domains) != 1 or not domains <= {"clk", "cfg_clk"}:
            problems.append(f"clocks {sorted(str(d) for d in domains)}")
        if bad_enables:
            problems.append(f"{bad_enables} flops with SE not on scan_en")
        domain = next(iter(domains)) if len(domains) == 1 else "mixed"
        tally.check(not problems,
                    f"chain {index} traced: {len(flops)} flops on {domain}, {inverters} inverters"
                    + ("" if not problems else "; " + "; ".join(problems)))
    tally.check(on_chains == scan_flops,
                f"every scan flop on a chain ({len(on_chains & scan_flops)} of {len(scan_flops)})")
    return chains


# Stimulus
# Each chain gets 0011 repeated, overlaid in every 64-bit block with a
# 12-bit marker of the chain number and the block number, so a wrong length,
# a wrong inversion or two crossed chains all show as mismatches.
def stimulus_bit(chain, cycle):
    block, offset = divmod(cycle, BLOCK)
    if MARKER_OFFSET <= offset < MARKER_OFFSET + 12:
        marker = (chain << 8) | (block & 0xFF)
        return (marker >> (offset - MARKER_OFFSET)) & 1
    return (cycle >> 1) & 1


def write_stimulus(path, cycles):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus_bit(chain, cycle)) for chain in reversed(range(CHAINS))) + "\n")


def read_record(path):
    shifted = {"load": [], "unload": []}
    keys = []
    states = {}
    checks = []
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in shifted and len(words) == 3 and len(words[2]) == CHAINS:
                shifted[words[0]].append(words[2].lower())
            elif words[0] == "state":
                states[words[1]] = int(words[2], 16)
            elif words[0] == "key":
                keys.append((f"{words[1]} round {words[2]}", int(words[3], 16)))
            elif words[0] == "check":
                checks.append((words[1], words[2] == "pass", " ".join(words[3:])))
            elif words[0] == "end":
                ended = True
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    return shifted, keys, states, checks, ended


def chain_stream(samples, chain):
    return "".join(sample[CHAINS - 1 - chain] for sample in samples)


def invert(text):
    return text.translate(str.maketrans("01", "10"))


# Pattern check of one chain
def check_pattern(chain, length, parity, stream, tally):
    cycles = len(stream)
    sent = "".join(str(stimulus_bit(chain, cycle)) for cycle in range(cycles))
    expected = sent if not parity else invert(sent)
    first_known = next((t for t, bit in enumerate(stream) if bit in "01"), None)
    seen = None
    for delay in range(1, cycles - BLOCK):
        tail = stream[delay:]
        if tail == expected[:cycles - delay] or tail == invert(expected[:cycles - delay]):
            seen = delay
            break
    observed = stream[length:]
    mismatches = sum(1 for a, b in zip(observed, expected) if a != b)
    compared = len(observed)
    return tally.check(
        mismatches == 0 and compared > 0,
        f"chain {chain} shifts {compared} bits after {length} cycles"
        + (", inverted" if parity else ", not inverted")
        + f"; first known bit at cycle {first_known}, pattern seen at delay {seen}"
        + ("" if mismatches == 0 else f"; {mismatches} bits wrong or unknown"))


# Key search
def key_words(keys):
    words = {}
    for label, value in keys:
        for index in range(4):
            word = (value >> (32 * index)) & 0xFFFFFFFF
            words[word] = f"{label} word {index}"
    return words


def windows(bits, words, where):
    """Find 32-bit windows of a bit list (LSB first) equal to a key word either way round."""
    hits = []
    for start in range(len(bits) - WINDOW + 1):
        window = bits[start:start + WINDOW]
        if any(bit not in (0, 1) for bit in window):
            continue
        value = sum(bit << i for i, bit in enumerate(window))
        reverse = sum(bit << (WINDOW - 1 - i) for i, bit in enumerate(window))
        for candidate, form in ((value, ""), (reverse, " bit-reversed"),
                                (value ^ 0xFFFFFFFF, " inverted"), (reverse ^ 0xFFFFFFFF, " bit-reversed inverted")):
            if candidate in words:
                hits.append(f"{where} bits {start}..{start + WINDOW - 1} hold {words[candidate]}{form}")
    return hits


def register_of(name):
    match = re.match(r"^(.*)\[(\d+)\](\$_\w+)?$", name)
    if match:
        return match.group(1), int(match.group(2))
    return re.sub(r"\$_\w+$", "", name), 0


def check_keys(chains, samples, keys, states, tally):
    words = key_words(keys)
    hits = []
    registers = {}
    unknown = 0
    total = 0
    for chain, info in chains.items():
        flops = info["flops"]
        length = len(flops)
        stream = chain_stream(samples, chain)
        raw = [int(bit) if bit in "01" else None for bit in stream[:length]]
        hits += windows(raw, words, f"scan_out[{chain}] stream")

        # Undo the inversions between each flop and scan_out. QN holds the
        # complement of the captured bit.
        values = []
        for position, name in enumerate(flops):
            bit = stream[length - 1 - position] if length - 1 - position < len(stream) else "x"
            if bit not in "01":
                values.append(None)
                continue
            captured = 1 - (int(bit) ^ (info["inversions_after"][position] & 1))
            values.append(captured)
            base, index = register_of(name)
            registers.setdefault(base, {})[index] = captured
        unknown += values.count(None)
        total += length
        hits += windows(values, words, f"chain {chain}")
    # Compare registers that software read with their unloaded bits, which
    # shows that the flops' order and inversions are undone correctly
    for suffix, value in sorted(states.items()):
        found = [base for base in registers if base.endswith("." + suffix)]
        unloaded = None
        complete = False
        if len(found) == 1:
            bits = registers[found[0]]
            unloaded = sum(bits.get(i, 0) << i for i in range(32))
            complete = all(i in bits for i in range(min(32, max(bits) + 1)))
        tally.check(len(found) == 1 and complete and unloaded == value,
                    f"unloaded {suffix} reads 0x{unloaded or 0:08x} as over AXI4-Lite 0x{value:08x}"
                    + ("" if len(found) == 1 else f" ({len(found)} registers named *.{suffix})"))

    for base, bits in sorted(registers.items()):
        if len(bits) < WINDOW:
            continue
        vector = [bits.get(i) for i in range(max(bits) + 1)]
        hits += windows(vector, words, base)
    for hit in hits[:20]:
        say(f"  {hit}")
    return tally.check(not hits and total > 0,
                       f"no key word in {total} flops after traffic ({len(words)} round-key words of K1 and K2, "
                       f"{unknown} flops unknown, {len(registers)} registers)"
                       + ("" if not hits else f"; {len(hits)} windows hold key words"))


def write_file_list(path, netlist, key_ram, testbench):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
    lines = [f"-v {kit}/stdcell/{name}" for name in KIT_MODELS]
    lines += [
        f"-v {key_ram}",
        "-v rtl/macros/fakeram7_64x256.sv",
        "-v rtl/macros/fakeram7_128x64.sv",
        netlist,
        "tests/tb_ime_pkg.sv",
        "tests/scan/scan_ce_watch.sv",
        testbench,
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(args, tally):
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    for path, what in ((args.netlist, "netlist"), (args.chains, "chain record"),
                       (args.key_ram, "key memory model")):
        if not os.path.isfile(path):
            tally.check(False, f"{what} {path} exists")
    if tally.failed:
        return

    say(f"read the chain record {args.chains}")
    record = read_chain_record(args.chains)
    lengths = [record[i]["length"] for i in sorted(record)]
    tally.check(len(record) == CHAINS, f"record lists {len(record)} chains of {CHAINS}")
    if not lengths:
        return

    say("trace the chains in the netlist")
    chains = check_structure(args.netlist, record, tally)

    # Simulate
    longest = max(lengths)
    load_cycles = 2 * longest + BLOCK
    unload_cycles = longest + 8
    stimulus = os.path.join(args.work, "stimulus.txt")
    record_path = os.path.join(args.work, "record.txt")
    file_list = os.path.join(args.work, "files.f")
    write_stimulus(stimulus, load_cycles)
    write_file_list(file_list, args.netlist, args.key_ram, args.testbench)
    if os.path.exists(record_path):
        os.remove(record_path)
    say(f"simulate: {load_cycles} shift cycles, traffic, {unload_cycles} unload cycles")
    sim_started = time.time()
    status = subprocess.call(["tools/dft_sim.sh", "sim", file_list, "scan_shift_tb", os.path.join(args.work, "sim.log"),
                              f"+stimulus={stimulus}", f"+record={record_path}",
                              f"+load_cycles={load_cycles}", f"+unload_cycles={unload_cycles}"])
    say(f"simulation took {time.time() - sim_started:.1f} s")
    tally.check(status == 0, f"simulation ends with status {status}")
    if not os.path.exists(record_path):
        tally.check(False, "simulation wrote its record")
        return
    shifted, keys, states, checks, ended = read_record(record_path)
    tally.check(ended and len(shifted["load"]) == load_cycles and len(shifted["unload"]) == unload_cycles,
                f"record complete ({len(shifted['load'])} load and {len(shifted['unload'])} unload cycles)")

    say("compare the shifted patterns")
    for chain in range(CHAINS):
        if chain not in record:
            continue
        length = record[chain]["length"]
        parity = (length + chains[chain]["inverters"]) % 2
        check_pattern(chain, length, parity, chain_stream(shifted["load"], chain), tally)

    for name, ok, detail in checks:
        tally.check(ok, f"{name.replace('_', ' ')}: {detail}")

    say("search the unloaded flops for key words")
    if keys and len(states) == 2 and len(shifted["unload"]) == unload_cycles:
        check_keys(chains, shifted["unload"], keys, states, tally)
    else:
        tally.check(False, "key words and unload data in the record")

    say(f"chain lengths {' '.join(str(n) for n in lengths)}, {time.time() - started:.1f} s in all")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="chain record of the stitching")
    parser.add_argument("--key-ram", required=True, help="model of the key table macro")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--testbench", default="tests/scan/scan_shift_tb.sv")
    args = parser.parse_args()

    # A file that cannot be read ends the run as a failure
    tally = Tally()
    try:
        run(args, tally)
    except (OSError, ValueError) as error:
        tally.check(False, f"run stopped: {error}")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
