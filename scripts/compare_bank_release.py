#!/usr/bin/env python3
"""Bank and top release comparison"""

import argparse
import hashlib
import re
import sys
import time
from collections import Counter
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
DATE_LINE = re.compile(r"^\s*date\s*:.*;\s*$")


def bank_files(bank):
    """Files of the bank in a build folder, by kind."""
    return [
        ("sha256", f"{bank}/views/{bank}.lef"),
        ("sha256", f"{bank}/synth/netlist.v"),
        ("sha256", f"{bank}/{bank}_routed.v"),
        ("layout", f"{bank}/results/asap7/{bank}/base/6_final.gds"),
    ] + [("liberty", f"{bank}/views/{bank}_{corner}.lib") for corner in CORNERS]


def top_files(top):
    """Files of the routed top in a build folder, by kind."""
    results = f"{top}/results/asap7/{top}/base"
    return [
        ("sha256", f"{top}/synth/netlist.v"),
        ("sha256", f"{top}/{top}_routed.v"),
        ("sha256", f"{results}/6_final.v"),
        ("sha256", f"{top}/{top}_routed.def"),
        ("sha256", f"{results}/6_final.def"),
        ("binary", f"{results}/6_final.odb"),
        # No views: make writes them from the delivered top, which is the changed one
        ("layout", f"{results}/6_final.gds"),
    ]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def first_difference(old_lines, new_lines):
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        if old != new:
            return number, old, new
    if len(old_lines) != len(new_lines):
        number = min(len(old_lines), len(new_lines)) + 1
        old = old_lines[number - 1] if number <= len(old_lines) else "(end of file)"
        new = new_lines[number - 1] if number <= len(new_lines) else "(end of file)"
        return number, old, new
    return None


def read_lines(path):
    return path.read_text(errors="replace").splitlines()


def first_byte_difference(old_path, new_path):
    offset = 0
    with open(old_path, "rb") as old_stream, open(new_path, "rb") as new_stream:
        while True:
            old, new = old_stream.read(1 << 20), new_stream.read(1 << 20)
            if old != new:
                return offset + next((index for index, (a, b) in enumerate(zip(old, new)) if a != b),
                                     min(len(old), len(new)))
            if not old:
                return None
            offset += len(old)


