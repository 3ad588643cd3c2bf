#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_check.py
# Timing models against the routed chip's port timing
# ----------------------------------------------------------------------

import argparse
import re
import sys
from bisect import bisect_left

TOLERANCE = 0.01
FLOOR_NS = 0.0005

# Arc types that the port timing gives, and those of clock pins that it
# does not
CONSTRAINTS = {"setup_rising": "setup", "recovery_rising": "setup",
               "hold_rising": "hold", "removal_rising": "hold"}
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class CheckError(Exception):
    pass


# ================================================================ Liberty
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token, text.count("\n", 0, match.start()) + 1
    if position != len(text):
        raise CheckError(f"{path}: cannot read the end of the file")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    stream = list(tokens(text, path))
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(stream):
            raise CheckError(f"{path}: ends inside a group")
        token, line = stream[at]
        if expected is not None and token != expected:
            raise CheckError(f"{path}:{line}: found {token!r} where {expected!r} belongs")
        at += 1
        return token

    def statement(parent):
        name = take()
        if stream[at][0] == ":":
            take(":")
            value = take()
            take(";")
            parent.attributes[name] = unquote(value)
            return
        take("(")
        args = []
        while stream[at][0] != ")":
            token = take()
            if token != ",":
                args.append(unquote(token))
        take(")")
        if stream[at][0] == "{":
            take("{")
            group = Group(name, args)
            while stream[at][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if stream[at][0] == ";":
                take(";")
            parent.attributes[name] = args

    root = Group("file", [])
    while at < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text, path):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise CheckError(f"{path}: a table holds {text!r}")


