#!/usr/bin/env python3
"""Static IR drop of both levels against the 3 % per rail."""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")
CORNER = re.compile(r"corner (\w+)")


class BudgetError(Exception):
    pass


def read_run(path, corner):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise BudgetError(f"{path}: {error}")

    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks:
            raise BudgetError(f"{path}: no {check} check")
        if checks[check].get("status") != "pass":
            raise BudgetError(f"{path}: {check} check is {checks[check].get('status')}")

    # make sure the run is the corner that it is filed under
    total = next((item for item in checks["power"]["items"] if item["name"] == "total"), None)
    found = CORNER.search(total["text"]) if total else None
    if not found or found.group(1) != corner:
        raise BudgetError(f"{path}: power is not at corner {corner}")

    drops = {}
    for item in checks["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            raise BudgetError(f"{path}: can't read '{item['text']}'")
        drops[item["name"][5:]] = {"pct": float(match.group(1)), "limit": float(match.group(2)),
                                   "mv": float(match.group(3)), "at": match.group(4)}
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise BudgetError(f"{path}: no drop for {', '.join(missing)}")
    power = checks["power"].get("figures", {}).get("power_mw", {}).get("value")
    if power is None:
        raise BudgetError(f"{path}: no power figure")
    return {"drops": drops, "power_mw": power}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", metavar=("LEVEL", "CORNER", "REPORT"), required=True)
    parser.add_argument("--total", type=float, default=3.0, help="per rail, both levels together")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    runs = {}
    try:
        for level, corner, path in args.run:
            print(f"ir_budget: reading {level} at {corner}")
            runs[(level, corner)] = read_run(path, corner)
    except BudgetError as error:
        print(f"ir_budget: FAIL: {error}")
        return 1

    levels = sorted({level for level, _ in runs})
    corners = sorted({corner for _, corner in runs})
    if len(levels) != 2:
        print(f"ir_budget: FAIL: two levels needed, got {', '.join(levels)}")
        return 1
    lines = [f"{'corner':8s}{'rail':6s}" + "".join(f"{level:>18s}" for level in levels) + f"{'sum':>9s}{'limit':>8s}  verdict"]
    failed = 0
    for corner in corners:
        for level in levels:
            if (level, corner) not in runs:
                print(f"ir_budget: FAIL: no run of {level} at {corner}")
                return 1
        for rail in RAILS:
            values = [runs[(level, corner)]["drops"][rail]["pct"] for level in levels]
            total = sum(values)
            verdict = "pass" if total <= args.total else "FAIL"
            failed += verdict == "FAIL"
            lines.append(f"{corner:8s}{rail:6s}" + "".join(f"{value:17.3f}%" for value in values)
                         + f"{total:8.3f}%{args.total:7.2f}%  {verdict}")
    lines.append("")
    lines.append("worst points and power by run:")
    for (level, corner), run in sorted(runs.items()):
        for rail in RAILS:
            drop = run["drops"][rail]
            lines.append(f"  {level} {corner} {rail}: {drop['pct']:.3f} % of its {drop['limit']} %, "
                         f"{drop['mv']:.2f} mV at {drop['at']}")
        lines.append(f"  {level} {corner} power: {run['power_mw']:.1f} mW")
    lines.append("ir_budget: " + ("PASS" if failed == 0 else f"FAIL, {failed} rails over {args.total} %"))

    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
