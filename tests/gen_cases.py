#!/usr/bin/env python3
"""Directed test vectors for the cases run."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from reference import (CORES, SRC_SNOOP, Checker, Insert, Probe, RetireTrace,  # noqa: E402
                       bank_of, distance, live)

CASE_DIR = ROOT / "tests" / "cases"

KIND_INSERT = 0x01
KIND_PROBE = 0x02
KIND_RETIRE = 0x03
KIND_SQUASH = 0x10
KIND_REJECT = 0x11
KIND_NO_SQUASH = 0x12
KIND_END = 0xFF

SQUASH_BOUND = 10
RESET_SQUASH_BY = 10
TRAFFIC_START = 20
OUTCOME_KNOWN = 8


def line(tag: int, set_index: int, bank: int) -> int:
    return (tag << 8) | (set_index << 2) | bank


def word(kind: int, cycle: int, port: int = 0, addr: int = 0, age: int = 0, src: int = 0) -> str:
    assert 0 <= cycle < 1 << 20 and 0 <= port < 16 and 0 <= addr < 1 << 40 and 0 <= age < 512 and 0 <= src < 8
    value = (kind << 120) | (cycle << 100) | (port << 96) | (addr << 56) | (age << 47) | (src << 44)
    return f"{value:032x}"


class Case:
    def __init__(self, name: str, title: str):
        self.name = name
        self.title = title
        self.inserts: list[Insert] = []
        self.probes: list[Probe] = []
        self.retire = RetireTrace()
        self.moves: list[tuple[int, int, int]] = []
        self.quiet: list[tuple[int, int]] = []
        self.notes: list[str] = []

    def insert(self, cycle: int, core: int, addr: int, age: int) -> None:
        self.inserts.append(Insert(cycle, core, addr, age))

    def probe(self, cycle: int, port: int, addr: int, src: int) -> None:
        self.probes.append(Probe(cycle, port, addr, src))

    def start(self, core: int, age: int) -> None:
        self.retire.changes[core] = [(0, age)]

    def move(self, cycle: int, core: int, age: int) -> None:
        self.retire.move(core, cycle, age)
        self.moves.append((cycle, core, age))

    def no_squash(self, core: int, cycle: int) -> None:
        self.quiet.append((core, cycle))

    # Keep to the core's rules of the interface specification
    def check_core_rules(self) -> None:
        for insert in self.inserts:
            if not live(insert.age, self.retire.at(insert.core, insert.cycle)):
                raise ValueError(f"{self.name}: insert at cycle {insert.cycle} lies outside its core's window")
        for cycle, core, age in self.moves:
            before = self.retire.at(core, cycle - 1)
            for insert in self.inserts:
                passed = distance(insert.age, before) < distance(age, before)
                if insert.core == core and passed and insert.cycle <= cycle and cycle < insert.cycle + OUTCOME_KNOWN:
                    raise ValueError(f"{self.name}: core {core} retires age {insert.age} at cycle {cycle}, "
                                     f"before its insert's outcome is known")

    # Keep every request uncontended, so that the reference gives one outcome
    def check_uncontended(self) -> None:
        for kind, requests in (("insert", self.inserts), ("probe", self.probes)):
            seen = set()
            for request in requests:
                port = request.core if kind == "insert" else request.port
                for key in ((request.cycle, "port", port), (request.cycle, "bank", bank_of(request.addr))):
                    if key in seen:
                        raise ValueError(f"{self.name}: two {kind}s share a {key[1]} in cycle {request.cycle}")
                    seen.add(key)
        for insert in self.inserts:
            for probe in self.probes:
                if insert.addr == probe.addr and insert.cycle == probe.cycle:
                    raise ValueError(f"{self.name}: insert and probe to one line in cycle {insert.cycle}")

    def events(self) -> list[tuple[int, int, str]]:
        self.check_core_rules()
        self.check_uncontended()
        checker = Checker(longest_wait=0)
        events = []

        # Stimulus
        for core in range(CORES):
            events.append((0, 0, word(KIND_RETIRE, 0, core, age=self.retire.at(core, 0))))
            events.append((RESET_SQUASH_BY, 1, word(KIND_SQUASH, RESET_SQUASH_BY, core, age=self.retire.at(core, 0))))
        for cycle, core, age in self.moves:
            events.append((cycle, 0, word(KIND_RETIRE, cycle, core, age=age)))
        for insert in self.inserts:
            events.append((insert.cycle, 0, word(KIND_INSERT, insert.cycle, insert.core, insert.addr, insert.age)))
        for probe in self.probes:
            events.append((probe.cycle, 0, word(KIND_PROBE, probe.cycle, probe.port, probe.addr, src=probe.src)))

        # Expectations from the reference model
        for outcome in checker.insert_outcomes(self.inserts, self.retire):
            if outcome.outcome == "either":
                raise ValueError(f"{self.name}: insert at cycle {outcome.insert.cycle} has a free outcome")
            if outcome.outcome == "reject":
                events.append((outcome.result_cycle, 1, word(KIND_REJECT, outcome.result_cycle, outcome.insert.core,
                                                             age=outcome.insert.age)))
        last = TRAFFIC_START
        for squash in checker.squashes(self.probes, self.inserts, self.retire):
            if len(squash.allowed) != 1:
                raise ValueError(f"{self.name}: squash at cycle {squash.cycle} may name more than one age")
            deadline = squash.cycle - 8 + SQUASH_BOUND
            named = min(squash.allowed)
            if named != squash.offender:
                self.notes.append(f"// squash on core {squash.core} by cycle {deadline}: offender {squash.offender} "
                                  f"retired before it was presented, so it names the retire pointer {named}")
            events.append((deadline, 1, word(KIND_SQUASH, deadline, squash.core, age=named)))
            last = max(last, deadline)
        for core, cycle in self.quiet:
            events.append((cycle, 2, word(KIND_NO_SQUASH, cycle, core)))
            last = max(last, cycle)
        for request in self.inserts + self.probes:
            last = max(last, request.cycle + SQUASH_BOUND)

        end = last + 4
        events.append((end, 3, word(KIND_END, end)))
        return sorted(events, key=lambda event: (event[0], event[1]))

    def lines(self) -> list[str]:
        self.notes = []
        words = [text for _, _, text in self.events()]
        return [f"// {self.name}: {self.title}"] + self.notes + words


def write_file(name: str, cases: list[Case]) -> Path:
    path = CASE_DIR / f"{name}.mem"
    lines = ["// Generated by tests/gen_cases.py from the reference model. Do not edit."]
    for case in cases:
        lines += case.lines()
    path.write_text("\n".join(lines) + "\n")
    return path


# Insert then probe at offsets of 1 to 4 cycles, after a core's own store, in one timeline

def ordering() -> Case:
    case = Case("ordering", "insert then probe at offsets 1 to 4, and a core's own store")

    own = line(0x2A2A, 17, 3)
    case.insert(20, 2, own, 40)
    case.probe(22, 1, own, 2)
    case.no_squash(2, 22 + SQUASH_BOUND)
    case.probe(34, 2, own, SRC_SNOOP)

    for offset in range(1, 5):
        core = offset - 1
        start = 44 + 6 * offset
        target = line(0x12340 + offset, 5 + offset, offset % 4)
        case.insert(start, core, target, 4 + offset)
        case.probe(start + offset, 0, target, SRC_SNOOP)
    return case


# Oldest offender per core, with one core's pointer near the wrap

def oldest() -> Case:
    case = Case("oldest", "oldest live offender of each core, ages across the wrap")
    target = line(0xBEEF0, 33, 0)
    other = line(0xBEEF1, 33, 0)
    case.start(1, 500)
    case.insert(20, 1, target, 20)
    case.insert(21, 1, target, 510)
    case.insert(22, 1, target, 2)
    case.insert(23, 2, target, 40)
    case.insert(24, 2, target, 7)
    case.insert(25, 3, other, 100)
    case.insert(26, 0, target, 3)
    case.probe(30, 3, target, 0)
    case.no_squash(0, 42)
    case.no_squash(3, 42)
    return case


# Entries retired against the pointer sampled 3 cycles after the probe

def retired() -> Case:
    case = Case("retired", "entries retired at the judging edge are not reported")
    target = line(0x5150, 2, 2)
    case.insert(20, 1, target, 5)
    case.insert(21, 2, target, 9)
    case.insert(22, 3, target, 12)
    case.insert(23, 0, target, 30)
    case.move(28, 1, 6)
    probe_cycle = 32
    case.probe(probe_cycle, 0, target, SRC_SNOOP)

    # Core 0 retires at the judging edge and core 3 one edge later, before the squash is presented
    case.move(probe_cycle + 3, 0, 31)
    case.move(probe_cycle + 4, 3, 13)
    case.no_squash(1, 46)
    case.no_squash(0, 46)
    return case


# Nine inserts to one set of one bank

def full_set() -> Case:
    case = Case("full_set", "nine inserts to one set, the ninth rejected")
    lines = [line(0x100 + index, 9, 2) for index in range(9)]
    for index, address in enumerate(lines):
        case.insert(20 + index, 0, address, index)
    case.probe(40, 0, lines[8], SRC_SNOOP)
    case.no_squash(0, 52)
    case.probe(56, 1, lines[0], 3)
    return case


# Quarter crossings: a retired entry stays unreported after the wrap, and a full set frees up

def wrap() -> Case:
    case = Case("wrap", "retired entry after a full wrap, and a set freed by a quarter crossing")
    target = line(0x3C3C, 40, 1)
    case.insert(20, 1, target, 5)
    pointer = 5
    cycle = 28
    for step in (1, 59, 64, 64, 64, 64, 64, 64, 64):
        pointer = (pointer + step) % 512
        case.move(cycle, 1, pointer)
        cycle += 2

    # Check that the pointer now stands 4 below the retired age, which looks live again
    assert (5 - pointer) % 512 < 256
    case.probe(cycle, 0, target, SRC_SNOOP)
    case.no_squash(1, cycle + SQUASH_BOUND + 2)

    lines = [line(0x700 + index, 12, 3) for index in range(9)]
    for index in range(8):
        case.insert(20 + index, 2, lines[index], 10 + index)
    case.move(36, 2, 18)
    case.move(38, 2, 128)
    case.insert(42, 2, lines[8], 130)
    case.probe(cycle + 2, 3, lines[8], SRC_SNOOP)
    return case


# Counterexamples of the protocol models that the format can express

def retired_read_in_flight() -> Case:
    case = Case("retired_read_in_flight", "retired entry read just before its quarter clear, judged far on")
    target = line(0x4D4D, 60, 1)
    case.insert(20, 1, target, 100)
    case.move(28, 1, 101)
    probe_cycle = 30
    for offset, pointer in enumerate((120, 240, 360, 400)):
        case.move(probe_cycle + offset, 1, pointer)
    assert (100 - 400) % 512 < 256
    case.probe(probe_cycle, 0, target, SRC_SNOOP)
    case.no_squash(1, probe_cycle + SQUASH_BOUND + 2)
    return case


def hidden_offender() -> Case:
    case = Case("hidden_offender", "oldest offender retires after judgement, younger one behind it on the line")
    target = line(0x6E6D, 20, 2)
    case.insert(20, 1, target, 10)
    case.insert(21, 1, target, 20)
    probe_cycle = 40
    case.probe(probe_cycle, 0, target, SRC_SNOOP)
    case.move(probe_cycle + 5, 1, 11)
    return case


def retired_cover() -> Case:
    case = Case("retired_cover", "offender merged behind a squash that retires before it is taken")
    first = line(0x6E6E, 21, 2)
    second = line(0x6E6F, 22, 3)
    case.insert(20, 1, first, 10)
    case.insert(21, 1, second, 20)
    case.probe(30, 0, first, SRC_SNOOP)
    case.probe(31, 1, second, SRC_SNOOP)
    case.move(38, 1, 11)
    return case


def retired_at_output() -> Case:
    case = Case("retired_at_output", "offender retires as its squash is loaded, younger one behind it on the line")
    target = line(0x6E70, 23, 0)
    case.insert(20, 1, target, 10)
    case.insert(21, 1, target, 20)
    probe_cycle = 40
    case.probe(probe_cycle, 0, target, SRC_SNOOP)

    # The output register samples the pointer one edge late, so the squash still names the retired offender
    case.move(probe_cycle + 8, 1, 11)
    return case


FILES = {
    "ordering": [ordering()],
    "oldest": [oldest()],
    "retired": [retired()],
    "full_set": [full_set()],
    "wrap": [wrap()],
    "counterexamples": [retired_read_in_flight(), hidden_offender(), retired_cover(), retired_at_output()],
}


def main() -> None:
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for name, cases in FILES.items():
        path = write_file(name, cases)
        count = sum(1 for text in path.read_text().splitlines() if not text.startswith("//"))
        print(f"gen_cases: wrote {path.relative_to(ROOT)}, {len(cases)} case(s), {count} events")

    # Remove vector files that no longer have a generator
    for path in sorted(CASE_DIR.glob("*.mem")):
        if path.stem not in FILES:
            path.unlink()
            print(f"gen_cases: removed {path.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
