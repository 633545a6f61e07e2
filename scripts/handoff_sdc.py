#!/usr/bin/env python3
"""Stand-alone hand-off constraints"""

import argparse
import functools
import gzip
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "handoff_sdc.tcl"
CALL = re.compile(r"\[at_mean_arrival\s+([^\s\]]+)\]")
PROCEDURES_LINE = re.compile(r"^[ \t]*source[ \t]+(\S+)[ \t]*\n(?:[ \t]*\n)?", re.M)
FORBIDDEN = re.compile(r"\bat_mean_arrival\b|\bmean_clock_arrival\b|\bclock_arrival::|^\s*(source|read_sdc|include)\b", re.M)
CASE = re.compile(r"^[ \t]*set_case_analysis[ \t]+(\S+)[ \t]+\[get_ports[ \t]+(\{[^{}]*\}|[^\s\[\]]+)\][ \t]*\n", re.M)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", re.M)
RELEASES = ["shift=scan_en"]
RELEASE_NOTE = """\
# {ports} left without case analysis in the hand-off. OpenSTA disables the rising
# clock arc of a clock gate whose test pin is held at 1, which would leave every
# register behind the gate untimed. The paths through {them} are timed instead.
"""


class Fault(Exception):
    pass


def say(text):
    sys.stdout.write(text + "\n")
    sys.stdout.flush()


def pairs(values, what):
    """KEY=VALUE options as a dict of lists, in the order given"""
    found = {}
    for value in values or []:
        key, sep, rest = value.partition("=")
        if not sep or not key or not rest:
            raise Fault(f"{what} {value}: KEY=VALUE expected")
        found.setdefault(key, []).extend(item for item in rest.split(",") if item)
    return found


def run_session(tool, script, settings, log, timeout):
    """Run one timer session; the reason it failed, or None"""
    command = [tool, "-no_splash", "-threads", "1", "-exit", str(script)]
    environment = dict(os.environ, **settings)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{tool} timed out after {timeout} s (log {log})"
    except OSError as error:
        return f"{tool} did not start: {error}"
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        last = [line for line in text.splitlines() if line.strip()][-3:]
        return f"{tool} exit {result.returncode} (log {log}): {' | '.join(last)}"
    if "Error" in text or "ERROR" in text:
        first = next(line for line in text.splitlines() if "Error" in line or "ERROR" in line)
        return f"{tool} reported an error (log {log}): {first}"
    return None


def read_answers(path):
    """Clock name to the words that at_mean_arrival gave in one session"""
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Fault(f"{path}: cut short, no end line")
    answers = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] != "answer":
            raise Fault(f"{path}: unparsed line {line!r}")
        clock, words = fields[1], fields[2]
        match = re.fullmatch(r"-clock (\S+) -reference_pin \{?([^{}]+?)\}?", words)
        if not match or match.group(1) != clock:
            raise Fault(f"{path}: at_mean_arrival {clock} gave {words!r}, without a reference pin, so the clock tree was not seen")
        if answers.get(clock, match.group(2)) != match.group(2):
            raise Fault(f"{path}: at_mean_arrival {clock} gave both {answers[clock]} and {match.group(2)}")
        answers[clock] = match.group(2)
    return answers


def signoff_pins(path):
    """Clock name to the reference pin that sign-off's own session chose, from its effective constraints"""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Fault(f"{path}: missing or empty")
    pins = {}
    pattern = re.compile(r"-clock \[get_clocks \{([^{}]+)\}\].*?-reference_pin \[get_pins \{([^{}]+)\}\]")
    for line in path.read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")) or "-reference_pin" not in line:
            continue
        match = pattern.search(line)
        if not match:
            raise Fault(f"{path}: unparsed delay {line!r}")
        clock, pin = match.groups()
        if pins.setdefault(clock, pin) != pin:
            raise Fault(f"{path}: {clock} has the reference pins {pins[clock]} and {pin}")
    if not pins:
        raise Fault(f"{path}: no delay with a reference pin")
    return pins


