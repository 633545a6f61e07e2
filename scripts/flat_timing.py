#!/usr/bin/env python3
"""Flat timing verdict"""

import argparse
import re
import sys
from pathlib import Path

KINDS = ("flat", "views")
CHECKS = ("setup", "hold")
DIRECTIONS = ("input", "output")
SECTIONS = ("setup", "hold", "crossing_setup", "crossing_hold")
BANK = re.compile(r"^(u_bank\d+)/")

# Log lines that fail a run: errors, and parasitics that were not all read
LOG_FAILURES = (
    re.compile(r"\[ERROR "),
    re.compile(r"^Error:"),
    re.compile(r"\[WARNING STA-3192\]"),
    re.compile(r"\[WARNING STA-3366\]"),
)

WARNING = re.compile(r"\[WARNING (\S+)\]")

# Report lines outside the path sections
NUMBER = r"(-?\d+\.\d+|none)"
HEAD_LINES = {
    "run": re.compile(r"^run (flat|views) corner (\w+) mode (\w+)$"),
    "library": re.compile(r"^library (\S+)$"),
    "netlist": re.compile(r"^netlist (top|bank) (\S+)$"),
    "view": re.compile(r"^view bank (\S+)$"),
    "instance": re.compile(r"^instance (\S+) (\S+) (hierarchical|view)$"),
    "spef": re.compile(r"^spef (\S+) (\S+)$"),
    "annotation": re.compile(r"^annotation unannotated (\d+) partial (\d+) unloaded (\d+)$"),
    "unannotated": re.compile(r"^unannotated (\S+)$"),
    "sdc": re.compile(r"^sdc (\S+)$"),
    "reference": re.compile(r"^reference (\S+) (\S+) mean (-?\d+\.\d+)$"),
    "slack": re.compile(rf"^slack (setup|hold) worst {NUMBER} total {NUMBER}$"),
    "crossing": re.compile(rf"^crossing (setup|hold) (\S+) (input|output) {NUMBER}(?: from (\S+) to (\S+))?$"),
    "inside": re.compile(rf"^inside (setup|hold) (\S+) {NUMBER}(?: from (\S+) to (\S+))?$"),
    "begin": re.compile(r"^begin paths (\w+)$"),
    "done": re.compile(r"^done$"),
}

# Lines of report_checks with the input pin and net fields
PATH_LINES = [
    re.compile(r"^$"),
    re.compile(r"^Startpoint: .+$"),
    re.compile(r"^Endpoint: .+$"),
    re.compile(r"^\s+\((rising|falling) edge-triggered .+\)$"),
    re.compile(r"^\s+\(.+ port clocked by .+\)$"),
    re.compile(r"^Path Group: .+$"),
    re.compile(r"^Path Type: (max|min)$"),
    re.compile(r"^\s*Delay\s+Time\s+Description$"),
    re.compile(r"^-+$"),
    re.compile(r"^\s+\S+ \(net\)$"),
    re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+.+$"),
    re.compile(r"^\s+-?\d+\.\d+\s+(data arrival time|data required time)$"),
    re.compile(r"^\s+-?\d+\.\d+ [v^] \S+ \(\S+\)$"),
    re.compile(r"^No paths found\.$"),
]
SLACK_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
PIN_LINE = re.compile(r"^\s*(?:-?\d+\.\d+\s+)?-?\d+\.\d+\s+[v^] (\S+) \((\S+)\)$")


def value(text):
    return None if text == "none" else float(text)


def level(name):
    match = BANK.match(name)
    return match.group(1) if match else "top"


