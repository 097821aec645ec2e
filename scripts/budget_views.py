#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r'\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r"\s*timing\(\)\s*\{\s*$")
TYPE = re.compile(r"\s*timing_type\s*:\s*(\w+)\s*;\s*$")
TABLE = re.compile(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class Unreadable(Exception):
    pass


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 4:
            continue
        if fields[0] != "port" or len(fields) != 8:
            raise Unreadable(f"{path}: cannot read '{line}' (a port line with slacks has 8 fields)")
        figures = [None if value == "-" else float(value) for value in fields[6:8]]
        slacks[fields[2]] = dict(direction=fields[3], max=figures[0], min=figures[1])
    if not slacks:
        raise Unreadable(f"{path} holds no port")
    return slacks


def shift(kind, timing_type, early, slack, margin):
    """The amount added to one arc's table so that it gives the partition's budget rather than its own path."""
    if kind is None:
        return 0.0
    if timing_type == "setup_rising" and slack["max"] is not None:
        return slack["max"] + margin
    if timing_type == "hold_rising":
        return slack["min"] or 0.0
    if timing_type == "rising_edge":
        if early:
            return -(slack["min"] or 0.0)
        return slack["max"] + margin if slack["max"] is not None else 0.0
    return 0.0


TEMPLATE = re.compile(r"\s*lu_table_template\((\w+)\)\s*\{\s*$")
VARIABLE = re.compile(r"\s*variable_(\d)\s*:\s*(\w+)\s*;")
INDEX = re.compile(r'\s*index_(\d)\("([^"]*)"\)')


def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        match = TEMPLATE.match(line)
        if match:
            name = match.group(1)
            templates[name] = {}
            continue
        if name is None:
            continue
        match = VARIABLE.match(line)
        if match:
            templates[name][f"variable_{match.group(1)}"] = match.group(2)
        match = INDEX.match(line)
        if match:
            templates[name][f"index_{match.group(1)}"] = [float(value) for value in match.group(2).split(",")]
        if "}" in line:
            name = None
    return templates


def at(indices, row, load):
    """A table row's value at one load, by the same linear interpolation as the timer."""
    if load <= indices[0]:
        return row[0]
    for number in range(1, len(indices)):
        if load <= indices[number] or number == len(indices) - 1:
            low, high = indices[number - 1], indices[number]
            return row[number - 1] + (row[number] - row[number - 1]) * (load - low) / (high - low)
    return row[-1]


def rewrite_table(lines, offset, template, early, load):
    """A table's values lines with the offset added, and no credit for a load below the budget's own."""
    text = "\n".join(lines)
    rows = [[float(value) for value in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', text)]
    capacitance = None
    for axis in ("1", "2"):
        if template.get(f"variable_{axis}") == "total_output_net_capacitance":
            capacitance = axis
    if capacitance == "2":
        indices = template["index_2"]
        for row in rows:
            nominal = at(indices, row, load)
            for number, index in enumerate(indices):
                if index < load:
                    row[number] = min(row[number], nominal) if early else max(row[number], nominal)
    elif capacitance == "1":
        indices = template["index_1"]
        columns = list(zip(*rows))
        for column_number, column in enumerate(columns):
            nominal = at(indices, list(column), load)
            for number, index in enumerate(indices):
                if index < load:
                    value = rows[number][column_number]
                    rows[number][column_number] = min(value, nominal) if early else max(value, nominal)
    shifted = iter([value + offset for row in rows for value in row])
    return [NUMBER.sub(lambda number: f"{next(shifted):.3f}", line) if '"' in line else line for line in lines]


def convert(source, target, slacks, load, margin):
    pin = None
    depth = 0
    pin_depth = None
    timing_depth = None
    timing_type = None
    early = False
    table = None
    table_depth = None
    offset = 0.0
    shifted = set()
    with open(source) as handle:
        lines = handle.read().splitlines()
    templates = read_templates(lines)
    out = []
    held = None
    template = None
    for line in lines:
        if held is not None:
            held.append(line)
            if ");" in line:
                out.extend(rewrite_table(held, offset, template, early, load))
                held = None
            depth += line.count("{") - line.count("}")
            continue
        opened = line.count("{")
        closed = line.count("}")
        match = PIN.match(line)
        if match and pin is None:
            pin = match.group(1)
            pin_depth = depth
        elif pin is not None and TIMING.match(line):
            timing_depth = depth
            timing_type = None
            early = False
        elif timing_depth is not None and TYPE.match(line):
            timing_type = TYPE.match(line).group(1)
        elif timing_depth is not None and "sdf_cond" in line:
            early = True
        elif timing_depth is not None and TABLE.match(line):
            table = TABLE.match(line).group(1)
            template = templates.get(TABLE.match(line).group(2), {})
            table_depth = depth
            entry = slacks.get(pin)
            offset = shift(table, timing_type, early, entry, margin) if entry else 0.0
            if offset:
                shifted.add(pin)
        elif table is not None and offset and line.lstrip().startswith("values"):
            if ");" in line:
                line = rewrite_table([line], offset, template, early, load)[0]
            else:
                held = [line]
                continue
        depth += opened - closed
        if table is not None and depth <= table_depth:
            table = None
            offset = 0.0
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin is not None and depth <= pin_depth:
            pin = None
        out.append(line)
    if depth != 0:
        raise Unreadable(f"{source}: braces do not balance")
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return shifted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--load", type=float, required=True, help="the output load of the partition's constraints (fF)")
    parser.add_argument("--margin", type=float, required=True, help="setup kept inside each budget (ps)")
    args = parser.parse_args()
    try:
        slacks = read_slacks(args.ports)
        shifted = convert(args.view, args.out, slacks, args.load, args.margin)
    except (Unreadable, OSError, ValueError) as error:
        print(f"BUDGET VIEW ERROR: {error}")
        return 2
    timed = {port for port, entry in slacks.items() if entry["max"] is not None or entry["min"] is not None}
    print(f"budget view: {len(shifted)} of {len(timed)} timed ports moved to their budgets, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
