import filecmp
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import case_file  # noqa: E402
import gen_cases  # noqa: E402
from pde_model import (  # noqa: E402
    GC, HOST, PAGE_BEATS, Checker, CheckError, Engine, Event, Kind, Opcode,
    OrderError, ParityPage, Register, ResetMark, Response, State,
    command_word, parity_tag, response_word, tag_word,
)

CASES = ROOT / "tests" / "cases"


def open_slot(engine, slot, handle=0xAB, stripe=0xCDEF, expected=5, command_id=1):
    return engine.command(command_word(Opcode.OPEN, slot, handle, stripe, expected, command_id))


def single_beat_page(engine, port, slot, offset, data, **fields):
    engine.beat(port, tag_word(offset, slot, **fields), data, True)


def responses(engine):
    return [record for record in engine.log if isinstance(record, Response)]


def events(engine):
    return [record for record in engine.log if isinstance(record, Event)]


def pages(engine):
    return [record for record in engine.log if isinstance(record, ParityPage)]


# field layout

def test_response_and_tag_layout():
    assert response_word(Kind.ACK, 2, command_id=0x1234) == 0x1234_0000_0000_0021
    assert response_word(Kind.CLOSED, 2, 0, 0xAB, 0xCDEF, 2) == 0x0000_0002_CDEF_AB23
    assert parity_tag(3, 2, 0xAB, 0xCDEF) == 0xC_DEFA_B403
    assert tag_word(5, 3, patch=1, patch_slot=2, patch_stripe=0xFFFF) == 0x1_FFFE_A605


def test_open_response():
    engine = Engine(8)
    assert open_slot(engine, 2, command_id=0x1234) == Kind.ACK
    assert responses(engine)[0].word == 0x1234_0000_0000_0021


# data path

def test_xor_of_two_beats():
    engine = Engine(8)
    open_slot(engine, 2)
    first = 0xF0F0 << 200 | 0x1
    second = 0x0FF0 << 200 | 0x3
    single_beat_page(engine, HOST, 2, 0, first)
    single_beat_page(engine, GC, 2, 0, second)
    engine.command(command_word(Opcode.CLOSE, 2, command_id=2))
    engine.sync()

    page, = pages(engine)
    assert page.beats[0] == 0xFF00 << 200 | 0x2
    assert sum(1 for value in page.beats if value) == 1
    assert page.tag(3) == 0xC_DEFA_B403
    assert [event.word for event in events(engine)] == [
        0x0000_0002_CDEF_ABA3,
        0x0000_0002_CDEF_AB24,
    ]


def test_drain_clears_the_slot():
    engine = Engine(8)
    open_slot(engine, 0, expected=1)
    single_beat_page(engine, HOST, 0, 0, 0x55)
    engine.sync()
    engine.command(command_word(Opcode.RELEASE, 0))
    open_slot(engine, 0, expected=1)
    single_beat_page(engine, HOST, 0, 10, 0x66)
    engine.sync()
    second = pages(engine)[1].beats
    assert second[0] == 0 and second[10] == 0x66


def test_close_on_count():
    engine = Engine(8)
    open_slot(engine, 1, expected=2)
    single_beat_page(engine, HOST, 1, 0, 1)
    assert engine.slots[1].state == State.OPEN
    single_beat_page(engine, GC, 1, 0, 2)
    assert engine.slots[1].state == State.CLOSED
    event, = events(engine)
    assert event.word == 0x0000_0002_CDEF_AB13

    single_beat_page(engine, HOST, 1, 2, 4)
    assert engine.counters[Register.ERR_SLOT_BEATS] == 1
    assert engine.counters[Register.HOST_PAGES] == 2
    assert engine.counters[Register.GC_PAGES] == 1


# pages resumed after reset

def test_tail_after_reset_is_discarded():
    engine = Engine(8)
    open_slot(engine, 0, expected=2)
    for offset in range(100, PAGE_BEATS):
        engine.beat(HOST, tag_word(offset, 0), offset, offset == PAGE_BEATS - 1)
    assert engine.memory[0] == [0] * PAGE_BEATS
    assert engine.slots[0].received == 0
    assert engine.counters[Register.DISCARDED_BEATS] == PAGE_BEATS - 100
    assert sum(engine.counters.values()) == PAGE_BEATS - 100

    # the next page is applied, and the gc port still waits for its first page
    single_beat_page(engine, HOST, 0, 5, 0x77)
    single_beat_page(engine, GC, 0, 6, 0x88)
    assert engine.memory[0][5] == 0x77 and engine.memory[0][6] == 0
    assert engine.slots[0].received == 1
    assert engine.counters[Register.HOST_PAGES] == 1
    assert engine.counters[Register.GC_PAGES] == 0