def resolve(text, answers, source):
    """The SDC text with each procedure call replaced by its answer and the procedures file no longer sourced"""
    def replace(match):
        clock = match.group(1)
        if clock not in answers:
            raise Fault(f"{source}: at_mean_arrival {clock} was never answered in the session")
        return f"[list -clock {clock} -reference_pin [get_pins {{{answers[clock]}}}]]"

    text = PROCEDURES_LINE.sub("", text)
    text = CALL.sub(replace, text)
    left = FORBIDDEN.search(text)
    if left:
        raise Fault(f"{source}: '{left.group(0).strip()}' is left after resolving")
    return text


@functools.lru_cache(maxsize=None)
def clock_gate_cells(libraries):
    """Integrated clock gates of a tuple of Liberty files: cell name to its clock and output pin"""
    gates = {}
    for path in libraries:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise Fault(f"{path}: {error}")
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)] + [(len(text), None)]
        for (start, name), (end, _) in zip(starts, starts[1:]):
            body = text[start:end]
            if "clock_gating_integrated_cell" not in body:
                continue
            pins = {}
            marks = list(LIBERTY_PIN.finditer(body)) + [None]
            for mark, following in zip(marks, marks[1:]):
                block = body[mark.end():following.start() if following else len(body)]
                for role in ("clock", "out"):
                    if re.search(rf"clock_gate_{role}_pin\s*:\s*true", block):
                        pins[role] = mark.group(1)
            if set(pins) != {"clock", "out"}:
                raise Fault(f"{path}: clock gate {name} marks no clock or no output pin")
            gates[name] = (pins["clock"], pins["out"])
    return gates


def gates_in(netlist, libraries):
    """The clock gate cells that the netlist instantiates, with their pins"""
    path = Path(netlist)
    if not path.is_file():
        raise Fault(f"{path}: missing")
    used = set(INSTANCE.findall(path.read_text(errors="replace")))
    return {name: pins for name, pins in clock_gate_cells(tuple(libraries)).items() if name in used}


def release(text, ports, source):
    """The SDC text with the case analysis on the given ports replaced by a note, and the ports it held"""
    held = set()

    def replace(match):
        names = match.group(2).strip("{}").split()
        chosen = [name for name in names if name in ports]
        if not chosen:
            return match.group(0)
        if len(chosen) != len(names):
            raise Fault(f"{source}: the case analysis on {' '.join(names)} holds other ports beside {' '.join(chosen)}")
        held.update(chosen)
        words = " and ".join(chosen)
        return RELEASE_NOTE.format(ports=words + (" is" if len(chosen) == 1 else " are"), them=words)

    return CASE.sub(replace, text), held


