#!/usr/bin/env python3
"""Bank budgets for the hand-off"""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Commands with no bearing on port budgets
IGNORED = {"source", "set_clock_uncertainty", "set_timing_derate", "set_propagated_clock", "set_clock_transition",
           "set_max_transition", "set_max_fanout", "set_max_capacitance"}

# Exceptions that would change a port budget, which this script does not model
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "group_path"}

# The one block the bank constraints open, which holds while the timing views are not being written
VIEWS_GUARD = "if {![info exists ::bank_views]} {"


class BudgetError(Exception):
    pass


# Pins of the bank's LEF

def read_lef_ports(path, macro):
    ports = {}
    inside = False
    pin = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words == ["END", pin["name"]]:
            if pin["direction"] is None:
                raise BudgetError(f"{path}:{number}: pin {pin['name']} has no DIRECTION")
            if pin["use"] not in ("POWER", "GROUND"):
                ports[pin["name"]] = pin["direction"]
            pin = None
        elif words == ["END", macro]:
            break
    if not inside:
        raise BudgetError(f"{path}: no MACRO {macro}")
    if not ports:
        raise BudgetError(f"{path}: MACRO {macro} has no signal pins")
    return ports


def base_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def glob_regex(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + "$")


def match_ports(patterns, ports, where):
    found = []
    for pattern in patterns:
        regex = glob_regex(pattern)
        hits = [bit for bit in ports if regex.match(bit) or regex.match(base_name(bit))]
        if not hits:
            raise BudgetError(f"{where}: pattern {pattern} names no port of the bank")
        found += [bit for bit in hits if bit not in found]
    return found


# Tcl words of one command, with braces, brackets and quotes kept whole

def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text[index] in "{[":
            opening = text[index]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while index < len(text):
                if text[index] == opening:
                    depth += 1
                elif text[index] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth:
                raise BudgetError(f"{where}: unbalanced {opening}")
            index += 1
            while index < len(text) and not text[index].isspace():
                index += 1
        elif text[index] == '"':
            index = text.index('"', index + 1) + 1
        else:
            while index < len(text) and not text[index].isspace():
                index += 1
        words.append(text[start:index])
    return words


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


# One mode's constraints, as far as they set port budgets

class Mode:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.clocks = {}
        self.clock_ports = set()
        self.variables = {}
        self.delays = {}
        self.cases = {}
        self.driver = None
        self.load = None
        self.files = []

    def port_set(self, word, where):
        if word.startswith("$"):
            name = word[1:]
            if name not in self.variables or self.variables[name][0] != "ports":
                raise BudgetError(f"{where}: ${name} is no port collection that this script can follow")
            return self.variables[name][1]
        inner = word[1:-1].split(None, 1) if word.startswith("[") else []
        if inner[:1] == ["all_inputs"]:
            return [bit for bit, direction in self.ports.items() if direction == "input"]
        if inner[:1] == ["all_outputs"]:
            return [bit for bit, direction in self.ports.items() if direction == "output"]
        if inner[:1] == ["get_ports"] and len(inner) == 2 and "[" not in inner[1].strip("{}").replace("\\[", ""):
            return match_ports(unbrace(inner[1].strip()).split(), self.ports, where)
        raise BudgetError(f"{where}: port collection {word} not understood")

    def read(self, path):
        self.files.append(str(path))
        lines = Path(path).read_text().replace("\\\n", " ").splitlines()
        depth = 0
        for number, line in enumerate(lines, 1):
            where = f"{path}:{number}"
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text == VIEWS_GUARD:
                depth += 1
                continue
            if text == "}" and depth:
                depth -= 1
                continue
            words = tcl_words(text, where)
            self.command(words, where)
        if depth:
            raise BudgetError(f"{path}: a block is left open")

    def command(self, words, where):
        name = words[0]
        if name in IGNORED:
            return
        if name in EXCEPTIONS:
            raise BudgetError(f"{where}: {name} is an exception, which the budgets do not model")
        if name == "create_clock":
            options = dict(zip(words[1:-1:2], words[2:-1:2]))
            if "-name" not in options or "-period" not in options:
                raise BudgetError(f"{where}: create_clock without -name or -period")
            self.clocks[options["-name"]] = float(options["-period"])
            self.clock_ports.update(self.port_set(words[-1], where))
        elif name == "set":
            self.assign(words, where)
        elif name in ("set_input_delay", "set_output_delay"):
            self.delay(name, words, where)
        elif name == "set_case_analysis" and len(words) == 3:
            for bit in self.port_set(words[2], where):
                self.cases[bit] = words[1]
        elif name == "set_driving_cell":
            options = dict(zip(words[1:-1:2], words[2:-1:2]))
            if words[-1] != "[all_inputs]" or "-lib_cell" not in options:
                raise BudgetError(f"{where}: only set_driving_cell -lib_cell CELL on [all_inputs] is followed")
            self.driver = options["-lib_cell"]
        elif name == "set_load" and len(words) == 3 and words[2] == "[all_outputs]":
            self.load = float(words[1])
        else:
            raise BudgetError(f"{where}: command not understood: {' '.join(words)[:80]}")

    def assign(self, words, where):
        if len(words) != 3:
            raise BudgetError(f"{where}: set with {len(words) - 1} arguments")
        value = words[2]
        reference = re.fullmatch(r"\[at_mean_arrival (\w+)\]", value)
        if reference:
            self.variables[words[1]] = ("reference", reference.group(1))
        elif re.match(r"\[(get_ports|all_inputs|all_outputs)\b", value):
            self.variables[words[1]] = ("ports", self.port_set(value, where))
        else:
            self.variables[words[1]] = ("other", value)

    def delay(self, name, words, where):
        clock = None
        reference = "clock edge"
        bound = None
        value = None
        arguments = words[1:-1]
        index = 0
        while index < len(arguments):
            word = arguments[index]
            if word.startswith("{*}$"):
                variable = self.variables.get(word[4:])
                if not variable or variable[0] != "reference":
                    raise BudgetError(f"{where}: {word} is no clock reference")
                clock = variable[1]
                reference = "mean clock arrival"
            elif word == "-clock":
                index += 1
                clock = arguments[index]
            elif word in ("-max", "-min"):
                bound = word[1:]
            elif word == "-add_delay":
                pass
            elif re.fullmatch(r"-?\d+(\.\d+)?", word):
                value = float(word)
            else:
                raise BudgetError(f"{where}: {name} argument {word} not understood")
            index += 1
        if clock is None or value is None:
            raise BudgetError(f"{where}: {name} without a clock or a value")
        if clock not in self.clocks:
            raise BudgetError(f"{where}: {name} refers to clock {clock}, which is not created")
        direction = "input" if name == "set_input_delay" else "output"
        for bit in self.port_set(words[-1], where):
            if self.ports[bit] != direction:
                raise BudgetError(f"{where}: {name} on {bit}, which is an {self.ports[bit]}")
            entry = self.delays.setdefault(bit, {"clock": clock, "reference": reference})
            if entry["clock"] != clock:
                raise BudgetError(f"{where}: {bit} is budgeted against two clocks")
            for side in (("min", "max") if bound is None else (bound,)):
                entry[side] = value

    def check_complete(self):
        for bit in self.ports:
            if bit in self.clock_ports:
                continue
            entry = self.delays.get(bit)
            if not entry or "min" not in entry or "max" not in entry:
                raise BudgetError(f"mode {self.name}: port {bit} has no minimum and maximum delay")


