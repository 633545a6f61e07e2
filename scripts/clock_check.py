#!/usr/bin/env python3
"""Clock skew, insertion delay and bank balance"""

import argparse
import bisect
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER_KEYS = ("level", "corner", "database", "parasitics", "constraints")
GROUP_NAMES = {"register": "registers", "macro": "SRAM clock pins", "partition": "bank clock pins"}


class CheckError(Exception):
    pass


# Sink report written by clock_report.tcl

def read_report(path):
    report = {"libraries": [], "clocks": {}, "path": str(path)}
    clock = None
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise CheckError(f"{path}:{number}: text after the end of the report")
        key = words[0]
        if key in HEADER_KEYS and len(words) == 2:
            report[key] = words[1]
        elif key == "library" and len(words) == 2:
            report["libraries"].append(words[1])
        elif key == "clock" and len(words) == 6 and words[2] == "period" and words[4] == "falling_sinks":
            if clock:
                raise CheckError(f"{path}:{number}: clock {words[1]} starts inside clock {clock}")
            clock = words[1]
            report["clocks"][clock] = {"period": float(words[3]), "falling": int(words[5]), "sinks": [],
                                       "unclocked": [], "closed": False}
        elif key == "sink" and len(words) == 9 and clock == words[1]:
            group = words[2]
            if group not in GROUP_NAMES:
                raise CheckError(f"{path}:{number}: unknown sink group {group}")
            report["clocks"][clock]["sinks"].append({
                "group": group, "pin": words[3], "master": words[4], "early": float(words[5]),
                "late": float(words[6]), "slew": float(words[7]), "port": words[8]})
        elif key == "unclocked" and len(words) == 5 and clock == words[1]:
            report["clocks"][clock]["unclocked"].append(words[3])
        elif key == "end" and len(words) == 3 and words[1] == "clock" and clock == words[2]:
            report["clocks"][clock]["closed"] = True
            clock = None
        elif key == "end" and words[1:] == ["report"] and clock is None:
            ended = True
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line[:80]!r}")
    missing = [key for key in HEADER_KEYS if key not in report]
    if missing:
        raise CheckError(f"{path}: header lacks {', '.join(missing)}")
    if not ended:
        raise CheckError(f"{path}: the report ends early, without 'end report'")
    if not report["clocks"]:
        raise CheckError(f"{path}: the report has no clock section")
    return report


# Clock tree path arcs of a partition's timing view

def read_tree_delays(path):
    text = Path(path).read_text()
    unit = re.search(r'time_unit\s*:\s*"?([^";]+)"?\s*;', text)
    if not unit or unit.group(1).strip() != "1ps":
        raise CheckError(f"{path}: time unit {unit.group(1) if unit else 'missing'}, 1ps expected")
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    delays = {}
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)]
    for arc in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", text):
        owner = [name for start, name in pins if start < arc.start()]
        table = re.compile(r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*(?:index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*)?'
                           r'values\s*\(\s*"([^"]*)"').search(text, arc.end(), arc.end() + 2000)
        if not owner or not table:
            raise CheckError(f"{path}: a {arc.group(1)}_clock_tree_path arc without its pin or cell_rise table")
        template, index, values = table.groups()
        if index:
            axis = [float(value) for value in index.split(",")]
        elif template in templates:
            axis = templates[template]
        else:
            raise CheckError(f"{path}: pin {owner[-1]} uses template {template}, which has no index")
        values = [float(value) for value in values.split(",")]
        if len(axis) != len(values):
            raise CheckError(f"{path}: pin {owner[-1]} {arc.group(1)}_clock_tree_path has {len(values)} values "
                             f"for {len(axis)} slews")
        delays.setdefault(owner[-1], {})[arc.group(1)] = (axis, values)
    if not delays:
        raise CheckError(f"{path}: no min_clock_tree_path or max_clock_tree_path arc")
    return delays


def interpolate(axis, table, value):
    if len(axis) == 1:
        return table[0]
    place = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[place], axis[place + 1]
    return table[place] + (table[place + 1] - table[place]) * (value - low) / (high - low)


# Judgement of one clock

def spread(sinks, kind):
    values = [sink[kind] for sink in sinks]
    return min(values), max(values)


