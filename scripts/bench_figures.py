#!/usr/bin/env python3
"""Bench latency and throughput figures"""

import argparse
import re
import sys
from pathlib import Path

BANKS = 4
PORTS = 4
CORES = 4

# Bounds from the interface specification, section "Latency and throughput"
PROBE_BOUND = 10
INSERT_BOUND = 7
THROUGHPUT_FLOOR = 100.0

# Lines that the bench prints
RUN_LINE = re.compile(r"^run (\S+) seed \d+ period [0-9.]+ ns$")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)$")
PROBE_LINE = re.compile(r"^\[\d+\] latency: probe port (\d+) to (?:mapped-out )?bank (\d+), squash on core (\d+) after (\d+) cycles$")
INSERT_LINE = re.compile(r"^\[\d+\] latency: insert core (\d+) to bank (\d+), "
                         r"accepted after (\d+) cycles, rejected after (\d+) cycles"
                         r"(?:, rejected mapped out after (\d+) cycles)?$")


class Log:
    def __init__(self, path):
        self.path = path
        self.run = None
        self.passed = False
        self.figures = {}
        self.probes = {}
        self.inserts = {}
        self.errors = []


def read_log(path):
    log = Log(path)
    lines = path.read_text(errors="replace").splitlines()
    if lines:
        match = RUN_LINE.match(lines[0])
        if match:
            log.run = match.group(1)

    # Judge the run by its last line, past the simulator's report and the lines that the sign-off bench adds
    own = [line for line in lines if line.strip() and not line.startswith(("- ", "SIGNOFF "))]
    log.passed = bool(own) and own[-1] == "BENCH PASS"

    for number, line in enumerate(lines, 1):
        where = f"{path.name}:{number}"
        if line.startswith("FIGURE"):
            match = FIGURE_LINE.match(line)
            if not match:
                log.errors.append(f"{where}: figure line not understood: {line!r}")
            elif match.group(1) in log.figures:
                log.errors.append(f"{where}: figure {match.group(1)} printed twice")
            else:
                log.figures[match.group(1)] = float(match.group(2))
        elif "latency: probe" in line:
            match = PROBE_LINE.match(line)
            if not match:
                log.errors.append(f"{where}: probe latency line not understood: {line!r}")
            else:
                port, bank, _, cycles = (int(value) for value in match.groups())
                # A probe to a mapped-out bank is judged with the others of its bank
                log.probes[(port, bank)] = max(cycles, log.probes.get((port, bank), 0))
        elif "latency: insert" in line:
            match = INSERT_LINE.match(line)
            if not match:
                log.errors.append(f"{where}: insert latency line not understood: {line!r}")
            else:
                core, bank, accepted, rejected = (int(value) for value in match.groups()[:4])
                # A map-out reject, where the bench measured one, counts like any other
                mapped = match.group(5)
                log.inserts[(core, bank)] = (accepted, rejected) if mapped is None else (accepted, rejected, int(mapped))
    return log


def find_runs(folder):
    runs = {}
    for path in sorted(folder.glob("*.log")):
        log = read_log(path)
        if log.run is not None:
            runs.setdefault(log.run, []).append(log)
    return runs


def check_latency(log, problems):
    print(f"latency run: {log.path}")
    worst_probe = None
    worst_insert = None
    for bank in range(BANKS):
        probe = [log.probes.get((port, bank)) for port in range(PORTS)]
        insert = [log.inserts.get((core, bank)) for core in range(CORES)]
        missing = [f"probe port {port}" for port in range(PORTS) if probe[port] is None]
        missing += [f"insert core {core}" for core in range(CORES) if insert[core] is None]
        if missing:
            problems.append(f"{log.path.name}: bank {bank} has no figure for {', '.join(missing)}")
            print(f"  bank {bank}: missing {', '.join(missing)}")
            continue

        probe_cycles = max(probe)
        insert_cycles = max(max(pair) for pair in insert)
        print(f"  bank {bank}: probe to squash {probe_cycles} cycles (bound {PROBE_BOUND}), "
              f"insert to result {insert_cycles} cycles (bound {INSERT_BOUND})")
        if probe_cycles > PROBE_BOUND:
            problems.append(f"{log.path.name}: bank {bank} probe to squash {probe_cycles} cycles, over {PROBE_BOUND}")
        if insert_cycles > INSERT_BOUND:
            problems.append(f"{log.path.name}: bank {bank} insert to result {insert_cycles} cycles, over {INSERT_BOUND}")
        worst_probe = probe_cycles if worst_probe is None else max(worst_probe, probe_cycles)
        worst_insert = insert_cycles if worst_insert is None else max(worst_insert, insert_cycles)

    # Hold the run's own figures to the same bounds
    for name, bound, worst in (("probe_to_squash_cycles", PROBE_BOUND, worst_probe),
                               ("insert_to_result_cycles", INSERT_BOUND, worst_insert)):
        value = log.figures.get(name)
        if value is None:
            problems.append(f"{log.path.name}: no FIGURE {name}")
            continue
        print(f"  FIGURE {name} {value:g} (bound {bound})")
        if value > bound:
            problems.append(f"{log.path.name}: FIGURE {name} {value:g}, over {bound}")
        if worst is not None and value < worst:
            problems.append(f"{log.path.name}: FIGURE {name} {value:g} is below the worst bank's {worst}")


def check_workload(log, problems):
    print(f"workload run: {log.path}")
    for name in ("probe_throughput_pct", "insert_throughput_pct"):
        value = log.figures.get(name)
        if value is None:
            problems.append(f"{log.path.name}: no FIGURE {name}")
            continue
        print(f"  FIGURE {name} {value:g} (at least {THROUGHPUT_FLOOR:g})")
        if value < THROUGHPUT_FLOOR:
            problems.append(f"{log.path.name}: FIGURE {name} {value:g}, under {THROUGHPUT_FLOOR:g}")


def main():
    parser = argparse.ArgumentParser(description="Check the latency and throughput figures of the bench logs.")
    parser.add_argument("folder", type=Path, help="folder of bench run logs")
    args = parser.parse_args()

    problems = []
    if not args.folder.is_dir():
        print(f"bench figures: FAIL, no folder {args.folder}")
        return 1
    runs = find_runs(args.folder)

    # Check every log of the two runs, repeats included
    for name, check in (("latency", check_latency), ("workload", check_workload)):
        logs = runs.get(name, [])
        if not logs:
            problems.append(f"no log of the {name} run in {args.folder}")
            continue
        for log in logs:
            problems.extend(log.errors)
            if not log.passed:
                problems.append(f"{log.path.name}: the run did not end with BENCH PASS")
            check(log, problems)

    if problems:
        for problem in problems:
            print(f"  problem: {problem}")
        print(f"bench figures: FAIL ({len(problems)} found)")
        return 1
    print("bench figures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
