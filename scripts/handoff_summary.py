#!/usr/bin/env python3
"""Hand-off results summary"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

IR_CORNERS = ("SS", "FF")
SLACK_CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
FLAT_ROW = re.compile(r"^(slow|fast)\s+(func|shift)\s+(setup|hold)\s+(-?[\d.]+|none)\s+(-?[\d.]+|none)\s+"
                      r"(-?[\d.]+|none)\s+(-?[\d.]+|none)\s+(.*)$")
DROP_TEXT = re.compile(r"^(-?[\d.]+) % \(at most ([\d.]+)\), (-?[\d.]+) mV at (\S+)")
# A row names level:check for a sign-off item, or a key without a colon for one
# of the project's own checks, and then its reason
PENDING_ROW = re.compile(r"^(\w+)(?::(\w+)(?::(\S+))?)?\s+(\S.*)$")


class SummaryError(Exception):
    pass


def load_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise SummaryError(f"{path}: cannot be read: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return lines


# Sign-off verdicts and pending rows

def read_pending(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = PENDING_ROW.match(line)
        if not match:
            raise SummaryError(f"{path}:{number}: row not understood: {line[:60]!r}")
        rows.append({"level": match.group(1), "check": match.group(2), "item": match.group(3), "reason": match.group(4),
                     "key": ":".join(part for part in match.groups()[:3] if part)})
    return rows


def signoff_section(levels, results, pending):
    lines = ["Sign-off verdicts", ""]
    rows = []
    for level in levels:
        report = load_json(results / "signoff" / f"{level}.json")
        verdict = report.get("verdict")
        if verdict not in ("PASS", "OPEN", "FAIL", "PARTIAL"):
            raise SummaryError(f"signoff/{level}.json: verdict {verdict!r} not understood")
        failed = [name for name, check in report["checks"].items() if check.get("status") not in ("pass", "n/a")]
        notes = []
        for name in failed:
            known = [row for row in pending if row["level"] == level and row["check"] == name]
            notes.append(f"{name} ({'pending row' if known else 'no pending row'})")
        if report.get("not_run"):
            notes.append("not run: " + ", ".join(report["not_run"]))
        rows.append([level, verdict, ", ".join(notes) or "none"])
        for name in failed:
            for item in report["checks"][name].get("items", []):
                if item.get("status") not in ("pass", "n/a"):
                    lines_item = f"  {level} {name}/{item.get('name')}: {item.get('status')}, {item.get('text', '')[:160]}"
                    rows.append(["", "", lines_item.strip()])
    lines += table(["level", "verdict", "failed checks"], rows)
    lines += ["", "Pending rows of the sign-off configuration", ""]
    lines += [f"  {row['key']}  {row['reason']}" for row in pending] or ["  none"]
    return lines


# Sign-off slack by level, mode and corner

def sram_instances(netlist, macro):
    text = Path(netlist).read_text(errors="replace")
    names = re.findall(rf"^\s*{re.escape(macro)}\s+\\?(\S+)\s*\(", text, re.M)
    return names


def slack_section(levels, results, abstract_levels, srams):
    lines = ["Sign-off slack (ns), from each level's sign-off report", ""]
    rows = []
    for level in levels:
        report = load_json(results / "signoff" / f"{level}.json")
        slack = report["checks"].get("slack")
        if not slack or not slack.get("items"):
            raise SummaryError(f"signoff/{level}.json: no slack check")
        items = {item["name"]: item["text"] for item in slack["items"]}
        for mode in MODES:
            for corner in SLACK_CORNERS:
                for check in ("setup", "hold"):
                    name = f"{check}/{mode}/{corner}"
                    if name not in items:
                        raise SummaryError(f"signoff/{level}.json: no slack item {name}")
                    match = re.match(r"^(-?[\d.]+) ns \(at least (-?[\d.]+)\), (.*)$", items[name])
                    if not match:
                        raise SummaryError(f"signoff/{level}.json: slack item {name} not understood")
                    if level in abstract_levels:
                        basis = "estimate, bank abstract"
                    elif any(sram in match.group(3) for sram in srams):
                        basis = "estimate, register file typical view"
                    else:
                        basis = "routed netlist"
                    rows.append([level, mode, corner, check, f"{float(match.group(1)):.3f}", basis, match.group(3)])
    lines += table(["level", "mode", "corner", "check", "slack", "basis", "worst path"], rows)
    return lines


# Flat timing across both levels

def worst_path_cells(report, section):
    text = Path(report).read_text(errors="replace")
    start = text.find(f"begin paths {section}\n")
    if start < 0:
        raise SummaryError(f"{report}: no section {section}")
    end = text.find("slack (", start)
    if end < 0:
        raise SummaryError(f"{report}: section {section} has no complete path")
    return set(re.findall(r"\((\w+)\)\s*$", text[start:end], re.M))


def flat_section(results, sram_macro):
    summary = results / "flat_timing" / "summary.txt"
    text = summary.read_text()
    verdict = re.search(r"^verdict: (PASS|FAIL)(.*)$", text, re.M)
    if not verdict:
        raise SummaryError(f"{summary}: no verdict line")
    rows = []
    for line in text.splitlines():
        match = FLAT_ROW.match(line)
        if not match:
            continue
        corner, mode, check, flat_wns, flat_tns, views_wns = match.groups()[:6]
        cells = worst_path_cells(results / "flat_timing" / f"flat_{corner}_{mode}.rpt", check)
        basis = "estimate, register file typical view" if sram_macro in cells else "flat netlists"
        rows.append([corner, mode, check, flat_wns, flat_tns, basis, views_wns, "estimate, bank abstract"])
    if len(rows) != 8:
        raise SummaryError(f"{summary}: {len(rows)} rows of corner, mode and check, 8 expected")
    lines = [f"Flat timing across both levels (ps), verdict {verdict.group(1)}{verdict.group(2)}", ""]
    lines += table(["corner", "mode", "check", "flat WNS", "flat TNS", "basis", "views WNS", "basis"], rows)
    lines += ["", "The basis of a flat figure follows its worst path; TNS covers every path, and paths that touch "
              "the register file are estimates at both corners."]
    return lines, verdict.group(1)


# Static IR drop and power at the slow and fast corners

def ir_section(levels, results):
    rows = []
    power_rows = []
    statuses = []
    for level in levels:
        for corner in IR_CORNERS:
            name = f"ir/{level}_{corner}.json"
            report = load_json(results / name)
            ir = report["checks"].get("ir")
            if not ir or ir.get("status") not in ("pass", "fail"):
                raise SummaryError(f"{name}: the ir check was not run or not decided")
            power = report["checks"].get("power")
            total = [item["text"] for item in (power or {}).get("items", []) if item.get("name") == "total"]
            if not total or not re.search(rf"\bcorner {corner}\b", total[0]):
                raise SummaryError(f"{name}: the power check does not show that the run was at corner {corner}")
            stated = [re.search(r"the power of (\S+) is only what", note) for note in power.get("notes", [])]
            phrases = [f"power of {match.group(1)} as its views state" for match in stated if match]
            # a hardened block counts with its own run's power, which rests on the register file's view
            blocks = [re.search(r"each (\S+) counts with the", note) for note in power.get("notes", [])]
            phrases += [f"power of each {match.group(1)} from its own run" for match in blocks if match]
            basis = f"estimate, {', '.join(phrases)}" if phrases else "routed netlist"
            for item in ir.get("items", []):
                rail = item["name"].split("/", 1)[1] if item["name"].startswith("drop/") else None
                match = DROP_TEXT.match(item.get("text", ""))
                if rail is None or not match:
                    raise SummaryError(f"{name}: ir item {item.get('name')} not understood")
                rows.append([level, corner, rail, item["status"].upper(), match.group(1), match.group(2),
                             match.group(3), match.group(4), basis])
            if not ir.get("items"):
                raise SummaryError(f"{name}: the ir check has no rails")
            figures = ir.get("figures", {})
            if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
                raise SummaryError(f"{name}: no ir_drop_pct or ir_drop_mv figure")
            rows.append([level, corner, "worst", ir["status"].upper(), f"{figures['ir_drop_pct']['value']:.5f}", "",
                         f"{figures['ir_drop_mv']['value']:.3f}", "", basis])
            power_figures = report.get("figures", {})
            if "power_mw" not in power_figures:
                raise SummaryError(f"{name}: no power_mw figure")
            power_rows.append([level, corner, f"{power_figures['power_mw']:.2f}",
                               f"{power_figures.get('macro_power_mw', 0.0):.2f}", basis])
            statuses.append(ir["status"])
    lines = ["Static IR drop at the slow and fast corners", ""]
    lines += table(["level", "corner", "rail", "status", "drop %", "limit %", "drop mV", "worst at", "basis"], rows)
    lines += ["", "Power (mW) of the same runs", ""]
    lines += table(["level", "corner", "total", "macros", "basis"], power_rows)
    return lines, "FAIL" if "fail" in statuses else "PASS"


# Files handed off against the files that the reports judged

def consistency_section(root, results, levels, repository):
    reports = {f"signoff/{level}.json": load_json(results / "signoff" / f"{level}.json") for level in levels}
    reports.update({f"ir/{level}_{corner}.json": load_json(results / "ir" / f"{level}_{corner}.json")
                    for level in levels for corner in IR_CORNERS})
    recorded = {}
    for name, report in reports.items():
        for key, digest in report.get("inputs", {}).items():
            path = Path(key) if Path(key).is_absolute() else repository / key
            recorded.setdefault(str(path.resolve()), []).append((name, digest))
    faults = []
    lines = ["Files judged by the reports", ""]
    rows = []
    for line in (root / "sources.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        handed, source = line.split(None, 1)
        judged = recorded.get(str(Path(source).resolve()), [])
        if not judged:
            if not handed.startswith("results/"):
                rows.append([handed, "not recorded by any report"])
            continue
        digest = sha256(root / handed)
        differ = [name for name, value in judged if value != digest]
        if differ:
            faults.append(f"{handed} differs from the file that {', '.join(differ)} judged")
        rows.append([handed, ("DIFFERS from " + ", ".join(differ)) if differ else
                     f"the file that {', '.join(name for name, _ in judged)} judged ({digest[:12]})"])
    lines += table(["file", "judged"], rows)

    # Report other inputs that the reports saw in different versions, such as a changed testbench
    delivered = {str(Path(line.split(None, 1)[1]).resolve()) for line in (root / "sources.txt").read_text().splitlines()
                 if line.strip() and not line.startswith("#")}
    others = [(path, judged) for path, judged in recorded.items()
              if path not in delivered and len({value for _, value in judged}) > 1]
    if others:
        lines += ["", "Inputs, not handed off, that the reports saw in different versions", ""]
        for path, judged in others:
            lines.append(f"  {Path(path).relative_to(repository) if path.startswith(str(repository)) else path}: "
                         + ", ".join(f"{name} {value[:12]}" for name, value in judged))
    return lines, faults


README = """Checker hand-off, generated by scripts/handoff_summary.py

