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

RELEASE = "1.2"
VERSIONS = {"1.0": 0x0100, "1.1": 0x0100, "1.2": 0x0101}
REGISTER_VERSION = 0x00
REGISTER_CONTROL = 0x01
CONTROL_RESET = 0x0001
IN_ORDER_SHIFT = 4
COUNTER_MAX = 0xFFFF
COUNTERS = {"full": "FULL_REJECT", "timeout": "TIMEOUT_REJECT"}

# First edge of acceptance at which a new configuration may judge an insert, and the first at which it must, counted
# from edge w of a write or from the first edge of clk after ring_rst_n falls
WRITE_EITHER = 3
WRITE_NEW = 4
RING_RESET_EITHER = 1
RING_RESET_NEW = 5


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


def control_bits(release: str) -> int:
    """Bits of CONTROL that a write sets. The others read 0."""
    return 0x0001 if VERSIONS[release] < 0x0101 else 0x00F1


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
    """Outcome at the port. `causes` names what a reject may come from: full, timeout, in_order or lost."""

    insert: Insert
    outcome: str
    result_cycle: int
    causes: frozenset[str] = frozenset()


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


@dataclass(frozen=True)
class MainReset:
    """Edge k, the first edge of clk with rst_n low, and edge m, the first with it high again."""

    low: int
    high: int

    def holds(self, cycle: int) -> bool:
        return self.low < cycle <= self.high


@dataclass(frozen=True)
class _Change:
    edge: int
    control: int
    either_from: int
    new_from: int


class Configuration:
    """CONTROL as the ring writes it and the main domain applies it, and the main resets of a run.

    Edges are edges of clk. A write is given by edge w of the interface specification, the first edge of clk after
    the ring_clk edge that takes its last byte. A ring reset is given by the first edge of clk after ring_rst_n falls,
    and its pulse is taken to meet the minimum.
    """

    def __init__(self, release: str = RELEASE):
        if release not in VERSIONS:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.changes: list[_Change] = []
        self.main_resets: list[MainReset] = []

    @property
    def version(self) -> int:
        return VERSIONS[self.release]

    def write_control(self, edge: int, value: int) -> None:
        self._add(_Change(edge, value & control_bits(self.release), edge + WRITE_EITHER, edge + WRITE_NEW))

    def ring_reset(self, edge: int) -> None:
        self._add(_Change(edge, CONTROL_RESET, edge + RING_RESET_EITHER, edge + RING_RESET_NEW))

    def main_reset(self, low: int, high: int) -> None:
        if high <= low:
            raise ValueError(f"main reset ends at edge {high}, not after it starts at edge {low}")
        self.main_resets.append(MainReset(low, high))

    def _add(self, change: _Change) -> None:
        if self.changes and change.edge < self.changes[-1].edge:
            raise ValueError(f"configuration goes back in time at edge {change.edge}")
        self.changes.append(change)

    def read(self, address: int, edge: int) -> int:
        """Value that a read of VERSION or CONTROL returns after the changes given up to `edge`."""
        if address == REGISTER_VERSION:
            return self.version
        if address != REGISTER_CONTROL:
            raise ValueError(f"register {address:#04x} is not modelled")
        value = CONTROL_RESET
        for change in self.changes:
            if change.edge <= edge:
                value = change.control
        return value

    def in_order(self, core: int, cycle: int) -> set[bool]:
        """Values of the in-order bit of `core` that may judge an insert accepted at `cycle`."""
        bit = 1 << (IN_ORDER_SHIFT + core)
        values = {False}
        for change in self.changes:
            if cycle >= change.new_from:
                values = {bool(change.control & bit)}
            elif cycle >= change.either_from:
                values = values | {bool(change.control & bit)}
        return values

    def check_accepted(self, kind: str, cycle: int) -> None:
        for reset in self.main_resets:
            if reset.holds(cycle):
                raise ValueError(f"{kind} accepted at cycle {cycle}, while the main reset holds every ready low")

    def cleared(self, written: int, cycle: int) -> bool:
        """True when a main reset clears, before `cycle`, what was accepted at `written`."""
        return any(written <= reset.low < cycle for reset in self.main_resets)

    def may_lose(self, accepted: int, result: int) -> bool:
        """True when a main reset may lose the result of a request accepted at `accepted`."""
        return any(accepted <= reset.low < result for reset in self.main_resets)


@dataclass
class _Entry:
    insert: Insert
    certain: bool


