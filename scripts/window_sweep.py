#!/usr/bin/env python3
"""Configuration window sweep with routed delays"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_level import NetlistError, read_design, run_simulator  # noqa: E402

GENERATOR = "scripts/window_sweep.py"
BENCH_TOP = "window_sweep_tb"

# Registers along the crossing, by the name that synthesis gives them
CROSSING = {
    "TOGGLE": "u_ring.config_toggle",
    "META": "u_config.u_toggle_sync.meta",
    "SYNC": "u_config.u_toggle_sync.q",
}

# The swept bits: the in-order bit of core 0, and the map-out bit of each bank. In a layout changed
# in metal alone, a map-out bit's main-domain copy can be a spare flop that keeps its spare name:
# it is then looked up by its function in the change's used-spare list.
IN_ORDER_BITS = {4: "u_config.in_order[0]"}
MAP_OUT_REGISTERS = {8 + bank: f"u_config.map_out[{bank}]" for bank in range(4)}
MAP_OUT_BITS = {8 + bank: f"map-out of bank {bank} (main domain)" for bank in range(4)}

BANK_MASTER = "shakuhachi_bank"
BANK_INSTANCES = [f"u_bank{bank}" for bank in range(4)]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(")
SDF_CELL = re.compile(r"\(CELL\s*\(CELLTYPE\s+\"([^\"]+)\"\)\s*\(INSTANCE\s+([^)]*)\)(.*?)(?=\(CELL\s|\Z)", re.S)
SDF_IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+\(([^)]*)\)\s*\(([^)]*)\)")
SDF_TIMESCALE = re.compile(r"\(TIMESCALE\s+([\d.]+)\s*(ps|ns|us)\)")
UNIT_PS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}

HEADER = re.compile(r"^window_sweep: sweep first (-?\d+) last (-?\d+) step (\d+) clk (\d+) ring (\d+) bit (\d+)$")
STEP = re.compile(
    r"^window_sweep: step (\d+) offset (-?\d+) direction (set|clear) ring_edge (\d+) w (\d+) w_register ([+-]\d+)"
    r" ring_latency (-?\d+) clock_to_output (-?\d+) wire (-?\d+) latency (-?\d+) margin (-?\d+)"
    r" meta (\S+) sync (\S+) control (\S+) effect (\S+) inserts ([-onx!]+)"
    r" answers (\d+) wrong (\d+) others (\d+) wrong (\d+) races (\d+)$")
STAGE = re.compile(r"^(?:([+-]\d+)(?:x([+-]\d+))?|none)$")
EFFECT = re.compile(r"^(?:[+-]\d+|none)$")
DONE = "window_sweep: done"

# The interface's window of a CONTROL write at the pins: the new value from edge w + 2, w + 3 or
# w + 4, since clk's tree reaches the synchronizer later than ring_clk's reaches the toggle
EFFECT_EDGES = (2, 3, 4)
CAPTURE_EDGES = (-1, 0, 1)


class SweepError(Exception):
    pass


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


# Netlist

def spare_register(used_spares, function):
    """The spare instance that the used-spare list gives the function."""
    path = Path(used_spares)
    if not path.is_file():
        raise SweepError(f"missing used-spare list {used_spares}")
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) != 4:
            raise SweepError(f"used-spare list line {number} can't be parsed: {line}")
        # A register's function follows its RTL name: "u_config.map_out[0], map-out ..."
        described = fields[3].strip()
        register, comma, rest = described.partition(", ")
        if described == function or (comma and " " not in register and rest == function):
            found.append(fields[0])
    if len(found) != 1:
        raise SweepError(f"used-spare list {used_spares}: expected one spare for the {function}, found {len(found)}")
    return found[0]


def register_names(bit, used_spares):
    """Name of each register along the crossing of one CONTROL bit."""
    names = dict(CROSSING)
    if bit in IN_ORDER_BITS:
        names["CONTROL"] = IN_ORDER_BITS[bit]
    elif bit in MAP_OUT_BITS and used_spares is None:
        names["CONTROL"] = MAP_OUT_REGISTERS[bit]
    elif bit in MAP_OUT_BITS:
        names["CONTROL"] = spare_register(used_spares, MAP_OUT_BITS[bit])
    else:
        raise SweepError(f"CONTROL bit {bit} can't be swept, only bits {sorted(IN_ORDER_BITS) + sorted(MAP_OUT_BITS)}")
    return names


def find_registers(netlist, names):
    """The flop of each register, with its clock, data and output pins."""
    text = Path(netlist).read_text()
    found = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        for key, stem in names.items():
            if name == stem or name.startswith(stem + "$") or name == stem + "_reg":
                pins = set(PIN.findall(body))
                output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
                if output is None or "CLK" not in pins or "D" not in pins:
                    raise SweepError(f"register {stem} is {master} {name}, without CLK, D and Q or QN")
                found.setdefault(key, []).append((name, master, output))
    for key, stem in names.items():
        if len(found.get(key, [])) != 1:
            raise SweepError(f"register {stem}: expected one flop in {netlist}, found {len(found.get(key, []))}")
    return {key: found[key][0] for key in names}


def find_banks(netlist):
    """The bank instances, which must carry the names that the bench expects."""
    names = sorted(unescape(match.group(2)) for match in INSTANCE.finditer(Path(netlist).read_text())
                   if match.group(1) == BANK_MASTER)
    if names != BANK_INSTANCES:
        raise SweepError(f"{netlist}: expected {BANK_MASTER} instances {', '.join(BANK_INSTANCES)}, found"
                         f" {', '.join(names) or 'none'}")
    return names


def probe_defines(registers, names, banks):
    """Macros that name each register's pins and each bank inside the bench's instance of the top."""
    lines = [f"// Register probes of the window sweep, generated by {GENERATOR}"]
    for key, (name, master, output) in registers.items():
        path = f"dut.\\{name} "
        state = f"(~{path}.QN)" if output == "QN" else f"{path}.Q"
        lines.append(f"// {names[key]}: {master} {name}")
        lines.append(f"`define SWEEP_{key}_CLK {path}.CLK")
        lines.append(f"`define SWEEP_{key}_D {path}.D")
        lines.append(f"`define SWEEP_{key}_Q {path}.{output}")
        lines.append(f"`define SWEEP_{key}_STATE {state}")
    for bank, name in enumerate(banks):
        lines.append(f"`define SWEEP_BANK{bank} dut.\\{name} ")
    return "\n".join(lines) + "\n"


# Delays

def sdf_clock_to_output(sdf, instance):
    """Rise and fall delay (ps, slowest of the triple) from CLK to the output of one instance."""
    path = Path(sdf)
    if not path.is_file() or path.stat().st_size == 0:
        raise SweepError(f"missing SDF {sdf}")
    text = path.read_text()
    timescale = SDF_TIMESCALE.search(text)
    if not timescale:
        raise SweepError(f"SDF {sdf} has no TIMESCALE")
    unit = float(timescale.group(1)) * UNIT_PS[timescale.group(2)]
    for match in SDF_CELL.finditer(text):
        if unescape(match.group(2)) != instance:
            continue
        for iopath in SDF_IOPATH.finditer(match.group(3)):
            if iopath.group(1) not in ("CLK", "(posedge CLK)") or iopath.group(2) not in ("Q", "QN"):
                continue
            delays = []
            for triple in (iopath.group(3), iopath.group(4)):
                values = [float(value) for value in triple.split(":") if value.strip()]
                if not values:
                    raise SweepError(f"SDF {sdf}: empty delay on {instance} CLK to {iopath.group(2)}")
                delays.append(max(values) * unit)
            return match.group(1), iopath.group(2), delays[0], delays[1]
        raise SweepError(f"SDF {sdf}: no CLK to Q or QN delay on {instance}")
    raise SweepError(f"SDF {sdf}: no cell {instance}")


def drop_bank(sdf, bank, target):
    """A copy of the SDF without the bank's cells and the wires to their pins, which the bank's stand-in can't take."""
    text = Path(sdf).read_text()
    start = text.find("(CELL")
    end = text.rstrip().rfind(")")
    if start < 0 or end < start:
        raise SweepError(f"SDF {sdf} has no cells")
    cells = re.split(r"(?=\(CELL\s)", text[start:end])
    instances = set()
    kept = []
    for cell in cells:
        match = SDF_CELL.match(cell)
        if match and match.group(1) == bank:
            instances.add(unescape(match.group(2)))
        else:
            kept.append(cell)
    if not instances:
        raise SweepError(f"SDF {sdf}: no cell of {bank}")
    names = "|".join(re.escape(name) for name in sorted(instances))
    wire = re.compile(r"^[ \t]*\(INTERCONNECT\s+\S+\s+(?:" + names + r")/\S+.*\n", re.M)
    wire_from = re.compile(r"^[ \t]*\(INTERCONNECT\s+(?:" + names + r")/\S+\s.*\n", re.M)
    body, into = wire.subn("", "".join(kept))
    body, out_of = wire_from.subn("", body)
    Path(target).write_text(text[:start] + body.rstrip() + "\n)\n")
    return sorted(instances), into + out_of


