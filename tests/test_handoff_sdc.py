#!/usr/bin/env python3
"""Tests of the hand-off constraints and their check"""

import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "handoff_sdc"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CORNERS = ("SS", "FF")


def kit_libraries(corner):
    folder = KIT / "lib" / "NLDM"
    names = (f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz", f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
             f"asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz")
    return ",".join(str(folder / name) for name in names)


LEFS = [str(KIT / "lef" / "asap7_tech_1x_201209.lef"), str(KIT / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef")]


def handoff_folder(parent, block="sample"):
    """A hand-off folder of a test block, without constraints"""
    folder = Path(parent) / "handoff" / block
    folder.mkdir(parents=True)
    shutil.copy(CASES / block / f"{block}.v", folder / f"{block}.v")
    for corner in CORNERS:
        shutil.copy(CASES / block / f"{block}.spef", folder / f"{block}_{corner}.spef")
    return folder


def run(command):
    result = subprocess.run([sys.executable] + [str(word) for word in command], capture_output=True, text=True, cwd=ROOT, timeout=300)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if "FAIL" in line or "PASS" in line or "wrote" in line:
            print(f"  {line}")
    return result.returncode, output


def signoff_timing(parent, clock_pins, standin, block="sample", mode="func"):
    """A sign-off timing folder: effective constraints that name the given reference pins, and a stand-in's endpoint slacks"""
    folder = Path(parent) / "timing"
    for corner in CORNERS:
        effective = folder / mode / corner / "effective.sdc"
        effective.parent.mkdir(parents=True)
        lines = [f"set_input_delay 0.100000 -clock [get_clocks {{{clock}}}] -max -add_delay -reference_pin [get_pins {{{pin}}}] "
                 f"[get_ports {{{port}}}]" for clock, pin, port in clock_pins]
        effective.write_text(f"current_design {block}\n" + "\n".join(lines) + "\n")
        shutil.copy(CASES / "timing" / standin / f"{mode}_{corner}.tsv", effective.parent / "sta.tsv")
    return folder


def generate(folder, work, timing=None, block="sample", mode="func=tests/handoff_sdc/sample_func.sdc", extra=()):
    command = ["scripts/handoff_sdc.py", "--level", block, "--netlist", folder / f"{block}.v", "--out", folder,
               "--work", work, "--jobs", "2", "--mode", mode, *extra]
    if timing:
        command += ["--signoff-timing", timing]
    for corner in CORNERS:
        command += ["--spef", f"{corner}={folder / f'{block}_{corner}.spef'}", "--liberty", f"{corner}={kit_libraries(corner)}"]
    for lef in LEFS:
        command += ["--lef", lef]
    return run(command)


def check(handoff, work, timing=None, block="sample", mode="func=tests/handoff_sdc/sample_func.sdc", extra=()):
    command = ["scripts/handoff_sdc_check.py", handoff, "--level", block, "--mode", mode, "--work", work, "--jobs", "2", *extra]
    if timing:
        command += ["--signoff-timing", f"{block}={timing}"]
    for corner in CORNERS:
        command += ["--corner", f"{corner}=slow" if corner == "SS" else f"{corner}=fast", "--liberty", f"{corner}={kit_libraries(corner)}"]
    for lef in LEFS:
        command += ["--lef", lef]
    return run(command)


def expect(name, status, output, want_status, messages):
    failures = []
    if status != want_status:
        failures.append(f"exit {status}, {want_status} expected")
    for message in messages:
        if message not in output:
            failures.append(f"no '{message}' in the output")
    print(f"test_handoff_sdc: {name}: {'FAIL ' + '; '.join(failures) if failures else 'PASS'}")
    if failures:
        print(output[-3000:])
    return not failures


def reset_copy(text, *cuts):
    """The reset constraints with the given pieces cut out, each of which must be there"""
    for cut in cuts:
        if cut not in text:
            raise SystemExit(f"test_handoff_sdc: '{cut.strip()}' is not in the reset constraints")
        text = text.replace(cut, "")
    return text


def reset_root(parent, text):
    """A project root whose reset constraints are the given text"""
    root = Path(parent)
    (root / "tests" / "handoff_sdc").mkdir(parents=True)
    (root / "tests" / "handoff_sdc" / "resets_func.sdc").write_text(text)
    return root


def main():
    passed = []
    valid_pins = [("clk", "r_valid/CLK", "addr_in"), ("side_clk", "r_side/CLK", "side_in")]
    with tempfile.TemporaryDirectory() as temporary:
        temporary = Path(temporary)

        # Resolve the sample's constraints and check them
        print("test_handoff_sdc: resolving the sample's constraints")
        folder = handoff_folder(temporary / "good")
        status, output = generate(folder, temporary / "good_work")
        text = (folder / "sample_func.sdc").read_text() if (folder / "sample_func.sdc").exists() else ""
        passed.append(expect("resolve", status, output, 0, ["clk against r_valid/CLK", "side_clk against r_side/CLK"]))
        passed.append(expect("resolved text", 0 if "at_mean_arrival" not in text and "source" not in text and text else 1, text, 0,
                             ["-reference_pin [get_pins {r_valid/CLK}]", "Generated by scripts/handoff_sdc.py"]))
        print("test_handoff_sdc: checking the resolved constraints")
        timing = signoff_timing(temporary / "good", valid_pins, "sample_valid")
        status, output = check(folder.parent, temporary / "good_check", timing)
        passed.append(expect("good", status, output, 0, ["16 of 16 sign-off endpoints within 1 ps", "PASS in 2 runs"]))

        # Reference pins taken from sign-off's effective constraints, which here choose r_side for clk
        print("test_handoff_sdc: resolving with the reference pins of sign-off's own session")
        folder = handoff_folder(temporary / "signoff")
        timing = signoff_timing(temporary / "signoff", [("clk", "r_side/CLK", "addr_in"), ("side_clk", "r_side/CLK", "side_in")],
                                "sample_side")
        status, output = generate(folder, temporary / "signoff_work", timing)
        text = (folder / "sample_func.sdc").read_text() if (folder / "sample_func.sdc").exists() else ""
        passed.append(expect("sign-off's pins", status, output, 0, ["clk against r_side/CLK"]))
        passed.append(expect("sign-off's pins in the text", 0 if "r_valid" not in text and text else 1, text, 0,
                             ["[list -clock clk -reference_pin [get_pins {r_side/CLK}]]"]))
        # That pin carries side_clk, so the inputs on clk get no clocked arrival, and their
        # registers are listed as unconstrained with either set of constraints
        status, output = check(folder.parent, temporary / "signoff_check", timing)
        passed.append(expect("sign-off's pins checked", status, output, 1,
                             ["8 of 8 sign-off endpoints within 1 ps",
                              "r_addr/D is unconstrained with the delivered and with sign-off's constraints",
                              "r_data/D is unconstrained with the delivered and with sign-off's constraints", "FAIL, 4 faults in 2 runs"]))

        # Effective constraints that name two reference pins for one clock
        print("test_handoff_sdc: resolving against effective constraints with two pins for clk")
        folder = handoff_folder(temporary / "two_pins")
        timing = signoff_timing(temporary / "two_pins", [("clk", "r_side/CLK", "addr_in"), ("clk", "r_valid/CLK", "data_in")],
                                "sample_valid")
        status, output = generate(folder, temporary / "two_pins_work", timing)
        passed.append(expect("two pins", status, output, 1, ["clk has the reference pins r_side/CLK and r_valid/CLK"]))

        # The committed resolved file, with the input delay of addr_in dropped
        print("test_handoff_sdc: checking constraints with one input delay dropped")
        folder = handoff_folder(temporary / "dropped")
        shutil.copy(CASES / "dropped_delay.sdc", folder / "sample_func.sdc")
        timing = signoff_timing(temporary / "dropped", valid_pins, "sample_valid")
        status, output = check(folder.parent, temporary / "dropped_check", timing)
        passed.append(expect("dropped delay", status, output, 1,
                             ["addr_in lacks the max input delay 100 on clk from r_valid/CLK", "addr_in setup slack none",
                              "r_addr/D setup is untimed with the delivered constraints, sign-off gives +324.177 ps", "FAIL, "]))

        # The committed resolved file, still sourcing the procedures
        print("test_handoff_sdc: checking constraints that still need the procedures")
        folder = handoff_folder(temporary / "procedures")
        shutil.copy(CASES / "sample_func.sdc", folder / "sample_func.sdc")
        timing = signoff_timing(temporary / "procedures", valid_pins, "sample_valid")
        status, output = check(folder.parent, temporary / "procedures_check", timing)
        passed.append(expect("procedures", status, output, 1, ["does not stand alone"]))

        # A hand-off without its SPEF at FF
        print("test_handoff_sdc: checking a hand-off without its SPEF at FF")
        folder = handoff_folder(temporary / "missing")
        shutil.copy(CASES / "resolved.sdc", folder / "sample_func.sdc")
        (folder / "sample_FF.spef").unlink()
        timing = signoff_timing(temporary / "missing", valid_pins, "sample_valid")
        status, output = check(folder.parent, temporary / "missing_check", timing)
        passed.append(expect("missing SPEF", status, output, 1, ["sample_FF.spef: missing or empty", "sample func SS: PASS"]))

        # A delivered file per corner beside the common one
        print("test_handoff_sdc: checking a hand-off with two files for one corner")
        folder = handoff_folder(temporary / "twice")
        shutil.copy(CASES / "resolved.sdc", folder / "sample_func.sdc")
        shutil.copy(CASES / "resolved.sdc", folder / "sample_func_SS.sdc")
        timing = signoff_timing(temporary / "twice", valid_pins, "sample_valid")
        status, output = check(folder.parent, temporary / "twice_check", timing)
        passed.append(expect("two files", status, output, 1, ["both sample_func.sdc and sample_func_SS.sdc"]))

        # A check without sign-off's timing, which has no endpoints to compare with
        print("test_handoff_sdc: checking without sign-off's timing")
        folder = handoff_folder(temporary / "untimed")
        shutil.copy(CASES / "resolved.sdc", folder / "sample_func.sdc")
        status, output = check(folder.parent, temporary / "untimed_check")
        passed.append(expect("no sign-off timing", status, output, 1, ["no sign-off timing folder", "FAIL, 2 faults in 2 runs"]))

        # Sign-off's slack of one endpoint 5 ps above the delivered session's
        print("test_handoff_sdc: checking against a sign-off slack 5 ps apart")
        folder = handoff_folder(temporary / "apart")
        shutil.copy(CASES / "resolved.sdc", folder / "sample_func.sdc")
        timing = signoff_timing(temporary / "apart", valid_pins, "sample_valid")
        facts = timing / "func" / "SS" / "sta.tsv"
        facts.write_text(facts.read_text().replace("\t0.358524\tr_mix/D\t", "\t0.363524\tr_mix/D\t"))
        status, output = check(folder.parent, temporary / "apart_check", timing)
        passed.append(expect("slack apart", status, output, 1,
                             ["r_mix/D setup slack +358.524 ps, sign-off gives +363.524 ps", "sample func FF: PASS"]))

        # A block with a clock gate, whose scan enable the shift mode holds at 1
        print("test_handoff_sdc: resolving the shift constraints of a block with a clock gate")
        gated_mode = "shift=tests/handoff_sdc/gated_shift.sdc"
        gated_pins = [("clk", "r_first/CLK", "data_in")]
        folder = handoff_folder(temporary / "gated", "gated")
        timing = signoff_timing(temporary / "gated", gated_pins, "gated", "gated", "shift")
        status, output = generate(folder, temporary / "gated_work", timing, "gated", gated_mode)
        text = (folder / "gated_shift.sdc").read_text() if (folder / "gated_shift.sdc").exists() else ""
        passed.append(expect("clock gate found", status, output, 0,
                             ["gated holds the clock gates ICGx1_ASAP7_75t_R", "gated shift: leaving scan_en without case analysis"]))
        passed.append(expect("scan_en left out", 0 if "set_case_analysis" not in text and text else 1, text, 0,
                             ["the case analysis on scan_en left out", "# scan_en is left without case analysis in the hand-off"]))
        status, output = check(folder.parent, temporary / "gated_check", timing, "gated", gated_mode)
        passed.append(expect("clock gate checked", status, output, 0,
                             ["18 of 18 sign-off endpoints within 1 ps (4 behind 1 clock gates)", "case analysis on scan_en left out",
                              "PASS in 2 runs"]))

        # The committed file that still holds scan_en at 1, so the clock gate stops the clock
        print("test_handoff_sdc: checking shift constraints that hold scan_en at 1")
        folder = handoff_folder(temporary / "held", "gated")
        shutil.copy(CASES / "held_scan_en.sdc", folder / "gated_shift.sdc")
        timing = signoff_timing(temporary / "held", gated_pins, "gated", "gated", "shift")
        status, output = check(folder.parent, temporary / "held_check", timing, "gated", gated_mode)
        passed.append(expect("scan_en held", status, output, 1,
                             ["r_held/D setup is untimed with the delivered constraints", "r_last/SI hold is untimed",
                              "clock gate u_gate passes no rising edge, held by u_gate/SE",
                              "constraint added: set_case_analysis 1 [get_ports {scan_en}]", "FAIL, "]))

        # A release of a port that the mode holds at no constant
        print("test_handoff_sdc: resolving with a release of a port that has no case analysis")
        folder = handoff_folder(temporary / "unheld", "gated")
        timing = signoff_timing(temporary / "unheld", gated_pins, "gated", "gated", "shift")
        status, output = generate(folder, temporary / "unheld_work", timing, "gated", gated_mode, ["--release-case", "shift=data_in"])
        passed.append(expect("nothing to release", status, output, 1, ["mode shift holds no case analysis on data_in to leave out"]))
        folder = handoff_folder(temporary / "unheld_check", "gated")
        shutil.copy(CASES / "held_scan_en.sdc", folder / "gated_shift.sdc")
        status, output = check(folder.parent, temporary / "unheld_check_work", timing, "gated", gated_mode, ["--release-case", "shift=data_in"])
        passed.append(expect("nothing to release checked", status, output, 1,
                             ["the project's constraints hold no case analysis on data_in to leave out"]))

        # A block without clock gates keeps its case analysis
        print("test_handoff_sdc: resolving a held port of a block without clock gates")
        root = temporary / "kept_root"
        (root / "tests" / "handoff_sdc").mkdir(parents=True)
        (root / "tests" / "handoff_sdc" / "sample_func.sdc").write_text(
            (CASES / "sample_func.sdc").read_text() + "\n# Hold the valid input\nset_case_analysis 0 [get_ports valid_in]\n")
        folder = handoff_folder(temporary / "kept")
        status, output = generate(folder, temporary / "kept_work", extra=["--root", root, "--release-case", "func=valid_in"])
        text = (folder / "sample_func.sdc").read_text() if (folder / "sample_func.sdc").exists() else ""
        passed.append(expect("case analysis kept", 0 if status == 0 and "leaving" not in output else 1, output + text, 0,
                             ["set_case_analysis 0 [get_ports valid_in]"]))

        # A block with reset synchronizers, the reset bounded by set_max_delay alone
        print("test_handoff_sdc: checking the reset constraints of a block with reset synchronizers")
        resets_mode = "func=tests/handoff_sdc/resets_func.sdc"
        resets_pins = [("clk", "r_data/CLK", "data_in"), ("ring_clk", "r_ring/CLK", "ring_in")]
        good = (CASES / "resets_func.sdc").read_text()
        arrival = "set_input_delay 0 -clock clk [get_ports rst_n]\n"
        endpoints = " -to $reset_stages"
        folder = handoff_folder(temporary / "resets", "resets")
        timing = signoff_timing(temporary / "resets", resets_pins, "resets", "resets")
        status, output = generate(folder, temporary / "resets_work", timing, "resets", resets_mode)
        passed.append(expect("resets resolved", status, output, 0, ["clk against r_data/CLK", "ring_clk against r_ring/CLK"]))
        status, output = check(folder.parent, temporary / "resets_check", timing, "resets", resets_mode)
        passed.append(expect("resets checked", status, output, 0,
                             ["0 unconstrained endpoints with the delivered constraints and 0 with sign-off's",
                              "14 of 14 sign-off endpoints within 1 ps", "PASS in 2 runs"]))

        # The same without the reset's arrival and endpoints, as the bound was first written
        print("test_handoff_sdc: checking reset constraints without the reset's arrival and endpoints")
        root = reset_root(temporary / "unclocked_root", reset_copy(good, arrival, endpoints))
        folder = handoff_folder(temporary / "unclocked", "resets")
        status, output = generate(folder, temporary / "unclocked_work", timing, "resets", resets_mode, ["--root", root])
        passed.append(expect("unclocked reset resolved", status, output, 0, ["wrote"]))
        status, output = check(folder.parent, temporary / "unclocked_check", timing, "resets", resets_mode, ["--root", root])
        passed.append(expect("unclocked reset", status, output, 1,
                             ["r_main_meta/D is unconstrained with the delivered and with sign-off's constraints",
                              "r_ring_meta/D is unconstrained with the delivered and with sign-off's constraints",
                              "2 unconstrained endpoints with the delivered constraints and 2 with sign-off's",
                              "14 of 14 sign-off endpoints within 1 ps", "FAIL, 4 faults in 2 runs"]))

        # Endpoints named without the arrival: the timer still lists them
        print("test_handoff_sdc: checking reset constraints with the endpoints named and no arrival")
        root = reset_root(temporary / "named_root", reset_copy(good, arrival))
        folder = handoff_folder(temporary / "named", "resets")
        status, output = generate(folder, temporary / "named_work", timing, "resets", resets_mode, ["--root", root])
        status, output = check(folder.parent, temporary / "named_check", timing, "resets", resets_mode, ["--root", root])
        passed.append(expect("named reset endpoints", status, output, 1,
                             ["r_main_meta/D is unconstrained with the delivered and with sign-off's constraints",
                              "r_ring_meta/D is unconstrained with the delivered and with sign-off's constraints", "FAIL, 4 faults in 2 runs"]))

        # A delivered file that lost the arrival, checked against the good constraints
        print("test_handoff_sdc: checking a delivered file without the reset's arrival")
        folder = handoff_folder(temporary / "lost", "resets")
        status, output = generate(folder, temporary / "lost_work", timing, "resets", resets_mode)
        delivered = folder / "resets_func.sdc"
        delivered.write_text(reset_copy(delivered.read_text() if delivered.exists() else "", arrival))
        status, output = check(folder.parent, temporary / "lost_check", timing, "resets", resets_mode)
        passed.append(expect("lost reset arrival", status, output, 1,
                             ["r_main_meta/D is unconstrained with the delivered constraints alone",
                              "r_ring_meta/D is unconstrained with the delivered constraints alone",
                              "rst_n lacks the max input delay 0 on clk", "rst_n lacks the min input delay 0 on clk"]))

    # The listing of unconstrained endpoints is read strictly
    print("test_handoff_sdc: reading unconstrained endpoint listings")
    sys.path.insert(0, str(ROOT / "scripts"))
    from handoff_sdc import Fault
    from handoff_sdc_check import read_facts, unconstrained_endpoints
    listings = [("empty listing", [], []),
                ("two endpoints", ["Warning: There are 2 unconstrained endpoints.", "a/D", "b/D"], ["a/D", "b/D"]),
                ("one endpoint", ["Warning: There is 1 unconstrained endpoint.", "a/D"], ["a/D"]),
                ("count above the pins", ["Warning: There are 3 unconstrained endpoints.", "a/D", "b/D"], None),
                ("unknown line", ["Warning: There are 2 unclocked endpoints.", "a/D", "b/D"], None)]
    for name, lines, want in listings:
        try:
            have = unconstrained_endpoints(lines, "listing")
        except Fault as fault:
            have = None
            print(f"  {fault}")
        passed.append(expect(name, 0 if have == want else 1, str(have), 0, []))

    # A session that wrote no listing at all fails instead of counting none
    with tempfile.TemporaryDirectory() as temporary:
        facts = Path(temporary) / "cut.facts"
        facts.write_text("setup\tWarning: There is 1 unconstrained endpoint.\nsetup_done\nend\n")
        try:
            read_facts(facts)
            output = "read without a fault"
        except Fault as fault:
            output = str(fault)
        passed.append(expect("no listing section", 0, output, 0, ["no unconstrained endpoint section"]))

    print(f"test_handoff_sdc: {sum(passed)} of {len(passed)} passed")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