class Checker:
    """Expected outcomes for accepted requests.

    longest_wait is the longest number of cycles that a probe can wait for its bank. Zero describes runs without
    contention, where the outcome of every probe is exact. Without a Configuration the run is one of the current
    release with CONTROL at its reset value and no main reset.
    """

    def __init__(self, ways: int = WAYS, longest_wait: int = LONGEST_WAIT):
        self.ways = ways
        self.longest_wait = longest_wait

    # Inserts

    def insert_outcomes(self, inserts: list[Insert], retire: RetireTrace,
                        config: Configuration | None = None) -> list[InsertOutcome]:
        config = config or Configuration()
        for insert in inserts:
            config.check_accepted("insert", insert.cycle)

        # Inserts that surely go in order request no bank, so they wait for none and delay none
        requesting = [insert for insert in inserts if config.in_order(insert.core, insert.cycle) != {True}]

        outcomes = []
        written: list[_Entry] = []
        for insert in sorted(inserts, key=lambda item: item.cycle):
            written = [entry for entry in written if not config.cleared(entry.insert.cycle, insert.cycle)]
            modes = config.in_order(insert.core, insert.cycle)
            if modes == {True}:
                outcome, causes = "reject", frozenset({"in_order"})
            else:
                outcome, causes = self._insert_outcome(insert, written, requesting, retire)
                if True in modes:
                    causes |= {"in_order"}
                    outcome = "either" if outcome == "accept" else outcome

            result_cycle = insert.cycle + INSERT_TO_RESULT
            if config.may_lose(insert.cycle, result_cycle) and outcome != "accept":
                outcome, causes = "either", causes | {"lost"}
            outcomes.append(InsertOutcome(insert, outcome, result_cycle, frozenset(causes)))
            if outcome != "reject":
                written.append(_Entry(insert, outcome == "accept"))
        return outcomes

    @staticmethod
    def counters(outcomes: list[InsertOutcome], config: Configuration | None = None) -> dict[tuple[str, int],
                                                                                              tuple[int, int]]:
        """Least and most value of each reject counter once every listed result has been presented."""
        config = config or Configuration()
        last = max(config.main_resets, key=lambda reset: reset.low, default=None)
        least = {(name, core): 0 for name in COUNTERS.values() for core in range(CORES)}
        most = dict(least)
        for result in outcomes:
            if result.outcome == "accept" or (last and result.result_cycle <= last.low):
                continue
            names = {COUNTERS[cause] for cause in result.causes if cause in COUNTERS}
            for name in names:
                most[(name, result.insert.core)] += 1
            single = len(result.causes) == 1 and next(iter(result.causes)) in COUNTERS
            if result.outcome == "reject" and single:
                least[(names.pop(), result.insert.core)] += 1
        return {key: (min(least[key], COUNTER_MAX), min(most[key], COUNTER_MAX)) for key in least}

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
                        retire: RetireTrace) -> tuple[str, frozenset[str]]:
        # An insert that can wait for its bank can time out, so its outcome is free here
        if self._contended(insert, inserts):
            return "either", frozenset({"full", "timeout"})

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
            return "reject", frozenset({"full"})
        if occupied + maybe < self.ways:
            return "accept", frozenset()
        return "either", frozenset({"full"})

    # Probes

    def probe_outcomes(self, probes: list[Probe], inserts: list[Insert], retire: RetireTrace,
                       config: Configuration | None = None) -> list[ProbeOutcome]:
        config = config or Configuration()
        for probe in probes:
            config.check_accepted("probe", probe.cycle)
        outcomes = self.insert_outcomes(inserts, retire, config)
        return [self._probe_outcome(probe, outcomes, retire, config)
                for probe in sorted(probes, key=lambda item: item.cycle)]

    def _probe_outcome(self, probe: Probe, outcomes: list[InsertOutcome], retire: RetireTrace,
                       config: Configuration) -> ProbeOutcome:
        first_judge = probe.cycle + JUDGE_EDGE
        last_judge = first_judge + self.longest_wait
        lost = config.may_lose(probe.cycle, probe.cycle + PROBE_TO_SQUASH + self.longest_wait)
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
                if config.cleared(insert.cycle, probe.cycle):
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
                if retire.retired_by(core, insert.age, insert.cycle, last_judge) or seen == "may" or lost:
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

    def squashes(self, probes: list[Probe], inserts: list[Insert], retire: RetireTrace,
                 config: Configuration | None = None) -> list[Squash]:
        """Squashes presented with every squash_ready high and no contention.

        Raises ValueError where the outcome is not exact, because a directed case must not depend on it.
        """
        config = config or Configuration()
        if config.main_resets:
            raise ValueError("the squash that follows a main reset has no exact cycle")
        arrivals: dict[tuple[int, int], list[Report]] = {}
        for outcome in self.probe_outcomes(probes, inserts, retire, config):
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
