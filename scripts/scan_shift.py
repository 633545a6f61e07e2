#!/usr/bin/env python3
"""Scan chain trace and shift simulation"""

import argparse
import fnmatch
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_level import NetlistError, Report, read_design, run_simulator, tie_off  # noqa: E402
from check_spares import InputError, read_used  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
STITCH_LINE = re.compile(r"scan: chain (\d+) on (\S+), (\d+) flops")
TESTBENCH = "scan_shift_tb"


class Chain:
    def __init__(self, index):
        self.index = index
        self.steps = []
        self.local = 0
        self.total = 0
        self.inversions = 0
        self.inverters = 0
        self.clocks = set()
        self.end = None
        self.first = None
        self.last = None
        self.error = None
        self.clock = None
        self.first_known = None
        self.simulated = False


class Tracer:
    """Scan chains of each module, from its scan inputs through scan flops and child chains to its scan outputs."""

    def __init__(self, modules, library, scan_in, scan_out):
        self.modules = modules
        self.library = library
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.forward_memo = {}
        self.clock_memo = {}
        self.chains = {}

    def scan_flop(self, master):
        pins = self.library.pins(master)
        if "SI" in pins and "SE" in pins:
            return "QN" if "QN" in pins else "Q"
        return None

    def child_starts(self, name):
        """Child port bits that start one of its chains, by position in the scan input port."""
        module = self.modules[name]
        if self.scan_in not in module.direction:
            return {}
        return {position: chain for position, chain in enumerate(self.trace(name))}

    def forward(self, name, start):
        """Scan data pins, child chain starts and output ports that a net reaches through buffers and inverters."""
        key = (name, start)
        if key in self.forward_memo:
            return self.forward_memo[key]
        module = self.modules[name]
        find, pins = module.connectivity()
        outputs = {}
        for port in module.ports:
            if module.direction[port] == "output":
                for position, bit in enumerate(module.bits(port)):
                    outputs.setdefault(find(bit), []).append((port, position))
        targets = []
        queue = [(find(start), 0, 0)]
        seen = set()
        while queue:
            net, inversions, inverters = queue.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            for port, position in outputs.get(net, []):
                targets.append(("out", (port, position), inversions, inverters))
            for index, pin, position in pins.get(net, []):
                instance = module.instances[index]
                master = instance.master
                if master in self.modules:
                    child = self.modules[master]
                    if pin == self.scan_in and child.direction.get(pin) == "input":
                        starts = self.child_starts(master)
                        if position in starts:
                            targets.append(("child", (index, position), inversions, inverters))
                elif pin == "SI" and self.scan_flop(master):
                    targets.append(("si", index, inversions, inverters))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and instance.pins.get("Y"):
                    flips = 1 if INVERTER.match(master) else 0
                    queue.append((find(instance.pins["Y"][0]), inversions + flips, inverters + flips))
        self.forward_memo[key] = targets
        return targets

    def clock_root(self, name, start):
        """The input port bits of a module that a clock pin comes from, through buffers and clock gates."""
        key = (name, start)
        if key in self.clock_memo:
            return self.clock_memo[key]
        module = self.modules[name]
        find, pins = module.connectivity()
        inputs = {find(bit): bit for bit in module.port_bits("input")}
        net = find(start)
        for _ in range(1000):
            if net in inputs:
                root = inputs[net]
                break
            if net.startswith("'"):
                raise NetlistError(f"{name}: clock net {start} is tied to a constant")
            drivers = []
            for index, pin, _position in pins.get(net, []):
                instance = module.instances[index]
                if self.library.pins(instance.master).get(pin) == "output":
                    drivers.append(instance)
            if len(drivers) != 1:
                raise NetlistError(f"{name}: clock net {start} has {len(drivers)} drivers")
            driver = drivers[0]
            if CLOCK_GATE.match(driver.master):
                follow = "CLK"
            elif BUFFER.match(driver.master) or INVERTER.match(driver.master):
                follow = "A"
            else:
                raise NetlistError(f"{name}: clock net {start} reaches {driver.name} ({driver.master}), "
                                   "which is no buffer or clock gate")
            if follow not in driver.pins:
                raise NetlistError(f"{name}: {driver.name} ({driver.master}) on clock net {start} has no {follow}")
            net = find(driver.pins[follow][0])
        else:
            raise NetlistError(f"{name}: clock net {start} loops")
        self.clock_memo[key] = root
        return root

    def trace(self, name):
        """Every chain of a module, by scan input bit."""
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        chains = []
        self.chains[name] = chains
        if self.scan_in not in module.direction:
            return chains
        if self.scan_out not in module.direction:
            raise NetlistError(f"{name} has {self.scan_in} but no {self.scan_out}")
        flop_count = sum(1 for instance in module.instances if instance.master not in self.modules
                         and self.scan_flop(instance.master))
        for position, bit in enumerate(module.bits(self.scan_in)):
            chain = Chain(int(re.search(r"(\d+)\]$", bit).group(1)) if "[" in bit else position)
            try:
                self.follow(module, bit, chain, flop_count)
            except NetlistError as error:
                chain.error = str(error)
            chains.append(chain)
        return chains

    def follow(self, module, start, chain, flop_count):
        net = start
        visited = set()
        for _ in range(flop_count + 10000):
            targets = self.forward(module.name, net)
            targets = [target for target in targets if target[0] != "out" or target[1][0] == self.scan_out]
            if len(targets) != 1:
                where = chain.last or start
                found = ", ".join(self.describe(module, target) for target in targets[:4])
                raise NetlistError(f"after {where}, {len(targets)} scan targets" + (f" ({found})" if found else ""))
            kind, data, inversions, inverters = targets[0]
            chain.inversions += inversions
            chain.inverters += inverters
            if kind == "out":
                chain.end = module.bits(data[0])[data[1]]
                return
            if kind == "si":
                instance = module.instances[data]
                if data in visited:
                    raise NetlistError(f"the chain comes back to {instance.name}")
                visited.add(data)
                output = self.scan_flop(instance.master)
                chain.steps.append(("flop", instance.name))
                chain.local += 1
                chain.total += 1
                chain.inversions += 1 if output == "QN" else 0
                if not instance.pins.get("CLK"):
                    raise NetlistError(f"CLK of {instance.name} is unconnected")
                chain.clocks.add(self.clock_root(module.name, instance.pins["CLK"][0]))
                chain.first = chain.first or instance.name
                chain.last = instance.name
                if not instance.pins.get(output):
                    raise NetlistError(f"{output} of {instance.name} is unconnected")
                net = instance.pins[output][0]
            else:
                index, position = data
                instance = module.instances[index]
                child = self.modules[instance.master]
                inner = self.child_starts(instance.master)[position]
                if inner.error:
                    raise NetlistError(f"chain {inner.index} of {instance.name} ({instance.master}) is broken: "
                                       f"{inner.error}")
                if (index, position) in visited:
                    raise NetlistError(f"the chain passes chain {inner.index} of {instance.name} twice")
                visited.add((index, position))
                chain.steps.append(("child", instance.name, inner.index))
                chain.total += inner.total
                chain.inversions += inner.inversions
                chain.inverters += inner.inverters
                for clock in inner.clocks:
                    port = re.sub(r"\[\d+\]$", "", clock)
                    bits = child.bits(port)
                    pins = instance.pins.get(port)
                    if not pins:
                        raise NetlistError(f"clock pin {port} of {instance.name} is unconnected")
                    chain.clocks.add(self.clock_root(module.name, pins[bits.index(clock)]))
                chain.first = chain.first or f"{instance.name}/{inner.first}"
                chain.last = f"{instance.name}/{inner.last}"
                end_port = re.sub(r"\[\d+\]$", "", inner.end)
                end_position = child.bits(end_port).index(inner.end)
                pins = instance.pins.get(end_port)
                if not pins:
                    raise NetlistError(f"{end_port} of {instance.name} is unconnected")
                net = pins[end_position]
        raise NetlistError("the chain does not end")

    def describe(self, module, target):
        kind, data = target[0], target[1]
        if kind == "si":
            return f"SI of {module.instances[data].name}"
        if kind == "child":
            return f"chain start {data[1]} of {module.instances[data[0]].name}"
        return f"port {module.bits(data[0])[data[1]]}"


