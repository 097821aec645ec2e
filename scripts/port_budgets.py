#!/usr/bin/env python3
import argparse
import csv
import hashlib
import math
import os
import re
import sys
from collections import defaultdict

PARTITIONS = ("esq_lane", "esq_egress")
COLUMNS = ["level", "mode", "ports", "direction", "clock", "max_ps", "min_ps",
           "max_instance", "max_end", "min_instance", "min_end"]


class Unreadable(Exception):
    pass


def bit_key(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def ranges(bits):
    found = []
    for bit in sorted(bits):
        if found and found[-1][1] == bit - 1:
            found[-1][1] = bit
        else:
            found.append([bit, bit])
    return found


def bus_name(base, bits):
    if bits == [None]:
        return base
    return ", ".join(f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]"
                     for low, high in reversed(ranges(bits)))


def expand(ports):
    for part in ports.split(", "):
        match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", part)
        if match:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) else high
            for bit in range(low, high + 1):
                yield f"{match.group(1)}[{bit}]"
        elif re.fullmatch(r"\w+", part):
            yield part
        else:
            raise Unreadable(f"cannot read the port list '{ports}'")


def outward(value, kind):
    if value is None:
        return ""
    scaled = value * 10
    return f"{(math.ceil(scaled - 1e-6) if kind == 'max' else math.floor(scaled + 1e-6)) / 10:.1f}"


def read_session(path):
    pins, clocks, far = [], [], {}
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "# end":
        raise Unreadable(f"{path} does not end with its end line")
    for line in lines:
        fields = line.split("\t")
        if line.startswith("#"):
            continue
        if fields[0] == "pin" and len(fields) == 8:
            figures = [None if value == "-" else float(value) for value in fields[6:8]]
            pins.append(dict(level=fields[1], instance=fields[2], port=fields[3], direction=fields[4],
                             clocks=fields[5], max=figures[0], min=figures[1]))
        elif fields[0] == "clock" and len(fields) == 7:
            clocks.append(dict(level=fields[1], instance=fields[2], clock=fields[3],
                               pin=float(fields[4]), mean=float(fields[5]), period=float(fields[6])))
        elif fields[0] == "far" and len(fields) == 7:
            far[(fields[2], fields[3], fields[4])] = (fields[5], fields[6])
        else:
            raise Unreadable(f"{path}: cannot read '{line}'")
    return pins, clocks, far