# Sign-off configuration against the constraints

def check_signoff(path, modes):
    config = tomllib.loads(Path(path).read_text())
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        raise BudgetError(f"{path}: no [[timing.port]] entry")
    compared = 0
    for number, entry in enumerate(entries, 1):
        where = f"{path}: [[timing.port]] {number}"
        for mode_name in entry.get("modes", []):
            if mode_name not in modes:
                raise BudgetError(f"{where}: mode {mode_name} is not among {', '.join(modes)}")
            mode = modes[mode_name]
            bits = [bit for bit in match_ports(entry["name"], mode.ports, where) if bit not in mode.clock_ports]
            for bit in bits:
                direction = mode.ports[bit]
                expected = bounds(entry, direction, mode, where)
                if expected is None:
                    continue
                found = mode.delays[bit]
                for side, value in zip(("min", "max"), expected):
                    if abs(found[side] - value) > 0.5:
                        raise BudgetError(f"{where}: {bit} {side} {direction} delay {value:g} ps, "
                                          f"the constraints of {mode_name} give {found[side]:g} ps")
                compared += 1
            if "driver" in entry and mode.driver != entry["driver"]:
                raise BudgetError(f"{where}: driver {entry['driver']}, the constraints of {mode_name} give {mode.driver}")
            if "load_ff" in entry and (mode.load is None or abs(mode.load - entry["load_ff"]) > 1e-6):
                raise BudgetError(f"{where}: load {entry['load_ff']} fF, the constraints of {mode_name} give {mode.load}")
    if not compared:
        raise BudgetError(f"{path}: no port delay was compared")
    return config, compared


def bounds(entry, direction, mode, where):
    if f"{direction}_ns" in entry:
        return [value * 1000.0 for value in entry[f"{direction}_ns"]]
    if f"{direction}_pct" in entry:
        if len(mode.clocks) != 1:
            raise BudgetError(f"{where}: a share of the period needs a mode with one clock")
        period = next(iter(mode.clocks.values()))
        return [value * period / 100.0 for value in entry[f"{direction}_pct"]]
    return None


# Clock pin arrivals of each bank, from the clock sink reports of the routed top