def read_expected(entries, report):
    """Chain lengths and clocks by module, from stitch logs or plan files."""
    expected = {}
    for entry in entries:
        if "=" not in entry:
            raise NetlistError(f"--expect {entry} is not MODULE=FILE")
        module, path = entry.split("=", 1)
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"expected chain file {path} is missing")
        chains = {}
        for line in path.read_text(errors="replace").splitlines():
            match = STITCH_LINE.search(line)
            if match:
                index = int(match.group(1))
                if index in chains:
                    raise NetlistError(f"{path}: chain {index} is listed twice")
                chains[index] = (match.group(2), int(match.group(3)))
        if not chains:
            raise NetlistError(f"{path} lists no scan chain")
        expected[module] = chains
        report.note(f"expected: {module}, {len(chains)} chains, {sum(count for _, count in chains.values())} flops "
                    f"from {path}")
    return expected


def module_files(entries, option):
    files = {}
    for entry in entries:
        if "=" not in entry:
            raise NetlistError(f"{option} {entry} is not MODULE=FILE")
        module, path = entry.split("=", 1)
        if module in files:
            raise NetlistError(f"{option} names {module} twice")
        files[module] = Path(path)
    return files


def read_spares(args, report):
    """Used spares and the used spare flops kept off the chains, by module."""
    used, exempt = {}, {}
    if (args.spares_used or args.spares_exempt) and not args.spare_prefix:
        raise NetlistError("a used spare list or exemption needs --spare-prefix")
    for module, path in module_files(args.spares_used, "--spares-used").items():
        try:
            used[module] = read_used(path, args.spare_prefix)
        except InputError as error:
            raise NetlistError(str(error))
        report.note(f"used spares: {module}, {len(used[module])} from {path}")
    for module, path in module_files(args.spares_exempt, "--spares-exempt").items():
        if not path.is_file():
            raise NetlistError(f"scan exemption file {path} is missing")
        exempt[module] = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            words = line.split(None, 1)
            if len(words) < 2:
                raise NetlistError(f"{path}:{number}: {words[0]} has no reason")
            if words[0] in exempt[module]:
                raise NetlistError(f"{path}:{number}: {words[0]} is listed twice")
            exempt[module][words[0]] = words[1].strip()
        report.note(f"kept off the chains: {module}, {len(exempt[module])} used spare flops from {path}")
    strays = sorted(set(exempt) - set(used))
    if strays:
        raise NetlistError(f"scan exemptions for {strays[0]}, which has no used spare list")
    return used, exempt


