"""Port-level reference model of the load-ordering checker."""

from __future__ import annotations

from dataclasses import dataclass, field

AGES = 512
WINDOW = 256
QUARTER = 128
CORES = 4
WAYS = 8
SRC_SNOOP = 4

PROBE_TO_SQUASH = 8
INSERT_TO_RESULT = 7
JUDGE_EDGE = 3
LONGEST_WAIT = 9
FREE_AFTER_QUARTER = 3


def distance(age: int, pointer: int) -> int:
    return (age - pointer) % AGES


def live(age: int, pointer: int) -> bool:
    return distance(age, pointer) < WINDOW


def covers(taken: int, age: int, pointer: int) -> bool:
    """True when the checker drops `age` from its merge register after a squash at `taken` is taken.

    A retired age taken covers nothing here, although the core re-executes every load in flight for it.
    """
    return live(taken, pointer) and distance(taken, pointer) <= distance(age, pointer)


def named(age: int, pointer: int) -> int:
    """Age that a squash names: a retired offender is replaced by the retire pointer."""
    return age if live(age, pointer) else pointer


def bank_of(addr: int) -> int:
    return addr & 0x3


def set_of(addr: int) -> int:
    return (addr >> 2) & 0x3F


@dataclass(frozen=True)
class Insert:
    cycle: int
    core: int
    addr: int
    age: int


@dataclass(frozen=True)
class Probe:
    cycle: int
    port: int
    addr: int
    src: int


@dataclass
class InsertOutcome:
    insert: Insert
    outcome: str
    result_cycle: int


@dataclass
class Report:
    """What one probe must or may report to one core."""

    required: bool
    allowed: set[int] = field(default_factory=set)


@dataclass
class ProbeOutcome:
    probe: Probe
    reports: dict[int, Report]


@dataclass
class Squash:
    """A squash presented at `cycle`. `offender` is the age the probe found, `allowed` the ages it may name."""

    core: int
    cycle: int
    allowed: set[int]
    required: bool
    offender: int


