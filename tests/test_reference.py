"""Known cases for the port-level reference model."""

import sys
import tempfile
import types
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODEL = ROOT / "model" / "reference.py"
sys.path.insert(0, str(ROOT / "model"))

import reference  # noqa: E402
from reference import Checker, Insert, Probe, RetireTrace  # noqa: E402

LINE = (0x12345 << 8) | (5 << 2) | 1
OTHER_LINE = (0x777 << 8) | (5 << 2) | 1


def line_in_set(tag: int, bank: int = 2, set_index: int = 9) -> int:
    return (tag << 8) | (set_index << 2) | bank


# Known cases, each returning its failures

def case_insert_then_probe() -> list[str]:
    failures = []
    for offset in range(1, 5):
        inserts = [Insert(10, 1, LINE, 5)]
        probes = [Probe(10 + offset, 0, LINE, reference.SRC_SNOOP)]
        squashes = Checker(longest_wait=0).squashes(probes, inserts, RetireTrace())
        if [(s.core, s.cycle, s.allowed) for s in squashes] != [(1, 18 + offset, {5})]:
            failures.append(f"offset {offset}: {squashes}")
    return failures


def case_own_store() -> list[str]:
    squashes = Checker(longest_wait=0).squashes([Probe(12, 0, LINE, 1)], [Insert(10, 1, LINE, 5)], RetireTrace())
    return [f"own store reported: {squashes}"] if squashes else []


def case_other_line() -> list[str]:
    squashes = Checker(longest_wait=0).squashes([Probe(12, 0, OTHER_LINE, 4)], [Insert(10, 1, LINE, 5)],
                                                RetireTrace())
    return [f"other line reported: {squashes}"] if squashes else []


def case_oldest_offender() -> list[str]:
    retire = RetireTrace({2: 500})
    inserts = [Insert(10, 2, LINE, 2), Insert(11, 2, LINE, 510), Insert(12, 3, LINE, 40), Insert(13, 3, LINE, 7)]
    squashes = Checker(longest_wait=0).squashes([Probe(16, 1, LINE, 4)], inserts, retire)
    got = sorted((s.core, s.cycle, min(s.allowed)) for s in squashes)
    expected = [(2, 24, 510), (3, 24, 7)]
    return [] if got == expected else [f"oldest offender: {got} against {expected}"]


def case_retired_not_reported() -> list[str]:
    retire = RetireTrace()
    retire.move(1, 11, 6)
    squashes = Checker(longest_wait=0).squashes([Probe(12, 0, LINE, 4)], [Insert(10, 1, LINE, 5)], retire)
    return [f"retired entry reported: {squashes}"] if squashes else []


def case_window() -> list[str]:
    failures = []
    retire = RetireTrace()
    retire.move(1, 20, 6)
    outcome = Checker().probe_outcomes([Probe(12, 0, LINE, 4)], [Insert(10, 1, LINE, 5)], retire)[0]
    if outcome.reports[1].required or outcome.reports[1].allowed != {5}:
        failures.append(f"entry retiring in the window: {outcome.reports[1]}")
    exact = Checker(longest_wait=0).probe_outcomes([Probe(12, 0, LINE, 4)], [Insert(10, 1, LINE, 5)], retire)[0]
    if not exact.reports[1].required:
        failures.append("uncontended probe judged after edge 3")
    return failures


def case_full_set() -> list[str]:
    inserts = [Insert(20 + index, 0, line_in_set(index + 1), index) for index in range(9)]
    outcomes = Checker().insert_outcomes(inserts, RetireTrace())
    got = [(o.outcome, o.result_cycle) for o in outcomes]
    expected = [("accept", 27 + index) for index in range(8)] + [("reject", 35)]
    return [] if got == expected else [f"full set: {got}"]


def case_quarter_frees_ways() -> list[str]:
    retire = RetireTrace()
    inserts = [Insert(20 + index, 0, line_in_set(index + 1), index) for index in range(8)]
    for step in range(1, 5):
        retire.move(0, 30 + step, 32 * step)
    late = Insert(40, 0, line_in_set(99), 130)
    outcomes = Checker().insert_outcomes(inserts + [late], retire)
    return [] if outcomes[-1].outcome == "accept" else [f"quarter clear did not free the set: {outcomes[-1]}"]


def case_wrap() -> list[str]:
    retire = RetireTrace()
    for step in range(1, 9):
        retire.move(1, 20 + step, (64 * step) % 512)
    probes = [Probe(40, 0, LINE, 4)]
    squashes = Checker(longest_wait=0).squashes(probes, [Insert(10, 1, LINE, 5)], retire)
    return [f"entry reported after the wrap: {squashes}"] if squashes else []