def read_partition(path):
    means, timed = {}, {}
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        for line in handle.read().splitlines():
            fields = line.split("\t")
            if fields[0] == "clock" and len(fields) == 4:
                means[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "port" and len(fields) in (6, 8) and set(fields[4:6]) <= {"0", "1"}:
                slacks = [None if value == "-" else float(value) for value in fields[6:8]] if len(fields) == 8 else [None, None]
                timed[fields[2]] = dict(direction=fields[3], max=fields[4] == "1", min=fields[5] == "1",
                                        max_slack=slacks[0], min_slack=slacks[1])
            else:
                raise Unreadable(f"{path}: cannot read '{line}'")
    if not means or not timed:
        raise Unreadable(f"{path} holds no clock or no port")
    return means, timed


DELAY = re.compile(r"set_(input|output)_delay\s+(-?[\d.]+)\s+(.*?)\s*\[get_ports \{([^}]*)\}\]\s*$")


def read_constraints(path):
    delays = defaultdict(dict)
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not re.match(r"\s*set_(input|output)_delay\b", line):
                continue
            match = DELAY.match(line.strip())
            if not match:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
            direction, value, options, ports = match.groups()
            clock, kinds = None, {"max", "min"}
            rest = options
            while rest:
                option = re.match(r"(-clock \[get_clocks \{(\S+)\}\]|-reference_pin \[get_pins \{[^}]*\}\]"
                                  r"|-add_delay|-max|-min|-rise|-fall)\s*", rest)
                if not option:
                    raise Unreadable(f"{path}:{number}: cannot read the option '{rest}'")
                if option.group(2):
                    clock = option.group(2)
                elif option.group(1) in ("-max", "-min"):
                    kinds = {option.group(1)[1:]}
                rest = rest[option.end():]
            if clock is None:
                raise Unreadable(f"{path}:{number}: the delay names no clock")
            for port in ports.split():
                for kind in kinds:
                    entry = delays[(direction, port)]
                    previous = entry.get(kind)
                    if previous and previous[0] != clock:
                        raise Unreadable(f"{path}:{number}: {port} has delays on {previous[0]} and {clock}")
                    value_ps = float(value)
                    if previous:
                        value_ps = max(value_ps, previous[1]) if kind == "max" else min(value_ps, previous[1])
                    entry[kind] = (clock, value_ps)
    return delays


def read_table(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or list(rows[0].keys()) != COLUMNS:
        raise Unreadable(f"{path} has no rows or not the columns {','.join(COLUMNS)}")
    for row in rows:
        for kind in ("max", "min"):
            value = row[f"{kind}_ps"]
            if value and not re.fullmatch(r"-?\d+\.\d", value):
                raise Unreadable(f"{path}: cannot read the figure '{value}' of {row['ports']}")
    return rows


def compare(rows, level, mode, delays, timed):
    """Disagreements and notes of one level and mode; the table's figures are rounded outward."""
    disagreements, notes = [], []
    seen = set()
    untimed = defaultdict(list)
    for row in rows:
        if row["level"] != level or row["mode"] != mode:
            continue
        for port in expand(row["ports"]):
            seen.add(port)
            if port not in timed:
                disagreements.append(f"{level} {mode}: {port} is in the table but is no port of {level}")
                continue
            kind_word = "input" if row["direction"] == "input" else "output"
            for kind in ("max", "min"):
                budget = row[f"{kind}_ps"]
                if not budget:
                    continue
                if not timed[port][kind]:
                    untimed[(row["ports"], kind)].append(port)
                    continue
                constraint = delays.get((kind_word, port), {}).get(kind)
                if constraint is None:
                    disagreements.append(f"{level} {mode}: {port} has no {kind} {kind_word} delay")
                    continue
                clock, value = constraint
                if clock != row["clock"]:
                    disagreements.append(f"{level} {mode}: {port} is constrained on {clock}, the budget is on {row['clock']}")
                elif kind == "max" and value < float(budget):
                    disagreements.append(f"{level} {mode}: {port} {kind_word} delay {value:.1f} ps is below the budget's maximum {budget} ps")
                elif kind == "min" and value > float(budget):
                    disagreements.append(f"{level} {mode}: {port} minimum {kind_word} delay {value:.1f} ps is above the budget's minimum {budget} ps")
    for port in sorted(set(timed) - seen):
        disagreements.append(f"{level} {mode}: the port {port} is missing from the table")
    for (ports, kind), bits in sorted(untimed.items()):
        notes.append(f"{level} {mode}: {ports}: {len(bits)} bits not compared at the {kind}imum, since {level}'s own constraints time no path through them in {mode}")
    return disagreements, notes


def short_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def group(pins_by_corner, far_by_corner, mode, constraints, per_bit=False):
    """Rows of the table: each bit, or the bits of one bus that share a clock and the partition's own delays."""
    bits = defaultdict(dict)
    for corner, kind in (("slow", "max"), ("fast", "min")):
        for pin in pins_by_corner[corner]:
            key = (pin["level"], pin["port"])
            entry = bits[key].setdefault("direction", pin["direction"])
            clocks = bits[key].setdefault("clocks", set())
            if pin["clocks"]:
                clocks.update(pin["clocks"].split(","))
            value = pin[kind]
            if value is None:
                continue
            best = bits[key].get(kind)
            if best is None or (value > best[0] if kind == "max" else value < best[0]):
                bits[key][kind] = (value, pin["instance"])
    buses = defaultdict(list)
    for (level, port), entry in bits.items():
        base, bit = bit_key(port)
        clock = ",".join(sorted(entry["clocks"])) or "none"
        held = constraints[(level, mode)].get((entry["direction"], port), {})
        delays = tuple(held[kind][1] if kind in held else None for kind in ("max", "min"))
        name = port if per_bit else base
        buses[(level, name, entry["direction"], clock, delays)].append((bit, entry))
    rows = []
    for (level, name, direction, clock, _), members in buses.items():
        base = bit_key(name)[0]
        ports = name if per_bit else bus_name(base, [bit for bit, _ in members])
        row = dict(level=level, mode=mode, ports=ports, direction=direction, clock=clock)
        for kind, corner in (("max", "slow"), ("min", "fast")):
            figures = [entry[kind] for _, entry in members if kind in entry]
            if figures:
                value, instance = (max if kind == "max" else min)(figures, key=lambda item: item[0])
                pin, end = far_by_corner[corner].get((instance, base, kind), ("", ""))
                if per_bit and pin != name:
                    pin, end = "", ""
                far = (f"{pin} from {end}" if direction == "input" else f"{pin} to {end}") if pin else ""
                row.update({f"{kind}_ps": outward(value, kind), f"{kind}_instance": instance, f"{kind}_end": far})
            else:
                row.update({f"{kind}_ps": "", f"{kind}_instance": "", f"{kind}_end": ""})
        rows.append(row)
    order = {"input": 0, "output": 1}
    rows.sort(key=lambda row: (PARTITIONS.index(row["level"]), order[row["direction"]], row["ports"]))
    return rows


def rst_table(title, header, lines):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [header] + lines:
        text.append(f"   * - {line[0]}")
        text.extend(f"     - {cell}" for cell in line[1:])
    return text + [""]


def literal(text):
    return f"``{text}``" if text else ""


def far_end(row, kind):
    if not row[f"{kind}_end"]:
        return ""
    pin, word, end = row[f"{kind}_end"].split(" ", 2)
    return f"{literal(row[f'{kind}_instance'])}: {literal(pin)} {word} {literal(end)}"


def write(args):
    modes = args.modes
    rows, groups, clocks, constraints, timed_ports, means = [], [], [], {}, {}, {}
    for mode in modes:
        pins_by_corner, far_by_corner = {}, {}
        for corner in ("slow", "fast"):
            pins, session_clocks, far = read_session(os.path.join(args.dir, f"esq.{mode}.{corner}.txt"))
            pins_by_corner[corner], far_by_corner[corner] = pins, far
            clocks += [dict(clock, mode=mode, corner=corner) for clock in session_clocks]
            for level in PARTITIONS:
                level_means, timed = read_partition(os.path.join(args.dir, f"{level}.{mode}.{corner}.txt"))
                means.update({(level, mode, corner, clock): value for (_, clock), value in level_means.items()})
                timed_ports[(level, mode)] = timed
        for level in PARTITIONS:
            constraints[(level, mode)] = read_constraints(os.path.join(args.dir, f"{level}.{mode}.slow.written.sdc"))
        rows += group(pins_by_corner, far_by_corner, mode, constraints, per_bit=True)
        groups += group(pins_by_corner, far_by_corner, mode, constraints)
    figures = {(row["level"], row["mode"], row["ports"], kind): float(row[f"{kind}_ps"])
               for row in rows for kind in ("max", "min") if row[f"{kind}_ps"]}

    layout = os.path.relpath(args.layout, args.build)
    origin = f"from the routed top {layout} (sha256 {short_sum(args.layout)}) and the partitions' timing views"
    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# generated by scripts/port_budgets.py (make port-budgets) {origin}\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    text = [f".. generated by scripts/port_budgets.py (make port-budgets) {origin}", "",
            "Partition port budgets", "======================", ""]
    text += [
        "Every port of ``esq_lane`` and ``esq_egress`` has the input or output delay that the routed top gives it, "
        "counted from the mean clock arrival at the partition's registers. That mean is the clock's arrival at the "
        "instance's clock pin in the top, midway between early and late, plus the partition's own mean register "
        "arrival from an ideal edge at that pin, which its routed database gives with its own constraints and "
        "extracted parasitics. The top is timed with its extracted parasitics and the partitions' timing views, "
        "one corner in each session, the slow corner for the maximum and the fast corner for the minimum, and each "
        "figure is the worst over the instances of the partition (``u_lane0`` to ``u_lane3`` for the lane).",
        "",
        ".. list-table:: budget of a port",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Maximum (slow corner)",
        "     - Minimum (fast corner)",
        "   * - input",
        "     - latest arrival at the pin less the mean clock arrival",
        "     - earliest arrival at the pin less the mean clock arrival",
        "   * - output",
        "     - the mean clock arrival plus the period, less the setup uncertainty and the top's setup required time at the pin",
        "     - the mean clock arrival plus the hold uncertainty, less the top's hold required time at the pin",
        "",
        "An output budget is therefore the output delay at which the partition's own check asks exactly what the top's "
        "path asks, since both sides apply the same uncertainty. Maxima are rounded up and minima down to 0.1 ps.",
        "",
        "The budgets are the partitions' own input and output delays: the figures of the specification's Port "
        "budgets section, raised or lowered bit by bit in the constraints' generated list where the routed top "
        "needs more of the cycle. A partition's constraint agrees with the top when, for every bit and mode on the "
        "budget's clock, its maximum input or output delay is at least the top's maximum and its minimum delay is at "
        "most the top's minimum. ``make check-budgets`` compares the constraints as the timer holds them, written back from "
        "the partition's routed database, and fails on every bit that disagrees. A port that the partition's own "
        "constraints do not time in a mode (``scan_in`` and ``scan_en`` in ``func``, where ``scan_en`` is held at 0) "
        "is not compared, and a bit without a path in the top has no figure.",
        "",
        "The table in ``port_budgets.csv`` holds one row for each bit, and the check compares each bit's own figure "
        "with its own constraint. The tables below group the bits of a bus that share a constraint, with the top's "
        "worst figure over the group and the least margin of any one bit.",
        "",
        "The last two columns name the worst bit of the whole bus and the far end of its path in the top: the startpoint "
        "for an input, the endpoint for an output.",
        "",
    ]

    text += ["Clock arrival", "-------------", ""]
    lines = []
    for clock in sorted(clocks, key=lambda item: (item["mode"], item["corner"] != "slow", item["instance"])):
        insertion = means[(clock["level"], clock["mode"], clock["corner"], clock["clock"])]
        lines.append([literal(clock["instance"]), clock["mode"], clock["corner"], f"{clock['pin']:.1f}",
                      f"{insertion:.1f}", f"{clock['mean']:.1f}"])
    text += rst_table("mean clock arrival of each instance (ps)",
                      ["Instance", "Mode", "Corner", "At the clock pin", "Registers from the pin", "Mean at the registers"],
                      lines)

    failures = []
    for level in PARTITIONS:
        heading = f"Lane partition ({literal(level)})" if level == "esq_lane" else f"Egress partition ({literal(level)})"
        text += [heading, "-" * len(heading), ""]
        for mode in modes:
            delays = constraints[(level, mode)]
            disagreements, _ = compare(rows, level, mode, delays, timed_ports[(level, mode)])
            failures += disagreements
            lines = []
            for row in (row for row in groups if row["level"] == level and row["mode"] == mode):
                kind_word = "input" if row["direction"] == "input" else "output"
                held = set()
                for port in expand(row["ports"]):
                    entry = delays.get((kind_word, port), {})
                    held.add(tuple(f"{entry[kind][1]:.0f}" if kind in entry else "none" for kind in ("max", "min")))
                held_text = ", ".join(f"{maximum} / {minimum}" for maximum, minimum in sorted(held))
                margins = []
                for kind in ("max", "min"):
                    pairs = [(delays.get((kind_word, port), {}).get(kind), figures.get((level, mode, port, kind)))
                             for port in expand(row["ports"])]
                    pairs = [(held[1], figure) for held, figure in pairs if held and figure is not None]
                    if pairs:
                        least = min((held - figure) if kind == "max" else (figure - held) for held, figure in pairs)
                        margins.append(f"{least:.1f}")
                    else:
                        margins.append("none")
                lines.append([literal(row["ports"]), row["direction"], row["clock"], row["max_ps"] or "no path",
                              row["min_ps"] or "no path", held_text, " / ".join(margins),
                              far_end(row, "max"), far_end(row, "min")])
            text += rst_table(f"{level}, {mode} (ps)",
                              ["Ports", "Direction", "Clock", "Top's maximum", "Top's minimum",
                               "Budget maximum / minimum", "Top's margin", "Longest in the bus", "Shortest in the bus"], lines)

    text += ["Disagreements", "-------------", "",
             "A partition's constraints are its side of the contract, and its sign-off run shows that it meets them. "
             "The top meets its side when, for every bit, its arrival stays at or below the partition's maximum input "
             "delay and at or above its minimum, and its required time leaves the partition's output delays likewise. "
             "This table counts from the mean of the clock pin's early and late arrival and gives no credit for the "
             "clock path that launch and capture share in the top, so a bit may disagree here by a few picoseconds and "
             "still meet. ``make check-budgets`` judges the top's share by timing the routed top with the partitions' "
             "budget views, in which every port asks for exactly its budget.", ""]
    if failures:
        text += [f"When this table was written, {len(failures)} bits disagreed with the partitions' constraints, "
                 "grouped here by bus:", ""]
        summary = defaultdict(list)
        for failure in failures:
            match = re.match(r"(\S+ \S+): (\w+)(?:\[\d+\])? (.*(?:below the budget's maximum|above the budget's minimum)).*$", failure)
            key = (match.group(1), match.group(2), match.group(3)) if match else (failure, None, None)
            summary[key].append(failure)
        for (where, bus, _), items in summary.items():
            if bus is None:
                text.append(f"- {where}")
            else:
                text.append(f"- {where}, ``{bus}``: {len(items)} bits, for example {items[0].split(': ', 1)[1]}")
        text.append("")
    else:
        text += ["When this table was written, every constraint agreed with it.", ""]
    with open(args.rst, "w") as handle:
        handle.write("\n".join(text))
    print(f"port budgets: {len(rows)} rows, {len(failures)} disagreeing bits, written to {args.rst} and {args.csv}")


def check(args):
    rows = read_table(args.table)
    failures, notes = [], []
    for level, mode, sdc, ports in args.case:
        _, timed = read_partition(ports)
        found, remarks = compare(rows, level, mode, read_constraints(sdc), timed)
        failures += found
        notes += remarks
    for note in notes:
        print(note)
    for failure in failures:
        print(failure)
    if failures:
        print(f"BUDGET CHECK FAIL: {len(failures)} bits disagree with {args.table}")
        return 1
    print(f"BUDGET CHECK PASS: every compared bit of {len(args.case)} constraint files agrees with {args.table}")
    return 0


BLOCK_START = "# port budgets"
BLOCK_END = "# end of port budgets"
TOP_MARGIN = 20.0
TOP_MARGIN_LEAST = 5.0
SHIFT_TOP_MARGIN = 1000.0
PARTITION_MARGIN = 10.0
GRID = 5.0
SHIFT_GRID = 100.0


def budget(kind, held, top, reach, grid, margin=TOP_MARGIN):
    """A bit's budget: the held figure where the top keeps its margin, else moved toward the partition's reach."""
    if kind == "max":
        value = max(held, min(top + margin, reach - PARTITION_MARGIN), top + TOP_MARGIN_LEAST)
        return held if value == held else math.ceil(value / grid - 1e-9) * grid
    value = min(held, max(top - TOP_MARGIN, reach + PARTITION_MARGIN), top - TOP_MARGIN_LEAST)
    return held if value == held else math.floor(value / grid + 1e-9) * grid


def derive(args):
    """Per-bit budgets of both partitions from the routed top and partitions, written into their constraints."""
    moved = defaultdict(lambda: defaultdict(list))
    lines = []
    for mode in args.modes:
        top = {}
        for corner, kind in (("slow", "max"), ("fast", "min")):
            pins, _, _ = read_session(os.path.join(args.dir, f"esq.{mode}.{corner}.txt"))
            for pin in pins:
                value = pin[kind]
                key = (pin["level"], pin["port"], kind)
                if value is not None and (key not in top or (value > top[key] if kind == "max" else value < top[key])):
                    top[key] = value
        for level in PARTITIONS:
            held = read_constraints(os.path.join(args.dir, f"{level}.{mode}.slow.written.sdc"))
            _, slow = read_partition(os.path.join(args.dir, f"{level}.{mode}.slow.txt"))
            _, fast = read_partition(os.path.join(args.dir, f"{level}.{mode}.fast.txt"))
            for port, entry in slow.items():
                word = "input" if entry["direction"] == "input" else "output"
                for kind, timed in (("max", slow), ("min", fast)):
                    slack = timed[port][f"{kind}_slack"]
                    constraint = held.get((word, port), {}).get(kind)
                    arrival = top.get((level, port, kind))
                    if slack is None or constraint is None or arrival is None:
                        continue
                    value = constraint[1]
                    reach = value + slack if kind == "max" else value - slack
                    # The 10 ns shift clock leaves thousands of picoseconds at the maximum, so the top keeps
                    # a wide margin there, which the top's flow does not hold in shift mode, and a coarse
                    # step keeps the list short.
                    shift_max = mode == "shift" and kind == "max"
                    figure = budget(kind, value, arrival, reach, SHIFT_GRID if shift_max else GRID,
                                    SHIFT_TOP_MARGIN if shift_max else TOP_MARGIN)
                    if figure != value:
                        moved[(level, mode)][(word, kind, bit_key(port)[0], figure)].append(port)
                        lines.append(f"{level} {mode} {port} {kind}: top {arrival:.1f}, reach {reach:.1f}, held {value:.1f}, budget {figure:.0f}")
    for level in PARTITIONS:
        for mode in args.modes:
            path = os.path.join(args.constraints, f"{level}.{mode}.sdc")
            with open(path) as handle:
                text = handle.read()
            start = text.find(BLOCK_START + "\n")
            head = text[:start].rstrip("\n") if start >= 0 else text.rstrip("\n")
            groups = moved[(level, mode)]
            block = [BLOCK_START,
                     f"# generated by scripts/port_budgets.py (make budget-derive) from {args.origin}",
                     "# bits whose routed top path leaves too little of the figures above",
                     "set port_budgets {"]
            for (word, kind, _, figure), ports in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], item[0][2], -item[0][3])):
                ordered = sorted(ports, key=lambda port: bit_key(port)[1] or 0)
                block.append(f"  {word} {kind} {figure:.0f} {{{' '.join(ordered)}}}")
            block += ["}",
                      "foreach {direction kind delay ports} $port_budgets {",
                      "  set_${direction}_delay {*}$outside -$kind $delay [get_ports $ports]",
                      "}",
                      BLOCK_END]
            with open(path, "w") as handle:
                handle.write(head + "\n\n" + "\n".join(block) + "\n")
    with open(args.log, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"budget derive: {len(lines)} bit figures moved, listed in {args.log}")


