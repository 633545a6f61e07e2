#!/usr/bin/env python3
"""Check of the hand-off constraints against sign-off's own"""

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from handoff_sdc import FORBIDDEN, RELEASES, ROOT, Fault, gates_in, pairs, run_session, say, signoff_pins

SCRIPT = ROOT / "scripts" / "handoff_sdc_check.tcl"
SLACK_TOLERANCE = 1.0
OBJECT = re.compile(r"\[get_(\w+) \{([^{}]*)\}\]|\[get_(\w+) ([^\[\]\s]+)\]")
DELAY = re.compile(r"^set_(input|output)_delay ")
UNCONSTRAINED = re.compile(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.")


def tokens(line):
    """Words of a write_sdc line, each [get_* {...}] as one"""
    found = []
    for match in re.finditer(r"\[get_\w+ \{[^{}]*\}\]|\[get_\w+ [^\[\]]*\]|\{[^{}]*\}|\S+", line):
        found.append(match.group(0))
    return found


def object_names(word):
    match = OBJECT.fullmatch(word)
    if not match:
        return None
    return (match.group(2) if match.group(2) is not None else match.group(4)).split()


def parse_delay(line):
    """Port names and the delay entries of a set_input_delay or set_output_delay line, one for each of -min and -max"""
    words = tokens(line)
    kind = words[0][4:-6]
    entry = {"kind": kind, "clock": None, "clock_fall": False, "edge": "rise_fall", "side": None, "reference": None,
             "network": False, "source": False}
    value = None
    ports = None
    at = 1
    while at < len(words):
        word = words[at]
        if word == "-clock":
            names = object_names(words[at + 1])
            if not names or len(names) != 1:
                return None
            entry["clock"] = names[0]
            at += 2
        elif word == "-reference_pin":
            names = object_names(words[at + 1])
            if not names or len(names) != 1:
                return None
            entry["reference"] = names[0]
            at += 2
        elif word in ("-min", "-max"):
            entry["side"] = word[1:]
            at += 1
        elif word in ("-rise", "-fall"):
            entry["edge"] = word[1:]
            at += 1
        elif word == "-clock_fall":
            entry["clock_fall"] = True
            at += 1
        elif word == "-add_delay":
            at += 1
        elif word == "-network_latency_included":
            entry["network"] = True
            at += 1
        elif word == "-source_latency_included":
            entry["source"] = True
            at += 1
        elif word.startswith("[get_") and at == len(words) - 1:
            ports = object_names(word)
            at += 1
        elif value is None and re.fullmatch(r"-?[0-9.eE+-]+", word):
            value = float(word)
            at += 1
        else:
            return None
    if value is None or not ports:
        return None
    entry["value"] = value

    # A line without -min or -max sets both, as write_sdc writes a delay whose two sides agree
    sides = [entry["side"]] if entry["side"] else ["min", "max"]
    return ports, [dict(entry, side=side) for side in sides]


def delay_key(entry):
    return tuple(entry[key] for key in ("kind", "side", "edge", "clock", "clock_fall", "reference", "network", "source"))


def canonical(entries):
    """Delays with a rise and a fall of equal value joined, however the timer wrote them"""
    split = {}
    for key, value in entries.items():
        for edge in (("rise", "fall") if key[2] == "rise_fall" else (key[2],)):
            split[key[:2] + (edge,) + key[3:]] = value
    joined = {}
    for key, value in split.items():
        other = key[:2] + ({"rise": "fall", "fall": "rise"}[key[2]],) + key[3:]
        if split.get(other) == value:
            joined[key[:2] + ("rise_fall",) + key[3:]] = value
        else:
            joined[key] = value
    return joined


def describe(key, value):
    kind, side, edge, clock, clock_fall, reference, network, source = key
    text = f"{side} {kind} delay {value:g} on {clock}{' falling' if clock_fall else ''}"
    if edge != "rise_fall":
        text += f" ({edge})"
    if reference:
        text += f" from {reference}"
    return text


def read_facts(path):
    """Facts of one session: written constraints, setup report, port slacks and worst slacks"""
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Fault(f"{path}: cut short, no end line")
    facts = {"setup": [], "ports": {}, "worst": {}, "written": None, "setup_done": False, "released": set(), "gates": {},
             "behind": set(), "ends": {}, "unconstrained": None}
    listing = []
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "endpoint" and len(fields) == 6 and fields[1] in ("max", "min"):
            facts["ends"].setdefault((fields[1], fields[2], fields[3]), []).append(float(fields[4]))
        elif fields[0] == "gate" and len(fields) == 4 and fields[2] in ("passes", "blocked"):
            facts["gates"][fields[1]] = (fields[2], fields[3])
        elif fields[0] == "behind" and len(fields) == 3:
            facts["behind"].add(fields[2])
        elif fields[0] == "released" and len(fields) == 3:
            facts["released"].add(fields[1])
        elif fields[0] == "written" and len(fields) == 2:
            facts["written"] = fields[1]
        elif fields[0] == "setup" and len(fields) == 2:
            facts["setup"].append(fields[1])
        elif fields[0] == "setup_done" and len(fields) == 1:
            facts["setup_done"] = True
        elif fields[0] == "unconstrained" and len(fields) == 2:
            listing.append(fields[1])
        elif fields[0] == "unconstrained_done" and len(fields) == 1:
            facts["unconstrained"] = unconstrained_endpoints(listing, path)
        elif fields[0] == "port" and len(fields) == 5:
            facts["ports"][fields[1]] = (fields[2], fields[3], fields[4])
        elif fields[0] == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
            facts["worst"][fields[1]] = fields[2]
        else:
            raise Fault(f"{path}: unparsed line {line!r}")
    if not facts["setup_done"]:
        raise Fault(f"{path}: no setup report section")
    if facts["unconstrained"] is None:
        raise Fault(f"{path}: no unconstrained endpoint section")
    if not facts["ports"]:
        raise Fault(f"{path}: no ports")
    if set(facts["worst"]) != {"max", "min"}:
        raise Fault(f"{path}: no worst slack for both setup and hold")
    facts["ends"] = {key: sorted(values) for key, values in facts["ends"].items()}
    if not facts["written"] or not Path(facts["written"]).is_file() or Path(facts["written"]).stat().st_size == 0:
        raise Fault(f"{path}: the written constraints {facts['written']} are missing")

    # Split the written constraints into port delays and the rest
    delays = {}
    rest = []
    for number, line in enumerate(Path(facts["written"]).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if DELAY.match(line):
            parsed = parse_delay(line)
            if parsed is None:
                raise Fault(f"{facts['written']}:{number}: unparsed delay {line!r}")
            ports, entries = parsed
            for port in ports:
                for entry in entries:
                    key = delay_key(entry)
                    if key in delays.setdefault(port, {}) and delays[port][key] != entry["value"]:
                        raise Fault(f"{facts['written']}:{number}: {port} has two values for {describe(key, entry['value'])}")
                    delays[port][key] = entry["value"]
        else:
            rest.append(line)
    if not delays:
        raise Fault(f"{facts['written']}: no port delays")
    facts["delays"] = {port: canonical(entries) for port, entries in delays.items()}
    facts["rest"] = rest
    return facts


def unconstrained_endpoints(lines, path):
    """Pins of the timer's unconstrained endpoint report: a count line, then one pin a line"""
    if not lines:
        return []
    match = UNCONSTRAINED.fullmatch(lines[0])
    if not match:
        raise Fault(f"{path}: unparsed unconstrained endpoint line {lines[0]!r}")
    pins = lines[1:]
    if len(pins) != int(match.group(1)) or any(" " in pin for pin in pins):
        raise Fault(f"{path}: the timer counts {match.group(1)} unconstrained endpoints and lists {len(pins)}")
    return pins


def compare_unconstrained(label, reference, delivered, limit):
    """Faults for every unconstrained endpoint of either session, marked by the constraints that leave it"""
    faults = []
    have = set(delivered["unconstrained"])
    want = set(reference["unconstrained"])
    for pins, text in ((sorted(have & want), "with the delivered and with sign-off's constraints"),
                       (sorted(have - want), "with the delivered constraints alone"),
                       (sorted(want - have), "with sign-off's constraints alone")):
        faults += [f"{label}: {pin} is unconstrained {text}" for pin in pins[:limit]]
        if len(pins) > limit:
            faults.append(f"{label}: {len(pins)} endpoints are unconstrained {text} in all")
    return faults


def slack_text(value):
    return "none" if value in ("none", None) else f"{float(value):+.3f} ps"


def compare(label, reference, delivered, limit):
    """Faults of the delivered constraints against the reference"""
    faults = []

    # Port delays
    for port in sorted(set(reference["delays"]) | set(delivered["delays"])):
        want = reference["delays"].get(port, {})
        have = delivered["delays"].get(port, {})
        for key in sorted(set(want) | set(have), key=str):
            if key not in have:
                faults.append(f"{label}: {port} lacks the {describe(key, want[key])}")
            elif key not in want:
                faults.append(f"{label}: {port} has an extra {describe(key, have[key])}")
            elif abs(want[key] - have[key]) > 1e-6:
                faults.append(f"{label}: {port} has {describe(key, have[key])}, sign-off's constraints give {want[key]:g}")

    # Everything else the timer holds
    missing = sorted(set(reference["rest"]) - set(delivered["rest"]))
    extra = sorted(set(delivered["rest"]) - set(reference["rest"]))
    faults += [f"{label}: constraint missing: {line}" for line in missing[:limit]]
    faults += [f"{label}: constraint added: {line}" for line in extra[:limit]]
    if len(missing) + len(extra) > 2 * limit:
        faults.append(f"{label}: {len(missing)} constraints missing and {len(extra)} added in all")

    # Other setup faults. Those that sign-off's own constraints leave in the same session are
    # listed, not failed, since the timer then can't tell them apart. Unconstrained endpoints
    # fail on their own in compare_unconstrained.
    notes = []
    shared = [line for line in delivered["setup"] if line in reference["setup"]]
    only = [line for line in delivered["setup"] if line not in reference["setup"]]
    faults += [f"{label}: check_setup with the delivered constraints alone: {line}" for line in only[:limit]]
    if len(only) > limit:
        faults.append(f"{label}: {len(only)} check_setup lines with the delivered constraints alone in all")
    notes += [f"{label}: check_setup with both: {line}" for line in shared[:limit]]
    if len(shared) > limit:
        notes.append(f"{label}: {len(shared)} check_setup lines with both in all")

    # Worst slack through every port and of the level
    for port in sorted(set(reference["ports"]) | set(delivered["ports"])):
        if port not in delivered["ports"]:
            faults.append(f"{label}: port {port} is missing from the delivered session")
            continue
        if port not in reference["ports"]:
            faults.append(f"{label}: port {port} is not in the reference session")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            want = reference["ports"][port][index]
            have = delivered["ports"][port][index]
            if want == have:
                continue
            if "none" in (want, have) or abs(float(want) - float(have)) > SLACK_TOLERANCE:
                faults.append(f"{label}: {port} {check} slack {slack_text(have)}, sign-off's constraints give {slack_text(want)}")
    for side, check in (("max", "setup"), ("min", "hold")):
        want = reference["worst"][side]
        have = delivered["worst"][side]
        if want != have and ("none" in (want, have) or abs(float(want) - float(have)) > SLACK_TOLERANCE):
            faults.append(f"{label}: worst {check} slack {slack_text(have)}, sign-off's constraints give {slack_text(want)}")
    return faults, notes


def signoff_slacks(path):
    """Endpoint slacks in ps of sign-off's own session, by side, check and pin, one for each path group"""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Fault(f"{path}: missing or empty")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Fault(f"{path}: cut short, no end line")
    slacks = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min") or not re.fullmatch(r"-?[0-9.]+(e[+-]?[0-9]+)?", fields[4]):
            raise Fault(f"{path}: unparsed slack line {line!r}")
        slacks.setdefault((fields[1], fields[2], fields[5]), []).append(float(fields[4]) * 1000)
    if not slacks:
        raise Fault(f"{path}: no endpoint slacks")
    return {key: sorted(values) for key, values in slacks.items()}


def compare_endpoints(label, signoff, delivered, limit):
    """Faults of the delivered session's endpoints against sign-off's, and the figures of the comparison"""
    faults = []
    ends = delivered["ends"]

    def gated(key):
        return key[2].rsplit("/", 1)[0] in delivered["behind"]

    def listed(keys, text, total):
        for key in keys[:limit]:
            faults.append(f"{label}: {key[2]} {key[1]} {text(key)}")
        if len(keys) > limit:
            faults.append(f"{label}: {len(keys)} {total} in all")

    def text(values):
        return " and ".join(f"{value:+.3f} ps" for value in values)

    def agree(key):
        return len(ends[key]) == len(signoff[key]) and all(abs(have - want) <= SLACK_TOLERANCE
                                                             for have, want in zip(ends[key], signoff[key]))

    # Endpoints that sign-off times, with one slack for each path group
    untimed = sorted(key for key in signoff if key not in ends)
    apart = sorted(key for key in signoff if key in ends and not agree(key))
    listed(untimed, lambda key: f"is untimed with the delivered constraints, sign-off gives {text(signoff[key])}",
           f"endpoints that sign-off times are untimed ({sum(1 for key in untimed if gated(key))} behind clock gates)")
    listed(apart, lambda key: f"slack {text(ends[key])}, sign-off gives {text(signoff[key])}", "endpoints differ from sign-off")

    # Endpoints that only the delivered constraints time
    beyond = {key: values[0] for key, values in ends.items() if key not in signoff}
    failing = sorted(key for key, value in beyond.items() if value < 0)
    listed(failing, lambda key: f"slack {beyond[key]:+.3f} ps, on a path that sign-off does not time",
           "failing endpoints that sign-off does not time")

    # Clock gates that stop the clock
    blocked = sorted(name for name, (state, _) in delivered["gates"].items() if state == "blocked")
    for name in blocked[:limit]:
        faults.append(f"{label}: clock gate {name} passes no rising edge, held by {delivered['gates'][name][1] or 'an exception'}")
    if len(blocked) > limit:
        faults.append(f"{label}: {len(blocked)} clock gates pass no rising edge in all")

    compared = [key for key in signoff if key in ends]
    largest = max((abs(have - want) for key in compared if len(ends[key]) == len(signoff[key])
                   for have, want in zip(ends[key], signoff[key])), default=0.0)
    worst = {side: min((value for key, value in beyond.items() if key[0] == side), default=None) for side in ("max", "min")}
    behind = f" ({sum(1 for key in compared if gated(key))} behind {len(delivered['gates'])} clock gates)" if delivered["gates"] else ""
    figures = (f"{len(compared) - len(apart)} of {len(signoff)} sign-off endpoints within {SLACK_TOLERANCE:g} ps{behind}, "
               f"largest difference {largest:.3f} ps, "
               f"{len(beyond)} more timed (worst setup {slack_text(worst['max'])}, worst hold {slack_text(worst['min'])})")
    return faults, figures


def delivered_file(folder, name, corner):
    """The delivered file that stands for a project SDC at a corner"""
    stem = Path(name).stem
    common = folder / f"{stem}.sdc"
    own = folder / f"{stem}_{corner}.sdc"
    if common.exists() and own.exists():
        raise Fault(f"{folder}: both {common.name} and {own.name}")
    chosen = own if own.exists() else common
    if not chosen.is_file() or chosen.stat().st_size == 0:
        raise Fault(f"{chosen}: missing or empty")
    left = FORBIDDEN.search(chosen.read_text())
    if left:
        raise Fault(f"{chosen}: '{left.group(0).strip()}' does not stand alone")
    if "/opt/signoff" in chosen.read_text():
        raise Fault(f"{chosen}: names the sign-off command's files")
    return chosen.name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="LEVEL=MACRO_LEVEL, whose views LEVEL reads")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC[,SDC], paths from --root; {level} is the level")
    parser.add_argument("--corner", action="append", required=True, help="CORNER=VIEW, such as SS=slow")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE[,FILE], the kit's")
    parser.add_argument("--lef", action="append", required=True, help="the kit's, for the sessions with sign-off's constraints")
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--procedures", default="/opt/signoff/sdc.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--limit", type=int, default=20, help="faults listed per kind and run")
    parser.add_argument("--signoff-timing", action="append", default=[],
                        help="LEVEL=DIR, sign-off's timing folder: the reference pins of the sessions with its constraints, "
                        "and the endpoint slacks that the delivered session must reproduce")
    parser.add_argument("--release-case", action="append", help="MODE=PORT[,PORT], a case analysis that the delivered files "
                        f"leave out at a level that holds integrated clock gates (default {' '.join(RELEASES)})")
    args = parser.parse_args()

    faults = []
    lines = []
    shared_notes = []
    try:
        handoff = Path(args.handoff)
        if not handoff.is_dir():
            raise Fault(f"{handoff}: missing folder")
        views = {corner: names[0] for corner, names in pairs(args.corner, "--corner").items()}
        libraries = pairs(args.liberty, "--liberty")
        macros = {level: names for level, names in pairs(args.macro, "--macro").items()}
        modes = pairs(args.mode, "--mode")
        timing = {level: folders[0] for level, folders in pairs(args.signoff_timing, "--signoff-timing").items()}
        releases = pairs(args.release_case or RELEASES, "--release-case")
        unknown = sorted(set(releases) - set(modes))
        if unknown and args.release_case:
            raise Fault(f"--release-case names the modes {unknown}, which --mode does not")
        if set(libraries) != set(views):
            raise Fault(f"--liberty names the corners {sorted(libraries)}, --corner {sorted(views)}")
        for path in args.lef + [name for names in libraries.values() for name in names] + [args.procedures]:
            if not Path(path).is_file():
                raise Fault(f"{path}: missing")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
    except Fault as fault:
        say(f"handoff_sdc_check: FAIL {fault}")
        return 1

    runs = [(level, mode, corner) for level in args.level for mode in modes for corner in views]

    def inputs(level, corner):
        folder = handoff / level
        files = {"netlist": folder / f"{level}.v", "spef": folder / f"{level}_{corner}.spef"}
        lefs = []
        extra = []
        for macro in macros.get(level, []):
            lefs.append(handoff / macro / f"{macro}.lef")
            extra.append(handoff / macro / f"{macro}_{views[corner]}.lib")
        for path in list(files.values()) + lefs + extra:
            if not path.is_file() or path.stat().st_size == 0:
                raise Fault(f"{path}: missing or empty")
        return files, lefs, [str(path) for path in extra]

    def session(run):
        level, mode, corner = run
        label = f"{level} {mode} {corner}"
        try:
            if level not in timing:
                raise Fault(f"{label}: no sign-off timing folder, so no endpoint can be compared with sign-off")
            files, lefs, extra = inputs(level, corner)
            gates = gates_in(files["netlist"], libraries[corner] + extra)
            released = releases.get(mode, []) if gates else []
            signoff = signoff_slacks(Path(timing[level]) / mode / corner / "sta.tsv")
            sources = [name.replace("{level}", level) for name in modes[mode]]
            delivered = [delivered_file(handoff / level, name, corner) for name in sources]
            common = {
                "HANDOFF_SDC_TOP": level,
                "HANDOFF_SDC_LIBS": " ".join(libraries[corner] + extra),
                "HANDOFF_SDC_NETLIST": str(files["netlist"].resolve()),
                "HANDOFF_SDC_SPEF": str(files["spef"].resolve()),
            }
            stem = work / f"{level}_{mode}_{corner}"
            chosen = signoff_pins(Path(timing[level]) / mode / corner / "effective.sdc")
            pins = " ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(chosen.items()))
            sessions = {
                "reference": ("openroad", dict(common, HANDOFF_SDC_LEFS=" ".join(args.lef + [str(path.resolve()) for path in lefs]),
                                               HANDOFF_SDC_PROCEDURES=args.procedures, HANDOFF_SDC_ROOT=str(Path(args.root).resolve()),
                                               HANDOFF_SDC_FILES=" ".join(sources), HANDOFF_SDC_PINS=pins,
                                               HANDOFF_SDC_RELEASE=" ".join(released))),
                "delivered": ("sta", dict(common, HANDOFF_SDC_ROOT=str((handoff / level).resolve()), HANDOFF_SDC_FILES=" ".join(delivered),
                                          HANDOFF_SDC_GATES=" ".join(f"{cell} {clock} {out}" for cell, (clock, out) in sorted(gates.items())),
                                          HANDOFF_SDC_ENDPOINTS="yes")),
            }
            facts = {}
            for side, (tool, settings) in sessions.items():
                say(f"handoff_sdc_check: {label}: timing with the {side} constraints")
                for suffix in (".facts", ".sdc", ".log"):
                    Path(f"{stem}_{side}{suffix}").unlink(missing_ok=True)
                settings = dict(settings, HANDOFF_SDC_OUT=f"{stem}_{side}.facts", HANDOFF_SDC_WRITTEN=f"{stem}_{side}.sdc")
                failure = run_session(tool, SCRIPT, settings, f"{stem}_{side}.log", args.timeout)
                if failure:
                    raise Fault(f"{label}: {side} session: {failure}")
                facts[side] = read_facts(f"{stem}_{side}.facts")
            found, notes = compare(label, facts["reference"], facts["delivered"], args.limit)
            found += compare_unconstrained(label, facts["reference"], facts["delivered"], args.limit)
            unreleased = sorted(set(released) - facts["reference"]["released"])
            found += [f"{label}: the project's constraints hold no case analysis on {port} to leave out" for port in unreleased]
            ended, figures = compare_endpoints(label, signoff, facts["delivered"], args.limit)
            found += ended
            delays = sum(len(entries) for entries in facts["delivered"]["delays"].values())
            verdict = "FAIL" if found else "PASS"
            summary = (f"{label}: {verdict}, {' + '.join(delivered)}, {len(facts['delivered']['ports'])} ports, "
                       f"{len(facts['delivered']['delays'])} with {delays} delays, worst setup {slack_text(facts['delivered']['worst']['max'])}, "
                       f"worst hold {slack_text(facts['delivered']['worst']['min'])}, "
                       f"{len([line for line in facts['delivered']['setup'] if line in facts['reference']['setup']])} "
                       f"check_setup lines shared with sign-off's constraints, "
                       f"{len(facts['delivered']['unconstrained'])} unconstrained endpoints with the delivered constraints and "
                       f"{len(facts['reference']['unconstrained'])} with sign-off's, {figures}"
                       + (f", the project's case analysis on {' '.join(released)} left out" if released else ""))
            return summary, found, notes
        except Fault as fault:
            return f"{label}: FAIL", [str(fault)], []

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for summary, found, notes in pool.map(session, runs):
            say(f"handoff_sdc_check: {summary}")
            for fault in found:
                say(f"handoff_sdc_check: FAIL {fault}")
            lines.append(summary)
            faults += found
            shared_notes += notes

    verdict = f"FAIL, {len(faults)} faults" if faults else "PASS"
    lines.append(f"{verdict} in {len(runs)} runs")
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text("# Generated by scripts/handoff_sdc_check.py\n" + "\n".join(lines + faults)
                                      + "\n\nFindings of the timer's setup check with sign-off's constraints too:\n"
                                      + "\n".join(shared_notes or ["none"]) + "\n")
    say(f"handoff_sdc_check: {verdict} in {len(runs)} runs")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
