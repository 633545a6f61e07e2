#!/usr/bin/env python3
"""Worst path excerpts"""

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"setup": "max", "hold": "min"}
LARGEST = 4
BANK = re.compile(r"^(u_bank\d+)/")
HOLD_BUFFER = re.compile(r"^(?:u_bank\d+/)?hold\d+/")

# Lines outside the paths
WARNING_LINE = re.compile(r"^\[WARNING [A-Z]+-\d+\] ")
FLAT_HEAD = re.compile(r"^(run|library|netlist|view|instance|spef|annotation|unannotated|sdc|reference|slack|crossing"
                       r"|inside) \S")
FLAT_RUN = re.compile(r"^run (flat|views) corner (\w+) mode (\w+)$")

# Lines of a path
HEAD_LINES = {
    "start": re.compile(r"^Startpoint: (\S+)(?: \((.+)\))?$"),
    "end": re.compile(r"^Endpoint: (\S+)(?: \((.+)\))?$"),
    "more": re.compile(r"^\s+\((.+)\)$"),
    "group": re.compile(r"^Path Group: (.+)$"),
    "type": re.compile(r"^Path Type: (max|min)$"),
    "columns": re.compile(r"^\s*(?:Fanout\s+Cap\s+Slew\s+)?Delay\s+Time\s+Description$"),
}
RULE = re.compile(r"^-+$")
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
DESCRIPTIONS = [
    PIN,
    SLACK,
    re.compile(r"^clock \S+ \((rise|fall) edge\)$"),
    re.compile(r"^clock source latency$"),
    re.compile(r"^clock network delay \((propagated|ideal)\)$"),
    re.compile(r"^(input|output) external delay$"),
    re.compile(r"^data (arrival|required) time$"),
    re.compile(r"^clock (uncertainty|reconvergence pessimism)$"),
    re.compile(r"^library (setup|hold) time$"),
    re.compile(r"^(max|min)_delay$"),
]
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
BOUND = re.compile(r"^(max|min)_delay$")
CAPTURE_ENDS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
                "output external delay")

