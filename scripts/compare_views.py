#!/usr/bin/env python3
"""Top view against the routed top"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

# Liberty timing types that the comparison judges, and the kind each becomes
CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAYS = {"rising_edge"}
CLOCK_TYPES = {"max_clock_tree_path", "min_clock_tree_path", "min_pulse_width", "minimum_period"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}

# Report lines of scripts/compare_views.tcl
NUMBER = r"(-?\d+(?:\.\d+)?)"
REPORT_LINES = {
    "run": re.compile(r"^run corner (\w+)$"),
    "library": re.compile(r"^library (\S+)$"),
    "netlist": re.compile(r"^netlist (\S+)$"),
    "spef": re.compile(r"^spef (\S+)$"),
    "annotation": re.compile(r"^annotation unannotated (-?\d+) partial (-?\d+)$"),
    "sdc": re.compile(r"^sdc (\S+)$"),
    "condition": re.compile(rf"^condition slew {NUMBER} load {NUMBER}$"),
    "clock": re.compile(rf"^clock (\S+) period {NUMBER}$"),
    "port": re.compile(r"^port (input|output) (\S+)$"),
    "pass": re.compile(r"^pass (\S+)$"),
    "arc": re.compile(rf"^arc (\S+) (\S+) (setup|hold|late|early) (rise|fall) {NUMBER} (\S+)$"),
    "done": re.compile(r"^done$"),
}
LOG_FAILURES = (re.compile(r"\[ERROR "), re.compile(r"^Error:"), re.compile(r"^compare_views: missing"))


# Liberty reading
class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\s*\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: unreadable text {text[position:position + 30]!r}")
        position = match.end()
        comment, string, punct, _continuation, word = match.groups()
        if comment is not None or _continuation is not None:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif punct is not None:
            yield ("punct", punct)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise LibertyError("the file ends inside a group")
        token = stream[position]
        position += 1
        return token

    def expect(value):
        token = take()
        if token != ("punct", value):
            raise LibertyError(f"expected '{value}', found {token[1]!r}")

    def statement(parent):
        kind, name = take()
        if kind != "word":
            raise LibertyError(f"expected a name, found {name!r}")
        token = take()
        if token == ("punct", ":"):
            value = []
            while True:
                token = take()
                if token == ("punct", ";"):
                    break
                if token[0] == "punct" and token[1] in "{}":
                    raise LibertyError(f"attribute {name} has no ';'")
                value.append(token[1])
            parent.attributes[name] = " ".join(value)
            return
        if token != ("punct", "("):
            raise LibertyError(f"expected ':' or '(' after {name}, found {token[1]!r}")
        args = []
        while True:
            token = take()
            if token == ("punct", ")"):
                break
            if token != ("punct", ","):
                args.append(token[1])
        token = take()
        if token == ("punct", ";"):
            parent.complex.setdefault(name, []).append(args)
            return
        if token != ("punct", "{"):
            raise LibertyError(f"expected ';' or '{{' after {name}(...), found {token[1]!r}")
        group = Group(name, args)
        while position < len(stream) and stream[position] != ("punct", "}"):
            statement(group)
        expect("}")
        parent.groups.append(group)

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups, not one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def axis_value(axis, value):
    """Index pair and weight of linear interpolation, extrapolated from the end segments."""
    if len(axis) == 1:
        return 0, 0, 0.0
    low = 0
    while low < len(axis) - 2 and value > axis[low + 1]:
        low += 1
    return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


class Table:
    def __init__(self, variables, axes, values):
        self.variables, self.axes, self.values = variables, axes, values

    def lookup(self, conditions):
        points = [conditions[variable] for variable in self.variables]
        if len(self.axes) == 1:
            low, high, weight = axis_value(self.axes[0], points[0])
            row = self.values[0]
            return row[low] + weight * (row[high] - row[low])
        low1, high1, weight1 = axis_value(self.axes[0], points[0])
        low2, high2, weight2 = axis_value(self.axes[1], points[1])

        def along(row):
            return row[low2] + weight2 * (row[high2] - row[low2])

        first, second = along(self.values[low1]), along(self.values[high1])
        return first + weight1 * (second - first)


class View:
    """One corner's Liberty view of the top: its pins and the judged arcs."""

    def __init__(self, path):
        self.path = Path(path)
        self.problems = []
        self.arcs = {}
        self.pins = {}
        self.clocks = set()
        self.unjudged = []
        try:
            library = parse_liberty(self.path.read_text(errors="replace"))
        except (OSError, LibertyError) as error:
            self.problems.append(f"view {self.path}: {error}")
            return
        self.name = library.args[0] if library.args else ""
        templates = {}
        for template in library.find("lu_table_template"):
            variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
            try:
                axes = [numbers(template.complex[key][0][0]) for key in ("index_1", "index_2") if key in template.complex]
            except (ValueError, IndexError) as error:
                self.problems.append(f"view: template {template.args} unreadable ({error})")
                continue
            templates[template.args[0]] = (variables, axes)
        cells = library.find("cell")
        if len(cells) != 1:
            self.problems.append(f"view {self.path}: {len(cells)} cells, not one")
            return
        self.cell = cells[0].args[0]
        for pin in cells[0].find("pin"):
            self.read_pin(pin, templates)
        for bus in cells[0].find("bus"):
            for pin in bus.find("pin"):
                self.read_pin(pin, templates)

    def read_pin(self, pin, templates):
        name = pin.args[0]
        self.pins[name] = pin.attributes.get("direction", "")
        if pin.attributes.get("clock") == "true":
            self.clocks.add(name)
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind in CONSTRAINTS:
                kind = CONSTRAINTS[kind]
            elif kind in DELAYS:
                kind = "early" if "sdf_cond" in timing.attributes else "late"
            else:
                self.unjudged.append((name, related, kind))
                continue
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                key = (name, related, kind, TABLES[table.kind])
                if key in self.arcs:
                    self.problems.append(f"view: second {kind} {TABLES[table.kind]} table of {name} on {related}")
                    continue
                try:
                    self.arcs[key] = self.read_table(table, templates)
                except (KeyError, ValueError, IndexError) as error:
                    self.problems.append(f"view: table {table.kind} of {name} on {related} unreadable ({error})")

    @staticmethod
    def read_table(table, templates):
        variables, axes = templates[table.args[0]]
        axes = list(axes)
        for index, key in enumerate(("index_1", "index_2")):
            if key in table.complex:
                axes[index] = numbers(table.complex[key][0][0])
        rows = [numbers(row) for row in table.complex["values"][0]]
        if len(axes) == 1 and len(rows) == 1 and len(rows[0]) == len(axes[0]):
            return Table(variables, axes, rows)
        if len(axes) != 2 or len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
            raise ValueError("values do not fit the index")
        return Table(variables, axes, rows)


