#!/usr/bin/env python3
"""Control outputs after reset, in four states"""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_level import NetlistError, Report, read_design, run_simulator, tie_off  # noqa: E402

CONTROL = re.compile(r"(^|_)(ready|valid|first|done|reject)$|(^|_)event(_|$)")
TESTBENCH = "four_state_tb"


def list_tables(path):
    """Title, header and rows of every list-table of a reStructuredText file."""
    tables = []
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"\s*\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            text = lines[index]
            index += 1
            row = re.match(r"\s*\* - ?(.*)$", text)
            cell = re.match(r"\s*- ?(.*)$", text)
            if row:
                rows.append([row.group(1)])
            elif cell and rows:
                rows[-1].append(cell.group(1))
            elif rows and text.strip():
                rows[-1][-1] += " " + text.strip()
        if rows:
            tables.append((match.group(1).strip(), rows[0], rows[1:]))
    return tables


def expand(name, placeholders):
    for letter, values in placeholders.items():
        if letter in name:
            return [expanded for value in values for expanded in expand(name.replace(letter, str(value)),
                                                                          placeholders)]
    return [name]


def documented_ports(documents, titles, placeholders, report):
    """Port names, widths and directions from the port tables of the documents."""
    ports = {}
    for document in documents:
        if not Path(document).is_file():
            raise NetlistError(f"port document {document} is missing")
        used = 0
        for title, header, rows in list_tables(document):
            if "Port" not in header or "Dir" not in header:
                continue
            if titles and not any(title.startswith(wanted) for wanted in titles):
                continue
            used += 1
            port_column, direction_column = header.index("Port"), header.index("Dir")
            for row in rows:
                direction = row[direction_column].strip() if direction_column < len(row) else ""
                for text in re.findall(r"``([^`]+)``", row[port_column]):
                    match = re.match(r"^(\w+?)(?:\[(\d+):(\d+)\])?$", text)
                    if not match:
                        raise NetlistError(f"{document}: port {text!r} in table {title!r} is not a name")
                    width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else None
                    for name in expand(match.group(1), placeholders):
                        ports[name] = (direction, width, f"{Path(document).name}, {title}")
        if not used:
            raise NetlistError(f"{document} has no port table" + (f" named {titles}" if titles else ""))
    report.note(f"documents: {len(ports)} ports in the port tables")
    return ports


def control_outputs(module, documented, scan_out, report):
    """Outputs named as ready, valid, first, done, reject or event, checked against the netlist's ports."""
    problems = []
    controls = []
    for name, (direction, width, _source) in sorted(documented.items()):
        if name not in module.direction:
            problems.append(f"{name} is not a port of {module.name}")
            continue
        if direction == "out" and module.direction[name] != "output":
            problems.append(f"{name} is documented as an output")
        if width and len(module.bits(name)) != width:
            problems.append(f"{name} has {len(module.bits(name))} bits, {width} documented")
        if module.direction[name] == "output" and CONTROL.search(name) and name != scan_out:
            controls.append(name)
    outputs = [port for port in module.ports if module.direction[port] == "output"]
    undocumented = [port for port in outputs if CONTROL.search(port) and port not in documented]
    if undocumented:
        problems.append(f"control outputs missing from the port tables: {', '.join(undocumented)}")
    report.check("port tables", not problems, f"{len(documented)} documented ports agree with {module.name}"
                 if not problems else "; ".join(problems[:8]))
    data = [port for port in outputs if port not in controls and port != scan_out]
    return controls, data


def release_time(clocks, earliest):
    """The first time after the earliest that keeps a tenth of a half period from every clock edge."""
    slowest = max(period for period, _ in clocks.values())
    for step in range(1, 200):
        moment = earliest + step * slowest / 199
        if all(min((moment - offset) % (period / 2), -(moment - offset) % (period / 2)) > period / 20
               for period, offset in clocks.values()):
            return moment
    raise NetlistError("no reset release time clear of the clock edges")


def qualifying_valids(module, controls, data):
    """The valid of a data output: the control output of the same prefix ending in _valid."""
    qualifiers = {}
    for port in data:
        valid = port.rsplit("_", 1)[0] + "_valid"
        if valid in controls and len(module.bits(port)) % len(module.bits(valid)) == 0:
            qualifiers[port] = valid
    return qualifiers


