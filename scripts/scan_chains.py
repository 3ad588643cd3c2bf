#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py
# Scan chain trace of a netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8

# ================================================================ cells
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
LOCKUP = re.compile(r"sg13g2_dl\w+")
PASSING = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+")
INVERTING = re.compile(r"sg13g2_inv_\d+")
CLOCK_GATE = re.compile(r"sg13g2_\w*(lgcp|clkgate|icg)\w*")
GATE_WITH_TEST = "sg13g2_slgcp_1"

SPARE_NAME = re.compile(r"spare_\d+_\d+_\w+")
TIE_CELL = re.compile(r"sg13g2_tie\w+")

# Signal pins of the spare masters, inputs then outputs. The netlist leaves
# out open pins, so they cannot be read from it.
SPARE_PINS = {
    "sg13g2_inv_2":     (("A",), ("Y",)),
    "sg13g2_nand2_2":   (("A", "B"), ("Y",)),
    "sg13g2_nor2_2":    (("A", "B"), ("Y",)),
    "sg13g2_a21oi_1":   (("A1", "A2", "B1"), ("Y",)),
    "sg13g2_a21o_1":    (("A1", "A2", "B1"), ("X",)),
    "sg13g2_mux2_1":    (("A0", "A1", "S"), ("X",)),
    "sg13g2_buf_4":     (("A",), ("X",)),
    "sg13g2_sdfrbpq_1": (("CLK", "D", "RESET_B", "SCD", "SCE"), ("Q",)),
}

# Flops whose shift data could reset a domain or stop a clock
WATCHED = [
    ("reset synchronizer", re.compile(r"_reset_sync\.")),
    ("soft reset",         re.compile(r"\.(dp|cap)_rst_req\b")),
    ("root gate enable",   re.compile(r"u_clocking\.\w+_enable_q\b")),
    ("synchronizer",       re.compile(r"_sync\.(meta|q)\b")),
]
KINDS = [kind for kind, _ in WATCHED]


# ================================================================ netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    cells = {}
    for statement in text.split(";"):
        match = instance.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net:
                pins[pin] = net.strip()
        cells[match.group(2).strip()] = (match.group(1), pins)
    return cells


def index_nets(cells):
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return loads, drivers


def plain(name):
    return name.lstrip("\\").split("$")[0]


def kind_of(name):
    for kind, pattern in WATCHED:
        if pattern.search(plain(name)):
            return kind
    return None


# ================================================================ trace
def next_elements(net, cells, loads, inverted=False, seen=None):
    seen = seen if seen is not None else set()
    found = []
    if net in seen:
        return found
    seen.add(net)
    for name, pin in loads.get(net, []):
        cell = cells[name][0]
        if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
            found.append((name, "flop", inverted))
        elif LOCKUP.fullmatch(cell) and pin == "D" and plain(name).startswith("scan_lockup"):
            found.append((name, "lockup", inverted))
        elif cell.startswith("sg13g2_mux2") and pin == "A1" and "u_scan_out_mux" in name:
            found.append((name, "end", inverted))
        elif PASSING.fullmatch(cell) and pin == "A":
            out = cells[name][1].get("X") or cells[name][1].get("Y")
            flip = inverted ^ bool(INVERTING.fullmatch(cell))
            found += next_elements(out, cells, loads, flip, seen)
    return found


def pad_net(cells, pad, pin):
    if pad not in cells:
        sys.exit(f"no pad {pad} in the netlist")
    return cells[pad][1][pin]


def reaches_pad(net, cells, loads, pad, inverted=False, depth=0):
    for name, pin in loads.get(net, []):
        if name == pad and pin == "c2p":
            return not inverted
        cell = cells[name][0]
        if depth < 8 and PASSING.fullmatch(cell) and pin == "A":
            out = cells[name][1].get("X") or cells[name][1].get("Y")
            flip = inverted ^ bool(INVERTING.fullmatch(cell))
            if reaches_pad(out, cells, loads, pad, flip, depth + 1):
                return True
    return False