class Timing:
    """One corner's report of the routed top, from scripts/compare_views.tcl."""

    def __init__(self, stem):
        self.stem = Path(stem)
        self.problems = []
        self.head = {}
        self.lists = {"library": [], "netlist": [], "spef": [], "sdc": []}
        self.clocks = {}
        self.ports = {}
        self.passes = []
        self.arcs = {}
        self.done = False
        self.read_log()
        self.read_report()

    def read_log(self):
        log = self.stem.with_suffix(".log")
        if not log.is_file():
            self.problems.append(f"no log ({log.name})")
        else:
            for line in log.read_text(errors="replace").splitlines():
                if any(pattern.search(line) for pattern in LOG_FAILURES):
                    self.problems.append(f"log: {line.strip()}")
        status = self.stem.with_suffix(".status")
        if not status.is_file():
            self.problems.append(f"no exit status ({status.name}): the run did not finish")
            return
        text = status.read_text().strip()
        if text == "124":
            self.problems.append("timed out")
        elif text != "0":
            self.problems.append(f"the timer exited with {text}")

    def read_report(self):
        report = self.stem.with_suffix(".rpt")
        if not report.is_file():
            self.problems.append(f"no report ({report.name})")
            return
        for number, line in enumerate(report.read_text(errors="replace").splitlines(), 1):
            where = f"{report.name}:{number}"
            if line.startswith("#"):
                continue
            if self.done:
                self.problems.append(f"{where}: line after done: {line!r}")
                continue
            for key, pattern in REPORT_LINES.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                self.problems.append(f"{where}: unparsed line: {line!r}")
                continue
            groups = match.groups()
            if key in self.lists:
                self.lists[key].append(groups[0])
            elif key in ("run", "annotation", "condition"):
                if key in self.head:
                    self.problems.append(f"{where}: second {key} line")
                self.head[key] = groups
            elif key == "clock":
                self.clocks[groups[0]] = float(groups[1])
            elif key == "port":
                self.ports[groups[1]] = groups[0]
            elif key == "pass":
                self.passes.append(groups[0])
            elif key == "arc":
                arc = groups[:4]
                if arc in self.arcs:
                    self.problems.append(f"{where}: second figure for {' '.join(arc)}")
                self.arcs[arc] = (float(groups[4]), groups[5])
            elif key == "done":
                self.done = True
        if not self.done:
            self.problems.append("no done line: the report is truncated")