def test_first_page_at_offset_zero_is_applied_after_reset():
    engine = Engine(8)
    open_slot(engine, 0)
    single_beat_page(engine, GC, 0, 0, 0x11)
    engine.reset()
    open_slot(engine, 1)
    engine.beat(HOST, tag_word(0, 1), 0x22, False)
    engine.beat(HOST, tag_word(7, 1), 0x33, True)
    assert engine.memory[1][0] == 0x22 and engine.memory[1][7] == 0x33
    assert engine.slots[1].received == 1


def test_discarded_beats_take_no_grant():
    engine = Engine(8)
    open_slot(engine, 2)
    engine.beat(GC, tag_word(40, 2), 0x44, False)
    single_beat_page(engine, HOST, 2, 0, 0x55)
    engine.beat(GC, tag_word(41, 2), 0x66, True)
    assert engine.memory[2][0] == 0x55
    assert engine.memory[2][40] == 0 and engine.memory[2][41] == 0
    assert engine.slots[2].received == 1


def test_remove_from_zero_wraps():
    engine = Engine(8)
    open_slot(engine, 0, expected=1023)
    single_beat_page(engine, HOST, 0, 0, 7, remove=1)
    assert engine.slots[0].received == 1023
    assert engine.slots[0].state == State.CLOSED


def test_patch_applied():
    engine = Engine(8)
    open_slot(engine, 0, stripe=0x0100, expected=9)
    open_slot(engine, 3, stripe=0x0200, expected=9)
    single_beat_page(engine, HOST, 3, 0, 0x0F)
    single_beat_page(engine, GC, 0, 0, 0x3C, patch=1, patch_slot=3, patch_stripe=0x0200)
    assert engine.memory[0][0] == 0x3C
    assert engine.memory[3][0] == 0x0F ^ 0x3C
    assert engine.slots[0].received == 1
    assert engine.slots[3].received == 0
    assert engine.counters[Register.PATCH_SKIPPED_PAGES] == 0


@pytest.mark.parametrize("patch_slot, patch_stripe", [
    (3, 0x0201),  # stripe differs
    (0, 0x0100),  # patch slot is the slot
    (1, 0x0000),  # FREE
    (6, 0x0000),  # out of range
])
def test_patch_skipped(patch_slot, patch_stripe):
    engine = Engine(8)
    open_slot(engine, 0, stripe=0x0100, expected=9)
    open_slot(engine, 3, stripe=0x0200, expected=9)
    single_beat_page(engine, GC, 0, 0, 0x3C, patch=1, patch_slot=patch_slot,
                     patch_stripe=patch_stripe)
    assert engine.memory[0][0] == 0x3C
    assert engine.memory[3][0] == 0
    assert engine.slots[0].received == 1
    assert engine.slots[3].received == 0
    assert engine.counters[Register.PATCH_SKIPPED_PAGES] == 1


def test_stale_patch_after_reuse():
    engine = Engine(8)
    open_slot(engine, 0, stripe=0x0300, expected=9)
    open_slot(engine, 1, stripe=0x0100, expected=1)
    single_beat_page(engine, HOST, 1, 0, 1)
    engine.sync()
    engine.command(command_word(Opcode.RELEASE, 1))
    open_slot(engine, 1, stripe=0x0200, expected=2)
    single_beat_page(engine, GC, 0, 0, 2, patch=1, patch_slot=1, patch_stripe=0x0100)
    assert engine.slots[1].received == 0
    assert engine.memory[1][0] == 0
    assert engine.counters[Register.PATCH_SKIPPED_PAGES] == 1


def test_tag_change_within_page():
    engine = Engine(8)
    open_slot(engine, 0, expected=9)
    engine.beat(HOST, tag_word(0, 0), 1, False)
    engine.beat(HOST, tag_word(1, 0, remove=1), 2, False)
    engine.beat(HOST, tag_word(2, 1), 4, False)
    engine.beat(HOST, tag_word(3, 0), 8, True)
    assert engine.counters[Register.ERR_TAG_BEATS] == 2
    assert engine.memory[0][:4] == [1, 0, 0, 8]
    assert engine.slots[0].received == 1


def test_outcome_kept_for_the_page():
    engine = Engine(8)
    open_slot(engine, 0, expected=9)
    engine.beat(HOST, tag_word(0, 0), 1, False)
    engine.command(command_word(Opcode.CLOSE, 0))
    engine.beat(HOST, tag_word(1, 0), 2, True)
    assert engine.memory[0][:2] == [1, 2]
    assert engine.slots[0].state == State.CLOSED
    assert events(engine)[0].word & 0x80