def case_merge_cover() -> list[str]:
    inserts = [Insert(10, 1, LINE, 5), Insert(11, 1, OTHER_LINE, 9)]
    probes = [Probe(20, 0, LINE, 4), Probe(21, 1, OTHER_LINE, 4)]
    squashes = Checker(longest_wait=0).squashes(probes, inserts, RetireTrace())
    got = [(s.core, s.cycle, s.allowed) for s in squashes]
    return [] if got == [(1, 28, {5})] else [f"covered squash presented: {got}"]


def case_retired_before_presented() -> list[str]:
    retire = RetireTrace()
    retire.move(1, 17, 6)
    squashes = Checker(longest_wait=0).squashes([Probe(12, 0, LINE, 4)], [Insert(4, 1, LINE, 5)], retire)
    got = [(s.core, s.cycle, s.allowed, s.offender) for s in squashes]
    return [] if got == [(1, 20, {6}, 5)] else [f"retired offender not replaced by the pointer: {got}"]


def case_retired_cover() -> list[str]:
    retire = RetireTrace()
    retire.move(1, 28, 6)
    inserts = [Insert(10, 1, LINE, 5), Insert(11, 1, OTHER_LINE, 9)]
    probes = [Probe(20, 0, LINE, 4), Probe(21, 1, OTHER_LINE, 4)]
    squashes = Checker(longest_wait=0).squashes(probes, inserts, retire)
    got = [(s.core, s.cycle, s.allowed) for s in squashes]
    return [] if got == [(1, 28, {5}), (1, 29, {9})] else [f"merged offender dropped behind a retired age: {got}"]


def case_retired_at_output() -> list[str]:
    retire = RetireTrace()
    retire.move(1, 20, 6)
    inserts = [Insert(4, 1, LINE, 5), Insert(5, 1, LINE, 9)]
    squashes = Checker(longest_wait=0).squashes([Probe(12, 0, LINE, 4)], inserts, retire)
    got = [(s.core, s.cycle, s.allowed, s.offender) for s in squashes]
    return [] if got == [(1, 20, {5}, 5)] else [f"offender retired at the output edge: {got}"]


# In-order mode of release 1.2, each case run on the model given

def in_order_control(*cores: int) -> int:
    return 0x0001 | sum(1 << (4 + core) for core in cores)


def results(model, inserts: list, config) -> list[tuple[int, int, str, int]]:
    outcomes = model.Checker().insert_outcomes(inserts, model.RetireTrace(), config)
    return [(o.insert.cycle, o.insert.core, o.outcome, o.result_cycle) for o in outcomes]


def unexpected_counts(model, inserts: list, config, expected: dict) -> list[str]:
    outcomes = model.Checker().insert_outcomes(inserts, model.RetireTrace(), config)
    counts = model.Checker.counters(outcomes, config)
    wrong = {key: value for key, value in counts.items() if value != expected.get(key, (0, 0))}
    return [f"counters (least, most): {wrong}"] if wrong else []


def case_version(model) -> list[str]:
    failures = []
    current = model.Configuration()
    if current.read(0x00, 0) != 0x0101:
        failures.append(f"release 1.2 VERSION {current.read(0x00, 0):#06x}")
    if current.read(0x01, 0) != 0x0001:
        failures.append(f"CONTROL reset value {current.read(0x01, 0):#06x}")
    current.write_control(30, 0xFFFF)
    if current.read(0x01, 30) != 0x00F1:
        failures.append(f"CONTROL after writing 0xffff reads {current.read(0x01, 30):#06x}")

    old = model.Configuration("1.1")
    if old.read(0x00, 0) != 0x0100:
        failures.append(f"release 1.1 VERSION {old.read(0x00, 0):#06x}")
    old.write_control(30, 0x00F1)
    if old.read(0x01, 30) != 0x0001:
        failures.append(f"release 1.1 keeps bits 7:4, CONTROL {old.read(0x01, 30):#06x}")
    got = results(model, [model.Insert(40, 0, line_in_set(1, 0, 3), 8)], old)
    if got != [(40, 0, "accept", 47)]:
        failures.append(f"release 1.1 rejects in order: {got}")
    return failures


