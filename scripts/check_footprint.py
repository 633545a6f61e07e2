#!/usr/bin/env python3
"""SRAM places and bump model against a release"""

import argparse
import hashlib
import re
import sys
from fractions import Fraction
from pathlib import Path

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class CheckError(Exception):
    pass


# Read the placed macros of one DEF

def read_macros(path, cells):
    """Units and the instances of the given cells, by name: (cell, x um, y um, orientation)."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    units = None
    declared = None
    statements = []
    pending = ""
    inside = False
    ended = False
    with open(path, errors="replace") as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                if match:
                    units = int(match.group(1))
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                ended = True
                break
            pending += " " + text
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                if statement.strip():
                    statements.append(statement.strip())
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if not ended:
        raise CheckError(f"{path}: COMPONENTS section has no END COMPONENTS")
    if pending.strip():
        raise CheckError(f"{path}: unterminated component '{pending.strip()[:80]}'")
    if len(statements) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared}, the section holds {len(statements)}")

    macros = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: unparsed component '{statement[:80]}'")
        name, cell = words[1], words[2]
        if cell not in cells:
            continue
        match = PLACEMENT.search(statement)
        if not match:
            macros[name] = (cell, None, None, "unplaced")
            continue
        orientation = match.group(4)
        if orientation not in ORIENTATIONS:
            raise CheckError(f"{path}: {name} has orientation '{orientation}'")
        x = Fraction(int(match.group(2)), units)
        y = Fraction(int(match.group(3)), units)
        macros[name] = (cell, x, y, orientation)
    return units, macros


def place_text(entry):
    cell, x, y, orientation = entry
    if x is None:
        return f"{cell} unplaced"
    return f"{cell} at ({float(x):.3f}, {float(y):.3f}) um {orientation}"


def compare_macros(release_def, build_def, cells, count):
    """Problems of the build's macros against the release's, and the lines to print."""
    problems = []
    release_units, release = read_macros(release_def, cells)
    build_units, build = read_macros(build_def, cells)
    print(f"footprint: release {release_def}: {len(release)} macros of {', '.join(sorted(cells))}, "
          f"{release_units} units a micron")
    print(f"footprint: build {build_def}: {len(build)} macros, {build_units} units a micron")
    if not release:
        raise CheckError(f"{release_def}: no instance of {', '.join(sorted(cells))}")
    if count is not None:
        for label, macros in (("release", release), ("build", build)):
            if len(macros) != count:
                problems.append(f"{label} holds {len(macros)} macros, not {count}")

    # Every release macro, by name
    for name in sorted(release):
        old = release[name]
        new = build.get(name)
        if new is None:
            problems.append(f"{name}: missing from the build ({place_text(old)} in the release)")
        elif old[1] is None:
            problems.append(f"{name}: unplaced in the release")
        elif new != old:
            problems.append(f"{name}: {place_text(new)} in the build, {place_text(old)} in the release")
        else:
            print(f"footprint: {name}: {place_text(new)} in both")
    for name in sorted(set(build) - set(release)):
        problems.append(f"{name}: only in the build ({place_text(build[name])})")
    return problems, len(release)


# Bump model, which must be the same file

def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def compare_bumps(release_bumps, build_bumps):
    for path in (release_bumps, build_bumps):
        if not Path(path).is_file():
            raise CheckError(f"{path}: no such file")
    old, new = sha256(release_bumps), sha256(build_bumps)
    print(f"footprint: bump model sha256 {old[:12]} in the release, {new[:12]} in the build")
    if old == new:
        return []
    old_lines = Path(release_bumps).read_text(errors="replace").splitlines()
    new_lines = Path(build_bumps).read_text(errors="replace").splitlines()
    for number, (old_line, new_line) in enumerate(zip(old_lines, new_lines), 1):
        if old_line != new_line:
            column = next((index for index, (a, b) in enumerate(zip(old_line, new_line)) if a != b),
                          min(len(old_line), len(new_line)))
            start = max(0, column - 30)
            return [f"bump model differs at line {number}, column {column + 1}: "
                    f"release '...{old_line[start:column + 30]}...', build '...{new_line[start:column + 30]}...'"]
    return [f"bump model differs: {len(old_lines)} lines in the release, {len(new_lines)} in the build"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release-def", required=True, help="the release's routed DEF of the level")
    parser.add_argument("--def", dest="build_def", required=True, help="this build's routed DEF of the level")
    parser.add_argument("--cell", action="append", required=True, help="macro cell whose instances are compared")
    parser.add_argument("--count", type=int, help="number of such instances that both must hold")
    parser.add_argument("--release-bumps", help="the release's bump model")
    parser.add_argument("--bumps", help="this tree's bump model")
    parser.add_argument("--summary", help="file to write the verdict to")
    args = parser.parse_args()
    if bool(args.release_bumps) != bool(args.bumps):
        parser.error("give both --release-bumps and --bumps, or neither")

    try:
        problems, compared = compare_macros(args.release_def, args.build_def, set(args.cell), args.count)
        if args.bumps:
            problems += compare_bumps(args.release_bumps, args.bumps)
    except CheckError as error:
        verdict = f"footprint: FAIL, cannot check: {error}"
        problems = None
    else:
        for problem in problems:
            print(f"footprint: FAIL: {problem}")
        checked = f"{compared} macros" + (" and the bump model" if args.bumps else "")
        if problems:
            verdict = f"footprint: FAIL, {len(problems)} differences in {checked}"
        else:
            verdict = f"footprint: PASS, {checked} as in the release"
    print(verdict)
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text(verdict + "\n")
    return 0 if problems == [] else 1


if __name__ == "__main__":
    sys.exit(main())
