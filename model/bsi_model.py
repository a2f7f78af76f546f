"""Reference model of Delphinus-BSI at the level of port transactions."""

from dataclasses import dataclass

import numpy as np

SLOTS = 16
RANGE_BINS = 256
DOPPLER_BINS = 16
PARTITIONS = 8
BINS_PER_PARTITION = RANGE_BINS // PARTITIONS
QUEUE_DEPTH = 4
# Beams issued ahead of the beam port's transfers: the scheduler's offer and the port's two registers
BEAMS_AHEAD = 3
# Cycles without a transfer or a retirement after which every beam that may wait has been issued
SETTLE_CYCLES = 8
NO_LIMIT = 1 << 30
RESET_SCALE = 0x20
SUM_MAX = 0xFFFF

KIND_DETECTION = 0x1
KIND_END_OF_BEAM = 0x2
KIND_STATUS = 0x3

DROP_BEAM_DIFFERS = 1
DROP_TOO_OLD = 2
DROP_NOT_OUTSTANDING = 3

MALFORMED_NO_MARKER = 1
MALFORMED_TYPE = 2
MALFORMED_HEADER_BIT = 3
MALFORMED_BODY_BIT = 4


class ScenarioError(Exception):
    """A stimulus whose outcome the specification or the stated bounds leave open, or that stalls."""


@dataclass(frozen=True)
class Config:
    revisits: int
    codebook: tuple
    scales: tuple

    @staticmethod
    def reset():
        return Config(1, tuple(range(SLOTS)), (RESET_SCALE,) * SLOTS)


@dataclass(frozen=True)
class Transfer:
    index: int
    beam: int
    slot: int
    visit: int
    last: bool
    scale: int

    @property
    def sequence(self):
        return self.index & 0xFF


# Records

def detection_record(slot, beam, range_bin, doppler, cut, training_sum):
    return (KIND_DETECTION << 60 | slot << 56 | beam << 52 | range_bin << 44 | doppler << 40
            | cut << 24 | training_sum)


def end_of_beam_record(slot, beam, visits, detections):
    return KIND_END_OF_BEAM << 60 | slot << 56 | beam << 52 | visits << 16 | detections


def dropped_record(beam, sequence, reason):
    return KIND_STATUS << 60 | 1 << 56 | beam << 52 | sequence << 44 | reason << 40


def malformed_record(reason, beat):
    return KIND_STATUS << 60 | 2 << 56 | reason << 40 | (beat & 0xFFFFFFFF)


def empty_slot_record(slot, beam):
    return KIND_STATUS << 60 | 3 << 56 | slot << 52 | beam << 48


def bist_record(open_slots):
    return KIND_STATUS << 60 | 4 << 56 | open_slots


def timeout_record(slot, beam, sequence):
    return KIND_STATUS << 60 | 5 << 56 | slot << 52 | beam << 48 | sequence << 40


# CFAR

def _shift_range(plane, offset):
    """Column r of the result holds column r + offset of the plane, or zero beyond the edges."""
    shifted = np.zeros_like(plane)
    if offset >= 0:
        shifted[:, :RANGE_BINS - offset] = plane[:, offset:]
    else:
        shifted[:, -offset:] = plane[:, :RANGE_BINS + offset]
    return shifted


def training_sums(sums):
    """S and N of every cell of a [Doppler][range] map."""
    plane = np.asarray(sums, dtype=np.int64)
    ones = np.ones_like(plane)
    total = np.zeros_like(plane)
    count = np.zeros_like(plane)
    for doppler_offset in range(-3, 4):
        rows = np.roll(plane, -doppler_offset, axis=0)
        for range_offset in range(-3, 4):
            if abs(doppler_offset) <= 1 and abs(range_offset) <= 1:
                continue
            total += _shift_range(rows, range_offset)
            count += _shift_range(ones, range_offset)
    return total, count


