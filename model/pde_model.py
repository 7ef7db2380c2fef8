"""Transaction-level reference model of parity_delta_engine.

Where an outcome depends on timing that the order of events does not fix, the
model masks the affected bits or raises OrderError.
"""

from dataclasses import dataclass
from enum import IntEnum

PAGE_BEATS = 512
COUNT_MASK = 0x3FF
COUNTER_MAX = 0xFFFF
RESPONSE_MASK = (1 << 64) - 1
LEGAL_BANKS = (6, 8, 10)

HOST = 0
GC = 1
PORT_NAMES = ("host", "gc")
TUSER_WIDTH = (13, 33)

ID_VALUE = 0x50444501


class State(IntEnum):
    FREE = 0
    OPEN = 1
    CLOSED = 2
    DRAINING = 3
    DRAINED = 4
    ABORTING = 5


class Opcode(IntEnum):
    OPEN = 1
    CLOSE = 2
    RELEASE = 3


class Kind(IntEnum):
    ACK = 1
    REFUSED = 2
    CLOSED = 3
    DRAINED = 4
    ABORTED = 5


class Cause(IntEnum):
    COUNT = 0
    COMMAND = 1


class Register(IntEnum):
    ID = 0x000
    CONFIG = 0x004
    STATUS = 0x008
    SLOT_STATE = 0x010
    SLOT_COUNT = 0x040
    ERR_SLOT_BEATS = 0x080
    ERR_TAG_BEATS = 0x084
    PATCH_SKIPPED_PAGES = 0x088
    CMD_REFUSED = 0x08C
    HOST_PAGES = 0x090
    GC_PAGES = 0x094
    DISCARDED_BEATS = 0x098


COUNTERS = (
    Register.ERR_SLOT_BEATS,
    Register.ERR_TAG_BEATS,
    Register.PATCH_SKIPPED_PAGES,
    Register.CMD_REFUSED,
    Register.HOST_PAGES,
    Register.GC_PAGES,
    Register.DISCARDED_BEATS,
)


class OrderError(Exception):
    """The event order cannot occur at dispatch, or its outcome depends on timing."""


# field packing

def command_word(opcode, slot, handle=0, stripe=0, expected=0, command_id=0):
    return ((opcode & 0xF)
            | (slot & 0x7) << 4
            | (handle & 0xFF) << 8
            | (stripe & 0xFFFF) << 16
            | (expected & 0x3FF) << 32
            | (command_id & 0xFFFF) << 48)


def tag_word(offset, slot, remove=0, patch=0, patch_slot=0, patch_stripe=0):
    return ((offset & 0x1FF)
            | (slot & 0x7) << 9
            | (remove & 1) << 12
            | (patch & 1) << 13
            | (patch_slot & 0x7) << 14
            | (patch_stripe & 0xFFFF) << 17)


def response_word(kind, slot, cause=0, handle=0, stripe=0, received=0,
                  state=0, command_id=0):
    return ((kind & 0xF)
            | (slot & 0x7) << 4
            | (cause & 1) << 7
            | (handle & 0xFF) << 8
            | (stripe & 0xFFFF) << 16
            | (received & 0x3FF) << 32
            | (state & 0x3F) << 42
            | (command_id & 0xFFFF) << 48)


def parity_tag(offset, slot, handle, stripe):
    return ((offset & 0x1FF)
            | (slot & 0x7) << 9
            | (handle & 0xFF) << 12
            | (stripe & 0xFFFF) << 20)


def response_fields(word):
    return {
        "kind": word & 0xF,
        "slot": (word >> 4) & 0x7,
        "cause": (word >> 7) & 1,
        "handle": (word >> 8) & 0xFF,
        "stripe": (word >> 16) & 0xFFFF,
        "received": (word >> 32) & 0x3FF,
        "state": (word >> 42) & 0x3F,
        "command_id": (word >> 48) & 0xFFFF,
    }


STATE_FIELD = 0x3F << 42


@dataclass(frozen=True)
class Tag:
    offset: int
    slot: int
    remove: int
    patch: int
    patch_slot: int
    patch_stripe: int

    @classmethod
    def decode(cls, tuser):
        return cls(
            offset=tuser & 0x1FF,
            slot=(tuser >> 9) & 0x7,
            remove=(tuser >> 12) & 1,
            patch=(tuser >> 13) & 1,
            patch_slot=(tuser >> 14) & 0x7,
            patch_stripe=(tuser >> 17) & 0xFFFF,
        )


