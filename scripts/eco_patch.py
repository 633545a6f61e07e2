#!/usr/bin/env python3
"""Functional ECO patch

Compares the routed netlist of the released top with the synthesized netlist
of the changed RTL, and writes a Tcl script that copies the fan-in cones of
the changed registers into the routed database. Nets of the new netlist are
matched to nets of the routed one by simulation signatures over biased random
patterns, with registers matched by name, so only the logic whose function
changed is copied. The result must still be proved equivalent to the new
netlist, because a signature match is not a proof.
"""

import argparse
import gzip
import json
import random
import subprocess
import re
import sys
from collections import defaultdict

BLOCK = 512
BLOCKS = 32
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1
INFORMATIVE = 8


def log(message):
    print(f"eco_patch: {message}", flush=True)


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block_text(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def block_text(text, open_index):
    depth = 0
    for match in BRACES.finditer(text, open_index):
        if match.group() == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return text[open_index + 1:match.start()]
    raise ValueError("unbalanced Liberty group")


BRACES = re.compile(r"[{}]")


def parse_cell(body):
    cell = {"pins": {}, "functions": {}, "sequential": False, "buses": {}}
    if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body):
        cell["sequential"] = True
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
        kind, name = match.groups()
        group = block_text(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
        if direction is None:
            continue
        if kind == "bus":
            width = re.search(r"bus_type\s*:\s*\"?(\w+)", group)
            cell["buses"][name] = direction.group(1)
            continue
        cell["pins"][name] = direction.group(1)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
        if function and direction.group(1) == "output":
            cell["functions"][name] = function.group(1)
    return cell


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            return ("not", parse_unary())
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"bad function '{text}'")
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"bad function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    results = [evaluate(term, values) for term in tree[1]]
    value = results[0]
    for result in results[1:]:
        if kind == "and":
            value &= result
        elif kind == "or":
            value |= result
        else:
            value ^= result
    return value


def smt_text(tree, symbols):
    kind = tree[0]
    if kind == "var":
        return symbols[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], symbols)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {' '.join(smt_text(term, symbols) for term in tree[1])})"