def detect(sums, scale):
    """Detections of one slot pass as (range, Doppler, CUT, S), in the output order of each partition."""
    plane = np.asarray(sums, dtype=np.int64)
    total, count = training_sums(plane)
    hits = 8 * plane * count > scale * total
    found = []
    for partition in range(PARTITIONS):
        for group in range(8):
            first_bin = partition * BINS_PER_PARTITION + 4 * group
            for doppler in range(DOPPLER_BINS):
                for range_bin in range(first_bin, first_bin + 4):
                    if hits[doppler, range_bin]:
                        found.append((range_bin, doppler, int(plane[doppler, range_bin]),
                                      int(total[doppler, range_bin])))
    return found


# Events

@dataclass
class Status:
    word: int


@dataclass
class SlotPass:
    slot: int
    beam: int
    visits: int
    scale: int
    detections: list
    end_of_beam: int

    def records(self):
        return [detection_record(self.slot, self.beam, *found) for found in self.detections]


@dataclass
class FreeOrder:
    """Events that one step produces and whose order the specification leaves free."""
    events: list


class Scheduler:
    """Issue order of the beam port within one reset phase."""

    def __init__(self):
        self.base_shadow = Config.reset()
        self.shadow_updates = []
        self.active = Config.reset()
        self.transfers = []
        self.slot = 0
        self.visit = 0

    def update_shadow(self, config, issued_low, issued_high):
        self.shadow_updates.append((issued_low, issued_high, config))

    def shadow_at(self, index):
        shadow = self.base_shadow
        for issued_low, issued_high, config in self.shadow_updates:
            if index >= issued_high:
                shadow = config
            elif index >= issued_low:
                raise ScenarioError(f"beam {index} may be issued before or after a configuration "
                                    f"reaches the shadow ({issued_low} to {issued_high} issued)")
        return shadow

    def get(self, index):
        while len(self.transfers) <= index:
            count = len(self.transfers)
            if self.slot == 0 and self.visit == 0:
                self.active = self.shadow_at(count)
            config = self.active
            self.transfers.append(Transfer(count, config.codebook[self.slot], self.slot, self.visit,
                                           self.visit == config.revisits - 1,
                                           config.scales[self.slot]))
            self.slot += 1
            if self.slot == SLOTS:
                self.slot = 0
                self.visit += 1
                if self.visit == config.revisits:
                    self.visit = 0
        return self.transfers[index]

    def restart_frame(self, next_index):
        if next_index > 0:
            self.get(next_index - 1)
        del self.transfers[next_index:]
        self.slot = 0
        self.visit = 0


