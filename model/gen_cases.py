"""Generate the directed and random cases of tests/cases from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from case_file import (  # noqa: E402
    GENERATED_LINE, Beats, Command, ParityHold, Read, Reset, Sync, Write,
    apply, expected_text, stimulus_text,
)
from pde_model import (  # noqa: E402
    COUNTERS, GC, HOST, PAGE_BEATS, Engine, Opcode, OrderError, Register,
    State, command_word, tag_word,
)

DEFAULT_SEED = 1
DEFAULT_BANKS = 8


class CaseBuilder:

    def __init__(self, name, num_banks, seed):
        self.name = name
        self.num_banks = num_banks
        self.engine = Engine(num_banks)
        self.records = []
        self.random = random.Random(f"{seed}:{name}")
        self.command_id = 0

    def _apply(self, record):
        result = apply(self.engine, record)
        self.records.append(record)
        return result

    def data(self, count):
        return [self.random.getrandbits(256) for _ in range(count)]

    # commands

    def command(self, opcode, slot, handle=0, stripe=0, expected=0, extra=0):
        self.command_id = (self.command_id + 1) & 0xFFFF
        word = command_word(opcode, slot, handle, stripe, expected, self.command_id) | extra
        self._apply(Command(word))

    def open(self, slot, handle, stripe, expected):
        self.command(Opcode.OPEN, slot, handle, stripe, expected)

    def close(self, slot):
        self.command(Opcode.CLOSE, slot)

    def release(self, slot):
        self.command(Opcode.RELEASE, slot)

    # beats

    def beats(self, port, tuser, data, last=False):
        self._apply(Beats(port, tuser, list(data), last))
        return data

    def page(self, port, slot, length=PAGE_BEATS, start=0, remove=0,
             patch_slot=None, patch_stripe=0, data=None, last=True):
        patch = patch_slot is not None
        tuser = tag_word(start, slot, remove, patch, patch_slot or 0, patch_stripe)
        if data is None:
            data = self.data(length)
        return self.beats(port, tuser, data, last)

    # registers and control

    def read(self, address):
        value, mask, error = self.engine.read(address)
        self._apply(Read(address, value, mask, error))

    def write(self, address, data=0):
        error = self.engine.write(address, data)
        self.records.append(Write(address, data, error))

    def read_slot(self, slot):
        self.read(Register.SLOT_STATE + 4 * slot)
        self.read(Register.SLOT_COUNT + 4 * slot)

    def read_all(self):
        self.read(Register.STATUS)
        for slot in range(self.engine.num_slots):
            self.read_slot(slot)
        for register in COUNTERS:
            self.read(register)

    def sync(self):
        self._apply(Sync(self.engine.syncs + 1))

    def reset(self):
        self._apply(Reset())

    def parity_hold(self, stopped):
        self._apply(ParityHold(stopped))


# directed cases

def basic_two_slots(case):
    case.open(0, 0x11, 0x0100, 100)
    case.open(1, 0x22, 0x0200, 100)
    case.page(HOST, 0)
    case.page(GC, 1, length=40)
    case.page(HOST, 1, length=64, start=100)

    # offsets wrap from 511 to 0 within the page
    case.page(GC, 0, length=16, start=500)
    case.read_all()

    case.close(0)
    case.close(1)
    case.sync()
    case.read_all()

    case.release(0)
    case.release(1)
    case.read_all()


def close_on_count(case):
    case.open(2, 0x21, 0x2100, 3)
    case.page(HOST, 2)
    case.page(GC, 2, length=24)
    case.page(HOST, 2, length=8, start=256)

    # the slot closed at the page end, so CLOSE is refused
    case.close(2)
    case.read_slot(2)
    case.sync()
    case.read_all()

    case.release(2)
    case.read_all()


def add_and_remove(case):
    case.open(1, 0x31, 0x1000, 2)
    first = case.page(HOST, 1, length=64)
    case.page(GC, 1, length=32)
    case.page(HOST, 1, length=64, remove=1, data=first)
    case.read_slot(1)
    case.page(GC, 1, length=16, start=200)

    # a remove from 0 wraps to 1023 and meets the expected count
    case.open(3, 0x33, 0x3000, 1023)
    case.page(GC, 3, length=8, remove=1)
    case.sync()
    case.read_all()

    case.release(1)
    case.release(3)


def patching_page(case):
    case.open(0, 0x40, 0x0A00, 10)
    case.open(3, 0x43, 0x0B00, 10)
    case.open(2, 0x42, 0x0C00, 1023)
    case.page(HOST, 3, length=48)
    case.page(HOST, 3, length=32, start=32)
    case.page(GC, 0, patch_slot=3, patch_stripe=0x0B00)

    # patches that are skipped
    case.page(GC, 0, length=8, patch_slot=3, patch_stripe=0x0B01)
    case.page(GC, 0, length=8, patch_slot=0, patch_stripe=0x0A00)
    case.page(GC, 0, length=8, patch_slot=1, patch_stripe=0x0000)
    case.page(GC, 0, length=8, patch_slot=6, patch_stripe=0x0000)
    case.page(GC, 1, length=8, patch_slot=3, patch_stripe=0x0B00)
    case.read(Register.PATCH_SKIPPED_PAGES)

    case.page(GC, 0, length=16, start=300, remove=1, patch_slot=3, patch_stripe=0x0B00)

    # the patch takes slot 2 from 0 to 1023, its expected count
    case.page(GC, 3, length=4, patch_slot=2, patch_stripe=0x0C00)
    case.read_all()

    case.close(0)
    case.close(3)
    case.sync()
    case.read_all()
    for slot in (0, 2, 3):
        case.release(slot)


def patch_slot_held(case):
    case.open(0, 0x50, 0x5000, 10)
    case.open(1, 0x51, 0x5100, 10)
    case.page(HOST, 1, length=64)
    case.page(GC, 0, length=100, patch_slot=1, patch_stripe=0x5100, last=False)
    case.read_slot(0)
    case.read_slot(1)

    case.close(1)
    case.release(0)
    case.read_slot(0)
    case.read_slot(1)
    case.close(0)
    case.release(1)

    case.page(GC, 0, length=60, start=100, patch_slot=1, patch_stripe=0x5100)
    case.sync()
    case.read_all()
    case.release(1)


def stale_patch_after_reuse(case):
    case.open(1, 0x61, 0x0100, 2)
    case.open(0, 0x60, 0x0300, 50)
    case.page(HOST, 1, length=40)
    case.page(GC, 1, length=24)
    case.sync()
    case.release(1)

    case.open(1, 0x62, 0x0200, 2)
    case.page(HOST, 1, length=16)

    # a relocation for the old stripe of slot 1
    case.page(GC, 0, length=16, patch_slot=1, patch_stripe=0x0100)
    case.read_slot(1)
    case.read(Register.PATCH_SKIPPED_PAGES)

    case.page(HOST, 1, length=8, start=400)
    case.close(0)
    case.sync()
    case.read_all()


def tag_change(case):
    case.open(0, 0x70, 0x7000, 20)
    case.open(1, 0x71, 0x7100, 20)
    case.open(2, 0x72, 0x7200, 20)

    case.page(HOST, 0, length=10, last=False)
    case.page(HOST, 1, length=1, start=10, last=False)
    case.page(HOST, 0, length=9, start=11, last=False)
    case.page(HOST, 0, length=1, start=20, remove=1, last=False)
    case.page(HOST, 0, length=43, start=21)

    case.page(GC, 1, length=8, patch_slot=2, patch_stripe=0x7200, last=False)
    case.page(GC, 1, length=1, start=8, last=False)
    case.page(GC, 1, length=1, start=9, patch_slot=3, patch_stripe=0x7200, last=False)
    case.page(GC, 1, length=1, start=10, patch_slot=2, patch_stripe=0x7201, last=False)
    case.page(GC, 2, length=1, start=11, patch_slot=2, patch_stripe=0x7200, last=False)
    case.page(GC, 1, length=4, start=12, patch_slot=2, patch_stripe=0x7200)
    case.read_all()

    for slot in range(3):
        case.close(slot)
    case.sync()
    case.read_all()


def tag_change_at_page_end(case):
    case.open(0, 0x80, 0x8000, 2)

    # a tag error on the tlast beat still ends the page
    case.page(HOST, 0, length=63, last=False)
    case.page(HOST, 1, length=1, start=63)
    case.read_slot(0)

    # tag errors in a page that fails the slot check
    case.page(GC, 3, length=4, last=False)
    case.page(GC, 3, length=2, start=4, remove=1, last=False)
    case.page(GC, 3, length=2, start=6)
    case.read_all()

    case.page(HOST, 0, length=4, start=40)
    case.sync()
    case.read_all()


def beats_to_closed_slots(case):
    case.page(HOST, 2, length=32)
    case.page(GC, 5, length=8)
    case.page(HOST, 7, length=4)

    case.open(0, 0x90, 0x9000, 10)
    case.open(1, 0x91, 0x9100, 1)
    case.page(HOST, 1, length=16)
    case.page(GC, 1, length=8, start=100)
    case.sync()
    case.page(HOST, 1, length=8, start=200)

    case.release(0)
    case.page(GC, 0, length=8)
    case.sync()
    case.read_all()

    # slots that took no beats drain as zero pages
    case.open(2, 0x92, 0x9200, 5)
    case.open(0, 0x93, 0x9300, 5)
    case.release(1)
    case.open(1, 0x94, 0x9400, 5)
    for slot in range(3):
        case.close(slot)
    case.sync()
    case.read_all()


def release_open_slot(case):
    case.open(3, 0xA3, 0xA300, 10)
    case.page(HOST, 3)
    case.page(GC, 3, length=20)
    case.read_slot(3)

    case.release(3)
    case.read_slot(3)
    case.sync()
    case.read_all()

    # the slot reopens with every word zero
    case.open(3, 0xA4, 0xA400, 1)
    case.page(GC, 3, length=12, start=7)
    case.sync()
    case.read_all()
    case.release(3)


def command_in_each_state(case):
    # malformed commands and slots out of range
    case.command(Opcode.OPEN, 4, 0xB4, 0xB400, 1)
    case.command(Opcode.CLOSE, 7)
    case.command(Opcode.RELEASE, 5)
    for opcode in (0, 4, 15):
        case.command(opcode, 0, 0xB0, 0xB000, 1)
    case.command(Opcode.OPEN, 0, 0xB0, 0xB000, 0)

    # FREE
    case.close(0)
    case.release(0)
    case.command(Opcode.OPEN, 0, 0xB0, 0xB000, 3, extra=1 << 7 | 0x3F << 42)
    case.read_slot(0)

    # OPEN, then OPEN and held
    case.open(0, 0xB0, 0xB000, 3)
    case.page(HOST, 0, length=64, last=False)
    case.read(Register.STATUS)
    case.read_slot(0)
    case.open(0, 0xB0, 0xB000, 3)
    case.close(0)
    case.read_slot(0)

    # OPEN with a command pending
    case.open(0, 0xB0, 0xB000, 3)
    case.close(0)
    case.release(0)
    case.page(HOST, 0, length=64, start=64)

    # RELEASE of a held slot
    case.open(1, 0xB1, 0xB100, 5)
    case.page(GC, 1, length=32, last=False)
    case.release(1)
    case.read_slot(1)
    case.open(1, 0xB1, 0xB100, 5)
    case.close(1)
    case.release(1)
    case.page(GC, 1, length=16, start=32)
    case.sync()
    case.read_all()

    # DRAINED
    case.open(0, 0xB0, 0xB000, 3)
    case.close(0)
    case.release(0)
    case.read_slot(0)

    # a pending CLOSE is dropped when the page end reaches the count
    case.open(0, 0xC0, 0xC000, 1)
    case.page(HOST, 0, length=16, last=False)
    case.close(0)
    case.page(HOST, 0, length=1, start=16)
    case.close(0)
    case.sync()
    case.release(0)

    # parity_tready low keeps CLOSED and DRAINING slots, and an ABORTING slot behind them
    case.open(2, 0xB2, 0xB200, 4)
    case.open(3, 0xB3, 0xB300, 4)
    case.page(HOST, 2, length=24)
    case.page(GC, 3, length=24)
    case.parity_hold(True)
    case.close(2)
    case.open(2, 0xB2, 0xB200, 4)
    case.close(2)
    case.release(2)
    case.release(3)
    case.open(3, 0xB3, 0xB300, 4)
    case.close(3)
    case.release(3)
    case.read_all()
    case.parity_hold(False)
    case.sync()
    case.read_all()
    case.release(2)


def release_pending_at_count(case):
    case.open(1, 0xD1, 0xD100, 1)
    case.page(HOST, 1, length=40, last=False)
    case.release(1)
    case.read_slot(1)
    case.page(HOST, 1, length=24, start=40)
    case.read_slot(1)
    case.sync()
    case.read_all()
    case.release(1)


def reset_in_traffic(case):
    case.read(Register.ID)
    case.read(Register.CONFIG)
    case.open(0, 0xE0, 0xE000, 10)
    case.open(1, 0xE1, 0xE100, 2)
    case.page(HOST, 0, length=48)
    case.page(GC, 1, length=16)
    case.page(HOST, 1, length=16, start=16)
    case.page(GC, 2, length=4)
    case.read_all()

    case.page(HOST, 0, length=100, last=False)
    case.reset()
    case.read_all()

    # the source resumes its page in mid-page, so the tail is discarded
    case.open(0, 0xE2, 0xE200, 1)
    case.page(HOST, 0, length=PAGE_BEATS - 100, start=100)
    case.page(GC, 0, length=3, start=7)
    case.read_all()
    case.page(HOST, 0, length=8)
    case.sync()
    case.read_all()

    # unused addresses and read-only registers
    for address in (0x00C, 0x020, 0x050, 0x09C, 0x0FC, 0xFFC, 0x002):
        case.read(address)
    case.write(Register.ID, 0x12345678)
    case.write(Register.SLOT_STATE, 0xFFFFFFFF)
    case.write(0x0A0, 1)
    case.read(Register.ID)

    for register in COUNTERS:
        case.write(register, 0xFFFFFFFF)
    case.read_all()


# random cases

def random_traffic(case, steps=120, full_page=True):
    rand = case.random
    slots = case.engine.num_slots
    stripes = [rand.getrandbits(16) for _ in range(6)]

    def pick_slot():
        return rand.randrange(slots) if rand.random() < 0.9 else rand.randrange(slots, 8)

    # An order whose outcome depends on timing is retried after a sync, or
    # left out in mid-page where a sync cannot be placed.
    def command_with_retry(action):
        try:
            action()
        except OrderError:
            if any(page is not None for page in case.engine.pages):
                return
            case.sync()
            action()

    def random_command(slot=None):
        slot = pick_slot() if slot is None else slot
        opcode = rand.choice((Opcode.OPEN, Opcode.CLOSE, Opcode.RELEASE))
        if slot < slots and rand.random() < 0.8:
            state = case.engine.slots[slot].state
            if state in (State.FREE, State.ABORTING):
                opcode = Opcode.OPEN
            elif state == State.OPEN:
                opcode = rand.choice((Opcode.OPEN, Opcode.CLOSE, Opcode.CLOSE, Opcode.RELEASE))
            else:
                opcode = Opcode.RELEASE
        elif rand.random() < 0.1:
            opcode = rand.choice((0, 5, 9))
        expected = rand.choice((1, 2, 4, 6, 8, 12, rand.randrange(1, 1024)))
        command_with_retry(lambda: case.command(
            opcode, slot, rand.getrandbits(8), rand.choice(stripes), expected))

    def random_page():
        port = rand.choice((HOST, GC))
        open_slots = [n for n in range(slots) if case.engine.slots[n].state == State.OPEN]
        slot = rand.choice(open_slots) if open_slots and rand.random() < 0.85 else pick_slot()
        length = rand.randrange(1, 17)
        start = rand.randrange(PAGE_BEATS)
        remove = int(rand.random() < 0.25)
        patch_slot = None
        patch_stripe = 0
        if port == GC and rand.random() < 0.5:
            others = [n for n in open_slots if n != slot]
            patch_slot = rand.choice(others) if others and rand.random() < 0.85 else pick_slot()
            target = case.engine.slots[patch_slot] if patch_slot < slots else None
            if target is not None and target.state == State.OPEN and rand.random() < 0.8:
                patch_stripe = target.stripe
            else:
                patch_stripe = rand.choice(stripes)
        tuser = tag_word(start, slot, remove, patch_slot is not None, patch_slot or 0,
                         patch_stripe)

        # a page may be split by a command or carry a beat with another tag
        split = rand.randrange(1, length) if length > 1 and rand.random() < 0.2 else None
        wrong = rand.randrange(1, length) if length > 1 and rand.random() < 0.1 else None
        data = case.data(length)
        index = 0
        while index < length:
            if index == wrong:
                bit = rand.randrange(9, 13 if port == HOST else 33)
                case.beats(port, tag_word(start + index, 0) ^ (tuser & ~0x1FF) ^ 1 << bit,
                           data[index:index + 1], index == length - 1)
                index += 1
                continue
            end = min(x for x in (split, wrong, length) if x is not None and x > index)
            case.beats(port, (tuser & ~0x1FF) | (start + index) % PAGE_BEATS,
                       data[index:end], end == length)
            if end == split:
                random_command(rand.choice((slot % slots, (patch_slot or 0) % slots)))
            index = end

    case.open(0, 0x01, stripes[0], 3)
    if full_page:
        case.page(HOST, 0)

    for _ in range(steps):
        choice = rand.random()
        if choice < 0.45:
            random_page()
        elif choice < 0.80:
            random_command()
        elif choice < 0.88:
            address = rand.choice([Register.STATUS]
                                  + [Register.SLOT_STATE + 4 * s for s in range(slots)]
                                  + [Register.SLOT_COUNT + 4 * s for s in range(slots)]
                                  + list(COUNTERS) + [0x00C, 0x010 + 4 * slots])
            case.read(address)
        elif choice < 0.90:
            case.write(rand.choice(COUNTERS))
        else:
            case.sync()

    # close everything that is open and drain it
    for slot in range(slots):
        if case.engine.slots[slot].state == State.OPEN:
            case.close(slot)
    case.sync()
    case.read_all()
    for slot in range(slots):
        if case.engine.slots[slot].state == State.DRAINED:
            case.release(slot)
    case.sync()
    case.read_all()


CASES = [
    ("basic_two_slots", DEFAULT_BANKS, basic_two_slots),
    ("close_on_count", DEFAULT_BANKS, close_on_count),
    ("add_and_remove", DEFAULT_BANKS, add_and_remove),
    ("patching_page", DEFAULT_BANKS, patching_page),
    ("patch_slot_held", DEFAULT_BANKS, patch_slot_held),
    ("stale_patch_after_reuse", DEFAULT_BANKS, stale_patch_after_reuse),
    ("tag_change", DEFAULT_BANKS, tag_change),
    ("tag_change_at_page_end", DEFAULT_BANKS, tag_change_at_page_end),
    ("beats_to_closed_slots", DEFAULT_BANKS, beats_to_closed_slots),
    ("release_open_slot", DEFAULT_BANKS, release_open_slot),
    ("command_in_each_state", DEFAULT_BANKS, command_in_each_state),
    ("release_pending_at_count", DEFAULT_BANKS, release_pending_at_count),
    ("reset_in_traffic", DEFAULT_BANKS, reset_in_traffic),
    ("random_b6", 6, random_traffic),
    ("random_b8", 8, lambda case: random_traffic(case, full_page=False)),
    ("random_b10", 10, random_traffic),
]


def build(name, num_banks, function, seed):
    case = CaseBuilder(name, num_banks, seed)
    function(case)
    return (stimulus_text(case.records, num_banks),
            expected_text(case.engine.log, num_banks))


def generate(directory, seed=DEFAULT_SEED):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    written = set()
    for name, num_banks, function in CASES:
        stimulus, expected = build(name, num_banks, function, seed)
        for suffix, text in ((".stim.hex", stimulus), (".exp.hex", expected)):
            path = directory / (name + suffix)
            path.write_text(text)
            written.add(path.name)

    # files of cases that no longer exist, leaving files that others wrote
    for path in generated_files(directory):
        if path.name not in written:
            path.unlink()
    return sorted(written)


def generated_files(directory):
    return sorted(path for path in Path(directory).glob("*.hex")
                  if path.read_text().startswith(GENERATED_LINE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    arguments = parser.parse_args()
    names = generate(arguments.out, arguments.seed)
    total = sum((Path(arguments.out) / name).stat().st_size for name in names)
    print(f"{len(names)} files, {total} bytes in {arguments.out}")


if __name__ == "__main__":
    main()