# Cell kinds by the name of the cell type
KINDS = [
    ("SRAM", re.compile(r"regfile|sram", re.I)),
    ("register", re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")),
    ("clock gate", re.compile(r"^ICG")),
    ("buffer or inverter", re.compile(r"^(BUF|INV|HB\d|CKINV)")),
]


class ReportError(Exception):
    pass


def cell_kind(cell):
    for kind, pattern in KINDS:
        if pattern.search(cell):
            return kind
    return "logic gate"


def counted(count, kind):
    plural = {"buffer or inverter": "buffers and inverters"}.get(kind, f"{kind}s")
    return f"{count} {kind if count == 1 else plural}"


def cell_family(cell):
    """AO332x1_ASAP7_75t_R gives AO332."""
    return re.sub(r"x\d.*$|_ASAP7.*$", "", cell)


class Line:
    def __init__(self, text, where):
        self.text, self.where = text, where
        tokens = text.split()
        numbers = []
        while tokens and NUMBER.match(tokens[0]):
            numbers.append(float(tokens.pop(0)))
        self.numbers = numbers
        self.edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else None
        self.description = " ".join(tokens)
        pin = PIN.match(self.description)
        self.pin, self.cell = (pin.group(1), pin.group(2)) if pin else (None, None)
        self.delay = numbers[-2] if len(numbers) >= 2 else None
        self.time = numbers[-1] if numbers else None

    @property
    def is_net(self):
        return self.cell == "net" and not self.numbers

    @property
    def instance(self):
        return self.pin.rsplit("/", 1)[0] if self.pin and "/" in self.pin else self.pin


class TimingPath:
    def __init__(self, where):
        self.where = where
        self.start = self.end = self.group = self.type = None
        self.start_note = self.end_note = None
        self.head = []
        self.lines = []
        self.slack = self.status = None

    def add(self, text, where):
        if self.slack is not None:
            raise ReportError(f"{where}: line after the slack: {text!r}")
        for key, pattern in HEAD_LINES.items():
            match = pattern.match(text)
            if match:
                if key == "start":
                    self.start, self.start_note = match.group(1), match.group(2)
                elif key == "end":
                    self.end, self.end_note = match.group(1), match.group(2)
                elif key == "more":
                    if self.head and self.head[-1].startswith("Startpoint:") and self.start_note is None:
                        self.start_note = match.group(1)
                    elif self.head and self.head[-1].startswith("Endpoint:") and self.end_note is None:
                        self.end_note = match.group(1)
                    else:
                        raise ReportError(f"{where}: unexpected line: {text!r}")
                elif key == "group":
                    self.group = match.group(1)
                elif key == "type":
                    self.type = match.group(1)
                self.head.append(text)
                return
        if RULE.match(text) or not text.strip():
            self.lines.append(Line(text, where))
            return
        line = Line(text, where)
        slack = SLACK.match(line.description)
        if slack and len(line.numbers) == 1:
            self.slack, self.status = line.numbers[0], slack.group(1)
            self.lines.append(line)
            return
        if not line.is_net and (not line.numbers or len(line.numbers) > 5
                                or not any(pattern.match(line.description) for pattern in DESCRIPTIONS)):
            raise ReportError(f"{where}: unparsed line: {text!r}")
        self.lines.append(line)

    @property
    def complete(self):
        return None not in (self.start, self.end, self.group, self.type, self.slack)


# Reading the two kinds of report
def read_signoff(path):
    """Paths of a timing report of the sign-off command; times are in ns."""
    paths, warnings = [], 0
    for number, text in enumerate(path.read_text(errors="replace").splitlines(), 1):
        where = f"{path.name}:{number}"
        if WARNING_LINE.match(text):
            warnings += 1
            continue
        if text.startswith("Startpoint: "):
            paths.append(TimingPath(where))
        if not paths:
            if text.strip() and text.strip() != "No paths found.":
                raise ReportError(f"{where}: line before the first path: {text!r}")
            continue
        if not text.strip() and paths[-1].slack is not None:
            continue
        paths[-1].add(text, where)
    return paths, warnings


def read_flat(path, section):
    """Paths of one section of a flat timing report; times are in ps. Every section is parsed."""
    lines = path.read_text(errors="replace").splitlines()
    head = [text for text in lines[:5] if not text.startswith("#")]
    run = FLAT_RUN.match(head[0]) if head else None
    if not run:
        raise ReportError(f"{path.name}: no run line, not a flat timing report")
    sections, current, done = {}, None, False
    for number, text in enumerate(lines, 1):
        where = f"{path.name}:{number}"
        if done:
            raise ReportError(f"{where}: line after done: {text!r}")
        if current is not None:
            if text == f"end paths {current}":
                current = None
                continue
            paths = sections[current]
            if text.startswith("Startpoint: "):
                paths.append(TimingPath(where))
            if not paths:
                if text.strip() and text.strip() != "No paths found.":
                    raise ReportError(f"{where}: line before the first path: {text!r}")
                continue
            if not text.strip() and paths[-1].slack is not None:
                continue
            paths[-1].add(text, where)
            continue
        begin = re.match(r"^begin paths (\w+)$", text)
        if begin:
            current = begin.group(1)
            if current in sections:
                raise ReportError(f"{where}: second {current} section")
            sections[current] = []
        elif text == "done":
            done = True
        elif not (text.startswith("#") or FLAT_HEAD.match(text)):
            raise ReportError(f"{where}: unparsed line: {text!r}")
    if current is not None:
        raise ReportError(f"{path.name}: section {current} has no end: the report is truncated")
    if not done:
        raise ReportError(f"{path.name}: no done line: the report is truncated")
    if section not in sections:
        raise ReportError(f"{path.name}: no {section} section")
    return sections[section], run.group(1), run.group(2), run.group(3)


def worst(paths, check, name):
    if not paths:
        raise ReportError(f"{name}: no path")
    for path in paths:
        if not path.complete:
            raise ReportError(f"{name}: the path from {path.start} at {path.where} is incomplete: "
                              "the report is truncated")
        if path.type != CHECKS[check]:
            raise ReportError(f"{name}: path type {path.type} at {path.where}, not {CHECKS[check]} for {check}")
    return min(paths, key=lambda path: path.slack)


# Taking a path apart
class Analysis:
    def __init__(self, path, scale):
        self.path, self.scale = path, scale
        lines = [line for line in path.lines if line.text.strip() and not RULE.match(line.text)]
        arrival = next((index for index, line in enumerate(lines) if line.description == "data arrival time"), None)
        required = next((index for index, line in enumerate(lines) if line.description == "data required time"), None)
        if arrival is None or required is None or required < arrival:
            raise ReportError(f"path at {path.where}: no data arrival and required times")
        self.launch_lines, self.capture_lines = lines[:arrival + 1], lines[arrival + 1:required + 1]
        self.read_launch()
        self.read_capture()
        self.read_stages()

    def ps(self, value):
        return value * self.scale

    def read_launch(self):
        lines = self.launch_lines

        # A path bounded by max_delay or min_delay may start at its clock pin, with no clock edge
        edge = next((line for line in lines if CLOCK_EDGE.match(line.description)), None)
        self.launch_edge = edge
        external = next((index for index, line in enumerate(lines) if line.description == "input external delay"),
                        None)
        if external is not None:
            self.launch_index = external - 1
            self.input_delay = lines[external].delay
            self.data_start = external
        else:
            found = next((index for index, line in enumerate(lines) if line.pin and line.instance == self.path.start),
                         None)
            if found is None:
                raise ReportError(f"path at {self.path.where}: the launch point {self.path.start} is not in the path")
            self.launch_index = found
            self.input_delay = None
            self.data_start = found + 1
        self.launch_clock = lines[self.launch_index].time - (edge.time if edge else 0.0)
        self.arrival = lines[-1].time

    def read_capture(self):
        lines = self.capture_lines
        edge = next((line for line in lines if CLOCK_EDGE.match(line.description) or BOUND.match(line.description)),
                    None)
        if edge is None:
            raise ReportError(f"path at {self.path.where}: no capture clock edge or path delay bound")
        self.capture_edge = edge
        self.bound = edge if BOUND.match(edge.description) else None
        self.capture_line = self.bound
        self.adjustments = []
        latency_time = edge.time
        closed = False
        for line in lines:
            if line.description in CAPTURE_ENDS:
                closed = True
                self.adjustments.append(line)
            elif not closed and line is not edge and line.delay is not None:
                latency_time = line.time
                self.capture_line = line
        if self.capture_line is None:
            raise ReportError(f"path at {self.path.where}: no capture clock arrival")
        self.capture_clock = latency_time - edge.time
        self.required = lines[-1].time
        self.output_delay = next((line.delay for line in self.adjustments
                                  if line.description == "output external delay"), None)

    def read_stages(self):
        """Delays of the data path: cells (with their input wire where the report joins them) and wires."""
        lines = self.launch_lines[self.data_start:-1]
        self.stages = []
        previous = None
        for line in lines:
            if line.is_net:
                previous = line
                continue
            if line.description == "input external delay":
                previous = line
                continue
            if not line.pin or line.delay is None:
                raise ReportError(f"{line.where}: unexpected line in the data path: {line.text!r}")
            if line.cell in ("in", "out"):
                kind = "port"
            elif previous is not None and previous.is_net:
                kind = "wire"
            elif len(line.numbers) == 3:
                kind = "wire"
            else:
                kind = cell_kind(line.cell)
            self.stages.append((kind, line))
            previous = line
        if not self.stages:
            raise ReportError(f"path at {self.path.where}: no data path")
        self.joined = any(len(line.numbers) == 5 for _, line in self.stages)

    # Figures
    @property
    def unclocked(self):
        return self.bound is not None and self.launch_edge is None and self.capture_line is self.bound

    def data_delay(self):
        start = self.launch_lines[self.data_start - 1 if self.input_delay is None else self.data_start].time
        return self.ps(self.arrival - start)

    def cells(self):
        return [(kind, line) for kind, line in self.stages if kind not in ("wire", "port")]

    def by_kind(self):
        totals = {}
        for kind, line in self.stages:
            count, delay = totals.get(kind, (0, 0.0))
            totals[kind] = (count + 1, delay + self.ps(line.delay))
        return totals

    def largest(self, count):
        ranked = sorted(self.stages, key=lambda stage: -stage[1].delay)
        return [line for _, line in ranked[:count]]

    def levels(self):
        names = []
        for _, line in self.stages:
            match = BANK.match(line.pin)
            level = match.group(1) if match else "top"
            if not names or names[-1] != level:
                names.append(level)
        return names

    def ends(self):
        path = self.path
        cells = self.cells()
        if path.start_note and "input port" in path.start_note:
            start = "input port"
        elif cells and cells[0][0] == "SRAM":
            start = "SRAM read"
        else:
            start = "register"
        end_line = self.launch_lines[-2]
        if path.end_note and "output port" in path.end_note:
            end = "output port"
        elif end_line.cell and cell_kind(end_line.cell) == "SRAM":
            end = "SRAM"
        elif end_line.pin and end_line.pin.endswith("/SI"):
            end = "register scan input"
        else:
            end = "register"
        return start, end

    def breakdown(self):
        """Delay of the data path by kind of cell, largest first."""
        totals = self.by_kind()
        parts = []
        for kind, (count, delay) in sorted(totals.items(), key=lambda item: -item[1][1]):
            if kind == "register":
                label = "clock to output"
            elif kind == "SRAM":
                label = "SRAM clock to output"
            elif kind == "port":
                label = "ports"
            else:
                label = counted(count, kind)
            parts.append(f"{label} {delay:.1f} ps")
        return parts

    def limit(self, check):
        start, end = self.ends()
        cells = self.cells()
        totals = self.by_kind()
        stages = f"{len(cells)} stage{'s' if len(cells) != 1 else ''}"
        delay = "cell and wire delay" if self.joined else "data delay"
        text = f"{start} to {end}"
        levels = self.levels()
        if BANK.match(self.path.start) or BANK.match(self.path.end) or len(levels) > 1:
            text += f" ({' to '.join(levels)})"
        text += ", "
        if self.input_delay is not None:
            text += f"{self.ps(self.input_delay):.0f} ps of input external delay then "
        text += f"{self.data_delay():.0f} ps of {delay} in {stages}"

        # The kind of cell that takes the most time, with the slowest cells of that kind
        kinds = [(totals[kind][1], kind) for kind in ("logic gate", "buffer or inverter", "register", "SRAM",
                                                      "clock gate") if kind in totals]
        main_delay, main_kind = max(kinds) if kinds else (0.0, None)
        if main_kind in ("logic gate", "buffer or inverter") and len(cells) > 1:
            families = []
            for kind, line in sorted(cells, key=lambda stage: -stage[1].delay):
                family = cell_family(line.cell)
                if kind == main_kind and family not in families:
                    families.append(family)
            text += (f", {main_delay:.0f} ps of it in {counted(totals[main_kind][0], main_kind)}"
                     f" ({', '.join(families[:3])})")
            held = [line for kind, line in cells if kind == "buffer or inverter" and HOLD_BUFFER.match(line.pin)]
            if held:
                text += (f", {sum(self.ps(line.delay) for line in held):.0f} ps in {counted(len(held), 'hold buffer')}"
                         f" (named hold*)")
        elif main_kind in ("register", "SRAM"):
            text += f", {main_delay:.0f} ps of it clock to output"
        if self.output_delay is not None:
            text += f", before {-self.ps(self.output_delay):.0f} ps of output external delay"

        # Clock arrival at capture against launch, and the hold time a hold path must cover
        skew = self.ps(self.capture_clock - self.launch_clock)
        if self.bound is not None:
            text += f"; bounded by {self.bound.description} {self.ps(self.bound.time):.0f} ps"
            if self.unclocked:
                text += " with no clock network delay in the path"
        else:
            text += f"; capture clock {abs(skew):.0f} ps {'later' if skew >= 0 else 'earlier'} than launch"
        if check == "hold":
            hold = next((line.delay for line in self.adjustments if line.description == "library hold time"), None)
            uncertainty = next((line.delay for line in self.adjustments if line.description == "clock uncertainty"),
                               None)
            if hold is not None:
                text += f", {self.ps(hold):.0f} ps of hold time"
            if uncertainty is not None:
                text += f" and {self.ps(uncertainty):.0f} ps of uncertainty"
        return text


# Excerpt
def excerpt(analysis, check):
    path = analysis.path
    columns = [text for text in path.head if HEAD_LINES["columns"].match(text)]
    lines = [text for text in path.head if not HEAD_LINES["columns"].match(text)] + columns[:1]

    # Launch clock, the largest delays in path order and the endpoint, with "..." for the lines left out
    launch = analysis.launch_lines
    chosen = {id(line) for line in analysis.largest(LARGEST)}
    kept = {analysis.launch_index, len(launch) - 2, len(launch) - 1}
    if analysis.launch_edge is not None:
        kept.add(launch.index(analysis.launch_edge))
    if analysis.input_delay is not None:
        kept.add(analysis.data_start)
    kept |= {index for index in range(analysis.data_start, len(launch) - 1) if id(launch[index]) in chosen}
    lines += elide(launch, sorted(kept))

    # Capture clock and all that follows its arrival
    capture = analysis.capture_lines
    arrival = capture.index(analysis.capture_line)
    edge = capture.index(analysis.capture_edge)
    lines.append("")
    lines += elide(capture, sorted({edge} | set(range(arrival, len(capture)))))
    lines.append(path.lines[-1].text)

    # Figures in ps
    skew = analysis.ps(analysis.capture_clock - analysis.launch_clock)
    launch_where = " at the input delay's reference pin" if analysis.input_delay is not None else ""
    capture_where = " at the output delay's reference pin" if analysis.output_delay is not None else ""
    if analysis.unclocked:
        bound = analysis.bound
        clocks = f"no clock network delay in the path, {bound.description} {analysis.ps(bound.time):.1f} ps"
    else:
        clocks = (f"launch clock {analysis.ps(analysis.launch_clock):.1f} ps{launch_where}, capture clock "
                  f"{analysis.ps(analysis.capture_clock):.1f} ps{capture_where} ({skew:+.1f} ps)")
    lines += [
        "",
        clocks,
        f"data path {analysis.data_delay():.1f} ps: {', '.join(analysis.breakdown())}",
        f"limit: {analysis.limit(check)}",
    ]
    return lines


def elide(lines, kept):
    """The kept lines, with one left-out line shown and longer gaps marked."""
    shown, previous = [], None
    for index in kept:
        if previous is not None and index == previous + 2:
            shown.append(lines[previous + 1].text)
        elif previous is not None and index > previous + 2:
            shown.append("  ...")
        shown.append(lines[index].text)
        previous = index
    return shown


def title(level, check, corner, mode, source, slack):
    what = {"flat": "Flat timing across both levels", "views": "Timing of the top with the bank's views"}.get(
        level, f"``{level}``")
    where = f"the {corner} corner" if corner in ("slow", "typical", "fast") else corner
    return f"{what}, worst {check} path at {where} ({mode} mode), slack {slack:+.1f} ps, from ``{source}``:"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", nargs=3, action="append", default=[], metavar=("LEVEL", "CHECK", "REPORT"),
                        help="a timing report of the sign-off command, such as timing/func/SS/setup.rpt")
    parser.add_argument("--flat", nargs=2, action="append", default=[], metavar=("CHECK", "REPORT"),
                        help="a report of the flat timing runs and the section to take")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    if not args.signoff and not args.flat:
        parser.error("give at least one report")

    # Remove the last output first, so that a failed run leaves none behind
    Path(args.out).unlink(missing_ok=True)

    blocks, problems = [], []
    requests = [("signoff", level, check, report) for level, check, report in args.signoff]
    requests += [("flat", "flat", check, report) for check, report in args.flat]
    for kind, level, check, report in requests:
        report_path = Path(report)
        print(f"worst_paths: reading {level} {check} from {report}", flush=True)
        try:
            if check not in CHECKS:
                raise ReportError(f"{check} is neither setup nor hold")
            if not report_path.is_file():
                raise ReportError(f"no report {report}")
            if kind == "signoff":
                paths, warnings = read_signoff(report_path)
                corner, mode, scale = report_path.parent.name, report_path.parent.parent.name, 1000.0
                if warnings:
                    print(f"worst_paths:   {warnings} warning lines of the timer in the report, skipped")
            else:
                paths, level, corner, mode = read_flat(report_path, check)
                scale = 1.0
            path = worst(paths, check, report_path.name)
            analysis = Analysis(path, scale)
            lines = excerpt(analysis, check)
        except (ReportError, OSError) as error:
            problems.append(f"{level} {check}: {error}")
            print(f"worst_paths:   FAIL: {error}", flush=True)
            continue
        print(f"worst_paths:   {len(paths)} paths, worst {analysis.ps(path.slack):+.1f} ps "
              f"from {path.start} to {path.end}", flush=True)
        blocks += [title(level, check, corner, mode, report, analysis.ps(path.slack)), "", "::", ""]
        blocks += [f"   {line}".rstrip() for line in lines]
        blocks.append("")

    if problems:
        print(f"worst_paths: FAIL, {len(problems)} of {len(requests)} reports unread; {args.out} not written")
        for problem in problems:
            print(f"worst_paths:   {problem}")
        return 1
    text = "\n".join([".. Generated by scripts/worst_paths.py from the timing reports named below.", ""] + blocks)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"worst_paths: PASS, {len(requests)} excerpts written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
