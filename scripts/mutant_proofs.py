#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants"""

import argparse
import json
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

CHANGE = re.compile(r"^(?P<source>\S+:\d+): (?P<net>\S+) (?P<change>stuck at 0|stuck at 1|inverted) "
                    r"at pin (?P<pin>\w+) of (?P<instance>\S+)$")
TIE_CELLS = {"stuck at 1": ("TIEHIx1_ASAP7_75t_R", "H"), "stuck at 0": ("TIELOx1_ASAP7_75t_R", "L")}
INVERTER = ("INVx1_ASAP7_75t_R", "A", "Y")
MUTANT_NET = "mutant_net"


class ProofError(Exception):
    pass


def log(text):
    print(text, flush=True)


def read_cases(path, names):
    """Cases of the mutant list, each with the sign-off's change parsed."""
    if not Path(path).is_file():
        raise ProofError(f"mutant list {path} is missing")
    with open(path, "rb") as handle:
        cases = tomllib.load(handle).get("mutant", [])
    if not cases:
        raise ProofError(f"{path} lists no mutant")
    chosen = []
    for case in cases:
        for key in ("name", "level", "change", "expect"):
            if key not in case:
                raise ProofError(f"{path}: mutant {case.get('name', '?')} has no {key}")
        if case["expect"] not in ("equivalent", "different"):
            raise ProofError(f"{path}: mutant {case['name']}: expect must be equivalent or different")
        match = CHANGE.match(case["change"])
        if not match:
            raise ProofError(f"{path}: mutant {case['name']}: change {case['change']!r} is not a pin change")
        case.update(match.groupdict())
        # A top-level mutant inside a bank instance is proved on the bank alone
        case["bank_instance"] = re.sub(r"^u_bank\d+\.", "", case["instance"])
        if not names or case["name"] in names:
            chosen.append(case)
    missing = set(names) - {case["name"] for case in chosen}
    if missing:
        raise ProofError(f"{path} has no mutant named {', '.join(sorted(missing))}")
    return chosen