class Comparison:
    def __init__(self, name, kind, old, new):
        self.name, self.kind, self.old, self.new = name, kind, old, new
        self.old_sha = self.new_sha = None
        self.verdict = None
        self.problems = []
        self.notes = []
        self.layers = []

    def fail(self, text):
        self.problems.append(text)

    @property
    def passed(self):
        return not self.problems and self.verdict is not None

    # Files that must be the same bytes
    def compare_bytes(self):
        if self.old_sha == self.new_sha:
            self.verdict = "equal"
            return
        self.verdict = "different"
        self.fail("sha256 differs")
        difference = first_difference(read_lines(self.old), read_lines(self.new))
        if difference:
            number, old, new = difference
            self.notes.append(f"first difference at line {number}: release {old.strip()[:100]!r}, "
                              f"build {new.strip()[:100]!r}")

    # Databases, compared by their bytes and never read as lines
    def compare_binary(self):
        if self.old_sha == self.new_sha:
            self.verdict = "equal"
            return
        self.verdict = "different"
        self.fail("sha256 differs")
        offset = first_byte_difference(self.old, self.new)
        self.notes.append(f"first difference at byte {offset}, {self.old.stat().st_size} bytes in the release, "
                          f"{self.new.stat().st_size} in the build")

    # Liberty views, whose date attribute may change with every write
    def compare_liberty(self):
        if self.old_sha == self.new_sha:
            self.verdict = "equal"
            return
        old_lines, new_lines = read_lines(self.old), read_lines(self.new)
        old_kept = [line for line in old_lines if not DATE_LINE.match(line)]
        new_kept = [line for line in new_lines if not DATE_LINE.match(line)]
        if old_kept == new_kept:
            self.verdict = "equal apart from date lines"
            old_dates = [line.strip() for line in old_lines if DATE_LINE.match(line)]
            new_dates = [line.strip() for line in new_lines if DATE_LINE.match(line)]
            for old, new in zip(old_dates, new_dates):
                if old != new:
                    self.notes.append(f"ignored: release {old!r}, build {new!r}")
            if len(old_dates) != len(new_dates):
                self.notes.append(f"ignored: {len(old_dates)} date lines in the release, {len(new_dates)} in the build")
            return
        self.verdict = "different"
        self.fail("content differs beyond the date lines")
        number, old, new = first_difference(old_kept, new_kept)
        self.notes.append(f"first difference at line {number} without the date lines: "
                          f"release {old.strip()[:100]!r}, build {new.strip()[:100]!r}")
        changed = sum(1 for old, new in zip(old_kept, new_kept) if old != new)
        self.notes.append(f"{changed} lines differ in place, {len(old_kept)} lines in the release, "
                          f"{len(new_kept)} in the build")

    # GDS by layout XOR, since a GDS written again carries a new time stamp
    def compare_layout(self):
        # Import KLayout here, so that the text files are still compared on a Python without it
        try:
            import klayout.db as db
        except ImportError as error:
            self.verdict = "not compared"
            self.fail(f"no KLayout Python module ({error}); run with the Python that has it")
            return
        layouts = []
        for label, path in (("release", self.old), ("build", self.new)):
            layout = db.Layout()
            try:
                layout.read(str(path))
            except RuntimeError as error:
                self.verdict = "unreadable"
                self.fail(f"{label} GDS unreadable: {str(error).splitlines()[0]}")
                return
            tops = layout.top_cells()
            if len(tops) != 1:
                self.verdict = "unreadable"
                self.fail(f"{label} GDS has {len(tops)} top cells, not one: "
                          f"{', '.join(cell.name for cell in tops) or 'none'}")
                return
            layouts.append(layout)
        old, new = layouts
        old_top, new_top = old.top_cell(), new.top_cell()

        # Units, top cell and outline
        if abs(old.dbu - new.dbu) > 1e-12:
            self.verdict = "different"
            self.fail(f"database unit {old.dbu} um in the release, {new.dbu} um in the build")
            return
        self.notes.append(f"database unit {old.dbu:g} um")
        if old_top.name != new_top.name:
            self.fail(f"top cell {old_top.name} in the release, {new_top.name} in the build")
        else:
            self.notes.append(f"top cell {old_top.name} in both")
        old_box, new_box = old_top.dbbox(), new_top.dbbox()
        if old_top.bbox() != new_top.bbox():
            self.fail(f"bounding box {old_box} um in the release, {new_box} um in the build")
        else:
            self.notes.append(f"bounding box {old_box} um in both")

        # Layers present in either file
        def layer_map(layout):
            return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
                    for index in layout.layer_indexes()}

        old_layers, new_layers = layer_map(old), layer_map(new)
        for layer in sorted(set(old_layers) - set(new_layers)):
            self.fail(f"layer {layer[0]}/{layer[1]} only in the release")
        for layer in sorted(set(new_layers) - set(old_layers)):
            self.fail(f"layer {layer[0]}/{layer[1]} only in the build")

        # Flat XOR of each layer's polygons, and the texts compared as a set
        for layer in sorted(set(old_layers) | set(new_layers)):
            started = time.monotonic()
            regions, texts = [], []
            for layout, top, layers in ((old, old_top, old_layers), (new, new_top, new_layers)):
                if layer in layers:
                    regions.append(db.Region(top.begin_shapes_rec(layers[layer])))
                    texts.append(Counter((text.string, text.x, text.y)
                                         for text in db.Texts(top.begin_shapes_rec(layers[layer])).each()))
                else:
                    regions.append(db.Region())
                    texts.append(Counter())
            xor = regions[0] ^ regions[1]
            xor_count = xor.count()
            text_difference = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
            entry = (layer, regions[0].count(), regions[1].count(), xor_count,
                     sum(texts[0].values()), sum(texts[1].values()), text_difference)
            self.layers.append(entry)
            name = f"{layer[0]}/{layer[1]}"
            print(f"compare_bank_release: layer {name}: shapes {entry[1]} and {entry[2]}, XOR {xor_count}, "
                  f"texts {entry[4]} and {entry[5]}, {text_difference} differ ({time.monotonic() - started:.1f} s)",
                  flush=True)
            if xor_count:
                box = xor.bbox().to_dtype(old.dbu)
                self.fail(f"layer {name}: XOR has {xor_count} polygons within {box} um")
            if text_difference:
                self.fail(f"layer {name}: {text_difference} texts differ in string or position")
            if not xor_count and entry[1] != entry[2]:
                self.notes.append(f"layer {name}: {entry[1]} and {entry[2]} shapes cover the same area")
        if not self.layers:
            self.fail("no layer in either GDS")
        self.verdict = "different" if self.problems else "equal by XOR"