class Prover:
    """Proves two nets equal for every state and input, with an SMT solver"""

    def __init__(self, timeout_ms):
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.defined = set()
        self.queries = 0
        self.undecided = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def symbol(self, side, net):
        return "|" + side + ":" + net.replace("|", "_") + "|"

    def define(self, side, model, net):
        stack = [net]
        while stack:
            current = stack[-1]
            name = self.symbol(side, current)
            if name in self.defined:
                stack.pop()
                continue
            source = model.symbolic.get(current)
            if source is not None:
                kind, key = source
                if kind == "const":
                    self.send(f"(define-fun {name} () Bool {key})")
                else:
                    variable = "|src:" + key.replace("|", "_") + "|"
                    if variable not in self.defined:
                        self.send(f"(declare-const {variable} Bool)")
                        self.defined.add(variable)
                    self.send(f"(define-fun {name} () Bool {'(not ' + variable + ')' if kind == 'not' else variable})")
                self.defined.add(name)
                stack.pop()
                continue
            gate, pin = model.netlist.driver[current]
            inputs = model.inputs[gate]
            missing = [input_net for input_net in inputs.values() if self.symbol(side, input_net) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            master = model.netlist.instances[gate][0]
            tree = model.trees[(master, pin)]
            symbols = {input_pin: self.symbol(side, input_net) for input_pin, input_net in inputs.items()}
            self.send(f"(define-fun {name} () Bool {smt_text(tree, symbols)})")
            self.defined.add(name)
            stack.pop()

    def equal(self, first_model, first_net, second_model, second_net):
        self.define("o", first_model, first_net)
        self.define("n", second_model, second_net)
        self.send("(push)")
        self.send(f"(assert (distinct {self.symbol('o', first_net)} {self.symbol('n', second_net)}))")
        self.send("(check-sat)")
        self.send("(pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.queries += 1
        if answer == "unsat":
            return True
        if answer == "sat":
            return False
        self.undecided += 1
        return None


# Verilog netlist

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.parse(path, cells)
        self.index()

    def parse(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = split_statements(text)
        for statement in statements:
            head = statement.split(None, 1)
            if not head:
                continue
            keyword = head[0]
            if keyword in ("module", "endmodule", "wire"):
                continue
            if keyword in ("input", "output", "inout"):
                self.declare(keyword, head[1])
            elif keyword == "assign":
                left, right = head[1].split("=", 1)
                self.alias[net_name(left)] = net_name(right)
            else:
                self.instance(statement, cells)

    def declare(self, direction, rest):
        rest = rest.strip()
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        names = bus.group(3) if bus else rest
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def instance(self, statement, cells):
        match = re.match(r"\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, re.S)
        if match is None:
            raise ValueError(f"{self.path}: can't read '{statement[:80]}'")
        master, name, body = match.groups()
        if name.startswith("\\"):
            name = name[1:]
            ESCAPED.add(name)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [part.strip() for part in value.strip("{} ").split(",")]
                for bit, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = net_name(part)
            elif master in cells and pin in cells[master]["buses"]:
                pins[f"{pin}[0]"] = net_name(value)
            else:
                pins[pin] = net_name(value)
        self.instances[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[self.resolve(port)].append(("port", port))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 10:
            net = self.alias[net]
            seen += 1
        return net


def split_statements(text):
    statements = []
    current = []
    for part in re.split(r"(;)", text):
        if part == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(part)
    return statements


ESCAPED = set()


def database_name(name):
    """Name as the database holds it: an escaped identifier keeps its brackets escaped"""
    if name in ESCAPED:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].split()[0]
        ESCAPED.add(text)
    text = re.sub(r"\s+", "", text)
    if re.fullmatch(r"1'b[01]|1'h[01]", text):
        return "1'b" + text[-1]
    return text


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Simulation

class Model:
    def __init__(self, netlist, cells, sources):
        self.netlist = netlist
        self.cells = cells
        self.sources = sources
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.symbolic = {"1'b0": ("const", "false"), "1'b1": ("const", "true")}
        self.trees = {}
        self.registers = {}
        self.classify()
        self.simulate()

    def pin_direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise ValueError(f"no Liberty cell {master}")
        base = pin.split("[")[0]
        if pin in cell["pins"]:
            return cell["pins"][pin]
        if base in cell["buses"]:
            return cell["buses"][base]
        if base in cell["pins"]:
            return cell["pins"][base]
        raise ValueError(f"{master} has no pin {pin}")

    def classify(self):
        netlist = self.netlist
        self.outputs = {}
        self.inputs = {}
        for name, (master, pins) in netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise ValueError(f"{netlist.path}: no Liberty cell {master} for {name}")
            outs, ins = {}, {}
            for pin, net in pins.items():
                if self.pin_direction(master, pin) == "output":
                    outs[pin] = net
                    netlist.driver[net] = (name, pin)
                else:
                    ins[pin] = net
                    netlist.loads[net].append((name, pin))
            self.outputs[name] = outs
            self.inputs[name] = ins
            if cell["sequential"] or not cell["functions"]:
                self.registers[name] = master

    def source(self, key):
        # Give each source its own bias in each block of patterns, from 1/16 to
        # 15/16, so that wide decodes and saturated counters are reached too
        if key not in self.sources:
            generator = random.Random(key)
            value = 0
            for block in range(BLOCKS):
                depth = generator.choice([0, 1, 1, 2, 3, 4])
                word = generator.getrandbits(BLOCK)
                for _ in range(depth):
                    word &= generator.getrandbits(BLOCK)
                if depth and generator.random() < 0.5:
                    word = ~word & ((1 << BLOCK) - 1)
                value |= word << (BLOCK * block)
            self.sources[key] = value
        return self.sources[key]

    def simulate(self):
        netlist = self.netlist
        for port, direction in netlist.ports.items():
            if direction == "input":
                # Scan shift is held off, as sign-off's equivalence holds it;
                # test_mode stays free, since that comparison leaves it free
                if port == "scan_en":
                    self.value[port] = 0
                    self.symbolic[port] = ("const", "false")
                else:
                    self.value[port] = self.source("port:" + port)
                    self.symbolic[port] = ("var", "port:" + port)
        for name, master in self.registers.items():
            for pin, net in self.outputs[name].items():
                if master.startswith(("DFFHQN", "SDFH")) and pin == "QN":
                    self.value[net] = ~self.source("reg:" + register_base(name)) & MASK
                    self.symbolic[net] = ("not", "reg:" + register_base(name))
                elif master.startswith("DFFHQx") and pin == "Q":
                    self.value[net] = self.source("reg:" + register_base(name))
                    self.symbolic[net] = ("var", "reg:" + register_base(name))
                else:
                    self.value[net] = self.source(f"pin:{name}/{pin}")
                    self.symbolic[net] = ("var", f"pin:{name}/{pin}")
        pending = {}
        ready = []
        for name in netlist.instances:
            if name in self.registers or name not in self.inputs:
                continue
            count = sum(1 for net in self.inputs[name].values() if net not in self.value)
            pending[name] = count
            if count == 0:
                ready.append(name)
        waiting = defaultdict(list)
        for name in pending:
            for net in self.inputs[name].values():
                if net not in self.value:
                    waiting[net].append(name)
        while ready:
            name = ready.pop()
            master = netlist.instances[name][0]
            cell = self.cells[master]
            values = {pin: self.value[net] for pin, net in self.inputs[name].items()}
            for pin, net in self.outputs[name].items():
                key = (master, pin)
                if key not in self.trees:
                    self.trees[key] = parse_function(cell["functions"][pin])
                self.value[net] = evaluate(self.trees[key], values)
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        unresolved = [name for name, count in pending.items() if count > 0]
        if unresolved:
            floating = sorted({net for name in unresolved for net in self.inputs[name].values() if net not in self.value
                               and net not in netlist.driver})
            raise ValueError(f"{netlist.path}: {len(unresolved)} cells not evaluated (a loop or undriven nets {floating[:5]})")

    def signature(self, net):
        return self.value.get(net)


def informative(value):
    ones = bin(value).count("1")
    return ones >= INFORMATIVE and WIDTH - ones >= INFORMATIVE


# Patch

def driver_rank(old, old_model, net):
    driver = old.driver.get(net)
    if driver is None:
        return (9, 0)
    name, pin = driver
    if name == "port":
        # A port net only as a last resort, since every port has its own buffer
        return (8, len(old.loads[net]))
    if name in old_model.registers:
        return (0, len(old.loads[net]))
    master = old.instances[name][0]
    if name.startswith(("hold", "load_slew", "rebuffer", "split", "wire")):
        return (4, len(old.loads[net]))
    if master.startswith(("BUF", "HB")):
        return (3, len(old.loads[net]))
    return (1, len(old.loads[net]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the released top")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch script to write")
    parser.add_argument("--report", required=True, help="JSON summary to write")
    parser.add_argument("--swept", required=True, help="names of the removed cells, one a line")
    parser.add_argument("--timeout-ms", type=int, default=60000, help="time limit of each proof")
    parser.add_argument("--changed", required=True, help="registers whose next state the change alters, one pattern a line")
    arguments = parser.parse_args()

    log(f"reading {len(arguments.liberty)} Liberty files")
    cells = read_liberty(arguments.liberty)
    log(f"{len(cells)} cells")

    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    log(f"routed netlist {len(old.instances)} instances, new netlist {len(new.instances)} instances")
    sources = {}
    old_model = Model(old, cells, sources)
    new_model = Model(new, cells, sources)
    log(f"simulated {WIDTH} patterns")

    old_registers = {register_base(name): name for name in old_model.registers if old.instances[name][0] not in ("shakuhachi_bank",)}
    new_registers = {register_base(name): name for name in new_model.registers if new.instances[name][0] not in ("shakuhachi_bank",)}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise SystemExit(f"eco_patch: registers of the release missing in the new netlist: {removed[:10]}")
    log(f"{len(added)} new registers")

    # Index the routed nets by signature
    by_signature = defaultdict(list)
    for net, value in old_model.value.items():
        if informative(value) and (net in old.driver):
            by_signature[value].append(net)
    constant_nets = {}
    for name, (master, pins) in old.instances.items():
        if master.startswith("TIELO"):
            constant_nets.setdefault("1'b0", pins.get("L"))
        if master.startswith("TIEHI"):
            constant_nets.setdefault("1'b1", pins.get("H"))

    # Find the registers whose next state changes: a differing signature shows
    # a change, and the solver decides every register that simulation can't
    prover = Prover(arguments.timeout_ms)
    changed = []
    undecided = []
    for base, name in sorted(new_registers.items()):
        if base not in old_registers:
            continue
        new_d = new.instances[name][1].get("D")
        old_d = old.instances[old_registers[base]][1].get("D")
        if new_model.signature(new_d) != old_model.signature(old_d):
            changed.append(base)
            continue
        verdict = prover.equal(old_model, old_d, new_model, new_d)
        if verdict is None:
            undecided.append(base)
        elif not verdict:
            changed.append(base)
    if undecided:
        raise SystemExit(f"eco_patch: the solver left {len(undecided)} registers undecided: {undecided[:10]}")
    log(f"{len(changed)} registers change their next state ({prover.queries} proofs)")
    for port, direction in new.ports.items():
        if port.startswith("scan_out"):
            continue
        if direction == "output" and not prover.equal(old_model, old.resolve(port), new_model, new.resolve(port)):
            raise SystemExit(f"eco_patch: output {port} changes, which this script does not patch")
    for name, (master, pins) in new.instances.items():
        if master != "shakuhachi_bank":
            continue
        for pin, net in new_model.inputs[name].items():
            old_net = old_model.inputs[name].get(pin)
            if old_net is not None and not prover.equal(old_model, old_net, new_model, net):
                raise SystemExit(f"eco_patch: macro input {name}/{pin} changes, which this script does not patch")

    # Hold the result to the registers that the specification names
    with open(arguments.changed) as handle:
        patterns = [line.split("#")[0].strip() for line in handle]
    named = set()
    for pattern in [pattern for pattern in patterns if pattern]:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = [base for base in old_registers if expression.match(base)]
        if not matches:
            raise SystemExit(f"eco_patch: '{pattern}' names no register of the release")
        named.update(matches)
    if named != set(changed):
        log(f"changed but not named: {sorted(set(changed) - named)[:20]}")
        log(f"named but unchanged: {sorted(named - set(changed))[:20]}")
        raise SystemExit("eco_patch: the changed registers differ from the list")
    log(f"the {len(changed)} changed registers are those that {arguments.changed} names")

    # Copy the cones
    cells_out = []
    nets_out = []
    connections = []
    resolved = {}
    copied_from = {}

    def new_net_name():
        name = f"eco_net_{len(nets_out) + 1}"
        nets_out.append(name)
        return name

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if net in ("1'b0", "1'b1"):
            if constant_nets.get(net) is None:
                raise SystemExit(f"eco_patch: no tie cell for {net} in the routed netlist")
            resolved[net] = constant_nets[net]
            return resolved[net]
        value = new_model.signature(net)
        driver = new.driver.get(net)
        if driver and driver[0] != "port" and driver[0] in new_model.registers and register_base(driver[0]) in added:
            resolved[net] = new_net_name()
            return resolved[net]
        if value is not None and informative(value) and value in by_signature:
            for choice in sorted(by_signature[value], key=lambda candidate: driver_rank(old, old_model, candidate))[:4]:
                if prover.equal(old_model, choice, new_model, net):
                    resolved[net] = choice
                    return choice
        if driver is None:
            raise SystemExit(f"eco_patch: net {net} of the new netlist has no driver")
        if driver[0] == "port" or driver[0] in new_model.registers:
            raise SystemExit(f"eco_patch: source {net} has no match in the routed netlist")
        gate, out_pin = driver
        master = new.instances[gate][0]
        output = new_net_name()
        resolved[net] = output
        cell = f"eco_{len(cells_out) + 1}"
        cells_out.append((cell, master, gate))
        copied_from[cell] = gate
        connections.append((cell, out_pin, output))
        for pin, input_net in sorted(new_model.inputs[gate].items()):
            connections.append((cell, pin, resolve(input_net)))
        return output

    sys.setrecursionlimit(100000)
    reconnect = []
    for base in changed:
        name = new_registers[base]
        reconnect.append((old_registers[base], "D", resolve(new.instances[name][1]["D"])))
    registers_out = []
    for base in added:
        name = new_registers[base]
        master, pins = new.instances[name]
        output_pin = "QN" if "QN" in pins else "Q"
        anchor = max(old_registers, key=lambda other: (common_prefix(other, base), other))
        clock_net = old.instances[old_registers[anchor]][1]["CLK"]
        registers_out.append((name, master, old_registers[anchor]))
        connections.append((name, "CLK", clock_net))
        connections.append((name, "D", resolve(pins["D"])))
        connections.append((name, output_pin, resolve(pins[output_pin])))

    # Sweep the released gates that drive nothing once the registers are reconnected
    loads = {net: list(items) for net, items in old.loads.items()}
    for instance, pin, _ in reconnect:
        net = old.instances[instance][1][pin]
        loads[net] = [load for load in loads[net] if load != (instance, pin)]
    for cell, pin, net in connections:
        if net in loads or net in old.driver:
            loads.setdefault(net, []).append((cell, pin))
    swept = []
    work = [old.instances[instance][1][pin] for instance, pin, _ in reconnect]
    while work:
        net = work.pop()
        if loads.get(net):
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in old_model.registers:
            continue
        name = driver[0]
        if name in swept:
            continue
        if any(loads.get(output) for output in old_model.outputs[name].values()):
            continue
        swept.append(name)
        for pin, input_net in old_model.inputs[name].items():
            loads[input_net] = [load for load in loads.get(input_net, []) if load != (name, pin)]
            work.append(input_net)

    # Write the script
    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Generated by scripts/eco_patch.py from {arguments.new}\n")
        handle.write(f"# against {arguments.old}; regenerate rather than edit\n\n")
        handle.write("# New registers, clocked from the leaf of the named released register\n")
        for name, master, anchor in registers_out:
            handle.write(f"eco_cell {{{database_name(name)}}} {master}\n")
        handle.write("\n# Gates of the changed cones, each a copy of the synthesized gate named after it\n")
        for cell, master, gate in cells_out:
            handle.write(f"eco_cell {cell} {master} ;# {gate}\n")
        handle.write("\n# Nets of the patch\n")
        for net in nets_out:
            handle.write(f"eco_net {net}\n")
        handle.write("\n# Connections of the new cells\n")
        for cell, pin, net in connections:
            handle.write(f"eco_connect {{{database_name(cell)}}} {pin} {{{database_name(net)}}}\n")
        handle.write("\n# Changed registers take their new next state\n")
        for instance, pin, net in reconnect:
            handle.write(f"eco_reconnect {{{database_name(instance)}}} {pin} {{{database_name(net)}}}\n")
        handle.write("\n# Released gates that drive nothing any more\n")
        for name in swept:
            handle.write(f"eco_remove {{{database_name(name)}}}\n")

    with open(arguments.swept, "w") as handle:
        for name in sorted(swept):
            handle.write(name + "\n")

    # Size of the changed registers' whole fan-in cones in the new netlist
    cone = set()
    work = [new.instances[new_registers[base]][1]["D"] for base in changed + added]
    while work:
        net = work.pop()
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in new_model.registers or driver[0] in cone:
            continue
        cone.add(driver[0])
        work.extend(new_model.inputs[driver[0]].values())

    masters = defaultdict(int)
    for _, master, _ in cells_out:
        masters[master] += 1
    summary = {
        "changed_registers": changed,
        "new_registers": [name for name, _, _ in registers_out],
        "cone_cells": len(cone) + len(registers_out),
        "cells_added": len(cells_out) + len(registers_out),
        "gates_added": len(cells_out),
        "cells_removed": len(swept),
        "nets_added": len(nets_out),
        "reused_nets": len([net for net in set(resolved.values()) if not net.startswith("eco_net_")]),
        "masters": dict(sorted(masters.items())),
    }
    with open(arguments.report, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    log(f"{len(changed)} changed and {len(registers_out)} new registers, {len(cells_out)} gates copied, "
        f"{len(swept)} released gates swept, {summary['reused_nets']} released nets reused")
    log(f"{prover.queries} proofs in all, {prover.undecided} undecided")
    log(f"wrote {arguments.tcl}")


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


if __name__ == "__main__":
    main()