def corner_list(corners):
    return corners[0] if len(corners) == 1 else ", ".join(corners[:-1]) + " and " + corners[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE[,FILE]")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC[,SDC], paths from --root")
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--procedures", default="/opt/signoff/sdc.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--release-case", action="append", help="MODE=PORT[,PORT], a case analysis left out at a level "
                        f"that holds integrated clock gates (default {' '.join(RELEASES)})")
    parser.add_argument("--signoff-timing", help="sign-off's timing folder of the level (MODE/CORNER/effective.sdc); "
                        "the reference pins are taken from it instead of a session of the procedures")
    args = parser.parse_args()

    try:
        spefs = {corner: files[0] for corner, files in pairs(args.spef, "--spef").items()}
        libraries = pairs(args.liberty, "--liberty")
        modes = pairs(args.mode, "--mode")
        corners = list(spefs)
        if set(libraries) != set(corners):
            raise Fault(f"--liberty names the corners {sorted(libraries)}, --spef {sorted(corners)}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        # Leave out the case analysis that would stop the clock at a clock gate
        gates = gates_in(args.netlist, [path for corner in corners for path in libraries[corner]])
        releases = pairs(args.release_case or RELEASES, "--release-case") if gates else {}
        unknown = sorted(set(releases) - set(modes))
        if unknown and args.release_case:
            raise Fault(f"--release-case names the modes {unknown}, which --mode does not")
        if gates:
            say(f"handoff_sdc: {args.level} holds the clock gates {' '.join(sorted(gates))}")
        for mode, ports in releases.items():
            say(f"handoff_sdc: {args.level} {mode}: leaving {' '.join(ports)} without case analysis")

        # Run one session for each mode and corner
        runs = [(mode, corner) for mode in modes for corner in corners]

        def session(run):
            mode, corner = run
            stem = work / f"{args.level}_{mode}_{corner}"
            say(f"handoff_sdc: {args.level} {mode} {corner}: reading the constraints")
            settings = {
                "HANDOFF_SDC_TOP": args.level,
                "HANDOFF_SDC_LEFS": " ".join(args.lef),
                "HANDOFF_SDC_LIBS": " ".join(libraries[corner]),
                "HANDOFF_SDC_NETLIST": str(Path(args.netlist).resolve()),
                "HANDOFF_SDC_SPEF": str(Path(spefs[corner]).resolve()),
                "HANDOFF_SDC_PROCEDURES": args.procedures,
                "HANDOFF_SDC_ROOT": str(Path(args.root).resolve()),
                "HANDOFF_SDC_FILES": " ".join(modes[mode]),
                "HANDOFF_SDC_OUT": str(stem) + ".answers",
            }
            failure = run_session(args.tool, SCRIPT, settings, str(stem) + ".log", args.timeout)
            if failure:
                raise Fault(f"{args.level} {mode} {corner}: {failure}")
            return read_answers(str(stem) + ".answers")

        if args.signoff_timing:
            answers = {}
            for mode, corner in runs:
                effective = Path(args.signoff_timing) / mode / corner / "effective.sdc"
                answers[(mode, corner)] = signoff_pins(effective)
                say(f"handoff_sdc: {args.level} {mode} {corner}: reference pins of sign-off's own session from {effective}")
        else:
            with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
                answers = dict(zip(runs, pool.map(session, runs)))

        # Leave out the released case analysis of each file
        texts = {}
        left = {}
        held = {mode: set() for mode in releases}
        for mode, files in modes.items():
            for name in files:
                if name in texts:
                    continue
                source = Path(args.root) / name
                if not source.is_file():
                    raise Fault(f"{source}: missing")
                users = [other for other, names in modes.items() if name in names]
                freed = {tuple(sorted(releases.get(user, []))) for user in users}
                if len(freed) > 1:
                    raise Fault(f"{name}: serves modes that release different case analysis")
                texts[name], left[name] = release(source.read_text(), set(freed.pop()), name)
                for user in users:
                    if user in held:
                        held[user] |= left[name]
        for mode, ports in releases.items():
            missing = sorted(set(ports) - held[mode])
            if missing:
                raise Fault(f"mode {mode} holds no case analysis on {' '.join(missing)} to leave out")

        # Resolve each file, once for all corners where the answers agree
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for name, text in texts.items():
            users = [other for other, names in modes.items() if name in names]
            resolved = {}
            for corner in corners:
                merged = {}
                for user in users:
                    for clock, pin in answers[(user, corner)].items():
                        if merged.setdefault(clock, pin) != pin:
                            raise Fault(f"{name}: {clock} has {merged[clock]} in one mode and {pin} in another at {corner}")
                resolved[corner] = resolve(text, merged, name)
                for clock in CALL.findall(text):
                    say(f"handoff_sdc: {args.level} {Path(name).name} {corner}: {clock} against {merged[clock]}")

            if len(set(resolved.values())) == 1:
                outputs = {Path(name).name: corners}
            else:
                outputs = {f"{Path(name).stem}_{corner}.sdc": [corner] for corner in corners}
            note = f" and the case analysis on {' and '.join(sorted(left[name]))} left out" if left[name] else ""
            for output, served in outputs.items():
                header = f"# Generated by scripts/handoff_sdc.py from {name}, with the port delays resolved at {corner_list(served)}{note}\n\n"
                (out / output).write_text(header + resolved[served[0]])
                say(f"handoff_sdc: wrote {out / output}")
    except Fault as fault:
        say(f"handoff_sdc: FAIL {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