# Log

def stage_edges(text, what, line_number):
    """First edge after w at which a register left its old value, whether it was unknown, and the edge it settled."""
    match = STAGE.match(text)
    if not match:
        raise SweepError(f"log line {line_number}: {what} '{text}' is not an edge")
    if text == "none":
        return None, True, None
    first = int(match.group(1))
    settled = int(match.group(2)) if match.group(2) else first
    return first, match.group(2) is not None, settled


def read_log(log):
    path = Path(log)
    if not path.is_file():
        raise SweepError(f"missing log {log}")
    header = None
    steps = []
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line.startswith("window_sweep:"):
            continue
        if line == DONE:
            done = True
            continue
        match = HEADER.match(line)
        if match:
            header = {name: int(value)
                      for name, value in zip(("first", "last", "step", "clk", "ring", "bit"), match.groups())}
            continue
        match = STEP.match(line)
        if not match:
            raise SweepError(f"log line {number} can't be parsed: {line}")
        values = match.groups()
        if not EFFECT.match(values[14]):
            raise SweepError(f"log line {number}: effect '{values[14]}' is not an edge")
        steps.append({
            "step": int(values[0]), "offset": int(values[1]), "direction": values[2], "w": int(values[4]),
            "w_register": int(values[5]), "ring_latency": int(values[6]), "clock_to_output": int(values[7]),
            "wire": int(values[8]), "latency": int(values[9]), "margin": int(values[10]),
            "meta": stage_edges(values[11], "meta", number), "sync": stage_edges(values[12], "sync", number),
            "control": stage_edges(values[13], "control", number),
            "effect": None if values[14] == "none" else int(values[14]), "inserts": values[15],
            "answers": int(values[16]), "wrong": int(values[17]), "others": int(values[18]),
            "others_wrong": int(values[19]), "races": int(values[20]), "line": number,
        })
    if header is None:
        raise SweepError(f"log {log} has no sweep header")
    if not done:
        raise SweepError(f"log {log} ends before the sweep's last step")
    if not steps:
        raise SweepError(f"log {log} has no step")
    return header, steps


