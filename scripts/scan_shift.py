#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
LOCKUP_LATCH = re.compile(r"^DLL\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
KIT_SUFFIX = "_ASAP7_75t_R"
KIT_FLAVORS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
MINIMUM_WINDOW = 256
FLUSH_MARGIN = 512

IN_LINE = re.compile(r"SCAN IN (\d+) ([01xz]+)")
OUT_LINE = re.compile(r"SCAN OUT (\d+) ([01xz]+)")
START_LINE = re.compile(r"SCAN START chains (\d+) cycles (\d+)")
SIMULATOR_ERROR = re.compile(r"(^|: )(ERROR|%Error|Error|error)\b")


class NetlistError(Exception):
    pass


# netlist reading

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.+)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*((?:\{{[^}}]*\}})|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
BIT_SELECT = re.compile(rf"^({IDENTIFIER})\s*\[\s*(-?\d+)\s*\]$")
CONSTANT = re.compile(r"^\d*'[bdhoBDHO][0-9a-fA-FxXzZ_]+$|^\d+$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression_bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            found = []
            for part in split_top(text[1:-1]):
                found.extend(self.expression_bits(part))
            return found
        if CONSTANT.match(text):
            width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
            return [None] * width
        if match := BIT_SELECT.match(text):
            return [f"{plain(match.group(1))}[{match.group(2)}]"]
        return self.bits(plain(text))


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    # an escaped name ends at white space, so a semicolon inside one is kept by protecting it first
    protected = re.sub(r"\\\S+", lambda match: match.group(0).replace(";", "\0"), text)
    for statement in protected.split(";"):
        yield statement.replace("\0", ";").strip()


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(Path(path).read_text()):
            if not statement:
                continue
            if statement.startswith("module"):
                header = statement[len("module"):].strip()
                name = plain(re.match(IDENTIFIER, header).group(0))
                if name in modules:
                    raise NetlistError(f"{path}: module {name} is defined twice")
                module = Module(name)
                modules[name] = module
                ports = header[header.find("(") + 1:header.rfind(")")] if "(" in header else ""
                module.ports = [plain(port) for port in ports.split(",") if port.strip()]
                continue
            if statement.startswith("endmodule"):
                module = None
                rest = statement[len("endmodule"):].strip()
                if rest.startswith("module"):
                    raise NetlistError(f"{path}: a module follows endmodule without a separator")
                continue
            if module is None:
                continue
            if match := DECLARATION.match(statement):
                kind, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = plain(name)
                    if high is not None:
                        module.ranges[name] = (int(high), int(low))
                    if kind != "wire":
                        module.directions[name] = kind
                continue
            if match := ASSIGN.match(statement):
                left = module.expression_bits(match.group(1))
                right = module.expression_bits(match.group(2))
                if len(left) != len(right):
                    raise NetlistError(f"{path}: widths differ in 'assign {match.group(1)} = {match.group(2)}'")
                module.assigns.extend(zip(left, right))
                continue
            if match := INSTANCE.match(statement):
                master, name, body = match.groups()
                module.instances[plain(name)] = (plain(master), body)
                continue
            raise NetlistError(f"{path}: statement not parsed in {module.name}: {statement[:120]}")
    return modules


# connectivity of each module, with instance pins resolved to nets bit by bit
class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.pins = {}
        self.loads = {}
        for module in modules.values():
            self.connect(module)

    def connect(self, module):
        pins = {}
        loads = {}
        for name, (master, body) in module.instances.items():
            child = self.modules.get(master)
            connections = {}
            for pin, expression in CONNECTION.findall(body):
                pin = plain(pin)
                nets = module.expression_bits(expression)
                if child is not None:
                    bits = child.bits(pin)
                    if len(bits) != len(nets):
                        raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(bits)} bits and "
                                           f"{len(nets)} nets")
                    for bit, net in zip(bits, nets):
                        connections[bit] = net
                elif len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{index}]"] = net
            pins[name] = connections
            for pin, net in connections.items():
                if net is not None:
                    loads.setdefault(net, []).append((name, pin))
        for left, right in module.assigns:
            if right is not None:
                loads.setdefault(right, []).append((None, left))
        self.pins[module.name] = pins
        self.loads[module.name] = loads

    def count_scan_flops(self, module_name=None):
        module = self.modules[module_name or self.top]
        count = 0
        for master, _ in module.instances.values():
            if master in self.modules:
                count += self.count_scan_flops(master)
            elif SCAN_FLOP.match(master):
                count += 1
        return count

    # from a net through buffers, inverters and assigns to the next element of the chain
    def next_stop(self, context, net, chain):
        module_name, path = context[-1]
        module = self.modules[module_name]
        pins = self.pins[module_name]
        loads = self.loads[module_name]
        stops = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inverted = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and current in module.bits("scan_out"):
                stops.append(("port", current, inverted))
            for instance, pin in loads.get(current, []):
                if instance is None:
                    todo.append((pin, inverted))
                    continue
                master = module.instances[instance][0]
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        stops.append(("enter", (instance, master, pin), inverted))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance, inverted))
                elif LOCKUP_LATCH.match(master) and pin == "D":
                    stops.append(("latch", instance, inverted))
                elif BUFFER.match(master) and pin == "A":
                    todo.append((pins[instance].get("Y"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    todo.append((pins[instance].get("Y"), inverted ^ 1))
            todo = [(item, flag) for item, flag in todo if item is not None]
        if len(stops) != 1:
            where = f"{path}{net}" if path else net
            if not stops:
                raise NetlistError(f"chain {chain} stops at net {where}, which reaches no scan input or port")
            described = ", ".join(f"{kind} {detail}" for kind, detail, _ in stops[:4])
            raise NetlistError(f"chain {chain} forks at net {where} into {described}")
        return stops[0]

    # the chain's scan flops in order, and the parity of the inversions along it
    def trace(self, chain):
        top = self.modules[self.top]
        start = f"scan_in[{chain}]"
        if start not in top.bits("scan_in"):
            raise NetlistError(f"{self.top} has no port {start}")
        context = [(self.top, "")]
        net = start
        flops = []
        seen = set()
        parity = 0
        while True:
            kind, detail, inverted = self.next_stop(context, net, chain)
            parity ^= inverted
            module_name, path = context[-1]
            if kind == "flop":
                name = f"{path}{detail}"
                if name in seen:
                    raise NetlistError(f"chain {chain} meets {name} a second time")
                seen.add(name)
                flops.append(name)
                output = "QN" if "QN" in self.pins[module_name][detail] else "Q"
                parity ^= 1 if output == "QN" else 0
                net = self.pins[module_name][detail].get(output)
            elif kind == "latch":
                net = self.pins[module_name][detail].get("Q")
            elif kind == "enter":
                instance, master, pin = detail
                context.append((master, f"{path}{instance}/"))
                net = pin
            elif len(context) > 1:
                context.pop()
                parent_name, _ = context[-1]
                instance = path.rstrip("/").split("/")[-1]
                net = self.pins[parent_name][instance].get(detail)
            else:
                if detail != f"scan_out[{chain}]":
                    raise NetlistError(f"chain {chain} ends at port {detail}")
                return flops, parity
            if net is None:
                raise NetlistError(f"chain {chain} stops at an open output after {flops[-1] if flops else start}")


# simulation inputs

# The kit has Verilog models of its RVT cells only. A run-time copy gives each of them the
# LVT and SLVT names as well, and leaves out the cells that the project models itself.
def kit_models(cell_dir, own_models, out_path):
    primitives = {}
    modules = {}
    own = set()
    for path in own_models:
        own.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    for path in sorted(Path(cell_dir).glob("asap7sc7p5t_*.v")) + [Path(cell_dir) / "empty.v"]:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            if match.group(1) not in own:
                modules.setdefault(match.group(1), match.group(0))
    if not modules:
        raise NetlistError(f"no cell models in {cell_dir}")
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines.extend(primitives.values())
    for name, body in modules.items():
        lines.append(body)
        if name.endswith(KIT_SUFFIX):
            for flavor in KIT_FLAVORS:
                lines.append(body.replace(name, name[:-len(KIT_SUFFIX)] + flavor, 1))
    lines.append("`endcelldefine")
    out_path.write_text("\n".join(lines) + "\n")
    return len(modules)


def write_instance(module, clocks, chains, out_path):
    missing = [port for port in ["scan_en", "scan_in", "scan_out", *clocks] if port not in module.directions]
    if missing:
        raise NetlistError(f"{module.name} lacks the ports {', '.join(missing)}")
    if len(module.bits("scan_in")) != chains or len(module.bits("scan_out")) != chains:
        raise NetlistError(f"{module.name}: scan_in and scan_out are not {chains} bits wide")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            value = "scan_clk"
        elif port in ("scan_en", "scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    text = f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n"
    out_path.write_text(text)


# results

# the smallest shift after which the output repeats the input, and whether it is inverted
def measure(applied, observed):
    cycles = len(applied)
    for delay in range(1, cycles - MINIMUM_WINDOW + 2):
        first = observed[delay - 1]
        if first not in "01":
            continue
        inverted = first != applied[0]
        ok = True
        for cycle in range(delay, cycles + 1):
            seen = observed[cycle - 1]
            expected = applied[cycle - delay]
            if seen not in "01" or (seen != expected) != inverted:
                ok = False
                break
        if ok:
            return delay, inverted
    return None, None


def crossed(chain, applied, bits_out):
    for other, bits in sorted(applied.items()):
        if other != chain and len(bits) == len(bits_out):
            delay, _ = measure(bits, bits_out)
            if delay is not None:
                return f", but repeats the input of chain {other} after {delay} shifts"
    return ""


def parse_log(lines):
    applied = {}
    observed = {}
    start = None
    done = False
    for line in lines:
        line = line.strip()
        if match := START_LINE.fullmatch(line):
            start = (int(match.group(1)), int(match.group(2)))
        elif match := IN_LINE.fullmatch(line):
            applied[int(match.group(1))] = match.group(2)
        elif match := OUT_LINE.fullmatch(line):
            observed[int(match.group(1))] = match.group(2)
        elif line == "SCAN DONE":
            done = True
        elif line.startswith("SCAN "):
            raise NetlistError(f"log line not parsed: {line[:80]}")
    return start, applied, observed, done


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, type=Path)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--cells", required=True, type=Path)
    parser.add_argument("--model", action="append", default=[], type=Path)
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("command", nargs="+")
    arguments = parser.parse_args()

    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    report_path = work / "report.rst"
    log_path = work / "simulation.log"
    problems = []
    rows = []
    status = None
    total_flops = 0

    try:
        for path in arguments.netlist + arguments.model + [arguments.bench]:
            if not path.is_file():
                raise NetlistError(f"cannot read {path}")
        modules = read_netlists(arguments.netlist)
        design = Design(modules, arguments.top)
        total_flops = design.count_scan_flops()
        if total_flops == 0:
            raise NetlistError(f"{arguments.top} holds no scan flops")
        chains = []
        for chain in range(arguments.chains):
            try:
                flops, parity = design.trace(chain)
                chains.append((flops, parity))
            except NetlistError as error:
                problems.append(str(error))
                chains.append((None, None))
        on_chains = [name for flops, _ in chains if flops is not None for name in flops]
        if len(set(on_chains)) != len(on_chains):
            problems.append(f"{len(on_chains) - len(set(on_chains))} scan flops stand on two chains")
        if len(on_chains) != total_flops and all(flops is not None for flops, _ in chains):
            problems.append(f"the chains hold {len(on_chains)} of the {total_flops} scan flops")

        longest = max([len(flops) for flops, _ in chains if flops is not None] + [total_flops // arguments.chains])
        cycles = longest + FLUSH_MARGIN
        kit_models(arguments.cells, arguments.model, work / "cells.v")
        (work / "scan_shift_settings.svh").write_text(
            f"  localparam int CHAINS = {arguments.chains};\n"
            f"  localparam int CYCLES = {cycles};\n"
            f"  localparam logic [31:0] SEED = 32'd{arguments.seed};\n")
        write_instance(modules[arguments.top], arguments.clock, arguments.chains, work / "scan_shift_instance.svh")
        files = [work / "cells.v", *arguments.model, *arguments.netlist, arguments.bench]
        (work / "files.f").write_text(f"+incdir+{work.resolve()}\n" + "".join(f"{Path(path).resolve()}\n" for path in files))

        with open(log_path, "w") as output:
            try:
                code = subprocess.run(arguments.command, stdout=output, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout).returncode
                status = "exit status 0" if code == 0 else f"exit status {code}"
            except subprocess.TimeoutExpired:
                status = f"a time-out after {arguments.timeout} s"
            except OSError as error:
                status = f"a failure to start ({error})"
        if status != "exit status 0":
            problems.append(f"the simulator ended with {status}")
        lines = log_path.read_text(errors="replace").splitlines()
        errors = [line.strip() for line in lines if SIMULATOR_ERROR.search(line)]
        if errors:
            problems.append(f"the simulator reported {len(errors)} errors, the first: {errors[0][:160]}")
        start, applied, observed, done = parse_log(lines)
        if not done:
            problems.append("the testbench did not reach its end line")
        if start != (arguments.chains, cycles):
            problems.append(f"the testbench started with {start}, not {arguments.chains} chains and {cycles} cycles")

        for chain, (flops, parity) in enumerate(chains):
            expected = len(flops) if flops is not None else None
            bits_in = applied.get(chain)
            bits_out = observed.get(chain)
            delay = inverted = None
            unknown = None
            verdict = "fail"
            if bits_in is None or bits_out is None or len(bits_in) != cycles or len(bits_out) != cycles:
                problems.append(f"chain {chain}: the log lacks its bits")
            else:
                delay, inverted = measure(bits_in, bits_out)
                if expected is not None:
                    unknown = sum(1 for bit in bits_out[expected - 1:] if bit not in "01")
                if delay is None:
                    problems.append(f"chain {chain}: the output never repeats the input{crossed(chain, applied, bits_out)}")
                elif expected is None:
                    problems.append(f"chain {chain}: the output repeats the input after {delay} shifts, "
                                    f"but the chain could not be traced")
                elif delay != expected:
                    problems.append(f"chain {chain}: the output repeats the input after {delay} shifts, "
                                    f"against {expected} scan flops on the chain")
                elif inverted != bool(parity):
                    problems.append(f"chain {chain}: the output is {'inverted' if inverted else 'true'}, "
                                    f"against {'an odd' if parity else 'an even'} number of inversions")
                elif unknown:
                    problems.append(f"chain {chain}: {unknown} unknown bits after the flush")
                else:
                    verdict = "pass"
            rows.append([chain, expected if expected is not None else "-", delay if delay is not None else "-",
                         "-" if parity is None else ("odd" if parity else "even"),
                         "-" if inverted is None else ("inverted" if inverted else "true"),
                         "-" if unknown is None else unknown, verdict])
    except NetlistError as error:
        problems.append(str(error))

    title = f"Scan shift of {arguments.top}"
    lines = [
        title,
        "=" * len(title),
        "",
        f"Netlists: {', '.join(str(path) for path in arguments.netlist)}.",
        "",
        f"The netlist ran in four states from unknown flops, with scan_en high and the other inputs low. "
        f"{' and '.join(arguments.clock)} ran together as the scan clock at 10 ns. The kit's models of its RVT "
        f"cells stood in for the LVT and SLVT cells too. Each chain shifted its own pseudo-random sequence. "
        f"A chain passes when its output repeats its input after exactly as many shifts as it has scan flops "
        f"in the netlist, with the inversion of its flops and inverters, and is never unknown once it is "
        f"flushed. The netlist holds {total_flops} scan flops.",
        "",
    ]
    if rows:
        lines += simple_table(["Chain", "Flops", "Shifts", "Inversions", "Output", "Unknown", "Verdict"], rows)
        lines.append("")
    if status:
        lines += [f"The simulator ended with {status}.", ""]
    if problems:
        lines += ["The check failed:", ""] + [f"- {problem}" for problem in problems] + [""]
    lines.append(f"Verdict: {'PASS' if not problems else 'FAIL'}")
    report_path.write_text("\n".join(lines) + "\n")
    print(report_path.read_text(), end="")
    if problems:
        for problem in problems:
            print(f"SCAN SHIFT FAIL: {problem}")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