The checker (shakuhachi) is the top level, and it holds four instances of the
hardened bank partition (shakuhachi_bank). Each level is delivered as a block
of its own, so you can place, time and power the checker without the build
that made it. The main clock (clk) runs at 1.176 ns in the functional mode
and at 10 ns in the scan shift mode.

Level folders

Each level folder (shakuhachi_bank/ and shakuhachi/) contains the files below,
where LEVEL is the folder's name.

  File                            Contents
  LEVEL.gds                       routed layout, with LEVEL as its top structure
  LEVEL.lef                       abstract of the block
  LEVEL_slow.lib                  timing view at 0.63 V and 100 C (SS)
  LEVEL_typical.lib               timing view at 0.70 V and 25 C (TT)
  LEVEL_fast.lib                  timing view at 0.77 V and 0 C (FF)
  LEVEL.v                         routed netlist
  LEVEL_SS.spef, _TT, _FF         parasitics of the sign-off extraction, by corner
  LEVEL_func_SS.sdc + scan_off.sdc  functional mode at SS, read in this order (_TT, _FF alike)
  LEVEL_shift_SS.sdc, _TT, _FF      scan shift mode, by corner
  manifest.txt                    sha256 and size of every file above

The bank folder also contains its budgets, which the top level was built to.

  File                                  Contents
  shakuhachi_bank_budgets.csv           delay of every port outside the bank, by mode
  shakuhachi_bank_clock_latency.csv     arrival of clk at each bank's clock pin in the routed top, at SS and FF

