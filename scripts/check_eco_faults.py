#!/usr/bin/env python3
# ECO fault patch check

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

SOURCE_STEP = "make eco-sources"
SKIPPED = {"build", ".git", "__pycache__"}

# The inner make must not take an outer make's flags or variables
ENVIRONMENT = {name: value for name, value in os.environ.items()
               if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}


def copy_project(root, destination):
    shutil.copytree(root, destination, symlinks=True,
                    ignore=lambda folder, names: [name for name in names if name in SKIPPED])


def run(command, folder, stdin=None):
    result = subprocess.run(command, cwd=folder, stdin=stdin, capture_output=True, text=True, env=ENVIRONMENT)
    return result.returncode, result.stdout + result.stderr


def apply_patch(patch, folder, fuzz):
    with open(patch) as stream:
        return run(["patch", "-p1", "--no-backup-if-mismatch", f"--fuzz={fuzz}"], folder, stream)


def build_sources(project):
    return run(["make", "--no-print-directory", "eco-sources", "BUILD=build"], project)


def source_tree(project):
    return project / "build" / "eco" / "src"


def tree_differences(first, second):
    files = {}
    for tree in (first, second):
        files[tree] = {path.relative_to(tree) for path in tree.rglob("*") if path.is_file() and path.name != "applied"}
    differences = files[first] ^ files[second]
    for path in files[first] & files[second]:
        if (first / path).read_bytes() != (second / path).read_bytes():
            differences.add(path)
    return sorted(str(path) for path in differences)


def fuzzy_hunks(output):
    return [line.strip() for line in output.splitlines() if re.search(r"with fuzz \d", line)]


def failed_hunks(output):
    return [line.strip() for line in output.splitlines() if "FAILED" in line or "malformed" in line or "Only garbage" in line]


def check_fault(root, scratch, fault, clean_tree):
    patch_path = fault.get("patch")
    name = Path(patch_path).stem if patch_path else fault.get("name", "unnamed")
    if not patch_path:
        return name, False, "no patch, so nothing shows that the ECO's patches apply after it"
    if SOURCE_STEP not in fault.get("build", ""):
        return name, False, f"its build step is '{fault.get('build', '')}', not '{SOURCE_STEP}', so the bench would read a patched copy without the fault"
    patch = root / patch_path
    if not patch.is_file():
        return name, False, f"patch {patch_path} not found"

    # Plant the fault exactly, as in a copy of the project
    project = scratch / name
    copy_project(root, project)
    status, output = apply_patch(patch, project, 0)
    if status != 0:
        return name, False, f"the fault itself does not apply to the project: {'; '.join(failed_hunks(output)) or output.strip()}"

    # The ECO's source build step on the faulty copy
    status, output = build_sources(project)
    if status != 0:
        applying = [line.split()[-1] for line in output.splitlines() if line.startswith("ECO sources: apply ")]
        where = f" ({applying[-1]})" if applying else ""
        return name, False, f"the ECO's patches do not apply after it{where}: {'; '.join(failed_hunks(output)) or output.strip()[-400:]}"
    faulty_tree = source_tree(project)
    if not tree_differences(clean_tree, faulty_tree):
        return name, False, "the patched copy equals the clean one, so the fault does not reach what the bench reads"

    # A hunk placed with fuzz must give the fault planted into the clean patched copy
    fuzzy = fuzzy_hunks(output)
    if not fuzzy:
        return name, True, "the ECO's patches apply after it without fuzz"
    if not all(line.split()[1].startswith(("a/rtl/", "a/tb/")) for line in patch.read_text().splitlines() if line.startswith("--- ")):
        return name, False, f"the ECO's patches apply after it only with fuzz ({'; '.join(fuzzy)}), and the fault is not in rtl/ or tb/, so nothing shows the result is right"
    reference = scratch / (name + "_reference")
    shutil.copytree(clean_tree, reference)
    status, output = apply_patch(patch, reference, 2)
    if status != 0:
        return name, False, f"the ECO's patches apply after it only with fuzz ({'; '.join(fuzzy)}), and the fault does not apply to the patched copy to compare"
    differences = tree_differences(reference, faulty_tree)
    if differences:
        return name, False, f"the ECO's patches apply after it only with fuzz ({'; '.join(fuzzy)}), and the result differs from the fault planted into the patched copy in {', '.join(differences)}"
    return name, True, f"the ECO's patches apply after it with fuzz ({'; '.join(fuzzy)}), giving the fault planted into the patched copy"


def main():
    parser = argparse.ArgumentParser(description="Check that every fault of a sign-off configuration leaves the ECO's patches applicable")
    parser.add_argument("--config", required=True)
    parser.add_argument("--root", default=".")
    arguments = parser.parse_args()
    root = Path(arguments.root).resolve()

    try:
        with open(root / arguments.config, "rb") as stream:
            faults = tomllib.load(stream).get("fault", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"eco-faults: FAIL cannot read {arguments.config}: {error}")
        return 1
    if not faults:
        print(f"eco-faults: FAIL {arguments.config} lists no fault")
        return 1

    failures = 0
    with tempfile.TemporaryDirectory(prefix="eco_faults_") as folder:
        scratch = Path(folder)

        # The clean patched copy
        clean = scratch / "clean"
        copy_project(root, clean)
        status, output = build_sources(clean)
        if status != 0:
            print(f"eco-faults: FAIL the ECO's patches do not apply to the clean project: {output.strip()[-400:]}")
            return 1
        if fuzzy_hunks(output):
            print(f"eco-faults: FAIL the ECO's patches apply to the clean project only with fuzz: {'; '.join(fuzzy_hunks(output))}")
            return 1
        print("eco-faults: clean project, the ECO's patches apply without fuzz")

        for fault in faults:
            name, passed, reason = check_fault(root, scratch, fault, source_tree(clean))
            print(f"eco-faults: {'PASS' if passed else 'FAIL'} {name}: {reason}")
            failures += not passed

    print(f"eco-faults: {len(faults) - failures} of {len(faults)} faults leave the ECO's patches applicable")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