# log records

@dataclass
class Response:
    word: int
    mask: int = RESPONSE_MASK


@dataclass
class Event:
    word: int
    responses_before: int
    optional: bool = False

    @property
    def slot(self):
        return (self.word >> 4) & 0x7


@dataclass
class ParityPage:
    slot: int
    handle: int
    stripe: int
    beats: list
    optional: bool = False

    def tag(self, offset=0):
        return parity_tag(offset, self.slot, self.handle, self.stripe)


@dataclass
class SyncMark:
    ordinal: int


@dataclass
class ResetMark:
    pass


# engine state

@dataclass
class Slot:
    state: State = State.FREE
    handle: int = 0
    stripe: int = 0
    expected: int = 0
    received: int = 0
    close_pending: bool = False
    release_pending: bool = False
    holds: int = 0
    # "settled" means the state is exact. An unsettled CLOSED slot may already
    # be DRAINING or DRAINED, and an unsettled ABORTING slot may be FREE. A
    # stalled slot is held in CLOSED, DRAINING or ABORTING by parity back-pressure.
    phase: str = "settled"
    responses_at_change: int = 0

    @property
    def pending(self):
        return self.close_pending or self.release_pending


@dataclass
class Page:
    port: int
    key: int
    tag: Tag
    applied: bool
    patch_applied: bool