def check_spare_flops(tracer, module, chains, spares, used, exempt, report):
    """Unused spare flops off the chains; each used one on a chain of its own clock, or exempt with a reason."""
    instances = {instance.name: instance for instance in module.instances}
    stitched = {step[1]: chain for chain in chains for step in chain.steps if step[0] == "flop"}
    used_flops = {name for name in spares if name in used}
    chained = sorted(f"{name} on chain {stitched[name].index}" for name in spares - used_flops if name in stitched)
    report.check(f"{module.name} unused spare flops", not chained,
                 f"{len(spares - used_flops)} off the chains" if not chained
                 else f"{len(chained)} on a chain: {'; '.join(chained[:5])}")
    if not used:
        return {}
    unknown = sorted(name for name in used if name not in instances)
    report.check(f"{module.name} used spare list", not unknown,
                 f"{len(used)} used spares, all in the netlist" if not unknown
                 else f"{len(unknown)} not in the netlist: {', '.join(unknown[:5])}")
    strays = sorted(name for name in exempt if name not in used_flops)
    report.check(f"{module.name} scan exemptions", not strays,
                 f"{len(exempt)} used spare flops kept off the chains" if not strays
                 else f"{len(strays)} name no used spare flop: {', '.join(strays[:5])}")
    faults, rows = [], []
    for name in sorted(used_flops):
        instance = instances[name]
        try:
            clock = tracer.clock_root(module.name, instance.pins["CLK"][0]) if instance.pins.get("CLK") else None
        except NetlistError as error:
            clock = None
            faults.append(f"{name}: {error}")
        if name in exempt:
            rows.append((name, clock, None, exempt[name]))
            if name in stitched:
                faults.append(f"{name} is kept off the chains by its exemption but is on chain {stitched[name].index}")
            continue
        chain = stitched.get(name)
        rows.append((name, clock, chain.index if chain else None, ""))
        if chain is None:
            faults.append(f"{name} on no chain and not exempt")
        elif clock is None or chain.clocks != {clock}:
            faults.append(f"{name} on chain {chain.index} of {', '.join(sorted(chain.clocks))}, its own clock "
                          f"{clock or 'unknown'}")
    kept = len([row for row in rows if row[2] is None and row[3]])
    on = len([row for row in rows if row[2] is not None])
    report.check(f"{module.name} used spare flops", not faults,
                 f"{on} on a chain of their own clock, {kept} kept off with a reason" if not faults
                 else f"{len(faults)} not: {'; '.join(faults[:5])}")
    for name, clock, index, reason in rows:
        place = f"chain {index}" if index is not None else f"off the chains, {reason}" if reason else "no chain"
        report.note(f"  {name} on {clock or 'unknown clock'}: {place}")
    return {name: stitched[name].index for name in used_flops if name in stitched and name not in exempt}