class Run:
    def __init__(self, folder, kind, corner, mode):
        self.name = f"{kind}_{corner}_{mode}"
        self.kind, self.corner, self.mode = kind, corner, mode
        self.stem = Path(folder) / self.name
        self.problems = []
        self.notes = []
        self.head = {}
        self.lists = {key: [] for key in ("library", "netlist", "view", "instance", "spef", "unannotated", "sdc")}
        self.references = {}
        self.slack = {}
        self.crossing = {}
        self.inside = {}
        self.sections = {}
        self.closed = set()
        self.warnings = {}
        self.done = False

    def fail(self, text):
        self.problems.append(text)

    # Exit status and log
    def read_status(self):
        status_file = self.stem.with_suffix(".status")
        if not status_file.is_file():
            self.fail(f"no exit status ({status_file.name}): the run did not finish")
            return
        text = status_file.read_text().strip()
        if not text.isdigit():
            self.fail(f"unreadable exit status '{text}'")
        elif text == "124":
            self.fail("timed out")
        elif text != "0":
            self.fail(f"the timer exited with {text}")

    def read_log(self):
        log_file = self.stem.with_suffix(".log")
        if not log_file.is_file():
            self.fail(f"no log ({log_file.name})")
            return
        for line in log_file.read_text(errors="replace").splitlines():
            if line.startswith("flat_timing: missing") or line.startswith("flat_timing: no instance"):
                self.fail(line.removeprefix("flat_timing: "))
            elif any(pattern.search(line) for pattern in LOG_FAILURES):
                self.fail(f"log: {line.strip()}")
            warning = WARNING.search(line)
            if warning:
                self.warnings[warning.group(1)] = self.warnings.get(warning.group(1), 0) + 1

    # Report
    def read_report(self):
        report_file = self.stem.with_suffix(".rpt")
        if not report_file.is_file():
            self.fail(f"no report ({report_file.name})")
            return
        lines = report_file.read_text(errors="replace").splitlines()
        section = None
        for number, line in enumerate(lines, 1):
            where = f"{report_file.name}:{number}"
            if self.done:
                self.fail(f"{where}: line after done: {line!r}")
                continue
            if section is not None:
                if line == f"end paths {section}":
                    self.closed.add(section)
                    section = None
                    continue
                self.read_path_line(section, line, where)
                continue
            if line.startswith("#"):
                continue
            for key, pattern in HEAD_LINES.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                self.fail(f"{where}: unparsed line: {line!r}")
                continue
            if key == "begin":
                section = match.group(1)
                if section not in SECTIONS or section in self.sections:
                    self.fail(f"{where}: unexpected section {section}")
                self.sections[section] = []
            elif key == "done":
                self.done = True
            else:
                self.record(key, match, where)
        if section is not None:
            self.fail(f"section {section} has no end: the report is truncated")
        if not self.done:
            self.fail("no done line: the report is truncated")

    def record(self, key, match, where):
        groups = match.groups()
        if key in self.lists:
            self.lists[key].append(groups)
        elif key in ("run", "annotation"):
            if key in self.head:
                self.fail(f"{where}: second {key} line")
            self.head[key] = groups
        elif key == "reference":
            self.references[groups[0]] = (groups[1], float(groups[2]))
        elif key == "slack":
            self.slack[groups[0]] = (value(groups[1]), value(groups[2]))
        elif key == "crossing":
            self.crossing[(groups[0], groups[1], groups[2])] = (value(groups[3]), groups[4], groups[5])
        elif key == "inside":
            self.inside[(groups[0], groups[1])] = (value(groups[2]), groups[3], groups[4])

    def read_path_line(self, section, line, where):
        paths = self.sections[section]
        slack = SLACK_LINE.match(line)
        if slack:
            if not paths or paths[-1]["slack"] is not None:
                self.fail(f"{where}: slack without a path")
                return
            paths[-1]["slack"] = float(slack.group(1))
            return
        if not any(pattern.match(line) for pattern in PATH_LINES):
            self.fail(f"{where}: unparsed line: {line!r}")
            return
        if line.startswith("Startpoint: "):
            paths.append({"start": line.split()[1], "end": None, "group": None, "slack": None, "levels": [],
                          "arrived": False})
            return
        if not paths:
            if line and line != "No paths found.":
                self.fail(f"{where}: line before the first path: {line!r}")
            return
        path = paths[-1]
        if line.startswith("Endpoint: "):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            path["group"] = line.removeprefix("Path Group: ")
        elif line.endswith("data arrival time"):
            path["arrived"] = True
        elif not path["arrived"]:
            pin = PIN_LINE.match(line)
            if pin:
                where_level = level(pin.group(1))
                if not path["levels"] or path["levels"][-1] != where_level:
                    path["levels"].append(where_level)

    # Verdict
    def judge(self, banks):
        # A run that stopped early is judged on what it wrote, without a list of all it left out
        complete = self.done
        run = self.head.get("run")
        if run is None:
            if complete:
                self.fail("no run line")
            return
        if run != (self.kind, self.corner, self.mode):
            self.fail(f"the report is of run {run}, not {self.kind} {self.corner} {self.mode}")
        if complete:
            self.judge_inputs(banks)
        self.judge_figures(banks, complete)

    def judge_inputs(self, banks):
        if not self.lists["library"]:
            self.fail("no library read")
        if not self.lists["sdc"]:
            self.fail("no constraints read")
        netlists = {what for what, _ in self.lists["netlist"]}
        spefs = {where for where, _ in self.lists["spef"]}
        needed_spefs = {"top"} | (set(banks) if self.kind == "flat" else set())
        for what in ["top"] + (["bank"] if self.kind == "flat" else []):
            if what not in netlists:
                self.fail(f"no {what} netlist read")
        if self.kind == "views" and not self.lists["view"]:
            self.fail("no bank view read")
        for where in sorted(needed_spefs - spefs):
            self.fail(f"no SPEF read for {where}")
        instances = {name: how for name, _, how in self.lists["instance"]}
        for bank in banks:
            wanted = "hierarchical" if self.kind == "flat" else "view"
            if instances.get(bank) != wanted:
                self.fail(f"{bank} is not linked as {wanted}")

    def judge_figures(self, banks, complete):
        def missing(text):
            if complete:
                self.fail(text)

        # Parasitics
        annotation = self.head.get("annotation")
        if annotation is None:
            missing("no annotation count")
        else:
            unannotated, partial, unloaded = (int(count) for count in annotation)
            if unannotated or partial:
                names = ", ".join(name for (name,) in self.lists["unannotated"][:5])
                self.fail(f"{unannotated} drivers without parasitics and {partial} with part of them ({names})")
            self.notes.append(f"{unloaded} drivers of nets without loads have no parasitics")

        # Slack
        # The views runs stand beside the flat ones for comparison, so their slack is reported and not judged.
        judged = self.kind == "flat"
        for check in CHECKS:
            if check not in self.slack:
                missing(f"no {check} slack")
                continue
            worst, total = self.slack[check]
            if worst is None or total is None:
                self.fail(f"{check} slack undecided (no path timed)")
            elif judged and worst < 0:
                self.fail(f"{check} WNS {worst:.2f} ps, TNS {total:.2f} ps")
            elif worst < 0:
                self.notes.append(f"{check} WNS {worst:.2f} ps on the views")
        for check in CHECKS:
            for bank in banks:
                for direction in DIRECTIONS:
                    entry = self.crossing.get((check, bank, direction))
                    if entry is None:
                        missing(f"no {check} crossing figure for {bank} {direction}")
                    elif entry[0] is None:
                        self.fail(f"no {check} path crosses {bank} {direction}")
                    elif judged and entry[0] < 0:
                        self.fail(f"{check} across {bank} {direction} {entry[0]:.2f} ps ({entry[1]} to {entry[2]})")
                if self.kind == "flat":
                    entry = self.inside.get((check, bank))
                    if entry is None:
                        missing(f"no {check} figure inside {bank}")
                    elif entry[0] is None:
                        self.fail(f"no {check} path inside {bank}")
                    elif entry[0] < 0:
                        self.fail(f"{check} inside {bank} {entry[0]:.2f} ps ({entry[1]} to {entry[2]})")

        # Path sections, whose worst path must agree with the figures above
        for section in SECTIONS:
            paths = self.sections.get(section)
            if paths is None:
                missing(f"no {section} paths section")
                continue
            if section not in self.closed:
                continue
            if not paths:
                self.fail(f"{section} section lists no path")
                continue
            for path in paths:
                if path["end"] is None or path["slack"] is None:
                    self.fail(f"{section} path from {path['start']} is incomplete")
            check = section.removeprefix("crossing_")
            slacks = [path["slack"] for path in paths if path["slack"] is not None]
            if not slacks:
                continue
            if section in CHECKS:
                expected = self.slack.get(check, (None, None))[0]
            else:
                figures = [entry[0] for key, entry in self.crossing.items() if key[0] == check and entry[0] is not None]
                expected = min(figures) if figures else None
            if expected is not None and abs(min(slacks) - expected) > 0.011:
                self.fail(f"{section} paths give {min(slacks):.2f} ps against the figure of {expected:.2f} ps")
            if judged and min(slacks) < 0:
                self.fail(f"{section} path with slack {min(slacks):.2f} ps")

    @property
    def passed(self):
        return not self.problems