class RetireTrace:
    """Retire pointers as the cores present them, one value per cycle."""

    def __init__(self, initial: dict[int, int] | None = None):
        self.changes: dict[int, list[tuple[int, int]]] = {core: [(0, 0)] for core in range(CORES)}
        for core, age in (initial or {}).items():
            self.changes[core] = [(0, age)]

    def move(self, core: int, cycle: int, age: int) -> None:
        previous = self.changes[core][-1]
        if cycle < previous[0]:
            raise ValueError(f"retire trace of core {core} goes back in time at cycle {cycle}")
        if distance(age, previous[1]) >= QUARTER:
            raise ValueError(f"retire pointer of core {core} jumps by 128 or more at cycle {cycle}")
        self.changes[core].append((cycle, age))

    def at(self, core: int, cycle: int) -> int:
        value = self.changes[core][0][1]
        for start, age in self.changes[core]:
            if start > cycle:
                break
            value = age
        return value

    def retired_by(self, core: int, age: int, start: int, cycle: int) -> bool:
        """True when the pointer passed `age` at some cycle in [start, cycle]."""
        if not live(age, self.at(core, start)):
            return True
        for change, pointer in self.changes[core]:
            if start < change <= cycle and not live(age, pointer):
                return True
        return False

    def quarter_entered(self, core: int, age: int, start: int) -> int | None:
        """First cycle at or after `start` at which the pointer sits in the quarter after that of `age`."""
        wanted = (age // QUARTER + 1) % (AGES // QUARTER)
        if self.at(core, start) // QUARTER == wanted:
            return start
        for change, pointer in self.changes[core]:
            if change > start and pointer // QUARTER == wanted:
                return change
        return None


@dataclass
class _Entry:
    insert: Insert
    certain: bool


class Checker:
    """Expected outcomes for accepted requests.

    longest_wait is the longest number of cycles that a probe can wait for its bank. Zero describes runs without
    contention, where the outcome of every probe is exact.
    """

    def __init__(self, ways: int = WAYS, longest_wait: int = LONGEST_WAIT):
        self.ways = ways
        self.longest_wait = longest_wait

    # Inserts

    def insert_outcomes(self, inserts: list[Insert], retire: RetireTrace) -> list[InsertOutcome]:
        outcomes = []
        written: list[_Entry] = []
        for insert in sorted(inserts, key=lambda item: item.cycle):
            outcome = self._insert_outcome(insert, written, inserts, retire)
            outcomes.append(InsertOutcome(insert, outcome, insert.cycle + INSERT_TO_RESULT))
            if outcome != "reject":
                written.append(_Entry(insert, outcome == "accept"))
        return outcomes

    @staticmethod
    def _contended(insert: Insert, inserts: list[Insert]) -> bool:
        arrivals: dict[int, int] = {}
        for other in inserts:
            if bank_of(other.addr) == bank_of(insert.addr):
                arrivals[other.cycle] = arrivals.get(other.cycle, 0) + 1
        backlog = 0
        for cycle in range(min(arrivals), insert.cycle):
            backlog = max(0, backlog + arrivals.get(cycle, 0) - 1)
        return backlog > 0 or arrivals[insert.cycle] > 1

    def _insert_outcome(self, insert: Insert, written: list[_Entry], inserts: list[Insert],
                        retire: RetireTrace) -> str:
        # An insert that can wait for its bank can time out, so its outcome is free here
        if self._contended(insert, inserts):
            return "either"

        occupied = 0
        maybe = 0
        for entry in written:
            old = entry.insert
            if bank_of(old.addr) != bank_of(insert.addr) or set_of(old.addr) != set_of(insert.addr):
                continue
            if not retire.retired_by(old.core, old.age, old.cycle, insert.cycle):
                if entry.certain:
                    occupied += 1
                else:
                    maybe += 1
                continue
            entered = retire.quarter_entered(old.core, old.age, old.cycle)
            if entered is None or insert.cycle < entered + FREE_AFTER_QUARTER:
                maybe += 1

        if occupied >= self.ways:
            return "reject"
        if occupied + maybe < self.ways:
            return "accept"
        return "either"

    # Probes

    def probe_outcomes(self, probes: list[Probe], inserts: list[Insert],
                       retire: RetireTrace) -> list[ProbeOutcome]:
        outcomes = self.insert_outcomes(inserts, retire)
        return [self._probe_outcome(probe, outcomes, retire) for probe in sorted(probes, key=lambda item: item.cycle)]

    def _probe_outcome(self, probe: Probe, outcomes: list[InsertOutcome], retire: RetireTrace) -> ProbeOutcome:
        first_judge = probe.cycle + JUDGE_EDGE
        last_judge = first_judge + self.longest_wait
        reports = {}
        for core in range(CORES):
            if probe.src == core:
                continue
            must: list[int] = []
            may: list[int] = []
            for result in outcomes:
                insert = result.insert
                if insert.core != core or insert.addr != probe.addr or result.outcome == "reject":
                    continue

                # Order of insert and probe
                if insert.cycle < probe.cycle:
                    seen = "must"
                elif insert.cycle <= probe.cycle + self.longest_wait:
                    seen = "may"
                else:
                    continue
                if result.outcome == "either":
                    seen = "may"

                # Liveness against the judging pointer
                if retire.retired_by(core, insert.age, insert.cycle, first_judge):
                    continue
                if retire.retired_by(core, insert.age, insert.cycle, last_judge) or seen == "may":
                    may.append(insert.age)
                else:
                    must.append(insert.age)

            reports[core] = self._report(must, may, retire.at(core, first_judge))
        return ProbeOutcome(probe, reports)

    @staticmethod
    def _report(must: list[int], may: list[int], pointer: int) -> Report:
        if not must and not may:
            return Report(False, set())
        if not must:
            return Report(False, set(may))
        oldest = min(must, key=lambda age: distance(age, pointer))
        allowed = {oldest} | {age for age in may if distance(age, pointer) < distance(oldest, pointer)}
        return Report(True, allowed)

    # Squashes with squash_ready held high

    def squashes(self, probes: list[Probe], inserts: list[Insert], retire: RetireTrace) -> list[Squash]:
        """Squashes presented with every squash_ready high and no contention.

        Raises ValueError where the outcome is not exact, because a directed case must not depend on it.
        """
        arrivals: dict[tuple[int, int], list[Report]] = {}
        for outcome in self.probe_outcomes(probes, inserts, retire):
            for core, report in outcome.reports.items():
                if not report.allowed:
                    continue
                if not report.required or len(report.allowed) != 1:
                    raise ValueError(f"probe at cycle {outcome.probe.cycle} has a free outcome for core {core}")
                arrivals.setdefault((core, outcome.probe.cycle + PROBE_TO_SQUASH), []).append(report)

        squashes = []
        shown: dict[int, tuple[int, int]] = {}
        for (core, cycle) in sorted(arrivals, key=lambda key: (key[1], key[0])):
            # The output register is loaded with the pointer sampled at the edge before the squash is presented
            pointer = retire.at(core, cycle - 1)
            ages = [next(iter(report.allowed)) for report in arrivals[(core, cycle)]]
            age = min(ages, key=lambda item: distance(named(item, pointer), pointer))
            previous = shown.get(core)
            if previous and previous[0] == cycle - 1 and covers(previous[1], age, pointer):
                continue
            squashes.append(Squash(core, cycle, {named(age, pointer)}, True, age))
            shown[core] = (cycle, named(age, pointer))
        return squashes
