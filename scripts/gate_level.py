"""Gate-level netlists and simulation"""

import re
import shlex
import subprocess
import time
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<newline>\n)
  | (?P<space>[ \t\r\f\v]+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`timescale[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
KIT_FLAVOR = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def check(self, name, ok, detail):
        line = f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
        print(line, flush=True)
        self.lines.append(line)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def note(self, text):
        print(text, flush=True)
        self.lines.append(text)


class Instance:
    def __init__(self, master, name, pins, line):
        self.master = master
        self.name = name
        self.pins = pins
        self.line = line


class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self._nets = None

    def bits(self, name):
        """The bits of a declared name, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.direction[port]) for bit in self.bits(port)]

    def connectivity(self):
        """Nets joined through assigns, and the instance pins on each net."""
        if self._nets is not None:
            return self._nets
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in self.assigns:
            first, second = find(left), find(right)
            if first != second:
                # Keep a constant as the name of its net
                if second.startswith("'"):
                    parent[first] = second
                else:
                    parent[second] = first
        pins = {}
        for index, instance in enumerate(self.instances):
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    pins.setdefault(find(bit), []).append((index, pin, position))
        self._nets = (find, pins)
        return self._nets


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        text = path.read_text()
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                rest = text[position:].split("\n", 1)[0]
                raise NetlistError(f"{path}:{line}: unparsed text {rest[:60]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind == "escaped":
                value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
                kind = "name"
            if kind in ("name", "number", "punct"):
                self.items.append((kind, value, line))
            line += value.count("\n") if kind in ("newline", "comment") else 0
            position = match.end()
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, value=None, kind=None):
        item = self.peek()
        if (value is not None and item[1] != value) or (kind is not None and item[0] != kind) or item[0] == "end":
            expected = repr(value) if value else kind
            raise NetlistError(f"{self.path}:{item[2]}: expected {expected}, found {item[1]!r}")
        self.index += 1
        return item

    def error(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")


def constant_bits(text, tokens):
    match = CONSTANT.match(text)
    if not match or not match.group(1):
        tokens.error(f"unsized or malformed constant {text}")
    width = int(match.group(1))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if base == 2:
        bits = list(digits)
    elif base == 10:
        bits = list(format(int(digits), "b"))
    else:
        size = {8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            bits += [digit] * size if digit in "xz?" else list(format(int(digit, base), f"0{size}b"))
    bits = ["z" if bit == "?" else bit for bit in bits]
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([pad] * max(0, width - len(bits)) + bits)[-width:]
    return ["'" + bit for bit in bits]


def read_range(tokens):
    tokens.take("[")
    high = int(tokens.take(kind="number")[1])
    tokens.take(":")
    low = int(tokens.take(kind="number")[1])
    tokens.take("]")
    return high, low


def read_expression(tokens, module):
    """The bits of a connection or assign operand, most significant first."""
    kind, value, line = tokens.peek()
    if value == "{":
        tokens.take("{")
        bits = read_expression(tokens, module)
        while tokens.peek()[1] == ",":
            tokens.take(",")
            bits += read_expression(tokens, module)
        tokens.take("}")
        return bits
    if kind == "number":
        tokens.take()
        return constant_bits(value, tokens)
    name = tokens.take(kind="name")[1]
    if tokens.peek()[1] != "[":
        return module.bits(name)
    if name not in module.ranges:
        tokens.error(f"select on {name}, which is not declared as a vector")
    tokens.take("[")
    high = int(tokens.take(kind="number")[1])
    low = high
    if tokens.peek()[1] == ":":
        tokens.take(":")
        low = int(tokens.take(kind="number")[1])
    tokens.take("]")
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path, modules=None):
    """Every module of a structural netlist; anything else in the file is an error."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"netlist {path} is missing")
    modules = {} if modules is None else modules
    tokens = Tokens(path)
    while tokens.peek()[0] != "end":
        _, word, line = tokens.take(kind="name")
        if word != "module":
            raise NetlistError(f"{path}:{line}: expected module, found {word!r}")
        name = tokens.take(kind="name")[1]
        if name in modules:
            raise NetlistError(f"{path}:{line}: module {name} is defined twice")
        module = Module(name, path, line)
        if tokens.peek()[1] == "(":
            tokens.take("(")
            while tokens.peek()[1] != ")":
                module.ports.append(tokens.take(kind="name")[1])
                if tokens.peek()[1] == ",":
                    tokens.take(",")
            tokens.take(")")
        tokens.take(";")
        read_body(tokens, module)
        missing = [port for port in module.ports if port not in module.direction]
        if missing:
            raise NetlistError(f"{path}:{line}: ports of {name} without a direction: {', '.join(missing[:5])}")
        modules[name] = module
    return modules


def read_body(tokens, module):
    while True:
        kind, word, line = tokens.peek()
        if kind != "name":
            tokens.error(f"unparsed statement starting with {word!r}")
        tokens.take()
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire"):
            width = read_range(tokens) if tokens.peek()[1] == "[" else None
            while True:
                name = tokens.take(kind="name")[1]
                if width:
                    module.ranges[name] = width
                if word != "wire":
                    if name not in module.ports:
                        tokens.error(f"{word} {name} is not in the port list of {module.name}")
                    module.direction[name] = word
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
        elif word == "assign":
            while True:
                left = read_expression(tokens, module)
                tokens.take("=")
                right = read_expression(tokens, module)
                if len(left) != len(right):
                    tokens.error(f"assign of {len(right)} bits to {len(left)} bits")
                module.assigns += list(zip(left, right))
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
        elif word in ("module", "reg", "supply0", "supply1", "tri", "always", "initial", "parameter", "localparam",
                      "generate", "function", "task"):
            raise NetlistError(f"{module.path}:{line}: {word} is not supported in a structural netlist")
        else:
            read_instance(tokens, module, word, line)


def read_instance(tokens, module, master, line):
    if tokens.peek()[1] == "#":
        tokens.error(f"parameters on an instance of {master}")
    name = tokens.take(kind="name")[1]
    pins = {}
    tokens.take("(")
    while tokens.peek()[1] != ")":
        if tokens.peek()[1] != ".":
            tokens.error(f"connection by position on {name} ({master})")
        tokens.take(".")
        pin = tokens.take(kind="name")[1]
        tokens.take("(")
        if tokens.peek()[1] != ")":
            pins[pin] = read_expression(tokens, module)
        tokens.take(")")
        if tokens.peek()[1] == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    module.instances.append(Instance(master, name, pins, line))


# Cell models

def kit_model_name(master):
    """The kit ships models of the RVT cells only; other Vt flavors share their function."""
    match = KIT_FLAVOR.match(master)
    return f"{match.group(1)}_R" if match else master


def read_cell_models(model_dir):
    """Module and primitive text of the kit's models, the first definition of each name kept."""
    model_dir = Path(model_dir)
    files = sorted(model_dir.glob("asap7sc7p5t_*.v"))
    if not files:
        raise NetlistError(f"no cell models in {model_dir}")
    modules, primitives = {}, {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    return files, modules, primitives


def model_directions(text):
    """Pin directions of a model, in either header style."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\[[^\]]*\]", " ", text)
    directions = {}
    current = None
    for word in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*|[;()]", text):
        if word in ("input", "output", "inout"):
            current = word
        elif word in (";", ")", "("):
            current = None if word != "(" else current
        elif current and word not in ("wire", "reg", "logic", "signed"):
            directions[word] = current
    return directions


class Library:
    """Pin directions of every master, and the Verilog that the simulator needs for them."""

    def __init__(self, model_dir, macro_models, modules):
        self.kit_files, self.kit_modules, self.primitives = read_cell_models(model_dir)
        self.macros = {}
        for path in macro_models:
            path = Path(path)
            if not path.is_file():
                raise NetlistError(f"macro model {path} is missing")
            for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule", path.read_text(), re.S | re.M):
                self.macros[match.group(1)] = (path, model_directions(match.group(0)))
        self.modules = modules
        self.directions = {}
        self.missing = set()

    def pins(self, master):
        if master in self.directions:
            return self.directions[master]
        if master in self.modules:
            module = self.modules[master]
            directions = {port: module.direction[port] for port in module.ports}
        elif master in self.macros:
            directions = self.macros[master][1]
        elif kit_model_name(master) in self.kit_modules:
            header = self.kit_modules[kit_model_name(master)].split("endmodule")[0]
            directions = model_directions(header)
        else:
            self.missing.add(master)
            directions = {}
        self.directions[master] = directions
        return directions

    def write_cells(self, masters, path, generator):
        """The kit models of the masters used, each Vt flavor renamed from the RVT model."""
        kit = sorted(master for master in masters if master not in self.modules and master not in self.macros)
        missing = [master for master in kit if kit_model_name(master) not in self.kit_modules]
        if missing:
            raise NetlistError(f"no simulation model for {', '.join(missing[:8])}")
        lines = [f"// Cell models generated by {generator} from the kit's behavioral models:"]
        lines += [f"//   {file}" for file in self.kit_files]
        lines += ["// The LVT and SLVT cells use the RVT model under their own name.", "// The models' own notice:"]
        for line in self.kit_files[0].read_text().splitlines()[:60]:
            if not line.startswith("//"):
                break
            lines.append(line)
            if "SUCH DAMAGE" in line:
                break
        lines += ["", "`timescale 1ns/10ps", ""]
        lines += [text + "\n" for text in self.primitives.values()]
        lines.append("`celldefine")
        for master in kit:
            text = self.kit_modules[kit_model_name(master)]
            lines.append(re.sub(r"^module\s+\w+", f"module {master}", text, count=1) + "\n")
        lines.append("`endcelldefine")
        path.write_text("\n".join(lines) + "\n")
        return sorted({self.macros[master][0] for master in masters if master in self.macros})


def used_masters(modules, top):
    """Masters under a top, and the modules of the hierarchy in visiting order."""
    masters, order, seen = set(), [], set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        order.append(name)
        for instance in modules[name].instances:
            if instance.master in modules:
                visit(instance.master)
            else:
                masters.add(instance.master)

    if top not in modules:
        raise NetlistError(f"top module {top} is in none of the netlists")
    visit(top)
    return masters, order


def read_design(netlists, top, model_dir, macro_models):
    modules = {}
    for path in netlists:
        read_netlist(path, modules)
    masters, order = used_masters(modules, top)
    library = Library(model_dir, macro_models, modules)
    for master in masters:
        library.pins(master)
    if library.missing:
        raise NetlistError(f"no model for {', '.join(sorted(library.missing)[:8])}")
    return modules, masters, order, library


# Testbench

def tie_off(module, held):
    """Connections of every input of the top: held values, or zero."""
    lines = []
    for port in module.ports:
        if module.direction[port] != "input":
            continue
        width = len(module.bits(port))
        value = held.get(port, "0")
        if value.isdigit():
            value = f"{width}'d{value}"
        elif value.lower() in ("x", "z"):
            value = f"{width}'b{value.lower()}"
        lines.append(f"    .{port}({value})")
    return lines


# Simulation

def run_simulator(command, top, files, work, log, timeout, generator):
    """Run the simulator command with its top and file list; exit status and output."""
    if "{files}" not in command or "{top}" not in command:
        raise NetlistError("the simulator command needs the {top} and {files} fields")
    listing = work / "sources.f"
    listing.write_text(f"// File list of the {top} run, generated by {generator}\n"
                       + "".join(f"{Path(file).resolve()}\n" for file in files))
    arguments = [word.replace("{top}", top).replace("{files}", str(listing)) for word in shlex.split(command)]
    start = time.monotonic()
    try:
        result = subprocess.run(arguments, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log.write_text(output if isinstance(output, str) else output.decode(errors="replace"))
        raise NetlistError(f"simulation timed out after {timeout} s, log {log}")
    except OSError as error:
        raise NetlistError(f"simulator did not start: {error}")
    log.write_text(result.stdout)
    return result.returncode, result.stdout, time.monotonic() - start