def check_chains(tracer, order, expected, args, report):
    """Chain shapes, lengths, clocks and coverage at every level of the hierarchy."""
    for name in reversed(order):
        module = tracer.modules[name]
        chains = tracer.trace(name)
        local_flops = {instance.name for instance in module.instances
                       if instance.master not in tracer.modules and tracer.scan_flop(instance.master)}
        spares = {name for name in local_flops if args.spare_prefix and name.startswith(args.spare_prefix)}
        used = args.used.get(name, {})
        exempt = args.exempt.get(name, {})
        local_flops -= {flop for flop in spares if flop not in used or flop in exempt}
        if args.spare_prefix:
            report.note(f"{name}: {len(spares)} spare flops named {args.spare_prefix}*, "
                        f"{len([flop for flop in spares if flop in used])} of them used")
        children = [instance for instance in module.instances
                    if instance.master in tracer.modules and tracer.trace(instance.master)]
        if not chains:
            report.check(f"{name} chains", not local_flops and not children,
                         f"no {args.scan_in} port, {len(local_flops)} scan flops")
            continue
        if name not in expected:
            report.check(f"{name} expected lengths", False, "no stitch log or plan names this module")
            continue
        plan = expected[name]
        if spares or used:
            for flop, index in check_spare_flops(tracer, module, chains, spares, used, exempt, report).items():
                args.added[(name, index)] = args.added.get((name, index), 0) + 1
        indexes = {chain.index for chain in chains}
        unknown = sorted(set(plan) - indexes)
        report.check(f"{name} planned chains exist", not unknown,
                     f"{len(plan)} planned, {len(chains)} ports" + (f", missing {unknown[:8]}" if unknown else ""))

        # Check each chain
        broken, miscounted, mixed, ends, polarity = [], [], [], [], []
        for chain in chains:
            if chain.error:
                broken.append(f"{chain.index} ({chain.error})")
                continue
            clock, count = plan.get(chain.index, (None, 0))
            count += args.added.get((name, chain.index), 0)
            if chain.total == 0:
                broken.append(f"{chain.index} holds no flop")
            if chain.local != count:
                miscounted.append(f"{chain.index} has {chain.local} own flops, {count} expected")
            if chain.end != f"{args.scan_out}[{chain.index}]":
                broken.append(f"{chain.index} ends at {chain.end}")
            roots = {re.sub(r"\[\d+\]$", "", root) for root in chain.clocks}
            if len(roots) > 1 or (clock and roots and roots != {clock}):
                mixed.append(f"{chain.index} on {', '.join(sorted(roots))}" + (f", {clock} expected" if clock else ""))
            if chain.steps and chain.steps[-1][0] == "flop":
                if any(fnmatch.fnmatchcase(chain.steps[-1][1], pattern) for pattern in args.synchronizer):
                    ends.append(f"{chain.index} ends on {chain.steps[-1][1]}")
            if chain.inverters % 2:
                polarity.append(f"{chain.index} has {chain.inverters} inverters besides its flops")
        report.check(f"{name} chains connected", not broken, f"{len(chains) - len(broken)} of {len(chains)}"
                     + (f"; broken: {'; '.join(broken[:6])}" if broken else ""))
        added = sum(count for (module_name, _), count in args.added.items() if module_name == name)
        report.check(f"{name} chain lengths", not miscounted,
                     ("own flops as planned" + (f", with {added} used spare flops stitched" if added else ""))
                     if not miscounted else "; ".join(miscounted[:8]))
        report.check(f"{name} chain clocks", not mixed, "one clock each" if not mixed else "; ".join(mixed[:8]))
        report.check(f"{name} chain polarity", not polarity, "one inversion per flop" if not polarity
                     else "; ".join(polarity[:8]))
        if args.synchronizer:
            report.check(f"{name} chain ends", not ends, "no chain ends on a synchronizer's first stage"
                         if not ends else "; ".join(ends[:8]))

        # Check that every scan flop and child chain is on one chain
        on_chain = [step[1] for chain in chains for step in chain.steps if step[0] == "flop"]
        missing = sorted(local_flops - set(on_chain))
        report.check(f"{name} flops covered", not missing and len(on_chain) == len(set(on_chain)),
                     f"{len(set(on_chain))} of {len(local_flops)} scan flops on a chain"
                     + (f", not on a chain: {', '.join(missing[:5])}" if missing else ""))
        used = {(step[1], step[2]) for chain in chains for step in chain.steps if step[0] == "child"}
        unused = [f"{instance.name} chain {inner.index}" for instance in children
                  for inner in tracer.trace(instance.master) if (instance.name, inner.index) not in used]
        if children:
            report.check(f"{name} child chains used", not unused,
                         f"{len(used)} chains of {len(children)} instances" + (f", unused: {', '.join(unused[:5])}"
                                                                               if unused else ""))