def trace_chain(index, cells, loads):
    net = pad_net(cells, f"u_pad_host_rx_data_{index}", "p2c")
    elements = []
    problems = []
    while True:
        found = next_elements(net, cells, loads)
        if len(found) != 1:
            problems.append(f"chain {index}: {len(found)} scan loads after "
                            f"{plain(elements[-1][0]) if elements else 'the input pad'}")
            return elements, problems
        name, kind, inverted = found[0]
        if inverted:
            problems.append(f"chain {index}: inverted path into {plain(name)}")
        if kind == "end":
            if f"g_scan_out[{index}]" not in name:
                problems.append(f"chain {index}: ends on {plain(name)}")
            out = cells[name][1]["X"]
            if not reaches_pad(out, cells, loads, f"u_pad_host_tx_data_{index}"):
                problems.append(f"chain {index}: {plain(name)} does not reach host_tx_data[{index}]")
            return elements, problems
        elements.append((name, kind))
        if len(elements) > len(cells):
            problems.append(f"chain {index}: loop")
            return elements, problems
        net = cells[name][1]["Q"]


# ================================================================ clock gates
def gate_problems(cells, drivers):
    problems = []
    test_mode = pad_net(cells, "u_pad_test_mode", "p2c")
    for name, (cell, pins) in cells.items():
        if not CLOCK_GATE.fullmatch(cell):
            continue
        if cell != GATE_WITH_TEST:
            problems.append(f"clock gate {plain(name)} is {cell}")
            continue
        net = pins.get("SCE")
        inverted = False
        for _ in range(8):
            if net == test_mode or net not in drivers:
                break
            source = cells[drivers[net][0]]
            if not PASSING.fullmatch(source[0]):
                break
            inverted ^= bool(INVERTING.fullmatch(source[0]))
            net = source[1].get("A")
        if net != test_mode or inverted:
            problems.append(f"clock gate {plain(name)} takes SCE from {net}, not test_mode")
    return problems


