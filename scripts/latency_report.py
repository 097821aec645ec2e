#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

LATENCY_LIMIT = 40
RATE_LIMIT = 675.0
FIGURES = {
    "latency_min_cycles": re.compile(r"\d+"),
    "latency_max_cycles": re.compile(r"\d+"),
    "egress_mpps": re.compile(r"\d+(\.\d+)?"),
}
FIGURE = re.compile(r"FIGURE (\S+) (.*)")
SIMULATOR_ERROR = re.compile(r"^(\[\d+\] )?(ERROR|%Error|Error)\b.*")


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


def parse(lines):
    values = {}
    problems = []
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        named = [name for name in FIGURES if re.search(rf"\b{name}\b", line)]
        if not named:
            continue
        match = FIGURE.fullmatch(line.strip())
        name = match.group(1) if match else None
        if not match or name not in FIGURES or not FIGURES[name].fullmatch(match.group(2).strip()):
            problems.append(f"line {number} not parsed: {line.strip()}")
            continue
        if name in values:
            problems.append(f"line {number}: {name} given a second time")
            continue
        values[name] = float(match.group(2)) if name == "egress_mpps" else int(match.group(2))
    for name in FIGURES:
        if name not in values:
            problems.append(f"no FIGURE {name} line")
    return values, problems


def judge(values):
    failures = []
    low = values.get("latency_min_cycles")
    high = values.get("latency_max_cycles")
    rate = values.get("egress_mpps")
    if low is not None and high is not None and low != high:
        failures.append(f"latency varies from {low} to {high} cycles")
    if high is not None and high > LATENCY_LIMIT:
        failures.append(f"latency of {high} cycles is above {LATENCY_LIMIT}")
    if rate is not None and rate < RATE_LIMIT:
        failures.append(f"egress rate of {rate:g} Mpps is below {RATE_LIMIT:g}")
    return failures


def ended(status, what):
    return f"The {what} ended with {status}." if status else "The log was read as saved, without an exit status."


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def report(path, source, status, values, verdict, errors, problems):
    def shown(name):
        return str(values[name]) if name in values else "missing"

    title = "End-to-end latency under the sustained workload"
    lines = [
        title,
        "=" * len(title),
        "",
        f"The figures come from the workload run of the top-level testbench ({source}). In that run ``in_valid`` "
        "and ``out_ready`` stay high with a realistic share of mirror, reset and rate-limit actions. Latency "
        "counts the cycles from the acceptance of a packet's first beat to its first output beat.",
        "",
        *simple_table(["Figure", "Value", "Requirement"], [
            ["``latency_min_cycles``", shown("latency_min_cycles"), "equal to the maximum"],
            ["``latency_max_cycles``", shown("latency_max_cycles"), f"at most {LATENCY_LIMIT}"],
            ["``egress_mpps``", shown("egress_mpps"), f"at least {RATE_LIMIT:g}"],
        ]),
        "",
        f"{ended(status, 'run')} The testbench's own verdict was ``{verdict}``, which this report does "
        "not judge.",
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
        lines.append(f"The latency is constant at {values['latency_max_cycles']} cycles, within the limit of "
                     f"{LATENCY_LIMIT}, at {values['egress_mpps']:g} Mpps.")
    lines.append("")
    lines.append(f"Verdict: {'PASS' if not problems else 'FAIL'}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--binary", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    # with no binary the log is read as it stands
    if arguments.binary:
        command = [str(arguments.binary), "+test=workload", f"+seed={arguments.seed}"]
        status = run(command, arguments.log, arguments.timeout)
        source = " ".join(command)
    else:
        status = None
        source = f"saved log {arguments.log}"
    if not arguments.log.is_file():
        print(f"LATENCY REPORT FAIL: no log at {arguments.log}")
        return 2
    lines = arguments.log.read_text(errors="replace").splitlines()
    values, problems = parse(lines)
    if status not in (None, "exit status 0"):
        problems.insert(0, f"the run ended with {status}")
    problems.extend(judge(values))
    verdict = next((line.strip() for line in reversed(lines) if line.startswith("BENCH ")), "none")
    report(arguments.report, source, status,
           values, verdict, [line.strip() for line in lines if SIMULATOR_ERROR.match(line)], problems)

    print(arguments.report.read_text(), end="")
    if not problems:
        print("LATENCY REPORT PASS")
        return 0
    for problem in problems:
        print(f"LATENCY REPORT FAIL: {problem}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