def expected_total(tracer, name, chain, expected, added):
    """Planned flops of a chain and of the child chains on it, with the used spare flops stitched since."""
    total = expected.get(name, {}).get(chain.index, (None, 0))[1] + added.get((name, chain.index), 0)
    spares = added.get((name, chain.index), 0)
    module = tracer.modules[name]
    for step in chain.steps:
        if step[0] == "child":
            master = next(instance.master for instance in module.instances if instance.name == step[1])
            total += expected.get(master, {}).get(step[2], (None, 0))[1] + added.get((master, step[2]), 0)
            spares += added.get((master, step[2]), 0)
    return total, spares


def write_testbench(path, module, chains, args, domains, cycles):
    """Each clock samples and then drives its own chains while it is low."""
    width = len(module.bits(args.scan_in))
    out_width = len(module.bits(args.scan_out))
    held = dict(item.split("=", 1) for item in args.hold)
    clocks = {name: offset for name, offset in domains}
    connections = tie_off(module, {**{name: name for name in clocks}, **held, args.scan_in: args.scan_in})
    connections.append(f"    .{args.scan_out}({args.scan_out})")
    half = args.period / 2
    lines = [f"// Scan shift testbench of {module.name}, generated by scripts/scan_shift.py", "",
             "`timescale 1ns/1ps", "", f"module {TESTBENCH};", ""]
    lines += [f"  reg {name} = 1'b0;" for name in clocks]
    lines += [f"  reg [{width - 1}:0] {args.scan_in} = {width}'b0;",
              f"  wire [{out_width - 1}:0] {args.scan_out};",
              f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
              "  integer finished = 0;", "",
              f"  {module.name} dut (", ",\n".join(connections), "  );", "",
              f"  initial $readmemb(\"{(path.parent / 'pattern.mem').resolve()}\", pattern);", ""]
    for number, (name, offset) in enumerate(domains):
        own = [chain.index for chain in chains if chain.clock == name]
        lines += [f"  // Shift the chains on {name}",
                  f"  initial begin : shift_{number}", "    integer cycle;",
                  f"    #{offset:.3f};",
                  f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
                  f"      #{half * 0.4:.3f} $display(\"SHIFT {name} %0d %b\", cycle, {args.scan_out});",
                  f"      #{half * 0.2:.3f};"]
        lines += [f"      {args.scan_in}[{index}] = pattern[cycle][{index}];" for index in own]
        lines += [f"      #{half * 0.4:.3f} {name} = 1'b1;", f"      #{half:.3f} {name} = 1'b0;", "    end",
                  "    finished = finished + 1;", "  end", ""]
    lines += ["  initial begin", f"    wait (finished == {len(domains)});", "    $display(\"SHIFT END\");",
              "    $finish;", "  end", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def simulate(tracer, library, masters, module, chains, args, report):
    work = Path(args.work)
    clocks = []
    for item in args.clock:
        name, _, offset = item.partition(":")
        clocks.append((name, float(offset or 0)))
    clock_names = {name for name, _ in clocks}
    for chain in chains:
        roots = sorted(chain.clocks)
        chain.clock = re.sub(r"\[\d+\]$", "", roots[0]) if roots else None
    stray = sorted({chain.clock for chain in chains if chain.clock not in clock_names})
    if not report.check("shift clocks", not stray, f"chains on {', '.join(sorted(clock_names))}"
                        + (f"; not driven: {stray}" if stray else "")):
        return
    domains = [(name, offset) for name, offset in clocks if any(chain.clock == name for chain in chains)]

    # Write the pattern and testbench
    longest = max(chain.total for chain in chains)
    cycles = longest + args.bits + 1
    width = len(module.bits(args.scan_in))
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (work / "pattern.mem").write_text(
        f"// Scan input pattern, generated by scripts/scan_shift.py, seed {args.seed}\n"
        + "".join("".join(str(word[index]) for index in reversed(range(width))) + "\n" for word in pattern))
    write_testbench(work / f"{TESTBENCH}.v", module, chains, args, domains, cycles)
    macros = library.write_cells(masters, work / "cells.v", "scripts/scan_shift.py")
    files = [work / f"{TESTBENCH}.v", *args.netlist, *macros, work / "cells.v"]
    report.note(f"simulating: {cycles} cycles of {args.period} ns on {', '.join(name for name, _ in domains)}, "
                f"{len(chains)} chains, longest {longest}")
    status, output, seconds = run_simulator(args.simulator, TESTBENCH, files, work, work / "simulation.log",
                                            args.timeout, "scripts/scan_shift.py")
    report.note(f"simulation: exit {status} after {seconds:.1f} s, log {work / 'simulation.log'}")
    if not report.check("simulation run", status == 0 and "SHIFT END" in output,
                        f"exit {status}" + ("" if "SHIFT END" in output else ", no end of shift in the log")):
        for line in output.splitlines()[-15:]:
            report.note(f"  {line}")
        return

    # Gather the samples of each clock
    samples = {name: [] for name, _ in domains}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT" and fields[1] in samples:
            if int(fields[2]) != len(samples[fields[1]]):
                report.check("simulation output", False, f"sample {fields[2]} of {fields[1]} out of order")
                return
            samples[fields[1]].append(fields[3][::-1])
    short = [name for name, values in samples.items() if len(values) != cycles]
    if not report.check("simulation output", not short, f"{cycles} samples on each clock"
                        + (f"; short on {short}" if short else "")):
        return

    # Compare each chain's output with its input, delayed by its length
    failures = []
    for chain in chains:
        values = [sample[chain.index] for sample in samples[chain.clock]]
        flip = chain.inversions % 2
        known = [index for index, value in enumerate(values) if value in "01"]
        first = known[0] if known else None
        unknown_after = [index for index in range(chain.total, cycles) if values[index] not in "01"]
        wrong = [index for index in range(chain.total, cycles)
                 if values[index] in "01" and int(values[index]) != pattern[index - chain.total][chain.index] ^ flip]
        chain.first_known = first
        chain.simulated = not (unknown_after or wrong or first != chain.total)
        if unknown_after:
            failures.append(f"{chain.index}: X at {args.scan_out}[{chain.index}] {len(unknown_after)} times after "
                            f"the flush of {chain.total} cycles, first at cycle {unknown_after[0]}")
        elif first != chain.total:
            delay = best_delay(values, pattern, chain.index, cycles)
            failures.append(f"{chain.index}: first data after {first} cycles, {chain.total} flops traced"
                            + (f"; the pattern appears after {delay[0]} cycles{' inverted' if delay[1] else ''}"
                               if delay else ""))
        elif wrong:
            delay = best_delay(values, pattern, chain.index, cycles)
            failures.append(f"{chain.index}: {len(wrong)} of {cycles - chain.total} bits wrong, first at cycle "
                            f"{wrong[0]}" + (f"; the pattern appears after {delay[0]} cycles"
                                             f"{', inverted' if delay[1] else ', not inverted'}" if delay else ""))
    spares = f", {args.spare_total} used spare flops among their flops" if args.spare_total else ""
    report.check("shift through every chain", not failures,
                 f"{len(chains)} chains, {args.bits} pattern bits each after the flush{spares}" if not failures
                 else "; ".join(failures[:8]))


def best_delay(values, pattern, index, cycles):
    for delay in range(cycles):
        for flip in (0, 1):
            compared = [n for n in range(delay, cycles) if values[n] in "01"]
            if len(compared) > 8 and all(int(values[n]) == pattern[n - delay][index] ^ flip for n in compared):
                return delay, flip
    return None


def write_report(path, report, tracer, top, chains, expected, added, started):
    lines = [f"Scan shift report of {top}, generated by scripts/scan_shift.py", ""]
    lines += [f"{'chain':>5}  {'clock':10}  {'flops':>5}  {'expected':>8}  {'spares':>6}  {'inverters':>9}  "
              f"{'first data':>10}  {'result':6}  segments"]
    for chain in sorted(chains, key=lambda chain: chain.index):
        if chain.error:
            lines.append(f"{chain.index:>5}  broken: {chain.error}")
            continue
        segments = []
        if chain.local:
            segments.append(f"{chain.local} own")
        segments += [f"{step[1]}.{step[2]}" for step in chain.steps if step[0] == "child"]
        first = chain.first_known
        result = "pass" if chain.simulated else "fail"
        clock = chain.clock or ",".join(sorted(chain.clocks))
        total, spares = expected_total(tracer, top, chain, expected, added)
        lines.append(f"{chain.index:>5}  {clock:10}  {chain.total:>5}  {total:>8}  {spares:>6}  {chain.inverters:>9}  "
                     f"{'-' if first is None else first:>10}  {result:6}  {', '.join(segments)}")
    lines += ["", *report.lines, "", f"{report.passed} passed, {report.failed} failed, "
              f"{time.monotonic() - started:.1f} s"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="structural netlist, repeated")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", action="append", default=[],
                        help="MODULE=FILE, a stitch log or plan with lines 'scan: chain N on CLOCK, M flops'")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's behavioral cell models")
    parser.add_argument("--macro-model", action="append", default=[], help="model of a macro, repeated")
    parser.add_argument("--simulator", required=True, help="simulator command with {top} and {files} fields")
    parser.add_argument("--work", required=True, help="folder for the testbench, models, log and report")
    parser.add_argument("--clock", action="append", default=[], help="NAME[:OFFSET_NS], a clock to run in shift")
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held during shift, such as rst_n=1")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period (ns)")
    parser.add_argument("--bits", type=int, default=100, help="pattern bits checked on each chain after the flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-flops", type=int, default=500, help="longest chain allowed")
    parser.add_argument("--synchronizer", action="append", default=[],
                        help="name pattern of a synchronizer's first stage, which must not end a chain")
    parser.add_argument("--spare-prefix", default="",
                        help="name prefix of spare flops, which stay off the chains and are not counted unless used")
    parser.add_argument("--spares-used", action="append", default=[],
                        help="MODULE=FILE, the spares that a metal-only change used in the module, a line each: "
                        "instance type cluster function; a used spare flop is a register")
    parser.add_argument("--spares-exempt", action="append", default=[],
                        help="MODULE=FILE, used spare flops kept off the chains, a line each: instance reason")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time limit (s)")
    args = parser.parse_args()

    started = time.monotonic()
    report = Report()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = []
    tracer = None
    expected = {}
    args.used, args.exempt, args.added, args.spare_total = {}, {}, {}, 0
    try:
        for item in args.hold:
            if "=" not in item:
                raise NetlistError(f"--hold {item} is not INPUT=VALUE")
        print(f"reading: {', '.join(args.netlist)}", flush=True)
        modules, masters, order, library = read_design(args.netlist, args.top, args.cell_models, args.macro_model)
        cells = sum(len(modules[name].instances) for name in order)
        report.note(f"read: {len(order)} modules, {cells} instances in their definitions, "
                    f"{time.monotonic() - started:.1f} s")
        expected = read_expected(args.expect, report)
        strays = sorted(set(expected) - set(order))
        if strays:
            raise NetlistError(f"expected chains of {', '.join(strays)}, which is not under {args.top}")
        args.used, args.exempt = read_spares(args, report)
        strays = sorted(set(args.used) - set(order))
        if strays:
            raise NetlistError(f"used spares of {', '.join(strays)}, which is not under {args.top}")

        print("tracing: scan chains from the leaves up", flush=True)
        tracer = Tracer(modules, library, args.scan_in, args.scan_out)
        check_chains(tracer, order, expected, args, report)
        top = modules[args.top]
        chains = tracer.trace(args.top)
        if not report.check("top chains", bool(chains), f"{len(chains)} chains at {args.top}"):
            raise NetlistError(f"{args.top} has no scan chain")
        good = [chain for chain in chains if not chain.error]
        lengths = [chain.total for chain in good]
        totals = [expected_total(tracer, args.top, chain, expected, args.added) for chain in good]
        spares = sum(spare for _, spare in totals)
        totals = [total for total, _ in totals]
        args.spare_total = spares
        report.check("chain totals", lengths == totals,
                     f"{sum(lengths)} flops in {len(good)} chains, {sum(totals)} expected"
                     + (f", {spares} of them used spare flops" if spares else ""))
        longest = max(lengths, default=0)
        report.check("longest chain", 0 < longest <= args.max_flops, f"{longest} flops, at most {args.max_flops}")
        if report.failed:
            report.note("simulation: skipped, since the trace failed")
        else:
            simulate(tracer, library, masters, top, chains, args, report)
    except NetlistError as error:
        report.check("scan shift", False, str(error))

    report.note(f"{report.passed} passed, {report.failed} failed, {time.monotonic() - started:.1f} s")
    write_report(work / "report.txt", report, tracer, args.top, chains, expected, args.added, started)
    print(f"report: {work / 'report.txt'}")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