Results

The folder results/ holds what the hand-off promises for both levels. The
file results/summary.txt collects the figures, and marks as estimates those
that rest on the register file's typical-only view or on the bank abstract.

  File                                  Contents
  summary.txt                           verdicts, slack, flat timing, IR drop and power
  flat_timing/summary.txt, *.rpt        flat timing across both levels at SS and FF, both modes
  ir/summary.txt, ir/LEVEL_CORNER.json  static IR drop at SS and FF
  signoff/LEVEL.json                    sign-off report of each level
  signoff/pending                       known misses that the sign-off configuration lists

The file sources.txt names the build file that each delivered file was copied from.

Notes

The constraints stand alone: they source no file and call no procedure.
Each port delay counts from the clock pin of the register that sign-off
found nearest the mean clock arrival at that corner, named with
-reference_pin, so each corner has its own file. make check-handoff-sdc
compared every file with sign-off's own constraints on the delivered
netlist and SPEF.

The kit gives one set of extraction rules, so the SPEF files of the three
corners can be identical. The corner then comes from the Liberty views alone.

The register file (fakeregfile_64x64) has a typical view alone. The
constraints derate its cells by 0.90 and 1.10 at every corner, and every
figure that passes through it is an estimate.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", help="hand-off folder")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--abstract-level", action="append", default=[], help="level timed with the bank abstract")
    parser.add_argument("--sram", required=True, help="register file master")
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--repository", default=".")
    args = parser.parse_args()

    root = Path(args.root)
    results = root / "results"
    try:
        srams = sram_instances(args.bank_netlist, args.sram)
        if not srams:
            raise SummaryError(f"{args.bank_netlist}: no instance of {args.sram}")
        pending = read_pending(results / "signoff" / "pending")
        text = [f"Hand-off results, generated by scripts/handoff_summary.py from the files in {results}", ""]
        text += signoff_section(args.level, results, pending) + [""]
        text += slack_section(args.level, results, args.abstract_level, srams) + [""]
        flat, flat_verdict = flat_section(results, args.sram)
        text += flat + [""]
        ir, ir_verdict = ir_section(args.level, results)
        text += ir + [""]
        consistency, faults = consistency_section(root, results, args.level, Path(args.repository).resolve())
        text += consistency
    except (SummaryError, OSError, KeyError, ValueError) as error:
        print(f"handoff summary: FAIL: {error}")
        return 1
    (results / "summary.txt").write_text("\n".join(text) + "\n")
    (root / "README.txt").write_text(README)
    print("\n".join(text))
    if faults:
        for fault in faults:
            print(f"handoff summary: FAIL {fault}")
        return 1
    print(f"handoff summary: flat timing {flat_verdict}, IR drop {ir_verdict}; written to {results / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