class Table:
    """A table read at named conditions, linear between and beyond its points."""

    def __init__(self, group, templates, path):
        template = templates.get(group.args[0] if group.args else "")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                continue
            index = group.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
            if index is None:
                raise CheckError(f"{path}: table {group.kind} has no index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0], path))
        rows = group.attributes.get("values")
        if rows is None:
            raise CheckError(f"{path}: table {group.kind} has no values")
        self.values = [numbers(row, path) for row in rows]
        shape = [len(index) for index in self.indices]
        if len(shape) == 1:
            self.values = [value for row in self.values for value in row]
        found = [len(self.values), len(self.values[0])] if len(shape) == 2 else [len(self.values)]
        if shape and found != shape:
            raise CheckError(f"{path}: table {group.kind} is {found}, its index {shape}")

    @staticmethod
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect_left(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    def at(self, conditions):
        for variable in self.variables:
            if variable not in conditions:
                raise CheckError(f"table over {variable}, which the port timing does not give")
        if not self.variables:
            return self.values[0] if isinstance(self.values[0], float) else self.values[0][0]
        if len(self.variables) == 1:
            low, high, share = self.bracket(self.indices[0], conditions[self.variables[0]])
            return self.values[low] + share * (self.values[high] - self.values[low])
        low_1, high_1, share_1 = self.bracket(self.indices[0], conditions[self.variables[0]])
        low_2, high_2, share_2 = self.bracket(self.indices[1], conditions[self.variables[1]])

        def row(index):
            line = self.values[index]
            return line[low_2] + share_2 * (line[high_2] - line[low_2])
        return row(low_1) + share_1 * (row(high_1) - row(low_1))


def model_arcs(path):
    """Each arc of the model as (kind, port, clock, edge) with its tables."""
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: holds {len(cells)} cells")

    pins = {}
    clocks = set()
    stack = [(group, None) for group in cells[0].groups]
    while stack:
        group, bus_direction = stack.pop()
        if group.kind == "bus":
            stack.extend((member, group.attributes.get("direction")) for member in group.groups)
        elif group.kind == "pin":
            if bus_direction and "direction" not in group.attributes:
                group.attributes["direction"] = bus_direction
            pins[group.args[0]] = group
            if group.attributes.get("clock") == "true":
                clocks.add(group.args[0])

    arcs = {}
    skipped = 0
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        own_load = float(pin.attributes.get("capacitance", "0"))
        outputs = [timing for timing in pin.find("timing") if timing.attributes.get("timing_type") == "rising_edge"]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in CLOCK_ARCS and name in clocks:
                skipped += 1
                continue
            if kind in CONSTRAINTS and direction == "input":
                for edge in ("rise", "fall"):
                    for table in timing.find(f"{edge}_constraint"):
                        arcs[(CONSTRAINTS[kind], name, clock, edge)] = (Table(table, templates, path), 0.0)
                continue
            if kind == "rising_edge" and direction == "output":
                # A model with early times gives them in a second group of
                # the same arc, which carries an sdf_cond. With one group,
                # it stands for both.
                marked = "sdf_cond" in timing.attributes
                kinds = ["early"] if marked else ["late"]
                if not marked and not any("sdf_cond" in other.attributes for other in outputs):
                    kinds.append("early")
                for kind_name in kinds:
                    for edge in ("rise", "fall"):
                        for table in timing.find(f"cell_{edge}"):
                            arcs[(kind_name, name, clock, edge)] = (Table(table, templates, path), own_load)
                continue
            raise CheckError(f"{path}: pin {name} has a {kind} arc, which the check cannot compare")
    return {name: pin.attributes.get("direction") for name, pin in pins.items()}, arcs, skipped


# ================================================================ port timing
def read_budgets(path):
    ports = {}
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] in ("setup", "hold") and len(fields) == 5:
                figures[tuple(fields[:4])] = {None: float(fields[4])}
            elif fields[0] in ("late", "early") and len(fields) == 6:
                figures.setdefault(tuple(fields[:4]), {})[float(fields[4])] = float(fields[5])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
    if not ports:
        raise CheckError(f"{path}: no ports")
    return ports, figures


# Clocked budgets of the constraints, which the model must carry
DELAY = re.compile(r"^set_(input|output)_delay\s.*-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]\s*$")


def read_budget_ports(path):
    budgets = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not re.match(r"set_(input|output)_delay\b", line):
            continue
        match = DELAY.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        budgets.add(match.groups())
    if not budgets:
        raise CheckError(f"{path}: sets no input or output delay")
    return budgets


# ================================================================ comparison
def compare(corner, liberty, budgets_path, budget_ports, rows):
    directions, arcs, skipped = model_arcs(liberty)
    ports, figures = read_budgets(budgets_path)
    faults = []

    if directions != ports:
        for port in sorted(set(directions) | set(ports)):
            if directions.get(port) != ports.get(port):
                faults.append(f"{corner}: port {port} is {directions.get(port, 'missing')} in the model "
                              f"and {ports.get(port, 'missing')} in the layout")

    for direction, clock, port in sorted(budget_ports):
        kinds = ("setup", "hold") if direction == "input" else ("late", "early")
        for kind in kinds:
            for edge in ("rise", "fall"):
                if (kind, port, clock, edge) not in arcs:
                    faults.append(f"{corner}: {kind} {edge} of {port} against {clock} is missing from the model")

    for key in sorted(arcs):
        kind, port, clock, edge = key
        table, own_load = arcs[key]
        if key not in figures:
            faults.append(f"{corner}: {kind} {edge} of {port} against {clock} has no path in the layout")
            continue
        for load, measured in sorted(figures[key].items(), key=lambda item: item[0] or 0.0):
            # The layout's timing counts the pad's own capacitance into the
            # load of its port, as the model counts its pin's capacitance
            # into the total net capacitance.
            conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                          "input_net_transition": 0.0}
            if load is not None:
                conditions["total_output_net_capacitance"] = load + own_load
            try:
                model = table.at(conditions)
            except CheckError as error:
                raise CheckError(f"{liberty}: {kind} {edge} of {port}: {error}")
            difference = model - measured
            allowed = max(TOLERANCE * abs(measured), FLOOR_NS)
            good = abs(difference) <= allowed
            rows.append((corner, kind, port, clock, edge, "--" if load is None else f"{load:g}",
                         model, measured, difference, good))
            if not good:
                faults.append(f"{corner}: {kind} {edge} of {port} against {clock}"
                              f"{'' if load is None else f' at {load:g} pF'}: model {model:.4f} ns, "
                              f"layout {measured:.4f} ns")
    if not arcs:
        faults.append(f"{corner}: the model has no port arcs")
    return faults, len(arcs), skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="constraints the models were written with")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "LIBERTY", "BUDGETS"))
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    rows = []
    faults = []
    summary = []
    try:
        budget_ports = read_budget_ports(options.sdc)
        for corner, liberty, budgets in options.corner:
            found, compared, skipped = compare(corner, liberty, budgets, budget_ports, rows)
            faults.extend(found)
            summary.append(f"{corner}: {compared} arcs compared, {skipped} clock arcs not compared, "
                           f"{len(found)} faults")
    except CheckError as error:
        faults.append(f"cannot check: {error}")

    header = f"{'corner':<17} {'arc':<6} {'port':<17} {'clock':<9} {'edge':<5} {'load':>5} " \
             f"{'model':>9} {'layout':>9} {'diff':>8}"
    lines = [header]
    for corner, kind, port, clock, edge, load, model, measured, difference, good in rows:
        lines.append(f"{corner:<17} {kind:<6} {port:<17} {clock:<9} {edge:<5} {load:>5} "
                     f"{model:9.4f} {measured:9.4f} {difference:+8.4f}{'' if good else '  FAIL'}")
    if rows:
        worst = max(rows, key=lambda row: abs(row[8]) / max(TOLERANCE * abs(row[7]), FLOOR_NS))
        summary.append(f"largest difference {worst[8] * 1000:+.2f} ps ({worst[1]} {worst[4]} of {worst[2]} "
                       f"at {worst[0]}), {abs(worst[8]) / max(abs(worst[7]), 1e-9) * 100:.3f}%")
    verdict = f"HANDOFF CHECK FAIL: {len(faults)}" if faults else "HANDOFF CHECK PASS"

    with open(options.report, "w") as report:
        report.write("\n".join(lines + [""] + summary + faults + [verdict]) + "\n")
    for line in summary + faults[:40] + [verdict]:
        print(line)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