def pair_bits(module, port, valid):
    """Each data bit with the valid bit of its field, fields packed from bit 0 up."""
    data_bits, valid_bits = module.bits(port), module.bits(valid)
    size = len(data_bits) // len(valid_bits)
    return [(bit, valid_bits[position // size]) for position, bit in enumerate(data_bits)]


def note(table, bit, fields, value):
    first = table.setdefault(bit, [fields[2], fields[1], value, 0])
    first[3] += 1


def describe(table):
    return "; ".join(f"{bit} {value.upper()} from {time_ns} ns on {clock} ({count} samples)"
                     for bit, (time_ns, clock, value, count) in list(table.items())[:10])


def write_testbench(path, module, controls, data, clocks, resets, held, times):
    lines = [f"// Reset testbench of {module.name}, generated by scripts/four_state.py", "",
             "`timescale 1ns/1ps", "", f"module {TESTBENCH};", ""]
    lines += [f"  reg {name} = 1'b0;" for name in clocks]
    lines += [f"  reg {name} = 1'b{level};" for name, level in resets.items()]
    for port in controls + data:
        width = len(module.bits(port))
        lines.append(f"  wire {f'[{width - 1}:0] ' if port in module.ranges else ''}{port};")
    connections = tie_off(module, {**held, **{name: name for name in list(clocks) + list(resets)}})
    connections += [f"    .{port}({port})" for port in controls + data]
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]
    for name, (period, offset) in clocks.items():
        lines += [f"  // Run {name}", "  initial begin", f"    #{offset:.3f};", "    forever begin",
                  f"      #{period / 2:.3f} {name} = 1'b1;", f"      #{period / 2:.3f} {name} = 1'b0;", "    end",
                  "  end", ""]
    lines += ["  // Release the resets together", "  initial begin",
              f"    #{times['release']:.3f};"]
    lines += [f"    {name} = 1'b{1 - level};" for name, level in resets.items()]
    lines += ["  end", ""]
    concatenation = "{" + ", ".join(controls + data) + "}"
    for name in clocks:
        lines += [f"  // Sample the control outputs at each falling edge of {name}",
                  f"  always @(negedge {name})",
                  f"    if ($realtime >= {times['check']:.3f})",
                  f"      $display(\"STATE {name} %0.3f %b\", $realtime, {concatenation});", ""]
    lines += ["  initial begin", f"    #{times['end']:.3f};", "    $display(\"STATE END\");", "    $finish;", "  end", "",
              "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="structural netlist, repeated")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", action="append", required=True, help="document with the port tables")
    parser.add_argument("--table", action="append", default=[], help="title of a port table to use, repeated")
    parser.add_argument("--expand", action="append", default=["N=0-3"],
                        help="LETTER=FIRST-LAST, a placeholder in the documented names")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's behavioral cell models")
    parser.add_argument("--macro-model", action="append", default=[], help="model of a macro, repeated")
    parser.add_argument("--simulator", required=True, help="simulator command with {top} and {files} fields")
    parser.add_argument("--work", required=True, help="folder for the testbench, models, log and report")
    parser.add_argument("--clock", action="append", required=True, help="NAME:PERIOD_NS[:OFFSET_NS]")
    parser.add_argument("--reset", action="append", required=True,
                        help="reset input, active low, or NAME=1 for an active-high one")
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE, such as scan_en=0")
    parser.add_argument("--reset-cycles", type=int, default=16, help="cycles of the slowest clock in reset")
    parser.add_argument("--check-after", type=int, default=6,
                        help="cycles of the slowest clock in reset before the outputs are checked")
    parser.add_argument("--run-cycles", type=int, default=32, help="cycles of the slowest clock after the reset")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time limit (s)")
    args = parser.parse_args()

    started = time.monotonic()
    report = Report()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        # Read the settings
        clocks = {}
        for item in args.clock:
            fields = item.split(":")
            if len(fields) not in (2, 3):
                raise NetlistError(f"--clock {item} is not NAME:PERIOD[:OFFSET]")
            clocks[fields[0]] = (float(fields[1]), float(fields[2]) if len(fields) == 3 else 0.0)
        resets = {}
        for item in args.reset:
            name, _, level = item.partition("=")
            resets[name] = int(level or 0)
        held = dict(item.split("=", 1) for item in args.hold)
        placeholders = {}
        for item in args.expand:
            letter, _, span = item.partition("=")
            first, last = (int(value) for value in span.split("-"))
            placeholders[letter] = range(first, last + 1)
        slowest = max(period for period, _ in clocks.values())

        # Read the netlists and sort the outputs
        print(f"reading: {', '.join(args.netlist)}", flush=True)
        modules, masters, order, library = read_design(args.netlist, args.top, args.cell_models, args.macro_model)
        module = modules[args.top]
        report.note(f"read: {len(order)} modules, {sum(len(modules[name].instances) for name in order)} instances "
                    f"in their definitions, {time.monotonic() - started:.1f} s")
        stray = [name for name in list(clocks) + list(resets) + list(held) if module.direction.get(name) != "input"]
        if stray:
            raise NetlistError(f"not inputs of {args.top}: {', '.join(stray)}")
        documented = documented_ports(args.ports, args.table, placeholders, report)
        controls, data = control_outputs(module, documented, args.scan_out, report)
        if not controls:
            raise NetlistError("no control output to check")
        bits = [bit for port in controls for bit in module.bits(port)]
        data_bits = [bit for port in data for bit in module.bits(port)]
        qualifiers = qualifying_valids(module, controls, data)
        report.note(f"control outputs: {', '.join(controls)} ({len(bits)} bits)")
        report.note("data outputs, checked only while their valid is high: "
                    + (", ".join(f"{port} ({qualifiers[port]})" for port in data if port in qualifiers) or "none"))
        report.note(f"data outputs, not checked: {', '.join(port for port in data if port not in qualifiers) or 'none'}")

        # Write the testbench
        times = {"check": args.check_after * slowest, "release": release_time(clocks, args.reset_cycles * slowest),
                 "end": (args.reset_cycles + args.run_cycles) * slowest}
        write_testbench(work / f"{TESTBENCH}.v", module, controls, data, clocks, resets, held, times)
        macros = library.write_cells(masters, work / "cells.v", "scripts/four_state.py")
        files = [work / f"{TESTBENCH}.v", *args.netlist, *macros, work / "cells.v"]
        report.note(f"simulating: resets {', '.join(resets)} asserted from 0 ns and released at "
                    f"{times['release']:.3f} ns, outputs checked from {times['check']:.3f} ns to {times['end']:.3f} ns")
        status, output, seconds = run_simulator(args.simulator, TESTBENCH, files, work, work / "simulation.log",
                                                args.timeout, "scripts/four_state.py")
        report.note(f"simulation: exit {status} after {seconds:.1f} s, log {work / 'simulation.log'}")
        ended = "STATE END" in output
        if not report.check("simulation run", status == 0 and ended,
                            f"exit {status}" + ("" if ended else ", no end of run in the log")):
            for line in output.splitlines()[-15:]:
                report.note(f"  {line}")
            raise NetlistError("the simulation failed")

        # Check every sample
        samples = 0
        unknown = {}
        unknown_data = {}
        shown = {port: 0 for port in qualifiers}
        last = {}
        for line in output.splitlines():
            fields = line.split()
            if len(fields) != 4 or fields[0] != "STATE" or fields[1] not in clocks:
                continue
            values = fields[3]
            if len(values) != len(bits) + len(data_bits):
                raise NetlistError(f"sample of {len(values)} bits, {len(bits) + len(data_bits)} expected: {line}")
            samples += 1
            state = dict(zip(bits + data_bits, values))
            for bit in bits:
                if state[bit] not in "01":
                    note(unknown, bit, fields, state[bit])
            for port, valid in qualifiers.items():
                for data_bit, valid_bit in pair_bits(module, port, valid):
                    if state[valid_bit] == "1":
                        shown[port] += 1
                        if state[data_bit] not in "01":
                            note(unknown_data, data_bit, fields, state[data_bit])
            last = state
        if not report.check("samples", samples > 0, f"{samples} samples of {len(bits)} control bits"):
            raise NetlistError("no sample in the simulation output")
        report.check("control outputs known after reset", not unknown,
                     f"{len(bits)} bits 0 or 1 in every sample" if not unknown
                     else f"{len(unknown)} bits X or Z: " + describe(unknown))
        if qualifiers and not any(shown.values()):
            report.note("data known while valid: not exercised, no valid was high")
        elif qualifiers:
            report.check("data known while valid", not unknown_data,
                         f"{sum(shown.values())} data bit samples under a high valid, all 0 or 1" if not unknown_data
                         else f"{len(unknown_data)} bits X or Z under a high valid: " + describe(unknown_data))
        unknown_end = [port for port in data if any(last.get(bit) not in "01" for bit in module.bits(port))]
        report.note("data outputs with X or Z bits at the end: " + (", ".join(unknown_end) or "none"))
    except NetlistError as error:
        report.check("four-state reset", False, str(error))

    report.note(f"{report.passed} passed, {report.failed} failed, {time.monotonic() - started:.1f} s")
    header = [f"Four-state reset report of {args.top}, generated by scripts/four_state.py", ""]
    (work / "report.txt").write_text("\n".join(header + report.lines) + "\n")
    print(f"report: {work / 'report.txt'}")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
