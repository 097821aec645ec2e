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


def shift(kind, timing_type, early, slack):
    """The amount added to one arc's table so that it gives the partition's budget rather than its own path."""
    if kind is None:
        return 0.0
    if timing_type == "setup_rising":
        return slack["max"] or 0.0
    if timing_type == "hold_rising":
        return slack["min"] or 0.0
    if timing_type == "rising_edge":
        return -(slack["min"] or 0.0) if early else (slack["max"] or 0.0)
    return 0.0


def convert(source, target, slacks):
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
    out = []
    for line in lines:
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
            table_depth = depth
            entry = slacks.get(pin)
            offset = shift(table, timing_type, early, entry) if entry else 0.0
            if offset:
                shifted.add(pin)
        elif table is not None and offset and line.lstrip().startswith("values") or (table is not None and offset and line.lstrip().startswith('"')):
            line = NUMBER.sub(lambda number: f"{float(number.group(0)) + offset:.3f}", line)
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
    args = parser.parse_args()
    try:
        slacks = read_slacks(args.ports)
        shifted = convert(args.view, args.out, slacks)
    except (Unreadable, OSError, ValueError) as error:
        print(f"BUDGET VIEW ERROR: {error}")
        return 2
    timed = {port for port, entry in slacks.items() if entry["max"] is not None or entry["min"] is not None}
    print(f"budget view: {len(shifted)} of {len(timed)} timed ports moved to their budgets, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