def find_instance(text, instance):
    """Cell type, span of the pin list and pin list of one instance of a flat netlist."""
    pattern = re.compile(r"^\s*(\w+)\s+" + re.escape("\\" + instance) + r"\s+\((.*?)\);", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise ProofError(f"instance {instance} found {len(matches)} times in the netlist")
    return matches[0]


def mutate_netlist(source, target, top, case):
    """Copy the netlist with one pin of one instance stuck or inverted."""
    text = Path(source).read_text()
    if MUTANT_NET in text:
        raise ProofError(f"{source} already holds a net named {MUTANT_NET}")
    instance = find_instance(text, case["bank_instance"])
    cell, pins = instance.group(1), instance.group(2)
    pin = re.search(r"\." + re.escape(case["pin"]) + r"\s*\(([^()]*)\)", pins)
    if not pin:
        raise ProofError(f"instance {case['bank_instance']} ({cell}) has no pin {case['pin']}")
    original = pin.group(1).strip()
    if not original:
        raise ProofError(f"pin {case['pin']} of {case['bank_instance']} is unconnected")

    # Drive the pin from a new net
    if case["change"] == "inverted":
        name, pin_in, pin_out = INVERTER
        driver = f"  {name} mutant_driver (.{pin_in}({original}), .{pin_out}({MUTANT_NET}));\n"
    else:
        name, pin_out = TIE_CELLS[case["change"]]
        driver = f"  {name} mutant_driver (.{pin_out}({MUTANT_NET}));\n"
    start = instance.start(2) + pin.start(1)
    end = instance.start(2) + pin.end(1)
    text = text[:start] + MUTANT_NET + text[end:]

    # Declare the net ahead of its first use and add the driver at the end of the module
    header = re.search(r"^module\s+" + re.escape(top) + r"\b.*?\);\n", text, re.M | re.S)
    if not header:
        raise ProofError(f"module {top} not found in {source}")
    module_end = text.index("endmodule", header.end())
    text = (text[:header.end()] + f"  wire {MUTANT_NET};\n" + text[header.end():module_end] + driver
            + text[module_end:])
    Path(target).write_text(text)
    return cell, original


def quoted_list(paths):
    return "[" + ", ".join(f"'{path}'" for path in paths) + "]"


def fill_template(template, values):
    text = Path(template).read_text()
    for key, value in values.items():
        text = text.replace(f"@{key}@", str(value))
    left = sorted(set(re.findall(r"@[A-Z_]+@", text)))
    if left:
        raise ProofError(f"{template}: placeholders left unfilled: {', '.join(left)}")
    return text


def read_verdict(folder, status):
    """The checker's verdict from its report, which must agree with its exit code."""
    report = folder / "report.json"
    if not report.is_file():
        raise ProofError(f"exit {status} and no report {report}")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise ProofError(f"report {report} is unreadable: {error}")
    for key in ("verdict", "exit_code"):
        if key not in data:
            raise ProofError(f"report {report} has no {key}")
    if data["exit_code"] != status:
        raise ProofError(f"report {report} gives exit {data['exit_code']}, the run exited {status}")
    return data


def result_lines(folder):
    """The closing lines of the checker's log, for the record."""
    log_file = folder / "run.log"
    if not log_file.is_file():
        return []
    lines = [line.rstrip() for line in log_file.read_text().splitlines()]
    return [line for line in lines if re.search(r"Verdict|pass line|PASS|EQUIVALENT|diagnosis", line)][-6:]


def prove(case, args, work):
    folder = work / case["name"]
    inputs = folder / "in"
    if folder.exists():
        subprocess.run(["rm", "-rf", str(folder)], check=True)
    inputs.mkdir(parents=True)

    # Take the reference and netlist that fit the mutated cell
    probe = Path(args.netlist).read_text()
    cell = find_instance(probe, case["bank_instance"]).group(1)
    modelled = cell in args.macro
    golden = Path(args.golden_modelled if modelled else args.golden)
    for path in (golden, Path(f"{golden}.boxes")):
        if not path.is_file():
            raise ProofError(f"reference {path} is missing")
        (inputs / path.name).write_text(path.read_text())
    cell, original = mutate_netlist(args.netlist, inputs / "netlist.v", args.top, case)
    log(f"mutant {case['name']}: pin {case['pin']} of {case['bank_instance']} ({cell}), net {original}, "
        f"{case['change']}")
    candidate = ["in/netlist.v"]
    libraries = list(args.lib)
    if modelled:
        for path in args.macro_gates:
            if not Path(path).is_file():
                raise ProofError(f"gate model {path} is missing")
            (inputs / Path(path).name).write_text(Path(path).read_text())
            candidate.append(f"in/{Path(path).name}")
        log(f"mutant {case['name']}: {cell} taken as its simulation model in both designs")
    else:
        libraries += args.macro_lib
    candidate.append(f"in/{golden.name}.boxes")
    if args.hints:
        subprocess.run(["cp", "-r", args.hints, str(inputs / "hints")], check=True)

    # Write the job and run the checker in the real folder
    job = fill_template(args.job, {
        "GOLDEN": quoted_list([f"in/{golden.name}", f"in/{golden.name}.boxes"]),
        "CANDIDATE": quoted_list(candidate),
        "TOP": args.top,
        "LIBS": ", ".join(f"'{path}'" for path in libraries),
        "HINTS": "'in/hints'" if args.hints else "",
        "BUDGET": args.budget,
    })
    (folder / "job.yaml").write_text(job)
    command = args.checker.replace("{job}", "job.yaml")
    log(f"mutant {case['name']}: {command} (budget {args.budget} s)")
    started = time.time()
    with open(folder / "run.log", "w") as output:
        try:
            status = subprocess.run(command, shell=True, cwd=folder.resolve(), stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.budget + 300).returncode
        except subprocess.TimeoutExpired:
            raise ProofError(f"no answer within {args.budget + 300} s")
    seconds = time.time() - started
    if status == 127:
        raise ProofError(f"the checker could not be started: {command}")
    data = read_verdict(folder, status)
    return status, data, seconds, result_lines(folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, help="TOML list of mutants")
    parser.add_argument("--only", action="append", default=[], help="prove only this mutant")
    parser.add_argument("--top", default="shakuhachi_bank")
    parser.add_argument("--netlist", required=True, help="netlist of the unmutated design, scan outputs removed")
    parser.add_argument("--golden", required=True, help="reference of the RTL with macros as boxes")
    parser.add_argument("--golden-modelled", required=True, help="reference of the RTL with macro models")
    parser.add_argument("--macro", action="append", default=[], help="macro cell that has a model")
    parser.add_argument("--macro-gates", action="append", default=[], help="gate netlist of a macro model")
    parser.add_argument("--macro-lib", action="append", default=[], help="library of a macro")
    parser.add_argument("--lib", action="append", default=[], help="cell library")
    parser.add_argument("--hints", help="folder of hints for the checker")
    parser.add_argument("--job", required=True, help="job template")
    parser.add_argument("--checker", required=True, help="checker command, {job} for the job file")
    parser.add_argument("--budget", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", help="file for the summary lines")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    summary = []
    failed = 0
    try:
        for path in [args.netlist, args.job] + args.lib + args.macro_lib:
            if not Path(path).is_file():
                raise ProofError(f"input {path} is missing")
        cases = read_cases(args.cases, args.only)
    except ProofError as error:
        log(f"FAIL mutant proofs: {error}")
        return 1

    for case in cases:
        try:
            status, data, seconds, lines = prove(case, args, work)
        except (ProofError, OSError, subprocess.CalledProcessError) as error:
            log(f"FAIL {case['name']}: {error}")
            summary.append(f"{case['name']}: FAIL, {error}")
            failed += 1
            continue
        for line in lines:
            log(f"  {line}")
        if data.get("why"):
            log(f"  {case['name']}: {data['why']}")
        verdict = f"exit {status}, {data['verdict']}, {seconds:.0f} s"
        if status == 0:
            found = "equivalent"
        elif status == 1:
            found = "different"
        else:
            found = None
        if found == case["expect"]:
            log(f"PASS {case['name']}: {found} as expected ({verdict})")
            summary.append(f"{case['name']}: PASS, {found} ({verdict})")
        else:
            reason = "no answer" if found is None else found
            log(f"FAIL {case['name']}: {reason}, expected {case['expect']} ({verdict})")
            summary.append(f"{case['name']}: FAIL, {reason}, expected {case['expect']} ({verdict})")
            failed += 1

    if args.summary:
        Path(args.summary).write_text("\n".join(summary) + "\n")
    log(f"mutant proofs: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