class Block:
    """bsi_top from one core reset to the next.

    Beats go in as the intake accepts them, and events come out in the order the merger handles
    them. There is no cycle timing: where an outcome depends on how many beams are already issued
    or transferred, the caller keeps bounds on that number, and a case that the bounds leave open
    is refused.

    A BIST start holds the scheduler, and the intake goes on taking packets until every beam issued
    before the hold has been transferred. It stops at the first packet boundary or hunt cycle after
    that, so the BIST takes effect lazily, when the next beat or dwell finds the intake between
    packets. The quiet level follows the last transfer by a few cycles, so a header that upstream
    sends at once after that transfer is still taken.
    """

    def __init__(self, beam_limit=NO_LIMIT):
        self.scheduler = Scheduler()
        self.head = 0
        self.issued_low = 0
        self.issued_high = 0
        self.beam_limit = beam_limit
        self.fresh = True
        self.quiet = 0
        self.hold_issued = None
        self.hold_gap = None
        self._update_bound()
        self.state = "hunt"
        self.open = [False] * SLOTS
        self.visits = [0] * SLOTS
        self.sums = np.zeros((SLOTS, DOPPLER_BINS, RANGE_BINS), dtype=np.int64)
        self.events = []
        self.data_left = 0
        self.data_index = 0
        self.data_entry = None
        self.body = []
        self.staged_revisits = 1

    # Transfer bounds

    def _update_bound(self):
        # Transfers that may have happened cannot be undone by a lower limit, once time has passed
        bound = min(self.beam_limit, self.head + QUEUE_DEPTH)
        if self.fresh:
            self.issued_high = bound
        else:
            self.issued_high = max(self.issued_high, self.issued_low, bound)
        holding = self.hold_issued is not None and self.hold_gap is None
        if holding and self.issued_high >= self.hold_issued:
            self.hold_gap = 0

    def _count(self, cycles):
        self.quiet += cycles
        if self.hold_gap is not None:
            self.hold_gap += cycles

    def elapse(self, cycles=0):
        self.fresh = False
        self._count(cycles)

    def issued_bounds(self):
        """Bounds on the number of beams the scheduler has issued so far, transferred or waiting.

        The scheduler takes the shadow for a frame's first beam when it issues that beam. Up to
        BEAMS_AHEAD issued beams wait for the beam port's transfers, and no more than the queue
        allows are issued. The beam after the last transfer counts as issued only after
        SETTLE_CYCLES quiet cycles.
        """
        settled = 1 if self.quiet >= SETTLE_CYCLES else 0
        low = min(self.issued_low + settled, self.head + QUEUE_DEPTH)
        high = min(self.issued_high + BEAMS_AHEAD, self.head + QUEUE_DEPTH)
        return low, max(low, high)

    def set_beam_limit(self, limit):
        self.beam_limit = limit
        self._update_bound()

    def issued_at_least(self, count):
        if count > self.issued_high:
            raise ScenarioError(f"waiting for {count} transfers, at most {self.issued_high} can happen")
        if count > self.issued_low:
            self.quiet = 0
        self.issued_low = max(self.issued_low, count)
        self.fresh = False

    def outstanding(self):
        return self.issued_low - self.head, self.issued_high - self.head

    # Beats

    def beat(self, value):
        self.between_packets()
        self.fresh = False
        self._count(1)
        if self.state == "hunt":
            if (value >> 12) & 0xF == 0xA:
                self._header(value, hunting=True)
        elif self.state == "boundary":
            self._header(value, hunting=False)
        elif self.state == "data":
            self._data(value)
        elif self.state == "config":
            self._config_body(value)

    def _malformed(self, reason, value, hunting):
        if hunting:
            raise ScenarioError("a marked beat found by the hunt is not a well-formed header")
        self.events.append(Status(malformed_record(reason, value)))
        self.state = "hunt"

    def _header(self, value, hunting):
        marker = (value >> 12) & 0xF
        packet_type = (value >> 8) & 0xF
        if marker != 0xA:
            self._malformed(MALFORMED_NO_MARKER, value, hunting)
        elif packet_type not in (1, 2):
            self._malformed(MALFORMED_TYPE, value, hunting)
        elif packet_type == 1:
            if (value >> 4) & 0xF or value >> 24:
                self._malformed(MALFORMED_HEADER_BIT, value, hunting)
            else:
                self._dwell_header(value & 0xF, (value >> 16) & 0xFF)
        else:
            if (value >> 4) & 0xF or value >> 16:
                self._malformed(MALFORMED_HEADER_BIT, value, hunting)
            else:
                self.staged_revisits = (value & 0xF) + 1
                self.body = []
                self.state = "config"

    def _config_body(self, value):
        fields = [(value >> (16 * k)) & 0xFFFF for k in range(8)]
        if any(field >> 8 for field in fields):
            self.events.append(Status(malformed_record(MALFORMED_BODY_BIT, value)))
            self.state = "hunt"
            self.beat(value)
            return
        self.body.append(fields)
        if len(self.body) < 3:
            return
        codes, low_scales, high_scales = self.body
        codebook = []
        for field in codes:
            codebook += [field & 0xF, (field >> 4) & 0xF]
        scales = tuple(field & 0xFF for field in low_scales + high_scales)
        config = Config(self.staged_revisits, tuple(codebook), scales)
        self.scheduler.update_shadow(config, *self.issued_bounds())
        self.state = "boundary"

    def _dwell_header(self, beam, sequence):
        low, high = self.outstanding()
        offset = (sequence - self.head) & 0xFF
        self.data_left = 512
        self.data_index = 0
        self.data_entry = None
        self.state = "data"
        if offset < low:
            for index in range(self.head, self.head + offset):
                self._retire_missed(self.scheduler.get(index))
            entry = self.scheduler.get(self.head + offset)
            self.head += offset + 1
            self.quiet = 0
            self._update_bound()
            if beam == entry.beam:
                self.data_entry = entry
                if not self.open[entry.slot]:
                    self.open[entry.slot] = True
                    self.sums[entry.slot] = 0
                self.visits[entry.slot] += 1
            else:
                self._retired_with_status(entry, dropped_record(beam, sequence, DROP_BEAM_DIFFERS))
        elif offset < high:
            raise ScenarioError(f"header {sequence}: entry {offset} may or may not be outstanding")
        elif offset >= 128:
            if low > 0:
                self.events.append(Status(dropped_record(beam, sequence, DROP_TOO_OLD)))
            elif high == 0:
                self.events.append(Status(dropped_record(beam, sequence, DROP_NOT_OUTSTANDING)))
            else:
                raise ScenarioError(f"header {sequence}: the queue may or may not be empty")
        else:
            self.events.append(Status(dropped_record(beam, sequence, DROP_NOT_OUTSTANDING)))

    def _data(self, value):
        entry = self.data_entry
        if entry is not None:
            doppler = self.data_index // 32
            first_bin = 8 * (self.data_index % 32)
            row = self.sums[entry.slot, doppler]
            for k in range(8):
                power = (value >> (16 * k)) & 0xFFF
                row[first_bin + k] = min(SUM_MAX, row[first_bin + k] + power)
        self.data_index += 1
        self.data_left -= 1
        if self.data_left == 0:
            self.state = "boundary"
            if entry is not None and entry.last:
                self.events.append(self._close(entry))

    # Retirement and slot close

    def _retire_missed(self, entry):
        if entry.last:
            self.events.append(self._close(entry))

    def _retired_with_status(self, entry, word):
        if entry.last:
            self.events.append(FreeOrder([Status(word), self._close(entry)]))
        else:
            self.events.append(Status(word))

    def _close(self, entry):
        slot = entry.slot
        visits = self.visits[slot]
        self.open[slot] = False
        self.visits[slot] = 0
        if visits == 0:
            return Status(empty_slot_record(slot, entry.beam))
        found = detect(self.sums[slot], entry.scale)
        return SlotPass(slot, entry.beam, visits, entry.scale, found,
                        end_of_beam_record(slot, entry.beam, visits, len(found)))

    def timeout(self):
        low, high = self.outstanding()
        if low != 1 or high != 1:
            raise ScenarioError("a time-out is modelled only with exactly one transfer outstanding")
        if self.state not in ("boundary", "hunt"):
            raise ScenarioError("a time-out needs the intake between packets")
        entry = self.scheduler.get(self.head)
        self.head += 1
        self.quiet = 0
        self._update_bound()
        self._retired_with_status(entry, timeout_record(entry.slot, entry.beam, entry.sequence))

    # BIST

    def request_bist(self):
        """The start reaches the core. The scheduler issues no more beams from here."""
        if self.issued_low != self.issued_high or self.quiet < SETTLE_CYCLES:
            raise ScenarioError("the beams issued before a BIST must be known")
        self.hold_issued = min(self.issued_low + BEAMS_AHEAD, self.head + QUEUE_DEPTH)
        self.hold_gap = self.quiet if self.issued_high >= self.hold_issued else None

    def between_packets(self):
        """Take the BIST here if the intake has stopped for it."""
        if self.hold_issued is None or self.state not in ("boundary", "hunt"):
            return
        if self.hold_gap is None or self.hold_gap == 0:
            return
        if self.issued_low < self.hold_issued or self.hold_gap < SETTLE_CYCLES:
            raise ScenarioError("the intake may or may not have stopped for the BIST before this packet")
        self._bist()

    def _bist(self):
        issued = self.hold_issued
        if self.issued_low > issued:
            raise ScenarioError("more transfers than beams issued before the BIST")
        open_slots = sum(1 << slot for slot in range(SLOTS) if self.open[slot])
        self.events.append(Status(bist_record(open_slots)))
        self.scheduler.restart_frame(issued)
        self.head = issued
        self.issued_low = issued
        self.hold_issued = None
        self.hold_gap = None
        self.quiet = 0
        self._update_bound()
        self.open = [False] * SLOTS
        self.visits = [0] * SLOTS

    def issued_beams(self):
        return [self.scheduler.get(index).beam for index in range(self.issued_high)]