def test_pending_close_dropped_at_count():
    engine = Engine(8)
    open_slot(engine, 0, expected=1)
    engine.beat(HOST, tag_word(0, 0), 1, False)
    assert engine.command(command_word(Opcode.CLOSE, 0)) == Kind.ACK
    engine.beat(HOST, tag_word(1, 0), 2, True)
    event, = events(engine)
    assert event.word & 0x80 == 0


def test_pending_release_wins_over_count():
    engine = Engine(8)
    open_slot(engine, 0, expected=1)
    engine.beat(HOST, tag_word(0, 0), 1, False)
    assert engine.command(command_word(Opcode.RELEASE, 0)) == Kind.ACK
    engine.beat(HOST, tag_word(1, 0), 2, True)
    assert engine.slots[0].state == State.ABORTING
    assert engine.slots[0].received == 1
    engine.sync()
    assert [event.word & 0xF for event in events(engine)] == [Kind.ABORTED]


def test_release_open_slot_aborts():
    engine = Engine(8)
    open_slot(engine, 2, expected=9)
    single_beat_page(engine, HOST, 2, 0, 1)
    assert engine.command(command_word(Opcode.RELEASE, 2)) == Kind.ACK
    engine.sync()
    assert pages(engine) == []
    assert [event.word & 0xF for event in events(engine)] == [Kind.ABORTED]
    assert engine.slots[2].state == State.FREE
    assert engine.memory[2][0] == 0


# commands in each state

def reach(state):
    engine = Engine(8)
    if state == "FREE":
        return engine
    open_slot(engine, 1)
    if state == "OPEN held":
        engine.beat(HOST, tag_word(0, 1), 1, False)
    elif state == "OPEN pending":
        engine.beat(HOST, tag_word(0, 1), 1, False)
        engine.command(command_word(Opcode.CLOSE, 1))
    elif state == "CLOSED":
        engine.parity_hold(True)
        engine.command(command_word(Opcode.CLOSE, 1))
    elif state == "ABORTING":
        open_slot(engine, 0)
        engine.parity_hold(True)
        engine.command(command_word(Opcode.CLOSE, 0))
        engine.command(command_word(Opcode.RELEASE, 1))
    elif state == "DRAINED":
        engine.command(command_word(Opcode.CLOSE, 1))
        engine.sync()
    return engine


TABLE = {
    "FREE": (0, "ack", "refuse", "refuse"),
    "OPEN": (1, "refuse", "ack", "ack"),
    "OPEN held": (1, "refuse", "ack", "ack"),
    "OPEN pending": (1, "refuse", "refuse", "refuse"),
    "CLOSED": (2, "refuse", "refuse", "refuse"),
    "ABORTING": (5, "refuse", "refuse", "refuse"),
    "DRAINED": (4, "refuse", "refuse", "ack"),
}


@pytest.mark.parametrize("state", TABLE)
@pytest.mark.parametrize("opcode", [Opcode.OPEN, Opcode.CLOSE, Opcode.RELEASE])
def test_command_table(state, opcode):
    engine = reach(state)
    code, *outcomes = TABLE[state]
    refused = engine.counters[Register.CMD_REFUSED]
    kind = engine.command(command_word(opcode, 1, 0x12, 0x3456, 4, 0x0777))
    assert kind == (Kind.ACK if outcomes[opcode - 1] == "ack" else Kind.REFUSED)
    response = responses(engine)[-1]
    assert response.word == response_word(kind, 1, state=code, command_id=0x0777)
    assert engine.counters[Register.CMD_REFUSED] == refused + (kind == Kind.REFUSED)


@pytest.mark.parametrize("word", [
    command_word(Opcode.OPEN, 4, expected=1),
    command_word(Opcode.CLOSE, 7),
    command_word(0, 0, expected=1),
    command_word(4, 0, expected=1),
    command_word(15, 0, expected=1),
    command_word(Opcode.OPEN, 0, expected=0),
])
def test_malformed_commands_refused(word):
    engine = Engine(8)
    assert engine.command(word) == Kind.REFUSED
    assert responses(engine)[0].word & 0xFFFF_FC00_0000_000F == Kind.REFUSED


def test_slot_range_follows_banks():
    assert Engine(6).command(command_word(Opcode.OPEN, 3, expected=1)) == Kind.REFUSED
    assert Engine(10).command(command_word(Opcode.OPEN, 4, expected=1)) == Kind.ACK
    with pytest.raises(ValueError):
        Engine(7)