class Engine:

    def __init__(self, num_banks=8):
        if num_banks not in LEGAL_BANKS:
            raise ValueError(f"NUM_BANKS {num_banks} is not 6, 8 or 10")
        self.num_banks = num_banks
        self.num_slots = num_banks // 2
        self.log = []
        self.responses = 0
        self.syncs = 0
        self._clear()

    def _clear(self):
        self.slots = [Slot() for _ in range(self.num_slots)]
        self.memory = [[0] * PAGE_BEATS for _ in range(self.num_slots)]
        self.counters = {register: 0 for register in COUNTERS}
        self.pages = [None, None]
        self.resync = [True, True]
        self.skipping = [False, False]
        self.parity_stopped = False

    def _count(self, register):
        self.counters[register] = min(self.counters[register] + 1, COUNTER_MAX)

    def _event(self, kind, number, cause=0):
        slot = self.slots[number]
        word = response_word(kind, number, cause, slot.handle, slot.stripe,
                             slot.received)
        self.log.append(Event(word, slot.responses_at_change))

    def _drain_stalled(self):
        # An abort that may still be running would go ahead of a waiting
        # drain, so the drain engine is only known to be stuck without one.
        if not self.parity_stopped:
            return False
        if any(slot.state == State.ABORTING and slot.phase == "unsettled"
               for slot in self.slots):
            return False
        return any(slot.state == State.CLOSED and slot.phase == "stalled"
                   for slot in self.slots)

    # slot transitions

    def _close(self, number, cause):
        slot = self.slots[number]
        slot.state = State.CLOSED
        slot.close_pending = False
        slot.release_pending = False
        slot.phase = "stalled" if self.parity_stopped else "unsettled"
        slot.responses_at_change = self.responses
        self._event(Kind.CLOSED, number, cause)

    def _abort(self, number):
        slot = self.slots[number]
        slot.state = State.ABORTING
        slot.close_pending = False
        slot.release_pending = False
        slot.phase = "stalled" if self._drain_stalled() else "unsettled"
        slot.responses_at_change = self.responses

    def _end_hold(self, number):
        slot = self.slots[number]
        slot.holds -= 1
        if slot.holds:
            return
        if slot.state == State.OPEN and slot.close_pending:
            self._close(number, Cause.COMMAND)
        elif slot.state == State.OPEN and slot.release_pending:
            self._abort(number)

    def _accepting(self, number):
        if number >= self.num_slots:
            return False
        slot = self.slots[number]
        return slot.state == State.OPEN and not slot.pending

    # beats

    def beat(self, port, tuser, data, last):
        if port not in (HOST, GC):
            raise ValueError(f"port {port}")
        if tuser >> TUSER_WIDTH[port]:
            raise ValueError(f"{PORT_NAMES[port]} tuser {tuser:#x} is too wide")
        if data >> 256 or data < 0:
            raise ValueError("beat data is wider than 256 bits")

        # a first beat after reset at an offset other than 0 ends a page begun before it
        tag = Tag.decode(tuser)
        if self.resync[port]:
            self.resync[port] = False
            self.skipping[port] = tag.offset != 0
        if self.skipping[port]:
            self.skipping[port] = not last
            self._count(Register.DISCARDED_BEATS)
            return

        # grants are whole pages
        if self.pages[1 - port] is not None:
            raise OrderError(
                f"{PORT_NAMES[port]} beat while a {PORT_NAMES[1 - port]} page is in progress")

        page = self.pages[port]
        if page is None:
            page = self._begin_page(port, tuser, tag)
            self.pages[port] = page
            self._apply(page, tag.offset, data)
        elif tuser >> 9 != page.key:
            self._count(Register.ERR_TAG_BEATS)
        else:
            self._apply(page, tag.offset, data)

        if last:
            self._end_page(page)

    def _begin_page(self, port, tuser, tag):
        applied = self._accepting(tag.slot)
        patch_applied = False
        if port == GC and tag.patch:
            patch_applied = (applied
                             and tag.patch_slot != tag.slot
                             and self._accepting(tag.patch_slot)
                             and self.slots[tag.patch_slot].stripe == tag.patch_stripe)
            if not patch_applied:
                self._count(Register.PATCH_SKIPPED_PAGES)
        if applied:
            self.slots[tag.slot].holds += 1
        if patch_applied:
            self.slots[tag.patch_slot].holds += 1
        return Page(port, tuser >> 9, tag, applied, patch_applied)

    def _apply(self, page, offset, data):
        if not page.applied:
            self._count(Register.ERR_SLOT_BEATS)
            return
        self.memory[page.tag.slot][offset] ^= data
        if page.patch_applied:
            self.memory[page.tag.patch_slot][offset] ^= data

    def _end_page(self, page):
        self._count(Register.HOST_PAGES if page.port == HOST else Register.GC_PAGES)
        self.pages[page.port] = None
        if not page.applied:
            return

        tag = page.tag
        changes = [(tag.slot, -1 if tag.remove else 1)]
        if page.patch_applied:
            changes.append((tag.patch_slot, -1))
        for number, step in changes:
            slot = self.slots[number]
            slot.received = (slot.received + step) & COUNT_MASK
            # a pending release wins over the count
            if (slot.state == State.OPEN and slot.received == slot.expected
                    and not slot.release_pending):
                self._close(number, Cause.COUNT)

        # The hold really ends at the last write, a few cycles later. Ending it
        # here is safe because commands are applied only after that write.
        for number, _ in changes:
            self._end_hold(number)

    # commands

    def command(self, word):
        opcode = word & 0xF
        number = (word >> 4) & 0x7
        handle = (word >> 8) & 0xFF
        stripe = (word >> 16) & 0xFFFF
        expected = (word >> 32) & 0x3FF
        command_id = (word >> 48) & 0xFFFF

        in_range = number < self.num_slots
        slot = self.slots[number] if in_range else None
        state = slot.state if in_range else 0
        mask = RESPONSE_MASK
        if slot is not None and slot.phase == "unsettled":
            mask &= ~STATE_FIELD
        elif slot is not None and slot.phase == "stalled" and slot.state == State.CLOSED:
            # CLOSED (2) and DRAINING (3) differ in bit 42 alone
            mask &= ~(1 << 42)

        accept = None
        if in_range and opcode == Opcode.OPEN and expected:
            if slot.state == State.ABORTING and slot.phase == "unsettled":
                raise OrderError(f"OPEN {number} while ABORTING may have ended")
            if slot.state == State.FREE:
                accept = self._open_slot
        elif in_range and opcode == Opcode.CLOSE:
            if slot.state == State.OPEN and not slot.pending:
                accept = self._close_command
        elif in_range and opcode == Opcode.RELEASE:
            if slot.state == State.CLOSED and slot.phase == "unsettled":
                raise OrderError(f"RELEASE {number} while the drain may have ended")
            if slot.state == State.OPEN and not slot.pending:
                accept = self._release_open
            elif slot.state == State.DRAINED:
                accept = self._release_drained

        kind = Kind.ACK if accept else Kind.REFUSED
        self.log.append(Response(
            response_word(kind, number, state=state, command_id=command_id), mask))
        self.responses += 1
        if accept:
            accept(number, handle, stripe, expected)
        else:
            self._count(Register.CMD_REFUSED)
        return kind

    def _open_slot(self, number, handle, stripe, expected):
        self.slots[number] = Slot(State.OPEN, handle, stripe, expected)

    def _close_command(self, number, *_):
        slot = self.slots[number]
        if slot.holds:
            slot.close_pending = True
        else:
            self._close(number, Cause.COMMAND)

    def _release_open(self, number, *_):
        slot = self.slots[number]
        if slot.holds:
            slot.release_pending = True
        else:
            self._abort(number)

    def _release_drained(self, number, *_):
        self.slots[number] = Slot()

    # parity back-pressure

    def parity_hold(self, stopped):
        if stopped and not self.parity_stopped:
            for slot in self.slots:
                if slot.phase == "unsettled":
                    raise OrderError("parity_tready held low while a drain or abort may be running")
        if not stopped:
            for slot in self.slots:
                if slot.phase == "stalled":
                    slot.phase = "unsettled"
        self.parity_stopped = stopped

    # sync: every drain and abort runs to its end

    def sync(self):
        if any(page is not None for page in self.pages):
            raise OrderError("sync with a page in progress")
        if self.parity_stopped:
            raise OrderError("sync while parity_tready is held low")

        for number, slot in enumerate(self.slots):
            if slot.state == State.ABORTING:
                self.memory[number] = [0] * PAGE_BEATS
                self._event(Kind.ABORTED, number)
                self.slots[number] = Slot()

        for number, slot in enumerate(self.slots):
            if slot.state == State.CLOSED:
                self.log.append(ParityPage(number, slot.handle, slot.stripe,
                                           list(self.memory[number])))
                self.memory[number] = [0] * PAGE_BEATS
                slot.state = State.DRAINED
                slot.phase = "settled"
                self._event(Kind.DRAINED, number)

        self.syncs += 1
        self.log.append(SyncMark(self.syncs))

    def reset(self):
        # drains and aborts that were running may or may not have ended
        for number, slot in enumerate(self.slots):
            if slot.state == State.CLOSED:
                self.log.append(ParityPage(number, slot.handle, slot.stripe,
                                           list(self.memory[number])))
                self._event(Kind.DRAINED, number)
            elif slot.state == State.ABORTING:
                self._event(Kind.ABORTED, number)

        # so every event and page since the last sync may be lost
        for record in reversed(self.log):
            if isinstance(record, (SyncMark, ResetMark)):
                break
            if isinstance(record, (Event, ParityPage)):
                record.optional = True
        self._clear()
        self.log.append(ResetMark())

    # registers

    def read(self, address):
        """Return (value, mask, error) of an APB read."""
        unsettled = any(slot.phase != "settled" for slot in self.slots)

        if address == Register.ID:
            return ID_VALUE, 0xFFFFFFFF, False
        if address == Register.CONFIG:
            return self.num_banks | self.num_slots << 4, 0xFFFFFFFF, False
        if address == Register.STATUS:
            busy = self._drain_stalled()
            value = 1 | busy << 1 | self._page_in_progress() << 7
            # the slot field is only defined while a drain runs
            mask = 0xFFFFFF8F
            if unsettled and not busy:
                mask &= ~0x2
            return value, mask, False
        if address in COUNTERS:
            return self.counters[Register(address)], 0xFFFFFFFF, False

        for base, reader in ((Register.SLOT_STATE, self._slot_state),
                             (Register.SLOT_COUNT, self._slot_count)):
            index, remainder = divmod(address - base, 4)
            if remainder == 0 and 0 <= index < self.num_slots:
                return reader(index)

        return 0, 0, True

    def _page_in_progress(self):
        return any(page is not None for page in self.pages)

    def _slot_state(self, number):
        slot = self.slots[number]
        held = slot.holds > 0
        value = (slot.state
                 | slot.close_pending << 3
                 | slot.release_pending << 4
                 | held << 5
                 | slot.handle << 8
                 | slot.stripe << 16)
        mask = 0xFFFFFFFF
        if slot.phase == "unsettled":
            mask &= ~0x7
        elif slot.phase == "stalled" and slot.state == State.CLOSED:
            mask &= ~0x1
        if slot.state == State.FREE or (slot.state == State.ABORTING
                                        and slot.phase == "unsettled"):
            mask &= 0xFF

        # a dropped page may or may not hold its slot
        for page in self.pages:
            if page is not None and not page.applied and page.tag.slot == number:
                mask &= ~(1 << 5)
        return value, mask, False

    def _slot_count(self, number):
        slot = self.slots[number]
        value = slot.received | slot.expected << 16
        mask = 0xFFFFFFFF
        if slot.state == State.FREE or (slot.state == State.ABORTING
                                        and slot.phase == "unsettled"):
            mask = 0
        return value, mask, False

    def write(self, address, data):
        """Return the error flag of an APB write."""
        if address in COUNTERS:
            self.counters[Register(address)] = 0
            return False
        return True


