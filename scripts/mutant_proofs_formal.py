#!/usr/bin/env python3
"""Sequential equivalence of surviving mutants with Yosys and ABC"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mutant_proofs import ProofError, log, read_cases  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BANK_SOURCES = ["rtl/shakuhachi_pkg.sv", "rtl/lib/clock_gate.sv", "rtl/lib/sram_64x64_1r1w.sv"]
MACRO = "fakeregfile_64x64"
MACRO_MODEL = "tb/fakeregfile_64x64.v"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
MACRO_OUTPUTS = {"rdata_out"}

# The clock gate and the register file stay cells until the mutation is applied
BOXES = f"""module {CLOCK_GATE} (output GCLK, input CLK, input ENA, input SE);
endmodule
module {MACRO} (input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out, input wclk,
  input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
"""


def run(command, folder, log_name, timeout):
    """Run one tool command in the folder, its output in a log; a non-zero exit is an error."""
    started = time.time()
    with open(folder / log_name, "w") as output:
        try:
            status = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except FileNotFoundError:
            raise ProofError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise ProofError(f"{' '.join(command[:2])} gave no answer within {timeout} s (log {folder / log_name})")
    if status != 0:
        tail = (folder / log_name).read_text().splitlines()[-5:]
        raise ProofError(f"{' '.join(command[:2])} exited {status}: {' | '.join(tail)}")
    return time.time() - started


def cells(text):
    """Every cell block of an RTLIL module: (start, end, type, name, connections)."""
    found = []
    for match in re.finditer(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", text, re.M | re.S):
        connections = dict(re.findall(r"^    connect \\(\S+) (.+)$", match.group(3), re.M))
        found.append((match.start(), match.end(), match.group(1), match.group(2), connections))
    return found


def escaped(instance):
    return "\\" + instance


def mutate_rtlil(text, case):
    """Drive one pin of one cell from a stuck value or through an inverter."""
    target = [cell for cell in cells(text) if cell[3] == escaped(case["bank_instance"])]
    if len(target) != 1:
        raise ProofError(f"cell {case['bank_instance']} found {len(target)} times in the design")
    start, end, kind, name, connections = target[0]
    pin = case["pin"]
    if pin not in connections:
        raise ProofError(f"cell {case['bank_instance']} ({kind.lstrip(chr(92))}) has no pin {pin}")
    original = connections[pin]
    block = text[start:end]
    if case["change"] == "inverted":
        driver = ("  wire \\mutant_net\n  cell $not \\mutant_driver\n    parameter \\A_SIGNED 0\n"
                  "    parameter \\A_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                  f"    connect \\A {original}\n    connect \\Y \\mutant_net\n  end\n")
        value = "\\mutant_net"
    else:
        driver = ""
        value = "1'1" if case["change"] == "stuck at 1" else "1'0"
    block = block.replace(f"    connect \\{pin} {original}\n", f"    connect \\{pin} {value}\n", 1)
    return text[:start] + driver + block + text[end:], kind.lstrip("\\"), original


def cut_macros(text, keep):
    """Replace each register file cell but the kept one by ports: its inputs become outputs of the design and
    its read data an input, so that both designs read the same data and must drive the same pins."""
    additions = []
    for start, end, kind, name, connections in reversed(cells(text)):
        if kind != "\\" + MACRO or name == escaped(keep):
            continue
        label = re.sub(r"\W+", "_", name.lstrip("\\")).strip("_")
        for pin, signal in connections.items():
            wire = f"\\cut_{label}_{pin}"
            width = 64 if pin in ("rdata_out", "wdata_in", "wmask_in") else 6 if "addr" in pin else 1
            additions.append(f"  wire width {width} {wire}\n")
            if pin in MACRO_OUTPUTS:
                additions.append(f"  connect {signal} {wire}\n")
            else:
                additions.append(f"  connect {wire} {signal}\n")
        text = text[:start] + text[end:]
    module_end = text.rindex("\nend\n")
    return text[:module_end + 1] + "".join(additions) + text[module_end + 1:]


def clock_gates_to_enables(text):
    """Clock each register behind a clock gate from the gate's clock, enabled by the gate's enable, which the
    gate's latch holds stable across the rising edge. The test enable must be a constant by now."""
    count = 0
    for start, end, kind, name, connections in reversed(cells(text)):
        if kind != "\\" + CLOCK_GATE:
            continue
        gated = connections["GCLK"]
        test_enable = connections["SE"]
        if test_enable not in ("1'0", "1'1"):
            raise ProofError(f"clock gate {name}: test enable {test_enable} is not a constant")
        enable = connections["ENA"] if test_enable == "1'0" else "1'1"
        uses = len(re.findall(r"^    connect \\\w+ " + re.escape(gated) + r"$", text, re.M))
        registers = 0
        for register in reversed(cells(text)):
            r_start, r_end, r_kind, r_name, r_connections = register
            if r_connections.get("CLK") != gated:
                continue
            if r_kind != "$dff":
                raise ProofError(f"register {r_name} behind clock gate {name} is a {r_kind}, not a plain $dff")
            block = text[r_start:r_end]
            block = block.replace("  cell $dff ", "  cell $dffe ", 1)
            block = block.replace("    parameter \\CLK_POLARITY 1\n",
                                  "    parameter \\CLK_POLARITY 1\n    parameter \\EN_POLARITY 1\n", 1)
            block = block.replace(f"    connect \\CLK {gated}\n",
                                  f"    connect \\CLK {connections['CLK']}\n    connect \\EN {enable}\n", 1)
            text = text[:r_start] + block + text[r_end:]
            registers += 1
        if registers == 0 or uses != registers + 1:
            raise ProofError(f"clock gate {name} drives {uses - 1} pins, of which {registers} register clocks")
        start, end = [(cell[0], cell[1]) for cell in cells(text) if cell[3] == name][0]
        text = text[:start] + text[end:]
        count += 1
    return text, count


def prove(case, args, work, golden_il):
    folder = work / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    golden = golden_il.read_text()
    mutant, kind, original = mutate_rtlil(golden, case)
    log(f"mutant {case['name']}: pin {case['pin']} of {case['bank_instance']} ({kind}), net {original}, "
        f"{case['change']}")
    keep = case["bank_instance"] if kind == MACRO else ""
    if keep:
        log(f"mutant {case['name']}: {keep} taken as its simulation model in both designs, other register "
            f"files cut at their pins")
    else:
        log(f"mutant {case['name']}: every register file cut at its pins")

    # Hold the test inputs at their functional values and take out the register files
    for design, text in (("golden", golden), ("mutant", mutant)):
        (folder / f"{design}_mutated.il").write_text(cut_macros(text, keep))
        model = f"read_verilog {ROOT / MACRO_MODEL}\n" if keep else ""
        script = (f"read_rtlil {design}_mutated.il\n"
                  f"delete {MACRO}\n{model}"
                  "hierarchy -top shakuhachi_bank\nproc\nflatten\n"
                  "delete -port w:scan_en w:test_mode\nconnect -set scan_en 1'0\nconnect -set test_mode 1'0\n"
                  "expose -input w:cut_*_rdata_out\nexpose w:cut_*\n"
                  "opt_expr\nopt_clean\n"
                  f"rename shakuhachi_bank {design}\nwrite_rtlil {design}_prepared.il\n")
        (folder / f"{design}_prepare.ys").write_text(script)
        run([args.yosys, "-q", "-s", f"{design}_prepare.ys"], folder, f"{design}_prepare.log", args.timeout)
        text, gates = clock_gates_to_enables((folder / f"{design}_prepared.il").read_text())
        (folder / f"{design}_enabled.il").write_text(text)
        log(f"mutant {case['name']}: {design}: {gates} clock gates turned into register enables")

    # Build the miter from a start of zeros and prove its output never rises
    script = ("read_rtlil golden_enabled.il\nread_rtlil mutant_enabled.il\n"
              "miter -equiv -flatten golden mutant miter\nhierarchy -top miter\nflatten\n"
              "memory_map\nopt_clean\nsetundef -zero\nsetundef -undriven -zero\nsetundef -init -zero\n"
              "techmap\nopt -fast\ndffunmap\nabc -g AND\nopt_clean\nstat\n"
              "write_aiger -zinit -map miter.aim miter.aig\n")
    (folder / "miter.ys").write_text(script)
    run([args.yosys, "-s", "miter.ys"], folder, "miter.log", args.timeout)
    statistics = (folder / "miter.log").read_text().rsplit("=== miter ===", 1)[-1]
    flops = sum(int(count) for count in re.findall(r"(\d+)\s+\$_(?:DFF|FF)\w*", statistics))
    if flops == 0:
        raise ProofError(f"no flip-flops counted in {folder / 'miter.log'}")
    log(f"mutant {case['name']}: miter with {flops} flip-flops")

    seconds = run([args.abc, "-c", f"read_aiger miter.aig; print_stats; &get; &scorr; &put; print_stats; "
                   f"dprove -v"], folder, "proof.log", args.timeout)
    output = (folder / "proof.log").read_text()
    lines = [line for line in output.splitlines() if line.strip()]
    if re.search(r"Networks are equivalent|Property proved|^UNSATISFIABLE", output, re.M):
        return "equivalent", seconds, lines[-3:]
    if re.search(r"Networks are NOT EQUIVALENT|was asserted in frame|Counter-example|^SATISFIABLE", output, re.M):
        return "different", seconds, lines[-3:]
    return None, seconds, lines[-3:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--summary")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        cases = read_cases(args.cases, args.only)

        # Read the bank once, with the clock gates and register files as cells
        (work / "boxes.v").write_text(BOXES)
        sources = BANK_SOURCES + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "bank").glob("*.sv"))
        script = (f"read_verilog -lib {work / 'boxes.v'}\n"
                  "read_slang --top shakuhachi_bank --ignore-assertions --unroll-limit 100000 --single-unit "
                  + " ".join(str(ROOT / source) for source in sources) + "\n"
                  "hierarchy -top shakuhachi_bank\nproc\nflatten\nopt_clean\nwrite_rtlil golden.il\n")
        (work / "read.ys").write_text(script)
        log(f"mutant proofs: reading the bank RTL ({len(sources)} files)")
        run([args.yosys, "-q", "-s", "read.ys"], work, "read.log", args.timeout)
    except ProofError as error:
        log(f"FAIL mutant proofs: {error}")
        return 1

    summary = []
    failed = 0
    for case in cases:
        try:
            found, seconds, lines = prove(case, args, work, work / "golden.il")
        except (ProofError, OSError) as error:
            log(f"FAIL {case['name']}: {error}")
            summary.append(f"{case['name']}: FAIL, {error}")
            failed += 1
            continue
        for line in lines:
            log(f"  {line}")
        if found == case["expect"]:
            log(f"PASS {case['name']}: {found} as expected ({seconds:.0f} s)")
            summary.append(f"{case['name']}: PASS, {found} ({seconds:.0f} s)")
        else:
            reason = found or "no answer"
            log(f"FAIL {case['name']}: {reason}, expected {case['expect']} ({seconds:.0f} s)")
            summary.append(f"{case['name']}: FAIL, {reason}, expected {case['expect']} ({seconds:.0f} s)")
            failed += 1

    if args.summary:
        Path(args.summary).write_text("\n".join(summary) + "\n")
    log(f"mutant proofs: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