def test_timing_dependent_orders_raise():
    engine = Engine(8)
    open_slot(engine, 0, expected=1)
    single_beat_page(engine, HOST, 0, 0, 1)
    with pytest.raises(OrderError):
        engine.command(command_word(Opcode.RELEASE, 0))

    engine.beat(GC, tag_word(0, 1), 1, False)
    with pytest.raises(OrderError):
        engine.beat(HOST, tag_word(0, 1), 1, True)
    with pytest.raises(OrderError):
        engine.sync()


# registers

def test_counters_saturate_and_clear():
    engine = Engine(8)
    engine.counters[Register.CMD_REFUSED] = 0xFFFE
    engine.command(command_word(Opcode.CLOSE, 0))
    engine.command(command_word(Opcode.CLOSE, 0))
    assert engine.read(Register.CMD_REFUSED) == (0xFFFF, 0xFFFFFFFF, False)
    assert engine.write(Register.CMD_REFUSED, 0x1234) is False
    assert engine.read(Register.CMD_REFUSED)[0] == 0


def test_register_map():
    engine = Engine(10)
    assert engine.read(Register.ID)[0] == 0x50444501
    assert engine.read(Register.CONFIG)[0] == 0x5A
    open_slot(engine, 4, handle=0x12, stripe=0x3456, expected=7)
    assert engine.read(0x020) == (0x3456_1201, 0xFFFFFFFF, False)
    assert engine.read(0x050) == (0x0007_0000, 0xFFFFFFFF, False)
    for address in (0x00C, 0x024, 0x054, 0x09C, 0x002):
        assert engine.read(address)[2] is True
    assert engine.write(Register.ID, 0) is True
    assert engine.write(0x010, 0) is True


def test_reset_clears_and_marks_lost_outputs():
    engine = Engine(8)
    open_slot(engine, 0, expected=1)
    single_beat_page(engine, HOST, 0, 0, 1)
    engine.beat(HOST, tag_word(0, 1), 1, False)
    engine.reset()
    assert [event.word & 0xF for event in events(engine)] == [Kind.CLOSED, Kind.DRAINED]
    assert all(record.optional for record in events(engine) + pages(engine))
    assert pages(engine)[0].beats[0] == 1
    assert engine.pages == [None, None]
    assert all(slot.state == State.FREE for slot in engine.slots)
    assert all(value == 0 for value in engine.counters.values())
    assert engine.memory[0][0] == 0


# checker

def two_slot_log():
    engine = Engine(8)
    open_slot(engine, 0, expected=1)
    open_slot(engine, 1, expected=1)
    single_beat_page(engine, HOST, 0, 0, 1)
    single_beat_page(engine, HOST, 1, 1, 2)
    engine.sync()
    return engine.log


def feed(checker, records):
    for record in records:
        if isinstance(record, (Response, Event)):
            checker.response(record.word)
        elif isinstance(record, ParityPage):
            for offset, value in enumerate(record.beats):
                checker.parity(record.tag(offset), offset == PAGE_BEATS - 1, value)
        elif isinstance(record, ResetMark):
            checker.reset()


def test_checker_accepts_other_slot_order():
    log = two_slot_log()
    sent = [r for r in log if isinstance(r, Response)]
    sent += [r for r in log if isinstance(r, (Event, ParityPage)) and r.slot == 1]
    sent += [r for r in log if isinstance(r, (Event, ParityPage)) and r.slot == 0]
    checker = Checker(log)
    feed(checker, sent)
    checker.finish()


def test_checker_rejects_wrong_data():
    log = two_slot_log()
    sent = [r for r in log if isinstance(r, (Response, Event, ParityPage))]
    page = next(r for r in sent if isinstance(r, ParityPage))
    page = ParityPage(page.slot, page.handle, page.stripe, list(page.beats))
    page.beats[0] ^= 1 << 255
    sent = [page if isinstance(r, ParityPage) and r.slot == page.slot else r for r in sent]
    with pytest.raises(CheckError):
        feed(Checker(log), sent)


def test_checker_rejects_event_before_its_response():
    engine = Engine(8)
    open_slot(engine, 0)
    engine.command(command_word(Opcode.CLOSE, 0))
    log = engine.log
    checker = Checker(log)
    checker.response(log[0].word)
    with pytest.raises(CheckError):
        checker.response(log[2].word)