# Verdict

def edge_text(stage):
    first, unknown, settled = stage
    if first is None:
        return "x, none"
    if unknown:
        return f"x w{first:+d}, w{settled:+d}"
    return f"w{first:+d}"


def capture_runs(chosen, origin):
    """Runs of consecutive offsets with one capture edge, counted from w at the pins or at the registers."""
    runs = []
    for step in chosen:
        first, unknown, _settled = step["meta"]
        kind = "unknown" if unknown else f"w{first - (step['w_register'] if origin == 'registers' else 0):+d}"
        if runs and runs[-1][0] == kind:
            runs[-1][2] = step["offset"]
        else:
            runs.append([kind, step["offset"], step["offset"]])
    return runs


def judge(header, steps, delays, bit, report):
    """Print the table and check the sweep; the list of failures."""
    failures = []
    if header["bit"] != bit:
        failures.append(f"the log sweeps CONTROL bit {header['bit']}, not bit {bit}")
    cell, output, rise, fall = delays
    fastest = min(rise, fall)
    report(f"window_sweep: CONTROL bit {bit}, toggle flop {cell}, CLK to {output} {rise:.1f} ps rise, {fall:.1f} ps fall"
           f" (SDF)")
    if header["step"] >= fastest:
        failures.append(f"step {header['step']} ps is not below the toggle's clock-to-output delay {fastest:.1f} ps")

    expected = set(range(header["first"], header["last"] + 1, header["step"]))
    for direction in ("set", "clear"):
        seen = {step["offset"] for step in steps if step["direction"] == direction}
        if seen != expected:
            missing = sorted(expected - seen)
            failures.append(f"{direction}: offsets missing from the log: {missing[:8]}")

    # Judge every write at the pins, where the interface counts w
    report("window_sweep: offset(ps) direction w w_register meta sync control effect inserts(w-2..w+8) margin(ps)"
           " answers/wrong others/wrong races")
    for step in sorted(steps, key=lambda item: (item["direction"] != "set", -item["offset"])):
        effect = "none" if step["effect"] is None else f"w{step['effect']:+d}"
        report(f"window_sweep: {step['offset']:5d} {step['direction']:5s} {step['w']:6d} w{step['w_register']:+d}"
               f" {edge_text(step['meta']):10s} {edge_text(step['sync']):10s} {edge_text(step['control']):10s}"
               f" {effect:6s} {step['inserts']} {step['margin']:5d}"
               f" {step['answers']}/{step['wrong']} {step['others']}/{step['others_wrong']} {step['races']}")

        # A synchronizer that went unknown stays unknown in four states, so its write is listed, not judged
        meta_first, meta_unknown, _meta_settled = step["meta"]
        if meta_unknown:
            continue

        # Every insert of the write answered once, by a value that the window allows, and the other core's never
        # rejected; the bank stand-ins' counts hold only without a race at their pins
        name = f"offset {step['offset']} {step['direction']}"
        if "!" in step["inserts"]:
            marked = ", ".join(f"w{index - 2:+d}" for index, mark in enumerate(step["inserts"]) if mark == "!")
            failures.append(f"{name}: inserts accepted at {marked} were not answered exactly once as either value asks")
        if step["answers"] == 0 or step["wrong"] > 0:
            failures.append(f"{name}: {step['wrong']} of {step['answers']} judged inserts not answered exactly once"
                            f" by a value that the window allows")
        if step["others"] == 0 or step["others_wrong"] > 0:
            failures.append(f"{name}: {step['others_wrong']} of {step['others']} inserts of the other core rejected"
                            f" or not taken once by their bank")
        if step["races"] > 0:
            failures.append(f"{name}: {step['races']} insert input changes at a bank within the stand-in's margin"
                            f" of its clock edge")
        if meta_first not in CAPTURE_EDGES:
            failures.append(f"offset {step['offset']} {step['direction']}: synchronizer took the toggle at w{meta_first:+d},"
                            f" outside w - 1 to w + 1")
        if step["effect"] not in EFFECT_EDGES:
            failures.append(f"offset {step['offset']} {step['direction']}: new value first at the port at {effect},"
                            f" outside w + 2 to w + 4")
        elif step["effect"] != meta_first + 3:
            failures.append(f"offset {step['offset']} {step['direction']}: new value at the port at {effect},"
                            f" not three edges after the synchronizer took the toggle at w{meta_first:+d}")
        if re.fullmatch(r"o*n+", step["inserts"]) is None:
            failures.append(f"offset {step['offset']} {step['direction']}: inserts {step['inserts']} do not change once")

    # Capture edges by offset, with w counted at the pins and at the registers
    for direction in ("set", "clear"):
        chosen = sorted((step for step in steps if step["direction"] == direction), key=lambda item: item["offset"])
        for origin in ("pins", "registers"):
            runs = capture_runs(chosen, origin)
            report(f"window_sweep: {direction}, w at the {origin}: capture "
                   + ", ".join(f"{kind} at {low} to {high} ps" for kind, low, high in runs))
        late = [step["offset"] for step in chosen if not step["meta"][1] and step["meta"][0] - step["w_register"] == 1]
        early = [step["offset"] for step in chosen if not step["meta"][1] and step["meta"][0] - step["w_register"] == 0]
        unknown = [step["offset"] for step in chosen if step["meta"][1]]
        if unknown:
            report(f"window_sweep: {direction}: synchronizer unknown at {len(unknown)} offsets from {min(unknown)} to"
                   f" {max(unknown)} ps, where the port is not judged")
        if not early or not late:
            failures.append(f"{direction}: the sweep never saw both capture edges, w and w + 1 at the registers"
                            f" ({len(early)} writes at w, {len(late)} at w + 1)")
        else:
            report(f"window_sweep: {direction}: late case, taken at w + 1 at the registers, at {len(late)} offsets"
                   f" from {min(late)} to {max(late)} ps")
        for kind in sorted({f"w{step['meta'][0]:+d}" for step in chosen if not step["meta"][1]}):
            effects = sorted({step["effect"] for step in chosen
                              if not step["meta"][1] and f"w{step['meta'][0]:+d}" == kind and step["effect"] is not None})
            report(f"window_sweep: {direction}: taken at {kind} (pins), new value at the port from "
                   + (", ".join(f"w{effect:+d}" for effect in effects) or "no edge"))
    return failures