def fmt(number):
    return "none" if number is None else f"{number:.2f}"


def crossing_worst(run, check):
    figures = [(entry[0], bank, direction) for (kind, bank, direction), entry in run.crossing.items()
               if kind == check and entry[0] is not None]
    return min(figures) if figures else None


def summary(runs, corners, modes, banks):
    lines = ["Flat timing summary (ps), generated by scripts/flat_timing.py", ""]
    table = [("corner", "mode", "check", "flat WNS", "flat TNS", "views WNS", "flat - views",
              "flat crossing", "views crossing")]
    for corner in corners:
        for mode in modes:
            flat = runs.get(("flat", corner, mode))
            views = runs.get(("views", corner, mode))
            for check in CHECKS:
                flat_slack = flat.slack.get(check, (None, None)) if flat else (None, None)
                views_slack = views.slack.get(check, (None, None)) if views else (None, None)
                difference = None
                if flat_slack[0] is not None and views_slack[0] is not None:
                    difference = flat_slack[0] - views_slack[0]
                flat_cross = crossing_worst(flat, check) if flat else None
                views_cross = crossing_worst(views, check) if views else None
                table.append((corner, mode, check, fmt(flat_slack[0]), fmt(flat_slack[1]), fmt(views_slack[0]),
                              fmt(difference),
                              f"{fmt(flat_cross[0])} {flat_cross[1]} {flat_cross[2]}" if flat_cross else "none",
                              f"{fmt(views_cross[0])} {views_cross[1]} {views_cross[2]}" if views_cross else "none"))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    for run in runs.values():
        lines += ["", f"{run.name}: {'PASS' if run.passed else 'FAIL'}"]
        for clock, (pin, mean) in sorted(run.references.items()):
            lines.append(f"  reference {clock}: {pin} ({level(pin)}), mean arrival {mean:.2f}")
        if run.kind == "flat":
            for check in CHECKS:
                figures = [(run.inside[(check, bank)][0], bank) for bank in banks
                           if run.inside.get((check, bank), (None,))[0] is not None]
                if figures:
                    worst, bank = min(figures)
                    lines.append(f"  inside the banks, {check}: {worst:.2f} in {bank}")
        for section in SECTIONS:
            for path in run.sections.get(section, [])[:3]:
                lines.append(f"  {section}: {fmt(path['slack'])} {path['start']} -> {path['end']} "
                             f"[{' > '.join(path['levels']) or 'top'}]")
        for note in run.notes:
            lines.append(f"  note: {note}")
        if run.warnings:
            counts = ", ".join(f"{code} x{count}" for code, count in sorted(run.warnings.items()))
            lines.append(f"  log warnings: {counts}")
        for problem in run.problems:
            lines.append(f"  FAIL: {problem}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the runs' .rpt, .log and .status files")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--kinds", nargs="+", default=list(KINDS), choices=KINDS)
    parser.add_argument("--banks", nargs="+", default=[f"u_bank{index}" for index in range(4)])
    parser.add_argument("--summary", help="also write the summary to this file")
    args = parser.parse_args()

    runs = {}
    for kind in args.kinds:
        for corner in args.corners:
            for mode in args.modes:
                run = Run(args.folder, kind, corner, mode)
                print(f"flat_timing: reading {run.name}", flush=True)
                run.read_status()
                run.read_log()
                run.read_report()
                run.judge(args.banks)
                runs[(kind, corner, mode)] = run

    lines = summary(runs, args.corners, args.modes, args.banks)
    failed = [run.name for run in runs.values() if not run.passed]
    lines += ["", f"verdict: {'FAIL' if failed else 'PASS'}, {len(runs) - len(failed)} of {len(runs)} runs pass"
              + (f" (failed: {', '.join(failed)})" if failed else "")]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        Path(args.summary).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