def test_checker_rejects_missing_output():
    log = two_slot_log()
    checker = Checker(log)
    feed(checker, [r for r in log if isinstance(r, Response)])
    with pytest.raises(CheckError):
        checker.finish()


# generated cases

def test_generator_is_deterministic(tmp_path):
    gen_cases.generate(tmp_path / "first", seed=5)
    gen_cases.generate(tmp_path / "second", seed=5)
    gen_cases.generate(tmp_path / "third", seed=6)
    names = sorted(path.name for path in (tmp_path / "first").iterdir())
    match, mismatch, errors = filecmp.cmpfiles(tmp_path / "first", tmp_path / "second",
                                                names, shallow=False)
    assert mismatch == [] and errors == [] and len(match) == len(names)
    assert not filecmp.cmp(tmp_path / "first" / "random_b8.stim.hex",
                           tmp_path / "third" / "random_b8.stim.hex", shallow=False)


def test_committed_cases_are_current(tmp_path):
    names = gen_cases.generate(tmp_path)
    committed = sorted(path.name for path in gen_cases.generated_files(CASES))
    assert committed == names
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, names, shallow=False)
    assert mismatch == [] and errors == []


def case_stems():
    stems = sorted({path.name.split(".")[0] for path in gen_cases.generated_files(CASES)})
    if not stems:
        pytest.fail(f"no cases in {CASES}")
    return stems


@pytest.mark.parametrize("stem", [name for name, _, _ in gen_cases.CASES])
def test_case_replays(stem):
    stimulus = CASES / f"{stem}.stim.hex"
    expected = CASES / f"{stem}.exp.hex"
    assert stimulus.read_text().startswith(case_file.GENERATED_LINE)
    assert expected.read_text().startswith(case_file.GENERATED_LINE)

    num_banks, records = case_file.read_stimulus(stimulus)
    engine, mismatches = case_file.replay(num_banks, records)
    assert mismatches == []
    assert case_file.expected_text(engine.log, num_banks) == expected.read_text()

    _, log = case_file.read_expected(expected)
    checker = Checker(log)
    feed(checker, [record for record in log if not getattr(record, "optional", False)])
    checker.finish()


def test_cases_are_small():
    total = sum(path.stat().st_size for path in gen_cases.generated_files(CASES))
    assert 0 < total < 1_000_000
    assert set(case_stems()) == {name for name, _, _ in gen_cases.CASES}


def test_check_command(tmp_path):
    expected = CASES / "basic_two_slots.exp.hex"
    _, log = case_file.read_expected(expected)
    lines = []
    for record in log:
        if isinstance(record, (Response, Event)):
            lines.append(f"rsp {record.word:x}")
        elif isinstance(record, ParityPage):
            for offset, value in enumerate(record.beats):
                lines.append(f"par {record.tag(offset):x} {int(offset == 511)} {value:x}")
    observed = tmp_path / "observed.txt"
    observed.write_text("\n".join(lines) + "\n")
    case_file.check_observed(expected, observed)

    bad = list(lines)
    index = next(i for i, line in enumerate(bad) if line.startswith("par"))
    bad[index] = bad[index].rsplit(" ", 1)[0] + " 1"
    observed.write_text("\n".join(bad) + "\n")
    with pytest.raises(CheckError):
        case_file.check_observed(expected, observed)


def test_abort_goes_ahead_of_a_waiting_drain():
    engine = Engine(8)
    for slot in range(3):
        open_slot(engine, slot)
    engine.parity_hold(True)
    engine.command(command_word(Opcode.RELEASE, 0))
    engine.command(command_word(Opcode.CLOSE, 1))
    engine.command(command_word(Opcode.RELEASE, 2))
    assert engine.slots[1].phase == "stalled"
    assert engine.slots[2].phase == "unsettled"
    with pytest.raises(OrderError):
        engine.command(command_word(Opcode.OPEN, 2, expected=1))


def test_checker_after_reset():
    engine = Engine(8)
    open_slot(engine, 0, expected=1)
    single_beat_page(engine, HOST, 0, 0, 1)
    engine.reset()
    open_slot(engine, 0, expected=1)
    log = engine.log
    page = next(r for r in log if isinstance(r, ParityPage))

    # the drain ended before the reset
    checker = Checker(log)
    feed(checker, log[:2])
    feed(checker, [page])
    checker.reset()
    feed(checker, [log[-1]])
    checker.finish()

    # the reset cut the page short
    checker = Checker(log)
    feed(checker, log[:2])
    checker.parity(page.tag(0), 0, page.beats[0])
    checker.reset()
    feed(checker, [log[-1]])
    checker.finish()
