#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

LANES = 4
LIMIT = 10
PLANES = ("context", "policer")

SAMPLE = re.compile(r"SAMPLE (context|policer) lane ([0-3]) bank ([0-3]) request (\d+) response (\d+) cycles (\d+)")
DONE = re.compile(r"BANK LATENCY DONE packets (\d+) outputs (\d+) errors (\d+)")
ERROR = re.compile(r"BANK LATENCY ERROR (.*)")
SIMULATOR_ERROR = re.compile(r"^(ERROR|%Error|Error)\b.*")

REGISTERS = [
    ["context", "``esq_lane_input.request_valid`` (``cxq_out``)", "``esq_lane_sequencer.response_valid`` (``cxr_in``)"],
    ["policer", "``esq_lane_sequencer.request`` (``pq_out``)", "``esq_lane_output.verdict_valid`` (``pv_in``)"],
]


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
    samples = {plane: {} for plane in PLANES}
    problems = []
    done = None
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if line.startswith("SAMPLE"):
            match = SAMPLE.fullmatch(line)
            if not match:
                problems.append(f"line {number} not parsed: {line}")
                continue
            plane, lane, bank, request, response, cycles = match.groups()
            if int(response) - int(request) != int(cycles):
                problems.append(f"line {number} does not add up: {line}")
            samples[plane].setdefault((int(lane), int(bank)), []).append(int(cycles))
        elif line.startswith("BANK LATENCY"):
            if match := ERROR.fullmatch(line):
                problems.append(f"bench: {match.group(1)}")
            elif match := DONE.fullmatch(line):
                if done is not None:
                    problems.append(f"line {number}: a second end line")
                done = tuple(int(value) for value in match.groups())
            else:
                problems.append(f"line {number} not parsed: {line}")
    if done is None:
        problems.append("the bench did not reach its end line")
    else:
        packets, outputs, errors = done
        if outputs != packets:
            problems.append(f"{outputs} outputs for {packets} packets")
        if errors:
            problems.append(f"the bench counted {errors} errors")
    return samples, problems


def judge(samples):
    results = {}
    failures = []
    for plane in PLANES:
        pairs = samples[plane]
        values = set()
        for lane in range(LANES):
            for bank in range(LANES):
                found = pairs.get((lane, bank), [])
                if not found:
                    failures.append(f"{plane} plane: no sample for lane {lane} to bank {bank}")
                elif len(set(found)) > 1:
                    failures.append(f"{plane} plane: lane {lane} to bank {bank} varies from {min(found)} to "
                                    f"{max(found)} cycles")
                values.update(found)
        results[plane] = values
        if len(values) > 1:
            failures.append(f"{plane} plane: latencies not equal, {min(values)} to {max(values)} cycles")
        if values and max(values) > LIMIT:
            failures.append(f"{plane} plane: {max(values)} cycles is above the limit of {LIMIT}")
    return results, failures


def cell(found):
    if not found:
        return "none"
    if len(set(found)) == 1:
        return str(found[0])
    return f"{min(found)} to {max(found)}"


def ended(status, what):
    return f"The {what} ended with {status}." if status else "The log was read as saved, without an exit status."


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def report(path, simulator, status, samples, results, errors, problems):
    rows = []
    for lane in range(LANES):
        for bank in range(LANES):
            context = samples["context"].get((lane, bank), [])
            policer = samples["policer"].get((lane, bank), [])
            rows.append([lane, bank, cell(context), cell(policer), f"{len(context)}, {len(policer)}"])
    title = f"Bank-access latency in {simulator}"
    lines = [
        title,
        "=" * len(title),
        "",
        "The bench writes contexts and buckets over APB, then drives packets through the ingress ports with "
        "handles and rate-limit words that name each bank, so that every lane issues context reads and policer "
        "updates to every bank.",
        "",
        "Each figure counts the rising edges of ``clk`` from the edge that loads the lane's request register to "
        "the edge that loads the lane's response register, with the pipeline advancing throughout.",
        "",
        *simple_table(["Plane", "Request register (at the lane port)", "Response register (inside the lane)"],
                      REGISTERS),
        "",
        *simple_table(["Lane", "Bank", "Context plane", "Policer plane", "Samples (context, policer)"], rows),
        "",
    ]
    for plane in PLANES:
        values = sorted(results[plane])
        if not values:
            shown = "no cycles"
        elif len(values) == 1:
            shown = f"{values[0]} cycles"
        else:
            shown = f"from {values[0]} to {values[-1]} cycles"
        lines.append(f"The {plane} plane measured {shown} over its 16 pairs.")
    lines.append("")
    lines.append(ended(status, "simulator"))
    lines.append("")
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
        lines.append(f"The latency is equal for all 16 pairs on each plane and at most {LIMIT} cycles.")
    lines.append("")
    lines.append(f"Verdict: {'PASS' if not problems else 'FAIL'}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--simulator", default="the simulator")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs="*")
    arguments = parser.parse_args()

    # with no command the log is read as it stands
    status = run(arguments.command, arguments.log, arguments.timeout) if arguments.command else None
    if not arguments.log.is_file():
        print(f"BANK LATENCY FAIL: no log at {arguments.log}")
        return 2
    lines = arguments.log.read_text(errors="replace").splitlines()
    samples, problems = parse(lines)
    errors = simulator_errors(lines)
    if errors:
        problems.insert(0, f"the simulator reported {len(errors)} errors")
    if status not in (None, "exit status 0"):
        problems.insert(0, f"the simulator ended with {status}")
    results, failures = judge(samples)
    problems.extend(failures)
    report(arguments.report, arguments.simulator, status, samples, results, errors,
           problems)

    print(arguments.report.read_text(), end="")
    if not problems:
        print("BANK LATENCY PASS")
        return 0
    for problem in problems:
        print(f"BANK LATENCY FAIL: {problem}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