def compare(release, build, files):
    comparisons = []
    for kind, relative in files:
        old, new = Path(release) / relative, Path(build) / relative
        comparison = Comparison(relative, kind, old, new)
        comparisons.append(comparison)
        print(f"compare_bank_release: {relative} ({kind})", flush=True)

        # Check that both files are there
        for label, path in (("release", old), ("build", new)):
            if not path.is_file():
                comparison.fail(f"missing in the {label}: {path}")
        if comparison.problems:
            comparison.verdict = "missing"
            continue
        try:
            comparison.old_sha, comparison.new_sha = sha256(old), sha256(new)
        except OSError as error:
            comparison.verdict = "unreadable"
            comparison.fail(str(error))
            continue

        if kind == "sha256":
            comparison.compare_bytes()
        elif kind == "binary":
            comparison.compare_binary()
        elif kind == "liberty":
            comparison.compare_liberty()
        else:
            comparison.compare_layout()
        for problem in comparison.problems:
            print(f"compare_bank_release:   FAIL: {problem}", flush=True)
    return comparisons


def summary(comparisons, release, build, level="bank"):
    lines = [
        f"{level.capitalize()} release comparison, generated by scripts/compare_bank_release.py",
        "",
        f"release: {Path(release).resolve()}",
        f"build:   {Path(build).resolve()}",
        "",
    ]
    table = [("file", "release sha256", "build sha256", "verdict")]
    for comparison in comparisons:
        table.append((comparison.name, comparison.old_sha or "-", comparison.new_sha or "-",
                      f"{'PASS' if comparison.passed else 'FAIL'} {comparison.verdict}"))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]

    for comparison in comparisons:
        if not (comparison.notes or comparison.problems or comparison.layers):
            continue
        lines += ["", f"{comparison.name}:"]
        lines += [f"  {note}" for note in comparison.notes]
        if comparison.layers:
            layer_table = [("layer", "release shapes", "build shapes", "XOR", "release texts", "build texts",
                            "texts differ")]
            for layer, *counts in comparison.layers:
                layer_table.append((f"{layer[0]}/{layer[1]}", *(str(count) for count in counts)))
            layer_widths = [max(len(row[column]) for row in layer_table) for column in range(len(layer_table[0]))]
            lines += ["  " + "  ".join(cell.rjust(width) for cell, width in zip(row, layer_widths))
                      for row in layer_table]
        lines += [f"  FAIL: {problem}" for problem in comparison.problems]

    failed = [comparison.name for comparison in comparisons if not comparison.passed]
    lines += ["", f"verdict: {'FAIL' if failed else 'PASS'}, {len(comparisons) - len(failed)} of "
              f"{len(comparisons)} files equal" + (f" (differ or missing: {', '.join(failed)})" if failed else "")]
    return lines, not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="build folder of the release")
    parser.add_argument("--build", required=True, help="build folder to compare with it")
    parser.add_argument("--level", choices=("bank", "top"), default="bank")
    parser.add_argument("--bank", default="shakuhachi_bank")
    parser.add_argument("--top", default="shakuhachi")
    parser.add_argument("--summary", help="also write the summary to this file")
    args = parser.parse_args()

    for label, folder in (("release", args.release), ("build", args.build)):
        if not Path(folder).is_dir():
            print(f"compare_bank_release: no {label} build folder {folder}")

    files = bank_files(args.bank) if args.level == "bank" else top_files(args.top)
    comparisons = compare(args.release, args.build, files)
    lines, passed = summary(comparisons, args.release, args.build, args.level)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