def judge(corner, view, timing, slew, load, tolerance, unmodelled):
    """Rows of the table and the problems of one corner."""
    problems = [f"{corner}: {text}" for text in view.problems + timing.problems]
    if view.problems:
        return [], problems

    # Inputs of the run
    run = timing.head.get("run")
    if run is None or run[0] != corner:
        problems.append(f"{corner}: the report is of corner {run[0] if run else 'none'}")
    if not view.name.endswith(f"_{corner}"):
        problems.append(f"{corner}: the view's library is {view.name}")
    for what in ("library", "netlist", "spef", "sdc"):
        if not timing.lists[what]:
            problems.append(f"{corner}: no {what} read")
    condition = timing.head.get("condition")
    if condition is None or abs(float(condition[0]) - slew) > 1e-6 or abs(float(condition[1]) - load) > 1e-6:
        problems.append(f"{corner}: the run was timed at {condition}, not at slew {slew} and load {load}")
    annotation = timing.head.get("annotation")
    if annotation is None or int(annotation[0]) < 0 or int(annotation[1]) < 0:
        problems.append(f"{corner}: no annotation count")
    if set(timing.passes) != set(timing.clocks):
        problems.append(f"{corner}: passes {sorted(timing.passes)} do not cover the clocks {sorted(timing.clocks)}")

    # Ports and clocks on both sides
    if view.clocks != set(timing.clocks):
        problems.append(f"{corner}: clocks {sorted(view.clocks)} in the view, {sorted(timing.clocks)} in the top")
    view_ports = {name: direction for name, direction in view.pins.items() if name not in view.clocks}
    for name in sorted(set(view_ports) - set(timing.ports)):
        problems.append(f"{corner}: port {name} is in the view and not in the top")
    for name in sorted(set(timing.ports) - set(view_ports)):
        problems.append(f"{corner}: port {name} is in the top and not in the view")
    for name in sorted(set(view_ports) & set(timing.ports)):
        if view_ports[name] != timing.ports[name]:
            problems.append(f"{corner}: port {name} is an {view_ports[name]} in the view, an {timing.ports[name]} in the top")
    for name in unmodelled:
        if name not in timing.ports:
            problems.append(f"{corner}: listed port {name} matches no port")

    # Arcs on both sides
    conditions = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                  "input_net_transition": slew, "total_output_net_capacitance": load}
    rows = []
    for key in sorted(set(view.arcs) | set(timing.arcs)):
        port, clock, kind, edge = key
        if key not in timing.arcs:
            problems.append(f"{corner}: {kind} {edge} of {port} on {clock} is in the view and not in the top")
            continue
        if key not in view.arcs:
            problems.append(f"{corner}: {kind} {edge} of {port} on {clock} is in the top and not in the view")
            continue
        try:
            view_value = view.arcs[key].lookup(conditions)
        except KeyError as error:
            problems.append(f"{corner}: table of {port} {kind} {edge} has an unknown variable {error}")
            continue
        top_value, path_end = timing.arcs[key]
        difference = view_value - top_value
        listed = port in unmodelled
        if not listed and abs(difference) > tolerance:
            problems.append(f"{corner}: {kind} {edge} of {port} on {clock}: view {view_value:.2f}, "
                            f"top {top_value:.2f}, difference {difference:+.2f} ps")
        rows.append({"corner": corner, "port": port, "clock": clock, "kind": kind, "edge": edge,
                     "view": view_value, "top": top_value, "difference": difference, "end": path_end,
                     "listed": listed})
    return rows, problems