# Simulation

def write_models(netlist, top, cell_models, bank_model, work):
    """Cell models of the netlist's masters, at a picosecond precision, and the bank's model."""
    _modules, masters, _order, library = read_design([netlist], top, cell_models, [bank_model])
    cells = Path(work) / "cells.v"
    macros = library.write_cells(masters, cells, GENERATOR)
    # Raise the models' precision from 10 ps to 1 ps, so that the annotated delays are not rounded to 10 ps,
    # which is coarser than the sweep step.
    text = cells.read_text()
    if "`timescale 1ns/10ps" not in text:
        raise SweepError("cell models: no `timescale 1ns/10ps to raise")
    cells.write_text(text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))
    return [cells] + macros


def simulate(args, registers, names, work):
    bank_instances = find_banks(args.netlist)
    sdf = work / "top.sdf"
    banks, wires = drop_bank(args.sdf, BANK_MASTER, sdf)
    print(f"window_sweep: SDF without {len(banks)} bank cells ({', '.join(banks)}) and {wires} wires of their pins,"
          f" in {sdf}", flush=True)
    probes = work / "probes.sv"
    probes.write_text(probe_defines(registers, names, bank_instances))
    models = write_models(args.netlist, args.top, args.cell_models, args.bank_model, work)
    files = [probes] + models + [Path(args.netlist)] + [Path(bench) for bench in args.bench]
    for file in files:
        if not file.is_file():
            raise SweepError(f"missing source {file}")
    command = (f"{args.simulator} +sdf={sdf.resolve()} +first={args.first} +last={args.last}"
               f" +step={args.step} +bit={args.bit}")
    print(f"window_sweep: simulating CONTROL bit {args.bit} at offsets {args.first} to {args.last} ps in steps of"
          f" {args.step} ps", flush=True)
    status, _output, seconds = run_simulator(command, BENCH_TOP, files, work, work / "simulation.log", args.timeout,
                                             GENERATOR)
    print(f"window_sweep: simulation exit {status} after {seconds:.0f} s, log {work / 'simulation.log'}", flush=True)
    if status != 0:
        raise SweepError(f"simulation exit {status}, log {work / 'simulation.log'}")
    return work / "simulation.log"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--top", default="shakuhachi")
    parser.add_argument("--sdf", required=True, help="delays of the routed top")
    parser.add_argument("--cell-models", help="folder of the kit's behavioral cell models")
    parser.add_argument("--bank-model", help="model that stands in for the bank")
    parser.add_argument("--bench", action="append", default=[], help="bench source, repeated")
    parser.add_argument("--simulator", help="simulator command with {top} and {files} fields, timing paths on")
    parser.add_argument("--work", required=True, help="folder for the probes, models, log and summary")
    parser.add_argument("--bit", type=int, default=4, help="CONTROL bit to sweep: 4, or 8 to 11 for a map-out bit")
    parser.add_argument("--used-spares", help="used-spare list of a change in metal alone, which names a map-out bit's register")
    parser.add_argument("--first", type=int, default=-200, help="first offset (ps) of the ring edge before a clk edge")
    parser.add_argument("--last", type=int, default=300, help="last offset (ps)")
    parser.add_argument("--step", type=int, default=5, help="offset step (ps)")
    parser.add_argument("--log", help="judge this log of an earlier run instead of simulating")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time limit (s)")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"# Window sweep, generated by {GENERATOR}"]

    def report(text):
        print(text, flush=True)
        lines.append(text)

    try:
        names = register_names(args.bit, args.used_spares)
        registers = find_registers(args.netlist, names)
        for key, (name, master, output) in registers.items():
            report(f"window_sweep: {key.lower()} register {name} ({master}, {output})")
        delays = sdf_clock_to_output(args.sdf, registers["TOGGLE"][0])
        if args.log:
            log = Path(args.log)
        else:
            if not args.cell_models or not args.bank_model or not args.simulator or not args.bench:
                raise SweepError("a simulation needs --cell-models, --bank-model, --simulator and --bench")
            log = simulate(args, registers, names, work)
        header, steps = read_log(log)
        report(f"window_sweep: {len(steps)} writes at offsets {header['first']} to {header['last']} ps,"
               f" step {header['step']} ps, from {log}")
        failures = judge(header, steps, delays, args.bit, report)
    except (SweepError, NetlistError, OSError) as error:
        report(f"window_sweep: ERROR {error}")
        (work / "summary.txt").write_text("\n".join(lines) + "\n")
        return 2

    for failure in failures:
        report(f"window_sweep: FAIL {failure}")
    report(f"window_sweep: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
