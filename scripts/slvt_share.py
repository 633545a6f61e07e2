#!/usr/bin/env python3
"""SLVT share"""

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\S+)\s*\((.*)\)$", re.S)


class CheckError(Exception):
    pass


# Netlist reader

def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Escaped names may hold any character, so they are swapped out before splitting
    text = re.sub(r"\\\S+", "escaped_name", text)
    modules = re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)", text)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, a flat netlist of one module is expected")
    text = re.sub(r"\bendmodule\b", ";", text)

    masters = Counter()
    for number, statement in enumerate(text.split(";"), 1):
        statement = statement.strip()
        if not statement or statement.startswith("module"):
            continue
        if statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: statement {number} not understood: {statement[:80]!r}")
        masters[match.group(1)] += 1
    return modules[0], masters


def read_def_masters(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        raise CheckError(f"{path}: {sum(masters.values())} components read, {section.group(1)} declared")
    return masters


# Counting

def classify(masters):
    counts = {"flavors": Counter(), "physical": Counter(), "other": Counter()}
    for master, number in masters.items():
        suffix = KIT_CELL.search(master)
        if not suffix:
            counts["other"][master] += number
        elif PHYSICAL.match(master):
            counts["physical"][FLAVORS[suffix.group(1)]] += number
        else:
            counts["flavors"][FLAVORS[suffix.group(1)]] += number
    return counts


def share(flavors):
    total = sum(flavors.values())
    return 100.0 * flavors["SLVT"] / total if total else None


def table(flavors):
    total = sum(flavors.values())
    rows = [f"  {'Vt':6s} {'cells':>8s} {'share':>8s}"]
    for flavor in ("RVT", "LVT", "SLVT", "SRAM"):
        if flavor == "SRAM" and not flavors[flavor]:
            continue
        rows.append(f"  {flavor:6s} {flavors[flavor]:8d} {100.0 * flavors[flavor] / total:7.1f} %")
    rows.append(f"  {'all':6s} {total:8d}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", help="routed netlist of the partition")
    parser.add_argument("--top", help="routed netlist of the top level, the partitions as instances")
    parser.add_argument("--bank-def", help="routed DEF of the partition, for the physical cells")
    parser.add_argument("--top-def", help="routed DEF of the top level, for the physical cells")
    parser.add_argument("--limits", default=str(ROOT / "scripts" / "static_limits.toml"))
    parser.add_argument("--report", help="report file to write")
    args = parser.parse_args()

    lines = []
    failures = []
    results = {}

    def say(line):
        print(line, flush=True)
        lines.append(line)

    try:
        if not args.bank and not args.top:
            raise CheckError("give --bank, --top or both")
        setting = tomllib.loads(Path(args.limits).read_text())["slvt"]
        if not setting.get("reason"):
            raise CheckError(f"{args.limits}: the SLVT limit gives no reason")
        limit = setting["max_share_pct"]
        say(f"slvt share: limit {limit:g} % of the kit's logic cells, fill, decap and tap cells left out")

        # Each level from its own netlist
        levels = {}
        bank_module = None
        for level, netlist, def_file in (("bank", args.bank, args.bank_def), ("top", args.top, args.top_def)):
            if not netlist:
                continue
            module, masters = read_netlist(netlist)
            if level == "bank":
                bank_module = module
            counts = classify(masters)
            if not sum(counts["flavors"].values()):
                raise CheckError(f"{netlist}: no kit cells")
            levels[level] = counts
            say(f"{level}: {netlist} (module {module})")
            for row in table(counts["flavors"]):
                say(row)
            if counts["other"]:
                say("  not counted: " + ", ".join(f"{number} {master}" for master, number in sorted(counts["other"].items())))
            if counts["physical"]:
                say(f"  physical cells in the netlist, not counted: {sum(counts['physical'].values())}")

            # Compare with the DEF, which also holds the physical cells
            if def_file:
                placed = classify(read_def_masters(def_file))
                say(f"  DEF {def_file}: {sum(placed['physical'].values())} fill, decap and tap cells, "
                    f"{dict(sorted(placed['physical'].items()))}")
                if placed["flavors"] != counts["flavors"]:
                    failures.append(f"{level}: the DEF's logic cells {dict(placed['flavors'])} differ from the netlist's")
                    say(f"FAIL {level} netlist against DEF: logic cells differ, {dict(placed['flavors'])}")
                else:
                    together = placed["flavors"] + placed["physical"]
                    say(f"  with the physical cells the share would be {share(together):.1f} % (not judged)")

        # Whole design: every copy of the partition and the top level
        if "bank" in levels and "top" in levels:
            copies = levels["top"]["other"].get(bank_module, 0)
            if not copies:
                raise CheckError(f"the top netlist has no instance of {bank_module}")
            whole = Counter()
            for flavor, number in levels["bank"]["flavors"].items():
                whole[flavor] += copies * number
            whole.update(levels["top"]["flavors"])
            levels["design"] = {"flavors": whole}
            say(f"design: {copies} copies of {bank_module} and the top level")
            for row in table(whole):
                say(row)

        # Judge each level
        for level, counts in levels.items():
            value = share(counts["flavors"])
            results[level] = value
            verdict = "PASS" if value <= limit else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{level} {value:.1f} %")
            say(f"{verdict} slvt {level}: {value:.1f} % SLVT of {sum(counts['flavors'].values())} cells, "
                f"at most {limit:g} %")
    except (OSError, KeyError, ValueError, CheckError, tomllib.TOMLDecodeError) as error:
        failures.append(str(error))
        say(f"FAIL slvt share did not run: {type(error).__name__}: {error}")

    summary = ", ".join(f"{level} {value:.1f} %" for level, value in results.items())
    say(f"slvt share: {'FAIL' if failures else 'PASS'} ({summary or 'no figure'})")
    if args.report:
        header = ["# Generated by scripts/slvt_share.py"]
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(header + lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