def case_in_order_each_core(model) -> list[str]:
    failures = []
    for core in range(4):
        config = model.Configuration()
        config.write_control(30, in_order_control(core))
        inserts = [model.Insert(20, other, line_in_set(0x10 + other, other, 3), 4) for other in range(4)]
        inserts += [model.Insert(40, other, line_in_set(0x20 + other, other, 4), 6) for other in range(4)]
        got = results(model, inserts, config)
        expected = [(20, other, "accept", 27) for other in range(4)]
        expected += [(40, other, "reject" if other == core else "accept", 47) for other in range(4)]
        if got != expected:
            failures.append(f"bit {4 + core}: {got}")
        if config.read(0x01, 40) != in_order_control(core):
            failures.append(f"bit {4 + core}: CONTROL reads {config.read(0x01, 40):#06x}")
        failures += [f"bit {4 + core}: {text}" for text in unexpected_counts(model, inserts, config, {})]
    return failures


def case_in_order_window(model) -> list[str]:
    failures = []
    config = model.Configuration()
    config.write_control(30, in_order_control(1))
    config.write_control(50, in_order_control())
    cycles = [32, 33, 34, 52, 53, 54]
    lines = [line_in_set(0x30 + index, index % 4, 5) for index in range(len(cycles))]
    inserts = [model.Insert(cycle, 1, lines[index], 10 + index) for index, cycle in enumerate(cycles)]
    got = [outcome for _, _, outcome, _ in results(model, inserts, config)]
    expected = ["accept", "either", "reject", "reject", "either", "accept"]
    if got != expected:
        failures.append(f"set at edge 30, cleared at edge 50, inserts at {cycles}: {got}")

    # Check that only the insert judged at edge w + 3 leaves a probe free to report it
    probes = [model.Probe(45, 0, lines[0], 4), model.Probe(46, 1, lines[1], 4), model.Probe(47, 2, lines[2], 4)]
    outcomes = model.Checker(longest_wait=0).probe_outcomes(probes, inserts, model.RetireTrace(), config)
    got_reports = [(o.reports[1].required, o.reports[1].allowed) for o in outcomes]
    if got_reports != [(True, {10}), (False, {11}), (False, set())]:
        failures.append(f"probes of the inserts at edges 32 to 34: {got_reports}")
    return failures


def case_in_order_older_entries(model) -> list[str]:
    config = model.Configuration()
    config.write_control(20, in_order_control(1))
    config.write_control(50, in_order_control())
    inserts = [model.Insert(10, 1, LINE, 20), model.Insert(30, 1, LINE, 10), model.Insert(60, 1, LINE, 5)]
    probes = [model.Probe(40, 0, LINE, 4), model.Probe(70, 0, LINE, 4)]
    squashes = model.Checker(longest_wait=0).squashes(probes, inserts, model.RetireTrace(), config)
    got = [(s.core, s.cycle, s.allowed) for s in squashes]
    expected = [(1, 48, {20}), (1, 78, {5})]
    return [] if got == expected else [f"squashes across set and clear: {got} against {expected}"]


def case_in_order_set_untouched(model) -> list[str]:
    config = model.Configuration()
    config.write_control(30, in_order_control(1))
    config.write_control(50, in_order_control())
    lines = [line_in_set(0x40 + index, 2, 9) for index in range(12)]
    inserts = [model.Insert(20 + index, 0, lines[index], index) for index in range(7)]
    inserts += [model.Insert(40 + index, 1, lines[7 + index], index) for index in range(3)]
    inserts += [model.Insert(60, 0, lines[10], 7), model.Insert(61, 0, lines[11], 8)]
    got = [outcome for _, _, outcome, _ in results(model, inserts, config)]
    expected = ["accept"] * 7 + ["reject"] * 3 + ["accept", "reject"]
    failures = [] if got == expected else [f"seven ways, three in-order inserts, then two more: {got}"]
    return failures + unexpected_counts(model, inserts, config, {("FULL_REJECT", 0): (1, 1)})


def case_in_order_no_bank_request(model) -> list[str]:
    failures = []
    inserts = [model.Insert(40, 0, line_in_set(0x50, 2, 10), 3), model.Insert(40, 1, line_in_set(0x51, 2, 10), 4)]
    config = model.Configuration()
    config.write_control(30, in_order_control(1))
    got = results(model, inserts, config)
    if got != [(40, 0, "accept", 47), (40, 1, "reject", 47)]:
        failures.append(f"insert beside an in-order insert to its bank: {got}")
    both = results(model, inserts, model.Configuration())
    if [outcome for _, _, outcome, _ in both] != ["either", "either"]:
        failures.append(f"two inserts to one bank in one cycle: {both}")
    return failures