# ================================================================ used spares
def read_used(path):
    used = {}
    problems = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        return used, [f"cannot read the list {path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3:
            problems.append(f"line {number} of {path} is not 'instance pin net': {line.strip()}")
            continue
        name, pin, net = fields
        if pin in used.get(name, {}):
            problems.append(f"line {number} of {path} lists {name}/{pin} again")
            continue
        used.setdefault(name, {})[pin] = net
    return used, problems


def bare(name):
    return name.replace("\\", "").strip()


def used_problems(used, cells, loads):
    problems = []
    for name, listed in sorted(used.items()):
        if name not in cells:
            problems.append(f"used spare {name} is not in the netlist")
            continue
        cell, pins = cells[name]
        if not SPARE_NAME.fullmatch(name) or cell not in SPARE_PINS:
            problems.append(f"used spare {name} ({cell}) is not a spare gate or flop")
            continue
        inputs, outputs = SPARE_PINS[cell]
        for pin, net in sorted(listed.items()):
            if pin not in inputs + outputs:
                problems.append(f"used spare {name}/{pin} is not a signal pin of {cell}")
            elif pin not in pins:
                problems.append(f"used spare {name}/{pin} is on no net, not {net}")
            elif bare(pins[pin]) != bare(net):
                problems.append(f"used spare {name}/{pin} is on {bare(pins[pin])}, not {net}")
        for pin in inputs + outputs:
            if pin not in listed:
                problems.append(f"used spare {name}/{pin} is not listed")
        for pin in outputs:
            if not loads.get(pins.get(pin)):
                problems.append(f"used spare {name}/{pin} drives no load")
    return problems


def spare_problems(used, cells, loads, drivers):
    problems = []
    for name, (cell, pins) in sorted(cells.items()):
        if not SPARE_NAME.fullmatch(name) or TIE_CELL.fullmatch(cell) or name in used:
            continue
        if cell not in SPARE_PINS:
            problems.append(f"spare {name} is {cell}, not a spare master")
            continue
        inputs, outputs = SPARE_PINS[cell]
        for pin in inputs:
            driver = drivers.get(pins.get(pin))
            if not driver or not TIE_CELL.fullmatch(cells[driver[0]][0]):
                problems.append(f"spare {name}/{pin} is not tied")
        for pin in outputs:
            if loads.get(pins.get(pin)):
                problems.append(f"spare {name}/{pin} drives a load")
    return problems


# ================================================================ main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares-used")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    loads, drivers = index_nets(cells)
    flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.fullmatch(cell)}

    used = {}
    problems = []
    if args.spares_used:
        used, problems = read_used(args.spares_used)
        problems += used_problems(used, cells, loads)
        problems += spare_problems(used, cells, loads, drivers)

    # Spare flops have their clock pin tied low and belong on no chain,
    # as do the spare flops put to use
    used_flops = flops & set(used)
    flops -= used_flops
    spares = {name for name in flops if drivers.get(cells[name][1].get("CLK"), ("", ""))[1] == "L_LO"}
    flops -= spares

    chains = []
    problems += gate_problems(cells, drivers)
    for index in range(CHAINS):
        elements, chain_problems = trace_chain(index, cells, loads)
        chains.append(elements)
        problems += chain_problems

    on_chain = {}
    for index, elements in enumerate(chains):
        position = 0
        for name, kind in elements:
            if kind == "flop":
                if name in on_chain:
                    problems.append(f"{plain(name)} is on chains {on_chain[name][0]} and {index}")
                on_chain[name] = (index, position)
                position += 1
    for name in sorted(flops - set(on_chain)):
        problems.append(f"{plain(name)} is on no chain")
    for name in sorted(spares & set(on_chain)):
        problems.append(f"spare flop {plain(name)} is on chain {on_chain[name][0]}")
    for name in sorted(used_flops & set(on_chain)):
        problems.append(f"used spare flop {plain(name)} is on chain {on_chain[name][0]}")

    lengths = [sum(kind == "flop" for _, kind in elements) for elements in chains]
    lockups = [sum(kind == "lockup" for _, kind in elements) for elements in chains]
    for index, length in enumerate(lengths):
        if length == 0:
            problems.append(f"chain {index} is empty")

    # A chain that ends on a synchronizer's first stage hands shift data
    # straight to an asynchronous crossing
    for index, elements in enumerate(chains):
        if elements and re.search(r"_sync\.meta\b", plain(elements[-1][0])):
            problems.append(f"chain {index} ends on {plain(elements[-1][0])}")

    with open(args.plusargs, "w") as plusargs:
        for index, length in enumerate(lengths):
            plusargs.write(f"+chain_length_{index}={length}\n")

    with open(args.report, "w") as report:
        report.write(f"{'chain':<6} {'flops':>6} {'lockups':>8}\n")
        for index in range(CHAINS):
            report.write(f"{index:<6} {lengths[index]:>6} {lockups[index]:>8}\n")
        report.write(f"{'all':<6} {sum(lengths):>6} {sum(lockups):>8}   of {len(flops)} scan flops, "
                     f"{len(spares)} spare flops apart\n")
        if args.spares_used:
            report.write(f"{'used':<6} {len(used):>6} spare cells listed as used ({len(used_flops)} flops)\n")
        report.write("\n")

        report.write(f"{'kind':<20} {'chain':>5} {'place':>6}  flop\n")
        watched = [(kind_of(name), on_chain[name], plain(name)) for name in on_chain if kind_of(name)]
        for kind, (index, position), name in sorted(watched, key=lambda row: (KINDS.index(row[0]), row[2])):
            report.write(f"{kind:<20} {index:>5} {position:>6}  {name}\n")

        report.write("\n")
        for problem in problems:
            report.write(f"FAIL {problem}\n")
        report.write(f"{'SCAN CHAINS FAIL' if problems else 'SCAN CHAINS PASS'}\n")

    print(open(args.report).read().split("\n\n")[0])
    for kind in KINDS:
        rows = sorted(f"{index}:{position}" for found, (index, position), _ in watched if found == kind)
        print(f"{kind + ' flops':<26} {len(rows):>4}  chain:place {' '.join(rows[:8])}{' ...' if len(rows) > 8 else ''}")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    print("SCAN CHAINS FAIL" if problems else "SCAN CHAINS PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