# output checking

class CheckError(Exception):
    pass


class Checker:
    """Compare what the engine sent with the model's expected log.

    Responses are compared in order. Events and parity pages are compared in
    order per slot, since their order across slots is free. An event must not
    arrive before the responses that precede its cause.
    """

    def __init__(self, expected):
        self.segments = [[]]
        for record in expected:
            if isinstance(record, ResetMark):
                self.segments.append([])
            elif not isinstance(record, SyncMark):
                self.segments[-1].append(record)
        self.segment = 0
        self.responses_total = 0
        self._load()

    def _load(self):
        records = self.segments[self.segment]
        self.responses = [r for r in records if isinstance(r, Response)]
        self.events = {}
        self.pages = {}
        for record in records:
            if isinstance(record, Event):
                self.events.setdefault(record.slot, []).append(record)
            elif isinstance(record, ParityPage):
                self.pages.setdefault(record.slot, []).append(record)
        self.partial = []

    def response(self, word):
        kind = word & 0xF
        if kind in (Kind.ACK, Kind.REFUSED):
            if not self.responses:
                raise CheckError(f"unexpected response {word:016x}")
            want = self.responses.pop(0)
            if (word ^ want.word) & want.mask:
                raise CheckError(
                    f"response {word:016x}, expected {want.word:016x} mask {want.mask:016x}")
            self.responses_total += 1
            return

        slot = (word >> 4) & 0x7
        queue = self.events.get(slot, [])
        while queue and queue[0].optional and queue[0].word != word:
            queue.pop(0)
        if not queue:
            raise CheckError(f"unexpected event {word:016x}")
        want = queue.pop(0)
        if word != want.word:
            raise CheckError(f"event {word:016x}, expected {want.word:016x}")
        if self.responses_total < want.responses_before:
            raise CheckError(
                f"event {word:016x} before response {want.responses_before}")

    def parity(self, tuser, last, data):
        offset = len(self.partial)
        if tuser & 0x1FF != offset:
            raise CheckError(f"parity offset {tuser & 0x1FF}, expected {offset}")
        if bool(last) != (offset == PAGE_BEATS - 1):
            raise CheckError(f"parity tlast {last} at offset {offset}")
        self.partial.append((tuser, data))
        if not last:
            return

        slot = (self.partial[0][0] >> 9) & 0x7
        queue = self.pages.get(slot, [])
        beats = self.partial
        self.partial = []
        while queue:
            want = queue.pop(0)
            if self._page_matches(want, beats):
                return
            if not want.optional:
                raise CheckError(self._page_difference(want, beats))
        raise CheckError(f"unexpected parity page for slot {slot}")

    @staticmethod
    def _page_matches(want, beats):
        return all(tuser == want.tag(offset) and data == want.beats[offset]
                   for offset, (tuser, data) in enumerate(beats))

    @staticmethod
    def _page_difference(want, beats):
        for offset, (tuser, data) in enumerate(beats):
            if tuser != want.tag(offset):
                return f"parity tuser {tuser:09x} at offset {offset}, expected {want.tag(offset):09x}"
            if data != want.beats[offset]:
                return (f"slot {want.slot} parity offset {offset}: {data:064x}, "
                        f"expected {want.beats[offset]:064x}")
        return "parity page differs"

    def reset(self):
        self._require_done()
        self.segment += 1
        if self.segment >= len(self.segments):
            raise CheckError("reset not in the expected log")
        self._load()

    def finish(self):
        self._require_done()
        if self.segment != len(self.segments) - 1:
            raise CheckError("fewer resets than expected")

    def _require_done(self):
        if self.responses:
            raise CheckError(f"{len(self.responses)} responses missing")
        for kind, table in (("event", self.events), ("parity page", self.pages)):
            for slot, queue in table.items():
                missing = [r for r in queue if not r.optional]
                if missing:
                    raise CheckError(f"{len(missing)} {kind}s of slot {slot} missing")
