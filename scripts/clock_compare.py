#!/usr/bin/env python3
"""Clock latency and skew of a changed top against a release"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_check import CheckError, read_report  # noqa: E402

SIDES = ("release", "changed")
GROUPS = (("register", "registers"), ("partition", "bank clock pins"))


def spread(sinks, kind):
    values = [sink[kind] for sink in sinks]
    return min(values), max(values)


# Figures of one clock on one side

def clock_figures(side, name, clock):
    problems = []
    if not clock["closed"]:
        problems.append(f"{side} {name}: section not closed")
    if clock["unclocked"]:
        problems.append(f"{side} {name}: {len(clock['unclocked'])} sinks without an arrival, "
                        f"such as {clock['unclocked'][0]}")
    if clock["falling"]:
        problems.append(f"{side} {name}: {clock['falling']} falling-edge sinks, whose latency is not reported")
    figures = {}
    sinks = {}
    for group, label in GROUPS:
        members = [sink for sink in clock["sinks"] if sink["group"] == group]
        if group == "register" and not members:
            problems.append(f"{side} {name}: no register sinks")
        if not members:
            continue
        late = spread(members, "late")
        early = spread(members, "early")
        figures[f"{label} late min"] = late[0]
        figures[f"{label} late max"] = late[1]
        figures[f"{label} early min"] = early[0]
        figures[f"{label} early max"] = early[1]
        if group == "register":
            figures["register skew"] = max(late[1] - late[0], early[1] - early[0])
        sinks.update({sink["pin"]: sink for sink in members})
    others = [sink for sink in clock["sinks"] if sink["group"] not in dict(GROUPS)]
    if others:
        problems.append(f"{side} {name}: {len(others)} sinks of group {others[0]['group']}, which a top does not have")
    return figures, sinks, problems


# One corner: both reports, every clock named

def compare_corner(corner, paths, clocks, tolerance, say):
    problems = []
    reports = {}
    for side in SIDES:
        try:
            reports[side] = read_report(paths[side])
        except (OSError, ValueError, CheckError) as error:
            problems.append(f"{side} report {paths[side]} not read: {type(error).__name__}: {error}")
    if problems:
        return problems, []

    # Header of each report
    say(f"corner {corner}")
    for side in SIDES:
        report = reports[side]
        say(f"  {side}: {paths[side]}")
        say(f"    database {report['database']}")
        say(f"    parasitics {report['parasitics']}")
        say(f"    constraints {report['constraints']}")
        if report["level"] != side:
            problems.append(f"{paths[side]} is the {report['level']} report, not the {side} one")
        if report["corner"] != corner:
            problems.append(f"{paths[side]} is of corner {report['corner']}, not {corner}")
        if not report["libraries"]:
            problems.append(f"{paths[side]} names no library")
    names = {side: [Path(path).name for path in reports[side]["libraries"]] for side in SIDES}
    if names["release"] != names["changed"]:
        problems.append(f"libraries differ: release {' '.join(names['release'])}, changed {' '.join(names['changed'])}")
    if reports["release"]["database"] == reports["changed"]["database"]:
        say("  note: both sides read the same database")

    # Each clock's figures side by side
    rows = []
    for name in clocks:
        present = [side for side in SIDES if name in reports[side]["clocks"]]
        if len(present) < 2:
            missing = " and ".join(side for side in SIDES if side not in present)
            problems.append(f"{corner} {name}: no such clock in the {missing} report")
            continue
        figures, sinks = {}, {}
        for side in SIDES:
            figures[side], sinks[side], side_problems = clock_figures(side, name, reports[side]["clocks"][name])
            problems += [f"{corner} {problem}" for problem in side_problems]
        periods = [reports[side]["clocks"][name]["period"] for side in SIDES]
        if abs(periods[0] - periods[1]) > 0.001:
            problems.append(f"{corner} {name}: period {periods[0]:g} ps in the release, {periods[1]:g} ps changed")

        # Same sinks on both sides
        only = {side: sorted(set(sinks[side]) - set(sinks[other]))
                for side, other in (("release", "changed"), ("changed", "release"))}
        for side, pins in only.items():
            if pins:
                problems.append(f"{corner} {name}: {len(pins)} sinks only in the {side} report, such as {pins[0]}")
        counts = {side: sum(1 for sink in sinks[side].values() if sink["group"] == "register") for side in SIDES}
        say(f"  clock {name}, period {periods[0]:g} ps, register sinks {counts['release']} in the release, "
            f"{counts['changed']} changed")
        say(f"    {'figure':28s} {'release':>9s} {'changed':>9s} {'difference':>11s}")

        # Latency and skew figures
        order = [figure for figure in figures["release"]] + \
                [figure for figure in figures["changed"] if figure not in figures["release"]]
        for figure in order:
            old, new = figures["release"].get(figure), figures["changed"].get(figure)
            if old is None or new is None:
                problems.append(f"{corner} {name}: {figure} only in the {'release' if new is None else 'changed'} report")
                continue
            difference = new - old
            ok = abs(difference) <= tolerance
            say(f"    {figure:28s} {old:9.1f} {new:9.1f} {difference:+11.3f}{'' if ok else '  FAIL'}")
            rows.append((corner, name, figure, old, new, difference))
            if not ok:
                problems.append(f"{corner} {name}: {figure} {old:.1f} ps in the release, {new:.1f} ps changed, "
                                f"{difference:+.3f} ps")

        # Worst difference of one sink
        common = sorted(set(sinks["release"]) & set(sinks["changed"]))
        for kind in ("late", "early"):
            if not common:
                break
            worst = max(common, key=lambda pin: abs(sinks["changed"][pin][kind] - sinks["release"][pin][kind]))
            difference = sinks["changed"][worst][kind] - sinks["release"][worst][kind]
            ok = abs(difference) <= tolerance
            where = worst if difference else "(every sink equal)"
            say(f"    {'worst sink, ' + kind:28s} {sinks['release'][worst][kind]:9.1f} "
                f"{sinks['changed'][worst][kind]:9.1f} {difference:+11.3f}  {where}{'' if ok else '  FAIL'}")
            rows.append((corner, name, f"worst sink {kind}", sinks["release"][worst][kind],
                         sinks["changed"][worst][kind], difference))
            if not ok:
                problems.append(f"{corner} {name}: sink {worst} {kind} arrival moved by {difference:+.3f} ps")
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "RELEASE", "CHANGED"),
                        help="a corner and the sink reports of clock_report.tcl for the release and the changed top")
    parser.add_argument("--clock", action="append", required=True, help="clock that both tops must have")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of any figure, ps")
    parser.add_argument("--summary", help="file to write the report to")
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    say(f"clock comparison: clocks {', '.join(args.clock)}, tolerance {args.tolerance:g} ps on every figure, "
        f"differences changed minus release")
    problems = []
    compared = 0
    corners = [corner for corner, _, _ in args.corner]
    if len(set(corners)) != len(corners):
        problems.append(f"a corner is given twice: {' '.join(corners)}")
    for corner, release, changed in args.corner:
        corner_problems, rows = compare_corner(corner, {"release": release, "changed": changed}, args.clock,
                                               args.tolerance, say)
        problems += corner_problems
        compared += len(rows)
    if not compared and not problems:
        problems.append("no figure was compared")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        say(f"clock comparison: FAIL, {len(problems)} problems, {compared} figures compared")
    else:
        say(f"clock comparison: PASS, {compared} figures within {args.tolerance:g} ps at {', '.join(corners)}")
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text("# Generated by scripts/clock_compare.py\n" + "\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
