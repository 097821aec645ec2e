#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

LANES = 4
REQUIRED = (
    ["in_ready", "out_valid", "out_sop", "apb_pready", "apb_pslverr", "u_egress.adv_req"]
    + [f"u_lane{lane}.{port} valid" for lane in range(LANES) for port in ("lo_out", "cxq_out", "pq_out", "cp_out")]
)

UNKNOWN = re.compile(r"FOUR STATE UNKNOWN (.+) (clk|apb_clk) cycle (\d+) value ([01xzXZ]+)")
CHECKED = re.compile(r"FOUR STATE CHECKED (.+) samples (\d+) unknown (\d+)")
PHASE = re.compile(r"FOUR STATE PHASE (.+) cycle (\d+)")
DONE = re.compile(r"FOUR STATE DONE signals (\d+) unknown (\d+)")
SIMULATOR_ERROR = re.compile(r"^(ERROR|%Error|Error)\b.*")


def run(command, log, timeout):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"a time-out after {timeout} s"
        except OSError as error:
            output.write(f"cannot start {command[0]}: {error}\n")
            return "a failure to start"
    return "exit status 0" if code == 0 else f"exit status {code}"


def simulator_errors(lines):
    # an error line may be followed by an indented line with its time and scope
    errors = []
    for line in lines:
        if SIMULATOR_ERROR.match(line):
            errors.append(line.strip())
        elif errors and line.startswith(" ") and line.strip().startswith("Time:") and not errors[-1].endswith(")"):
            errors[-1] += f" ({' '.join(line.split())})"
    return errors


def parse(lines):
    checked = {}
    first_unknown = {}
    phases = []
    problems = []
    done = None
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if not line.startswith("FOUR STATE"):
            continue
        if match := UNKNOWN.fullmatch(line):
            name, domain, cycle, _ = match.groups()
            first_unknown.setdefault(name, (domain, int(cycle)))
        elif match := CHECKED.fullmatch(line):
            name, samples, unknown = match.groups()
            checked[name] = (int(samples), int(unknown))
        elif match := PHASE.fullmatch(line):
            phases.append((match.group(1), int(match.group(2))))
        elif match := DONE.fullmatch(line):
            if done is not None:
                problems.append(f"line {number}: a second end line")
            done = (int(match.group(1)), int(match.group(2)))
        else:
            problems.append(f"line {number} not parsed: {line}")
    if done is None:
        problems.append("the bench did not reach its end line")
    else:
        if done[0] != len(checked):
            problems.append(f"the bench checked {done[0]} signals and listed {len(checked)}")
        if done[1] != sum(unknown for _, unknown in checked.values()):
            problems.append(f"the bench counted {done[1]} unknown samples and listed a different number")
    for name in REQUIRED:
        if name not in checked or checked[name][0] == 0:
            problems.append(f"{name} was never sampled")
    for name, (samples, unknown) in sorted(checked.items()):
        if unknown:
            domain, cycle = first_unknown.get(name, ("?", -1))
            problems.append(f"{name} unknown in {unknown} of {samples} samples, first at {domain} cycle {cycle}")
    for name in sorted(set(first_unknown) - set(checked)):
        problems.append(f"{name} unknown but missing from the summary")
    return checked, first_unknown, phases, simulator_errors(lines), problems


def ended(status, what):
    return f"The {what} ended with {status}." if status else "The log was read as saved, without an exit status."


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def report(path, status, checked, first_unknown, phases, errors, problems):
    rows = []
    for name in REQUIRED + sorted(set(checked) - set(REQUIRED)):
        samples, unknown = checked.get(name, (0, 0))
        first = first_unknown.get(name)
        rows.append([f"``{name}``", "yes" if name in REQUIRED else "no", samples, unknown,
                     f"{first[0]} cycle {first[1]}" if first else "none"])
    title = "Four-state reset check"
    lines = [
        title,
        "=" * len(title),
        "",
        "The RTL top ran in four states from power-up with every register unknown and the data inputs held "
        "unknown. Both resets were asserted from time 0 for their minimum lengths (54 ``clk`` cycles, "
        "4 ``apb_clk`` cycles). ``out_ready`` was low after the reset and then high. Core signals were sampled "
        "at every falling edge of ``clk`` from the seventh rising edge on, once the reset had passed its "
        "synchronizer, its tree and two cycles in the partitions. The APB outputs were sampled at every "
        "falling edge of ``apb_clk`` from the fourth rising edge on. The signals marked as required are the "
        "control outputs that the check must see. The others are the remaining valid bits at the partitions' "
        "ports, checked in the same way.",
        "",
    ]
    if phases:
        lines.append(", ".join(f"{name} at cycle {cycle}" for name, cycle in phases).capitalize() + ".")
        lines.append("")
    lines += [
        *simple_table(["Signal", "Required", "Samples", "Unknown", "First unknown"], rows),
        "",
        ended(status, "simulator"),
        "",
    ]
    if errors:
        lines.append(f"The simulator reported {len(errors)} errors. The first ones were:")
        lines.append("")
        lines.extend(f"- ``{error}``" for error in errors[:8])
        lines.append("")
    if problems:
        lines.append("The check failed:")
        lines.append("")
        lines.extend(f"- {problem}" for problem in problems)
    else:
        lines.append("Every checked signal was known in every sample.")
    lines.append("")
    lines.append(f"Verdict: {'PASS' if not problems else 'FAIL'}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("command", nargs="*")
    arguments = parser.parse_args()

    # with no command the log is read as it stands
    status = run(arguments.command, arguments.log, arguments.timeout) if arguments.command else None
    if not arguments.log.is_file():
        print(f"FOUR STATE FAIL: no log at {arguments.log}")
        return 2
    checked, first_unknown, phases, errors, problems = parse(arguments.log.read_text(errors="replace").splitlines())
    if errors:
        problems.insert(0, f"the simulator reported {len(errors)} errors")
    if status not in (None, "exit status 0"):
        problems.insert(0, f"the simulator ended with {status}")
    report(arguments.report, status, checked, first_unknown, phases, errors, problems)

    print(arguments.report.read_text(), end="")
    if not problems:
        print("FOUR STATE PASS")
        return 0
    for problem in problems:
        print(f"FOUR STATE FAIL: {problem}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