def case_ring_reset_clears(model) -> list[str]:
    config = model.Configuration()
    config.write_control(30, in_order_control(2))
    config.ring_reset(60)
    inserts = [model.Insert(60 + index, 2, line_in_set(0x60 + index, index % 4, 11), 20 + index) for index in range(6)]
    got = [outcome for _, _, outcome, _ in results(model, inserts, config)]
    expected = ["reject", "either", "either", "either", "either", "accept"]
    failures = [] if got == expected else [f"inserts at edges 60 to 65, ring reset at 60: {got}"]
    if config.read(0x01, 60) != 0x0001:
        failures.append(f"CONTROL after the ring reset reads {config.read(0x01, 60):#06x}")
    return failures + unexpected_counts(model, inserts, config, {})


def case_main_reset_keeps(model) -> list[str]:
    failures = []
    config = model.Configuration()
    config.write_control(30, in_order_control(3))
    config.main_reset(60, 64)
    lines = [line_in_set(0x70 + index, 1, 12) for index in range(10)]
    inserts = [model.Insert(10 + index, 0, lines[index], index) for index in range(9)]
    inserts += [model.Insert(cycle, 3, line_in_set(0x80 + cycle, 2, 12), cycle - 30) for cycle in (53, 54, 60)]
    inserts += [model.Insert(70, 3, line_in_set(0x81, 2, 12), 41), model.Insert(71, 0, lines[9], 9)]
    got = [outcome for _, _, outcome, _ in results(model, inserts, config)]
    expected = ["accept"] * 8 + ["reject", "reject", "either", "either", "reject", "accept"]
    if got != expected:
        failures.append(f"full set, then main reset from edge 60 to 64 with core 3 in order: {got}")
    if config.read(0x01, 70) != in_order_control(3):
        failures.append(f"CONTROL after the main reset reads {config.read(0x01, 70):#06x}")
    failures += unexpected_counts(model, inserts, config, {})

    # Check that the reset clears the entries and refuses an insert while the readies are low
    outcome = model.Checker().probe_outcomes([model.Probe(80, 0, lines[0], 4)], inserts, model.RetireTrace(),
                                             config)[0]
    if outcome.reports[0].allowed:
        failures.append(f"entry written before the main reset reported: {outcome.reports[0]}")
    try:
        model.Checker().insert_outcomes([model.Insert(62, 3, LINE, 30)], model.RetireTrace(), config)
        failures.append("insert accepted at edge 62, inside the main reset")
    except ValueError:
        pass
    return failures


def case_counters_saturate(model) -> list[str]:
    inserts = [model.Insert(20, 0, LINE, 5), model.Insert(21, 1, LINE, 5)]
    outcomes = [model.InsertOutcome(inserts[0], "reject", 27, frozenset({"full"}))] * 0x10001
    outcomes += [model.InsertOutcome(inserts[1], "reject", 28, frozenset({"in_order"}))] * 0x10001
    counts = model.Checker.counters(outcomes)
    got = (counts[("FULL_REJECT", 0)], counts[("TIMEOUT_REJECT", 1)])
    return [] if got == ((0xFFFF, 0xFFFF), (0, 0)) else [f"after 65,537 rejects of each kind: {got}"]


CASES = [case_insert_then_probe, case_own_store, case_other_line, case_oldest_offender, case_retired_not_reported,
         case_window, case_full_set, case_quarter_frees_ways, case_wrap, case_merge_cover,
         case_retired_before_presented, case_retired_cover, case_retired_at_output]
IN_ORDER_CASES = [case_version, case_in_order_each_core, case_in_order_window, case_in_order_older_entries,
                  case_in_order_set_untouched, case_in_order_no_bank_request, case_ring_reset_clears,
                  case_main_reset_keeps, case_counters_saturate]

# Broken copies of the model, each an edit of its source that the in-order cases must catch
BROKEN_MODELS = [
    ("release 1.2 reads VERSION 0x0100", '"1.2": 0x0101', '"1.2": 0x0100'),
    ("in-order bits never set", "return 0x0001 if VERSIONS[release] < 0x0101 else 0x00F1", "return 0x0001"),
    ("in-order bits set but never acting", "bit = 1 << (IN_ORDER_SHIFT + core)", "bit = 0"),
    ("in-order inserts written into their sets", 'if outcome != "reject":\n                written',
     'if outcome != "reject" or "in_order" in causes:\n                written'),
    ("in-order inserts request a bank",
     "requesting = [insert for insert in inserts if config.in_order(insert.core, insert.cycle) != {True}]",
     "requesting = inserts"),
    ("in-order rejects counted as timeouts", '"timeout": "TIMEOUT_REJECT"}',
     '"timeout": "TIMEOUT_REJECT", "in_order": "TIMEOUT_REJECT"}'),
    ("new value one edge early", "WRITE_EITHER = 3", "WRITE_EITHER = 2"),
    ("ring reset leaves the bits set", "_Change(edge, CONTROL_RESET, edge + RING_RESET_EITHER",
     "_Change(edge, self.read(REGISTER_CONTROL, edge), edge + RING_RESET_EITHER"),
    ("main reset clears the bits", "self.main_resets.append(MainReset(low, high))",
     "self.main_resets.append(MainReset(low, high))\n        self.ring_reset(low)"),
]