def read_latency(corner, path, master):
    rows = []
    header = {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("level", "corner", "database", "parasitics", "constraints") and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "sink" and len(words) == 9 and words[2] == "partition":
            if words[4] != master:
                raise BudgetError(f"{path}:{number}: partition sink of {words[4]}, not {master}")
            rows.append({"corner": corner, "clock": words[1], "pin": words[3], "early_ps": float(words[5]),
                         "late_ps": float(words[6]), "slew_ps": float(words[7])})
        elif words[0] == "unclocked" and len(words) == 5 and words[2] == "partition":
            raise BudgetError(f"{path}:{number}: bank clock pin {words[3]} has no arrival")
        elif words == ["end", "report"]:
            ended = True
    if not ended:
        raise BudgetError(f"{path}: the report ends without 'end report'")
    if header.get("level") != "top":
        raise BudgetError(f"{path}: level {header.get('level')}, a report of the top is needed")
    if CORNER_NAMES.get(header.get("corner")) != corner:
        raise BudgetError(f"{path}: corner {header.get('corner')}, {corner} expected")
    if not rows:
        raise BudgetError(f"{path}: no bank clock pin")
    return rows, header


# Output

def write_ports(path, modes, sources, compared):
    with open(path, "w", newline="") as stream:
        stream.write("# Generated by scripts/handoff_budgets.py from " + ", ".join(sources) + "\n")
        stream.write(f"# Every delay agrees with the sign-off configuration ({compared} port and mode pairs compared)\n")
        writer = csv.writer(stream)
        writer.writerow(["mode", "port", "width", "direction", "clock", "period_ps", "reference", "min_ps", "max_ps",
                         "outside_pct", "inside_ps", "case_value", "driver", "load_ff"])
        count = 0
        for mode in modes.values():
            groups = {}
            for bit in mode.ports:
                groups.setdefault(base_name(bit), []).append(bit)
            for port, bits in groups.items():
                if bits[0] in mode.clock_ports:
                    clock = next(name for name in mode.clocks)
                    writer.writerow([mode.name, port, len(bits), mode.ports[bits[0]], clock,
                                     f"{mode.clocks[clock]:g}", "clock source", "", "", "", "", "", "", ""])
                    count += 1
                    continue
                budgets = {(tuple(sorted(mode.delays[bit].items())), mode.cases.get(bit, "")) for bit in bits}
                if len(budgets) != 1:
                    raise BudgetError(f"mode {mode.name}: the bits of {port} have different budgets")
                entry = mode.delays[bits[0]]
                direction = mode.ports[bits[0]]
                period = mode.clocks[entry["clock"]]
                writer.writerow([mode.name, port, len(bits), direction, entry["clock"], f"{period:g}",
                                 entry["reference"], f"{entry['min']:g}", f"{entry['max']:g}",
                                 f"{100.0 * entry['max'] / period:.1f}", f"{period - entry['max']:g}",
                                 mode.cases.get(bits[0], ""), mode.driver if direction == "input" else "",
                                 f"{mode.load:g}" if direction == "output" and mode.load is not None else ""])
                count += 1
    return count


def write_latency(path, rows, headers):
    with open(path, "w", newline="") as stream:
        stream.write("# Generated by scripts/handoff_budgets.py from the clock sink reports of the routed top\n")
        for corner, header in headers.items():
            stream.write(f"# {corner}: {header['path']}, database {header.get('database')}, "
                         f"parasitics {header.get('parasitics')}\n")
        stream.write("# Arrival of the clock at each bank's clock pin, propagated, in ps from the clock source\n")
        writer = csv.writer(stream)
        writer.writerow(["corner", "clock", "pin", "early_ps", "late_ps", "slew_ps"])
        for row in rows:
            writer.writerow([row["corner"], row["clock"], row["pin"], f"{row['early_ps']:.3f}",
                             f"{row['late_ps']:.3f}", f"{row['slew_ps']:.3f}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC[,SDC]")
    parser.add_argument("--signoff", required=True, help="sign-off configuration with [[timing.port]]")
    parser.add_argument("--latency", action="append", required=True, metavar="CORNER=SINKS")
    parser.add_argument("--ports-out", required=True)
    parser.add_argument("--latency-out", required=True)
    args = parser.parse_args()

    try:
        # Read the pins and each mode's constraints
        ports = read_lef_ports(args.lef, args.macro)
        print(f"budgets: {len(ports)} signal pins in {args.lef}")
        modes = {}
        sources = [args.lef, args.signoff]
        for spec in args.mode:
            name, _, files = spec.partition("=")
            mode = Mode(name, ports)
            for path in files.split(","):
                mode.read(path)
                sources.append(path)
            mode.check_complete()
            modes[name] = mode
            print(f"budgets: mode {name}, {len(mode.delays)} ports budgeted against {', '.join(mode.clocks)}")

        # Compare with the sign-off configuration
        _, compared = check_signoff(args.signoff, modes)
        print(f"budgets: {compared} port and mode pairs agree with {args.signoff}")

        # Collect the bank clock pin arrivals
        rows = []
        headers = {}
        for spec in args.latency:
            corner, _, path = spec.partition("=")
            found, header = read_latency(corner, path, args.macro)
            header["path"] = path
            headers[corner] = header
            rows += found
            late = [row["late_ps"] for row in found]
            print(f"budgets: {corner} bank clock pins {min(late):.1f} to {max(late):.1f} ps late, from {path}")

        count = write_ports(args.ports_out, modes, sources, compared)
        write_latency(args.latency_out, rows, headers)
    except (BudgetError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"budgets: FAIL: {error}")
        return 1
    print(f"budgets: {count} rows in {args.ports_out}, {len(rows)} in {args.latency_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