def judge_clock(name, clock, limits, views, corner, say):
    failures = []
    sinks = clock["sinks"]
    groups = {group: [sink for sink in sinks if sink["group"] == group] for group in GROUP_NAMES}

    # Sanity of the section
    if not clock["closed"]:
        failures.append(f"{name}: section not closed")
    if not groups["register"]:
        failures.append(f"{name}: no register sinks")
    if clock["unclocked"]:
        failures.append(f"{name}: {len(clock['unclocked'])} sinks without an arrival, "
                        f"such as {clock['unclocked'][0]}")
    if clock["falling"]:
        failures.append(f"{name}: {clock['falling']} falling-edge sinks, which this check does not measure")
    setting = limits.get(name)
    if setting is None:
        failures.append(f"{name}: no limits for this clock")
        setting = {}
    elif not setting.get("reason"):
        failures.append(f"{name}: the limits give no reason")
    elif abs(setting["period_ps"] - clock["period"]) > 0.01:
        failures.append(f"{name}: period {clock['period']:g} against {setting['period_ps']:g} ps in the limits")

    # Insertion delay by group
    say(f"  clock {name}, period {clock['period']:g} ps")
    say(f"    {'sinks':18s} {'count':>6s} {'late min':>9s} {'late max':>9s} {'early min':>9s} {'early max':>9s}")
    figures = {}
    for group, members in groups.items():
        if not members:
            continue
        late = spread(members, "late")
        early = spread(members, "early")
        figures[group] = late
        say(f"    {GROUP_NAMES[group]:18s} {len(members):6d} {late[0]:9.1f} {late[1]:9.1f} "
            f"{early[0]:9.1f} {early[1]:9.1f}")

    # Skew within the level, each analysis on its own
    level_sinks = groups["register"] + groups["macro"]
    skew = None
    if level_sinks:
        late = spread(level_sinks, "late")
        early = spread(level_sinks, "early")
        skew = max(late[1] - late[0], early[1] - early[0])
        limit = setting.get("skew_max_ps")
        ok = limit is not None and skew <= limit
        if not ok:
            failures.append(f"{name}: skew {skew:.1f} ps")
        over = " and ".join(GROUP_NAMES[group] for group in ("register", "macro") if groups[group])
        say(f"    {'PASS' if ok else 'FAIL'} skew {skew:.1f} ps over {over} "
            f"(late {late[1] - late[0]:.1f}, early {early[1] - early[0]:.1f}), at most {limit} ps")

    # Balance of each partition against the spine registers
    balances = []
    if groups["partition"] and groups["register"]:
        view = views.get(corner)
        spine = sum(sink["late"] for sink in groups["register"]) / len(groups["register"])
        spine_earliest, spine_latest = spread(groups["register"], "late")
        limit = setting.get("balance_max_ps")
        if view is None:
            failures.append(f"{name}: no partition timing view for corner {corner}")
        for sink in groups["partition"]:
            arcs = (view or {}).get(sink["port"], {})
            if "min" not in arcs or "max" not in arcs:
                failures.append(f"{name}: {sink['pin']} has no clock tree path arcs in the view")
                continue
            inside = (interpolate(*arcs["min"], sink["slew"]), interpolate(*arcs["max"], sink["slew"]))
            middle = sink["late"] + sum(inside) / 2
            balance = middle - spine
            balances.append(balance)
            ok = limit is not None and abs(balance) <= limit
            if not ok:
                failures.append(f"{name}: {sink['pin']} balance {balance:+.1f} ps")
            span = (max(sink["late"] + inside[1], spine_latest) - min(sink["late"] + inside[0], spine_earliest))
            say(f"    {'PASS' if ok else 'FAIL'} balance {sink['pin']}: pin {sink['late']:.1f} + tree "
                f"{inside[0]:.1f} to {inside[1]:.1f} at {sink['slew']:.1f} ps slew, bank registers "
                f"{sink['late'] + inside[0]:.1f} to {sink['late'] + inside[1]:.1f}, "
                f"mean {middle:.1f} against spine mean {spine:.1f}: {balance:+.1f} ps, within {limit} ps; "
                f"with the spine they span {span:.1f} ps (not judged)")

    # One line for the summary
    parts = [f"{name}"]
    if not sinks:
        parts.append("no sinks")
    if skew is not None:
        parts.append(f"skew {skew:.1f} ps")
    for group in ("register", "macro", "partition"):
        if group in figures:
            parts.append(f"{GROUP_NAMES[group]} {figures[group][0]:.1f} to {figures[group][1]:.1f} ps")
    if balances:
        worst = max(balances, key=abs)
        parts.append(f"worst balance {worst:+.1f} ps")
    return failures, " ".join(parts[:1]) + " " + ", ".join(parts[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="sink reports of clock_report.tcl, one a corner")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="partition timing view of a corner, for the balance at the top")
    parser.add_argument("--limits", default=str(ROOT / "scripts" / "static_limits.toml"))
    parser.add_argument("--report", help="report file to write")
    args = parser.parse_args()

    lines = []
    summaries = []
    failed = False

    def say(line):
        print(line, flush=True)
        lines.append(line)

    try:
        limits = tomllib.loads(Path(args.limits).read_text())["clock"]
        views = {}
        for item in args.view:
            corner, _, path = item.partition("=")
            if not path:
                raise CheckError(f"--view {item}: CORNER=LIB expected")
            views[corner] = read_tree_delays(path)
    except (OSError, KeyError, ValueError, CheckError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL clock check did not run: {type(error).__name__}: {error}")
        limits = None

    for path in args.reports if limits is not None else []:
        try:
            report = read_report(path)
            say(f"clock {report['level']} {report['corner']}: {path}")
            say(f"  database {report['database']}")
            say(f"  parasitics {report['parasitics']}")
            say(f"  constraints {report['constraints']}")
            failures = []
            parts = []
            for name, clock in report["clocks"].items():
                clock_failures, part = judge_clock(name, clock, limits, views, report["corner"], say)
                failures += clock_failures
                parts.append(part)
            verdict = "FAIL" if failures else "PASS"
            summaries.append(f"clock {report['level']} {report['corner']}: {verdict}; " + "; ".join(parts))
            for failure in failures:
                say(f"  FAIL {failure}")
        except (OSError, ValueError, CheckError) as error:
            say(f"FAIL clock report {path}: {type(error).__name__}: {error}")
            summaries.append(f"clock {path}: FAIL, report not read")
            failed = True
            continue
        failed = failed or bool(failures)
    failed = failed or limits is None

    say("Summary")
    for summary in summaries:
        say(summary)
    say(f"clock check: {'FAIL' if failed else 'PASS'}")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("# Generated by scripts/clock_check.py\n" + "\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