def run_cases() -> dict[str, list[str]]:
    return {case.__name__: case() for case in CASES}


def run_in_order_cases(model=reference) -> dict[str, list[str]]:
    return {case.__name__: run_one(case, model) for case in IN_ORDER_CASES}


def run_one(case, model) -> list[str]:
    try:
        return case(model)
    except ValueError as error:
        return [f"model refused the case: {error}"]


def broken_copy(old: str, new: str) -> types.ModuleType:
    source = MODEL.read_text()
    if source.count(old) != 1:
        raise AssertionError(f"edit {old!r} matches {source.count(old)} places in the model, not one")
    module = types.ModuleType("broken_reference")
    sys.modules[module.__name__] = module
    try:
        exec(compile(source.replace(old, new), "broken_reference.py", "exec"), module.__dict__)
    finally:
        del sys.modules[module.__name__]
    return module


# Tests

def test_known_cases():
    failures = {name: result for name, result in run_cases().items() if result}
    assert not failures, failures


def test_in_order_cases():
    failures = {name: result for name, result in run_in_order_cases().items() if result}
    assert not failures, failures


def test_flipped_liveness_is_caught(monkeypatch=None):
    original = reference.live

    def flipped(age: int, pointer: int) -> bool:
        return not original(age, pointer)

    if monkeypatch is not None:
        monkeypatch.setattr(reference, "live", flipped)
        caught = run_cases()
    else:
        reference.live = flipped
        try:
            caught = run_cases()
        finally:
            reference.live = original
    missed = [name for name, result in caught.items() if not result]
    assert any(caught.values()), "flipped liveness passed every known case"
    print(f"flipped liveness caught by {len(CASES) - len(missed)} of {len(CASES)} cases")


def test_broken_in_order_is_caught():
    missed = []
    for name, old, new in BROKEN_MODELS:
        model = broken_copy(old, new)
        caught = run_in_order_cases(model)
        failing = [case for case, result in caught.items() if result]
        if failing:
            first = caught[failing[0]][0]
            print(f"broken model '{name}' caught by {len(failing)} of {len(IN_ORDER_CASES)} in-order cases, "
                  f"first {failing[0]}: {first}")
        else:
            missed.append(name)
    assert not missed, f"broken models that pass every in-order case: {missed}"


def test_locked_vectors_unchanged():
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import gen_cases

    kept = gen_cases.CASE_DIR
    changed = []
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.CASE_DIR = Path(folder)
        try:
            for name, cases in gen_cases.FILES.items():
                fresh = gen_cases.write_file(name, cases).read_bytes()
                if fresh != (kept / f"{name}.mem").read_bytes():
                    changed.append(name)
        finally:
            gen_cases.CASE_DIR = kept
    assert not changed, f"the model now writes other vectors for {changed}"
    print(f"the model writes the {len(gen_cases.FILES)} vector files in tests/cases unchanged")


def test_generator_refuses_early_retire():
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import gen_cases

    case = gen_cases.Case("early_retire", "pointer passes an insert before its outcome is known")
    case.insert(20, 1, LINE, 5)
    case.move(24, 1, 6)
    try:
        case.lines()
    except ValueError as error:
        print(f"generator refuses a bad case: {error}")
        return
    raise AssertionError("generator wrote a case that retires a load before its insert's outcome is known")


def test_probe_word_fields():
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import gen_cases

    case = gen_cases.Case("fields", "probe word layout")
    case.probe(30, 2, LINE, 3)
    probes = [int(text, 16) for text in case.lines() if text.startswith("02")]
    fields = [((value >> 96) & 0xF, (value >> 56) & (2**40 - 1), (value >> 47) & 0x1FF, (value >> 44) & 0x7)
              for value in probes]
    assert fields == [(2, LINE, 0, 3)], f"probe word fields (port, addr, age, src): {fields}"
    print("probe words carry the source in bits 46:44")


if __name__ == "__main__":
    for name, result in {**run_cases(), **run_in_order_cases()}.items():
        print(f"{name}: {'pass' if not result else 'FAIL ' + '; '.join(result)}")
    test_known_cases()
    test_in_order_cases()
    test_flipped_liveness_is_caught()
    test_broken_in_order_is_caught()
    test_locked_vectors_unchanged()
    test_generator_refuses_early_retire()
    test_probe_word_fields()
    print("reference model tests pass")