def table(rows):
    header = ("corner", "port", "clock", "check", "edge", "view", "top", "view - top", "register or end")
    lines = [header]
    for row in rows:
        mark = " (listed)" if row["listed"] else ""
        lines.append((row["corner"], row["port"], row["clock"], row["kind"], row["edge"], f"{row['view']:.2f}",
                      f"{row['top']:.2f}", f"{row['difference']:+.2f}{mark}", row["end"]))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the runs' .rpt, .log and .status files, named by corner")
    parser.add_argument("--views", required=True, help="folder of the top's views")
    parser.add_argument("--top", default="shakuhachi")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--slew", type=float, required=True, help="input and clock slew of the comparison (ps)")
    parser.add_argument("--load", type=float, required=True, help="output load of the comparison (fF)")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes (ps)")
    parser.add_argument("--unmodelled", nargs="*", default=[],
                        help="ports whose constraint the view cannot carry; shown, not judged")
    parser.add_argument("--worst", type=int, default=5, help="rows per corner in the summary's excerpt")
    parser.add_argument("--summary", help="file for the summary")
    parser.add_argument("--table", help="file for the whole table")
    args = parser.parse_args()

    all_rows, problems, notes = [], [], []
    for corner in args.corners:
        print(f"compare_views: {corner} corner")
        view = View(Path(args.views) / f"{args.top}_{corner}.lib")
        timing = Timing(Path(args.folder) / corner)
        rows, found = judge(corner, view, timing, args.slew, args.load, args.tolerance, set(args.unmodelled))
        all_rows += rows
        problems += found
        kinds = sorted({kind for _, _, kind in view.unjudged})
        notes.append(f"{corner}: {len(rows)} arcs compared over {len({row['port'] for row in rows})} ports; "
                     f"not compared: {len(view.unjudged)} view groups ({', '.join(kinds) or 'none'})")
        silent = sorted(name for name in timing.ports if not any(row["port"] == name for row in rows))
        if silent:
            notes.append(f"{corner}: ports with no arc on either side: {', '.join(silent)}")
        annotation = timing.head.get("annotation")
        if annotation:
            notes.append(f"{corner}: drivers without parasitics {annotation[0]}, with part of them {annotation[1]}")

    lines = ["Top views against the routed top (ps), generated by scripts/compare_views.py", "",
             f"Conditions: input and clock slew {args.slew:g} ps, output load {args.load:g} fF; "
             f"tolerance {args.tolerance:g} ps", ""]
    judged = [row for row in all_rows if not row["listed"]]
    for corner in args.corners:
        rows = sorted((row for row in judged if row["corner"] == corner), key=lambda row: -abs(row["difference"]))
        if rows:
            worst = max(abs(row["difference"]) for row in rows)
            mean = sum(row["difference"] for row in rows) / len(rows)
            lines.append(f"{corner}: {len(rows)} arcs judged, worst |view - top| {worst:.2f}, mean {mean:+.2f}")
        lines += table(rows[:args.worst]) + [""]
    listed = [row for row in all_rows if row["listed"]]
    if listed:
        lines += ["Listed ports, not judged:"] + table(listed) + [""]
    lines += [f"note: {note}" for note in notes]
    lines += [f"FAIL: {problem}" for problem in problems]
    verdict = "PASS" if not problems and judged else "FAIL"
    if not judged and not problems:
        lines.append("FAIL: no arc was compared")
    lines.append(f"verdict: {verdict}, {len(judged)} arcs judged, {len(problems)} problems")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text(text)
    if args.table:
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text("\n".join(table(all_rows)) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
