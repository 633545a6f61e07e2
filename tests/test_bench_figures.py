#!/usr/bin/env python3
"""Bench figure check tests"""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "bench_figures.py"
CASES = ROOT / "tests" / "bench_figures"


def run_script(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True, timeout=60)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def expect(name, folder, passes, message=None):
    print(f"case {name}: expect {'pass' if passes else 'fail'}")
    result = run_script(folder)
    if passes and result.returncode != 0:
        return f"{name}: expected exit 0, seen {result.returncode}"
    if not passes and result.returncode == 0:
        return f"{name}: expected a nonzero exit, seen 0"
    if not passes and result.returncode != 1:
        return f"{name}: expected exit 1 from a failed check, seen {result.returncode} (a crash?)"
    if message is not None and message not in result.stdout:
        return f"{name}: expected {message!r} in the report, seen none"
    return None


def edited_copy(work, name, replace=None, drop=None, rename=None, append=None):
    """A copy of the good case, with the first latency line that holds replace[0] changed to replace[1]."""
    folder = work / name
    shutil.copytree(CASES / "good", folder)
    latency = folder / "latency.log"
    lines = latency.read_text().splitlines()
    if replace is not None:
        found = [number for number, line in enumerate(lines) if replace[0] in line]
        if not found:
            raise SystemExit(f"{name}: no line with {replace[0]!r} in the good case")
        lines[found[0]] = lines[found[0]].replace(replace[0], replace[1])
    if append is not None:
        lines += append
    latency.write_text("\n".join(lines) + "\n")
    if drop is not None:
        (folder / drop).unlink()
    if rename is not None:
        for old, new in rename.items():
            (folder / old).rename(folder / new)
    return folder


def main():
    failures = []

    # Stored cases
    stored = [
        ("good", True, "bench figures: PASS"),
        ("bank_missing", False, "bank 3 has no figure for probe port 0"),
        ("over_bound", False, "bank 1 insert to result 8 cycles, over 7"),
        ("truncated", False, "did not end with BENCH PASS"),
    ]
    for name, passes, message in stored:
        failures.append(expect(name, CASES / name, passes, message))

    # Cases made from the good one
    with tempfile.TemporaryDirectory() as temporary:
        work = Path(temporary)
        failures.append(expect("sign-off bench logs", edited_copy(
            work, "signoff_names", rename={"latency.log": "run.test=latency.log", "workload.log": "run.test=workload.log"},
            append=["", "SIGNOFF clock clk 1.176000 1199", "", "SIGNOFF reset 1374.744 1410.612"]),
            True, "bench figures: PASS"))
        failures.append(expect("no workload log", edited_copy(work, "no_workload", drop="workload.log"),
                               False, "no log of the workload run"))
        failures.append(expect("unparsed figure", edited_copy(
            work, "unparsed_figure", replace=("FIGURE probe_to_squash_cycles 8", "FIGURE probe_to_squash_cycles eight")),
            False, "figure line not understood"))
        failures.append(expect("unparsed latency line", edited_copy(
            work, "unparsed_latency",
            replace=("insert core 2 to bank 1, accepted after 7 cycles, rejected after 7 cycles",
                     "insert core 2 to bank 1, accepted after 7 cycles")),
            False, "insert latency line not understood"))
        failures.append(expect("slow map-out reject", edited_copy(
            work, "slow_map_out",
            replace=("insert core 2 to bank 1, accepted after 7 cycles, rejected after 7 cycles",
                     "insert core 2 to bank 1, accepted after 7 cycles, rejected after 7 cycles, "
                     "rejected mapped out after 8 cycles")),
            False, "insert to result 8 cycles"))
        failures.append(expect("slow probe to a mapped-out bank", edited_copy(
            work, "slow_mapped_probe", append=("latency.log",
                                               "[1010] latency: probe port 2 to mapped-out bank 2, squash on core 0 after 11 cycles\n")),
            False, "probe to squash 11 cycles"))
        failures.append(expect("no folder", work / "absent", False, "no folder"))

    failures = [failure for failure in failures if failure is not None]
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"bench figure tests: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
