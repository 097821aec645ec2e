#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

GATESYN = os.environ.get("GATESYN", "gatesyn")
EQCHECK = os.environ.get("EQCHECK", "eqcheck")

# eqcheck's own verdicts by exit status
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the tool could not run",
}


class Unreadable(Exception):
    pass


def sources(file_lists):
    found = []
    for name in file_lists:
        for line in Path(name).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#") and line not in found:
                found.append(line)
    return found


def without_ports(text, ports):
    # an output that the reference lacks becomes a plain wire, so that its drivers stay connected
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        raise Unreadable("no module header in the netlist")
    names = header.group(1)
    for port in ports:
        names, count = re.subn(r"(^|,)\s*" + re.escape(port) + r"\s*(?=,|$)", "", names, count=1)
        if count == 0:
            raise Unreadable(f"the netlist has no port {port}")
        names = names.lstrip(", \n")
    text = text[:header.start(1)] + names + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.MULTILINE)
        if count == 0:
            raise Unreadable(f"the netlist does not declare {port} as an output")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--file-list", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.monotonic()
    status, message = check(args)
    print(f"equivalence: {args.top} took {time.monotonic() - start:.0f} s")
    print(message)
    return status


def check(args):
    # eqcheck refuses a path through a symbolic link and inputs in its working folder
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    libraries = [os.path.realpath(name) for name in args.lib]
    stages = Path(os.path.realpath(args.stages))
    if not (stages / "hints.lec").is_file():
        return 2, f"EQUIVALENCE ERROR: {stages} holds no stages of synthesis"
    holds = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            return 2, f"EQUIVALENCE ERROR: --hold {item} is not PORT=0 or PORT=1"
        holds[port] = value

    # reference
    try:
        rtl = sources(args.file_list)
    except OSError as error:
        return 2, f"EQUIVALENCE ERROR: {error}"
    command = [GATESYN, "ref", "--top", args.top, "-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt")]
    for library in libraries:
        command += ["--lib", library]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    with open(work / "reference.log", "w") as log:
        if subprocess.run(command + rtl, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return 2, f"EQUIVALENCE ERROR: the reference of {args.top} could not be written, log in {work}/reference.log"
    for line in (inputs / "findings.txt").read_text().splitlines():
        if line.split(" ", 1)[0] == "stop":
            return 2, f"EQUIVALENCE ERROR: the reference was refused: {line}"

    # netlist without the ports that only layout adds
    try:
        netlist = without_ports(Path(args.netlist).read_text(), args.remove_port)
    except (OSError, Unreadable) as error:
        return 2, f"EQUIVALENCE ERROR: {error}"
    (inputs / "net.v").write_text(netlist)

    # job
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"hints: {quoted([stages])}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    # several clocks: glitches and crossings are left to timing and the sign-off command
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if holds:
        job.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in holds.items()) + "}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # The tool's own budget ends the search, and the time-out beside it ends a run that
    # overstays it, which counts as no answer.
    with open(work / "run.log", "w") as log:
        try:
            status = subprocess.run([EQCHECK, "--config", "job.yaml"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.wall + 300).returncode
        except subprocess.TimeoutExpired:
            return 2, f"EQUIVALENCE ERROR: no answer within {args.wall + 300} s, log in {work}/run.log"
        except OSError as error:
            return 2, f"EQUIVALENCE ERROR: {error}"

    try:
        report = json.loads((work / "report.json").read_text())
    except (OSError, ValueError) as error:
        return 2, f"EQUIVALENCE ERROR: exit status {status} ({VERDICTS.get(status, 'unknown')}), no report: {error}"
    verdict = f"{report.get('verdict')}: {report.get('why') or report.get('claim')}"
    if status == 0 and report.get("verdict") == "EQUIVALENT" and report.get("exit_code") == 0:
        print(f"equivalence: {report.get('claim')}")
        return 0, f"EQUIVALENCE PASS: {args.netlist} equals the RTL of {args.top}"
    if status == 1 and report.get("exit_code") == 1:
        for reason in report.get("reasons", [])[:16]:
            print(f"equivalence: {json.dumps(reason)}")
        return 1, f"EQUIVALENCE FAIL: {args.netlist} differs from the RTL of {args.top}, {verdict}"
    return 2, f"EQUIVALENCE ERROR: exit status {status} ({VERDICTS.get(status, 'unknown')}), {verdict}, log in {work}/run.log"


if __name__ == "__main__":
    sys.exit(main())
