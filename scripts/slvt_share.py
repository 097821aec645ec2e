#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\S+_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "assign", "parameter",
    "localparam", "defparam", "specify", "initial", "always", "genvar", "integer", "real", "function", "task",
}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(",
                      re.DOTALL)
MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.DOTALL)


class Unreadable(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def verilog_instances(text):
    modules = {}
    for match in MODULE.finditer(strip_comments(text)):
        name, body = match.group(1), match.group(2)
        # the header ends at the first semicolon
        body = body.split(";", 1)[1] if ";" in body else ""
        instances = Counter()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in KEYWORDS or statement.startswith("`"):
                continue
            instance = INSTANCE.match(statement)
            if instance:
                instances[instance.group(1)] += 1
        modules[name] = instances
    if not modules:
        raise Unreadable("no module found")
    return modules


def flatten(modules, top):
    # instances of modules defined in the file are expanded, as often as they are used
    totals = Counter()

    def expand(name, times, trail):
        if name in trail:
            raise Unreadable(f"module {name} instantiates itself")
        for kind, count in modules[name].items():
            if kind in modules:
                expand(kind, times * count, trail + (name,))
            else:
                totals[kind] += times * count

    expand(top, 1, ())
    return totals


def verilog_counts(text, top):
    modules = verilog_instances(text)
    if top is None:
        used = {kind for instances in modules.values() for kind in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Unreadable(f"{len(tops)} top modules ({', '.join(tops)}), name one with --top")
        top = tops[0]
    elif top not in modules:
        raise Unreadable(f"no module {top}")
    return top, flatten(modules, top)


def def_counts(text):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise Unreadable("no COMPONENTS section")
    totals = Counter()
    found = 0
    for statement in section.group(2).split(";"):
        component = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if component:
            totals[component.group(2)] += 1
            found += 1
        elif statement.strip():
            raise Unreadable(f"component not parsed: {statement.strip()[:80]}")
    if found != int(section.group(1)):
        raise Unreadable(f"COMPONENTS says {section.group(1)} and lists {found}")
    return design.group(1) if design else "?", totals


def classify(totals):
    flavours = Counter()
    physical = Counter()
    others = Counter()
    for kind, count in totals.items():
        cell = CELL.match(kind)
        if not cell:
            others[kind] += count
        elif PHYSICAL.match(kind):
            physical[FLAVOURS[cell.group(1)]] += count
        else:
            flavours[FLAVOURS[cell.group(1)]] += count
    return flavours, physical, others


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", type=Path)
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=25.0)
    arguments = parser.parse_args()

    status = 0
    for path in arguments.files:
        try:
            text = path.read_text(errors="replace")
            is_def = path.suffix.lower() == ".def" or re.search(r"^\s*COMPONENTS\s+\d+", text, re.MULTILINE)
            design, totals = def_counts(text) if is_def else verilog_counts(text, arguments.top)
        except FileNotFoundError:
            print(f"SLVT SHARE FAIL {path}: no such file")
            status = max(status, 2)
            continue
        except (OSError, Unreadable) as error:
            print(f"SLVT SHARE FAIL {path}: {error}")
            status = max(status, 2)
            continue

        flavours, physical, others = classify(totals)
        logic_cells = sum(flavours.values())
        all_cells = logic_cells + sum(physical.values())
        print(f"{path} ({'DEF' if is_def else 'netlist'}, {design})")
        print(f"  {'flavour':8} {'cells':>9} {'share':>7} {'with physical':>14}")
        for flavour in FLAVOURS.values():
            count = flavours[flavour]
            with_physical = count + physical[flavour]
            print(f"  {flavour:8} {count:9d} {share(count, logic_cells):6.2f}% {with_physical:9d} "
                  f"{share(with_physical, all_cells):5.2f}%")
        print(f"  {'total':8} {logic_cells:9d} {'':7} {all_cells:9d}")
        if others:
            listed = ", ".join(f"{kind} {count}" for kind, count in sorted(others.items()))
            print(f"  not counted (macros and blocks): {listed}")

        # tap, filler and decap cells are left out, because they would dilute the share
        slvt = share(flavours["SLVT"], logic_cells)
        if logic_cells == 0:
            print(f"SLVT SHARE FAIL {path}: no standard cells found")
            status = max(status, 2)
        elif slvt > arguments.limit:
            print(f"SLVT SHARE FAIL {path}: SLVT is {slvt:.2f}% of {logic_cells} cells, above {arguments.limit:g}%")
            status = max(status, 1)
        else:
            print(f"SLVT SHARE PASS {path}: SLVT is {slvt:.2f}% of {logic_cells} cells, limit {arguments.limit:g}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
