#!/usr/bin/env python3
"""Worst slack of every net that a metal-only change connects.

Reads the reports that scripts/net_slack.tcl writes for the changed top at SS
(setup) and FF (hold), and for release 1.3's top at the same corners, and
judges the changed top: every listed net is present with one driver, every
net is timed unless a tie cell drives it or the func mode's case analysis
holds it (the scan controls), and no slack is negative. Nets that
release 1.3 already held are compared with their slack there.

Exit 0 when the judgement passes, 1 when it fails, 2 when an input can't be
read or a line can't be parsed.
"""

import argparse
import sys
from pathlib import Path

HEADER = ("level", "corner", "check", "database", "parasitics", "constraints")
TIE_PREFIX = "TIE"


class ReportError(Exception):
    pass


def read_nets(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    if not names:
        raise ReportError(f"no nets in {path}")
    return names


def read_report(path):
    """One session's report: its header and each net's entry."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    header = {}
    entries = {}
    count = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        kind = fields[0]
        if kind in HEADER and len(fields) == 2:
            header.setdefault(kind, []).append(fields[1])
        elif kind == "net" and len(fields) == 5:
            try:
                slack = float(fields[4])
            except ValueError:
                raise ReportError(f"{path} line {number} has no slack: {line}")
            entries[fields[1]] = ("timed", fields[2], fields[3], slack)
        elif kind == "untimed" and len(fields) == 5 and fields[4] in ("tie", "case", "none"):
            entries[fields[1]] = ("untimed", fields[2], fields[3], fields[4])
        elif kind == "absent" and len(fields) == 2:
            entries[fields[1]] = ("absent", None, None, None)
        elif kind == "drivers" and len(fields) == 3 and fields[2].isdigit():
            entries[fields[1]] = ("drivers", fields[2], None, None)
        elif kind == "nets" and len(fields) == 2 and fields[1].isdigit():
            count = int(fields[1])
        else:
            raise ReportError(f"{path} line {number} can't be parsed: {line}")
    for key in ("level", "corner", "check"):
        if key not in header:
            raise ReportError(f"{path} has no {key} line")
    if count is None:
        raise ReportError(f"{path} has no closing count, so the session stopped early")
    if count != len(entries):
        raise ReportError(f"{path} counts {count} nets but lists {len(entries)}")
    return {key: values[0] if key != "constraints" else values for key, values in header.items()}, entries


def expect(header, path, level, corner, check):
    got = (header["level"], header["corner"], header["check"])
    if got != (level, corner, check):
        raise ReportError(f"{path} is {' '.join(got)}, expected {level} {corner} {check}")


def judge(names, changed, release):
    """Failures and the rows of the table, worst first."""
    failures = []
    rows = []
    for name in names:
        row = {"name": name}
        for corner in ("SS", "FF"):
            entry = changed[corner].get(name)
            if entry is None:
                failures.append(f"{name}: not in the changed top's {corner} report")
                row[corner] = None
                continue
            kind, driver, master, slack = entry
            row["driver"] = driver
            row["master"] = master
            if kind == "absent":
                failures.append(f"{name}: absent from the changed top")
            elif kind == "drivers":
                failures.append(f"{name}: {driver} drivers on the changed top")
            elif kind == "untimed" and slack not in ("tie", "case"):
                failures.append(f"{name}: untimed at {corner}, driven by {driver} ({master}), neither a tie cell "
                                "nor held by the mode's case analysis")
            elif kind == "timed" and slack < 0:
                failures.append(f"{name}: {'setup' if corner == 'SS' else 'hold'} slack {slack:.2f} ps at {corner}")
            row[corner] = slack if kind == "timed" else (slack if kind == "untimed" else kind)
            old = release[corner].get(name)
            if old is None:
                raise ReportError(f"{name} is not in release 1.3's {corner} report")
            row["release_" + corner] = old[3] if old[0] in ("timed", "untimed") else old[0]
        if row.get("release_SS") == "absent":
            row["class"] = "new"
        elif (row.get("master") or "").startswith(TIE_PREFIX):
            row["class"] = "tie"
        else:
            row["class"] = "released"
        rows.append(row)
    return failures, rows


def number(value):
    return f"{value:8.2f}" if isinstance(value, float) else f"{value or '-':>8}"


def worst(rows, corner):
    timed = [row for row in rows if isinstance(row.get(corner), float)]
    return min(timed, key=lambda row: row[corner]) if timed else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--changed", nargs=2, required=True, metavar=("SS", "FF"), help="changed top's reports")
    parser.add_argument("--release", nargs=2, required=True, metavar=("SS", "FF"), help="release 1.3's reports")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        names = read_nets(args.nets)
        changed, release = {}, {}
        for corner, check, path in (("SS", "setup", args.changed[0]), ("FF", "hold", args.changed[1])):
            header, changed[corner] = read_report(path)
            expect(header, path, "changed", corner, check)
        for corner, check, path in (("SS", "setup", args.release[0]), ("FF", "hold", args.release[1])):
            header, release[corner] = read_report(path)
            expect(header, path, "release", corner, check)
        for side, reports in (("changed", changed), ("release", release)):
            for corner, entries in reports.items():
                if len(entries) != len(names) or set(entries) != set(names):
                    raise ReportError(f"the {side} top's {corner} report lists other nets than {args.nets}")
        failures, rows = judge(names, changed, release)
    except (OSError, ReportError) as error:
        print(f"net_slack: ERROR {error}")
        return 2

    classes = {kind: sum(1 for row in rows if row["class"] == kind) for kind in ("new", "released", "tie")}
    lines = ["Worst slack through each changed net (ps), generated by scripts/net_slack.py", ""]
    lines.append(f"nets: {len(rows)} ({classes['new']} new, {classes['released']} released logic, {classes['tie']} tie)")
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        timed = sum(1 for row in rows if isinstance(row.get(corner), float))
        row = worst(rows, corner)
        text = f"{row[corner]:.2f} on {row['name']} (driver {row['driver']})" if row else "none timed"
        lines.append(f"{check} at {corner}: {timed} nets timed, worst {text}")
        losses = [(row[corner] - row["release_" + corner], row) for row in rows
                  if isinstance(row.get(corner), float) and isinstance(row.get("release_" + corner), float)]
        if losses:
            loss, row = min(losses, key=lambda item: item[0])
            lines.append(f"{check} at {corner}, nets of release 1.3: largest change {loss:+.2f} on {row['name']} "
                         f"({row['release_' + corner]:.2f} to {row[corner]:.2f})")
    for corner in ("SS", "FF"):
        ties = sum(1 for row in rows if row.get(corner) == "tie")
        held = sum(1 for row in rows if row.get(corner) == "case")
        lines.append(f"untimed at {corner}: {ties} nets driven by a tie cell, {held} held by the func mode's case "
                     "analysis (scan controls)")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"net slack: {verdict}, {len(failures)} failures")
    Path(args.summary).write_text("\n".join(lines) + "\n")

    table = ["Worst slack through each changed net (ps), generated by scripts/net_slack.py, worst setup first", "",
             f"{'net':32} {'class':9} {'setup SS':>8} {'1.3 SS':>8} {'hold FF':>8} {'1.3 FF':>8}  driver"]
    order = sorted(rows, key=lambda row: row["SS"] if isinstance(row.get("SS"), float) else float("inf"))
    for row in order:
        table.append(f"{row['name']:32} {row['class']:9} {number(row.get('SS'))} {number(row.get('release_SS'))} "
                     f"{number(row.get('FF'))} {number(row.get('release_FF'))}  {row.get('driver') or '-'}")
    Path(args.table).write_text("\n".join(table) + "\n")

    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
