"""Known cases for the port-level reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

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


CASES = [case_insert_then_probe, case_own_store, case_other_line, case_oldest_offender, case_retired_not_reported,
         case_window, case_full_set, case_quarter_frees_ways, case_wrap, case_merge_cover,
         case_retired_before_presented, case_retired_cover, case_retired_at_output]


def run_cases() -> dict[str, list[str]]:
    return {case.__name__: case() for case in CASES}


# Tests

def test_known_cases():
    failures = {name: result for name, result in run_cases().items() if result}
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
    for name, result in run_cases().items():
        print(f"{name}: {'pass' if not result else 'FAIL ' + '; '.join(result)}")
    test_known_cases()
    test_flipped_liveness_is_caught()
    test_generator_refuses_early_retire()
    test_probe_word_fields()
    print("reference model tests pass")