def timing(args):
    """The top's share: every partition pin met in the routed top timed with budget views."""
    misses, lines = [], []
    for path in args.report:
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
        with open(path) as handle:
            text = handle.read().splitlines()
        if not text or text[-1] != "# end":
            raise Unreadable(f"{path} does not end with its end line")
        kinds = set()
        for line in text[:-1]:
            fields = line.split("\t")
            if fields[0] == "miss" and len(fields) == 4:
                misses.append(f"{os.path.basename(path)}: {fields[2]} {fields[1]} slack {float(fields[3]):.1f} ps")
            elif fields[0] == "worst" and len(fields) == 4:
                lines.append(f"{os.path.basename(path)}: worst {fields[1]} slack {float(fields[3]):.1f} ps at {fields[2]}")
            elif fields[0] == "pins" and len(fields) == 4 and fields[1] in ("max", "min"):
                kinds.add(fields[1])
            else:
                raise Unreadable(f"{path}: cannot read '{line}'")
        if kinds != {"max", "min"}:
            raise Unreadable(f"{path} does not hold both kinds")
    for line in lines + misses:
        print(line)
    if misses:
        print(f"BUDGET TIMING FAIL: {len(misses)} partition pins of the routed top miss their budgets")
        return 1
    print(f"BUDGET TIMING PASS: every partition pin meets its budget in {len(args.report)} sessions")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--dir", required=True)
    writer.add_argument("--build", required=True)
    writer.add_argument("--layout", required=True)
    writer.add_argument("--modes", nargs="+", default=["func", "shift"])
    writer.add_argument("--rst", required=True)
    writer.add_argument("--csv", required=True)
    deriver = commands.add_parser("derive")
    deriver.add_argument("--dir", required=True)
    deriver.add_argument("--constraints", required=True)
    deriver.add_argument("--origin", required=True)
    deriver.add_argument("--log", required=True)
    deriver.add_argument("--modes", nargs="+", default=["func", "shift"])
    timer = commands.add_parser("timing")
    timer.add_argument("--report", nargs="+", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--table", required=True)
    checker.add_argument("--case", nargs=4, action="append", required=True, metavar=("LEVEL", "MODE", "SDC", "PORTS"))
    args = parser.parse_args()
    try:
        if args.command == "write":
            write(args)
            return 0
        if args.command == "derive":
            derive(args)
            return 0
        if args.command == "timing":
            return timing(args)
        return check(args)
    except (Unreadable, ValueError, KeyError) as error:
        print(f"BUDGET CHECK ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
