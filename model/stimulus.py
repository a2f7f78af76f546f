"""Scenario builder: drives the reference model and writes the testbench's command and expectation files."""

from pathlib import Path

from bsi_model import NO_LIMIT, Block, FreeOrder, SlotPass, Status
from scene import CELLS_NOISE, config_beats, data_beat, dwell_header, mix32

GENERATOR = "model/gen_cases.py"

# Command codes of the .scn file, one 128-bit word each
OP_DWELL = 0x01
OP_RAW = 0x02
OP_WAIT = 0x03
OP_BEAM_LIMIT = 0x04
OP_WAIT_TRANSFERS = 0x05
OP_DET_READY = 0x06
OP_BEAM_READY = 0x07
OP_RESET = 0x08
OP_TAP = 0x09
OP_TAP_WAIT = 0x0A
OP_FIGURE = 0x0B
OP_END = 0x0C
OP_TARGET = 0x0D
OP_STREAM_GAPS = 0x0E
OP_MAX_CYCLES = 0x0F
OP_DRAIN = 0x11

PAUSE_BIST = 1
PAUSE_RESET = 2
PAUSE_BIST_PULSE = 3

# Ready patterns
READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2
READY_ONE_IN = 3
READY_ONE_DWELL = 4

# Test access port operations
TAP_IDCODE = 1
TAP_BYPASS = 2
TAP_START = 3
TAP_POLL = 4
TAP_TRST = 5
TAP_READ = 6

# Marker words of the .exp file
MARK_BEAM = 0xC
MARK_FREE = 0xD
MARK_RESET = 0xE
MARK_END = 0xF

LIMIT_NONE = 0xFFFFFFFF
BIST_CYCLES = 60000
# Core cycles of one TAP write of the start level (IR and DR scans), rounded down
TAP_WRITE_CYCLES = 3000


def command(code, arguments=0):
    return code << 120 | arguments


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.commands = []
        self.targets = {0: {}}
        self.phases = []
        self.block = Block()
        self.answered = 0
        self.limit = NO_LIMIT
        self.one_dwell = False
        self.salt_seed = seed
        self.salt_count = 0
        self.cycles = 2000
        self.dwells = 0

    # Scene

    def plant(self, set_id, cells):
        table = self.targets.setdefault(set_id, {})
        for range_bin, doppler, power in cells:
            table[(range_bin, doppler)] = power
            self.commands.append(command(OP_TARGET, power << 16 | doppler << 12 | range_bin << 4 | set_id))

    def next_salt(self):
        self.salt_count += 1
        return mix32(self.salt_seed * 0x10001 + self.salt_count)

    # Upstream

    def _reset_phase(self):
        self.block.between_packets()
        self.phases.append((self.block.issued_beams(), self.block.events))
        self.answered = 0
        self.block = Block(self._transfer_limit(sending=False))

    def _transfer_limit(self, sending):
        # An upstream with a one-dwell buffer takes a beam only while it holds no dwell to send
        if not self.one_dwell:
            return self.limit
        return min(self.limit, self.answered if sending else self.answered + 1)

    def _apply_limit(self, sending=False):
        self.block.set_beam_limit(self._transfer_limit(sending))

    def dwell(self, shift=1, targets=0, beam_xor=0, sequence_delta=0, data_beats=512, salt=None,
              pause_at=None, pause=0, pause_arg=0, cells=CELLS_NOISE):
        """Answer the oldest transfer that upstream has not answered yet."""
        self.block.between_packets()
        index = self.answered
        self.block.issued_at_least(index + 1)
        transfer = self.block.scheduler.get(index)
        self.answered += 1
        self._apply_limit(sending=True)
        header = dwell_header(transfer.beam ^ beam_xor, transfer.sequence + sequence_delta)
        self._send_dwell(header, shift, targets, data_beats, salt, pause_at, pause, pause_arg,
                         beam_xor << 32 | (sequence_delta & 0xFF) << 36, cells)
        self._apply_limit()
        return transfer

    def extra_dwell(self, beam, sequence_delta, require_pending=True, shift=1, salt=None):
        """A dwell that answers no transfer, numbered relative to the next one upstream owes."""
        self.block.between_packets()
        if require_pending:
            self.block.issued_at_least(self.answered + 1)
        header = dwell_header(beam, self.answered + sequence_delta)
        flags = 1 << 61 | beam << 62 | (sequence_delta & 0xFF) << 36 | int(require_pending) << 112
        self._send_dwell(header, shift, 0, 512, salt, None, 0, 0, flags, CELLS_NOISE)

    def lost(self):
        """Upstream loses the dwell of the next transfer."""
        self.block.between_packets()
        self.block.issued_at_least(self.answered + 1)
        transfer = self.block.scheduler.get(self.answered)
        self.answered += 1
        self._apply_limit()
        self.commands.append(command(OP_DWELL, 1 << 60))
        return transfer

    def _send_dwell(self, header, shift, targets, data_beats, salt, pause_at, pause, pause_arg, flags,
                    cells):
        if salt is None:
            salt = self.next_salt()
        pause_beat = 0 if pause_at is None else pause_at
        arguments = (salt | data_beats << 44 | shift << 54 | targets << 56 | pause_beat << 66
                     | pause << 76 | pause_arg << 80 | flags | cells << 113)
        self.commands.append(command(OP_DWELL, arguments))
        table = self.targets[targets]
        beats = [header] + [data_beat(salt, shift, table, index, cells) for index in range(data_beats)]
        bist_writes = {PAUSE_BIST: 1, PAUSE_BIST_PULSE: 2}.get(pause, 0)
        for number, beat in enumerate(beats):
            if pause and number == pause_at:
                if bist_writes:
                    self.block.issued_at_least(pause_arg)
                    self.block.elapse(bist_writes * TAP_WRITE_CYCLES)
                    self.block.request_bist()
                    self.cycles += 4000 * bist_writes
                elif pause == PAUSE_RESET:
                    self._reset_phase()
                    self.cycles += pause_arg & 0xFFFF
            self.block.beat(beat)
        if bist_writes:
            self.cycles += BIST_CYCLES
        self.cycles += 530
        self.dwells += 1

    def raw(self, *beats):
        for beat in beats:
            self.commands.append(command(OP_RAW))
            self.commands.append(beat)
            self.block.beat(beat)
            self.cycles += 1

    def configure(self, revisits, codebook, scales, gaps=(0, 0, 0)):
        beats = config_beats(revisits, codebook, scales)
        self.raw(beats[0])
        for gap, beat in zip(gaps, beats[1:]):
            if gap:
                self.wait(gap)
            self.raw(beat)

    def wait(self, cycles):
        self.commands.append(command(OP_WAIT, cycles))
        self.block.elapse(cycles)
        self.cycles += cycles

    def wait_for_timeout(self, cycles=5000):
        """Idle long enough for exactly one dwell header time-out."""
        self.wait(cycles)
        self.block.timeout()

    def beam_limit(self, limit=None):
        self.commands.append(command(OP_BEAM_LIMIT, LIMIT_NONE if limit is None else limit))
        self.limit = NO_LIMIT if limit is None else limit
        self._apply_limit()

    def wait_transfers(self, count):
        self.commands.append(command(OP_WAIT_TRANSFERS, count))
        self.block.issued_at_least(count)

    def det_ready(self, mode, parameter=0, hold=0):
        """With a hold, the pattern returns to always high after that many cycles."""
        self.commands.append(command(OP_DET_READY, hold << 16 | parameter << 8 | mode))

    def beam_ready(self, mode, parameter=0, hold=0):
        self.commands.append(command(OP_BEAM_READY, hold << 16 | parameter << 8 | mode))
        self.one_dwell = mode == READY_ONE_DWELL
        self._apply_limit()

    def stream_gaps(self, per_256):
        self.commands.append(command(OP_STREAM_GAPS, per_256))

    def drain(self):
        """Wait until every record of this phase has left, before a core reset ends the phase."""
        self.commands.append(command(OP_DRAIN))

    def reset(self, cycles=20, idle_edges=0):
        self.commands.append(command(OP_RESET, idle_edges << 16 | cycles))
        self._reset_phase()
        self.cycles += cycles + 10

    # Test access port

    def tap(self, operation, argument=0, delay=0, after_bist_status=False):
        """Queue an operation for the test access port, after a delay in core cycles."""
        self.commands.append(command(OP_TAP, int(after_bist_status) << 40 | delay << 8 | operation))
        self.commands.append(argument)
        self.cycles += delay + (200000 if operation == TAP_POLL else 5000)

    def tap_wait(self):
        self.commands.append(command(OP_TAP_WAIT))

    # Measurement and end

    def figure(self, start):
        self.commands.append(command(OP_FIGURE, int(start)))

    def end(self, drain=400):
        self.commands.append(command(OP_END, drain))
        self.block.elapse(drain)
        self.block.between_packets()
        self.phases.append((self.block.issued_beams(), self.block.events))
        self.cycles += drain + 5000

    # Files

    def write(self, folder, description):
        folder = Path(folder)
        scenario = [command(OP_MAX_CYCLES, 2 * self.cycles + 50000)] + self.commands
        header = f"// Generated by {GENERATOR} ({self.name}: {description}); do not edit"
        lines = [header] + [f"{word:032x}" for word in scenario]
        (folder / f"{self.name}.scn").write_text("\n".join(lines) + "\n")
        words = []
        for number, (beams, events) in enumerate(self.phases):
            if number:
                words.append(MARK_RESET << 60)
            words += [MARK_BEAM << 60 | beam for beam in beams]
            for event in events:
                words += _event_words(event)
        words.append(MARK_END << 60)
        lines = [header] + [f"{word:016x}" for word in words]
        (folder / f"{self.name}.exp").write_text("\n".join(lines) + "\n")
        return self.summary()

    def summary(self):
        passes = 0
        records = 0
        statuses = 0
        for _, events in self.phases:
            for event in _flatten(events):
                if isinstance(event, SlotPass):
                    passes += 1
                    records += len(event.detections) + 1
                else:
                    statuses += 1
        return {"dwells": self.dwells, "passes": passes, "records": records + statuses,
                "status": statuses, "cycles_estimate": self.cycles, "phases": len(self.phases)}


def _flatten(events):
    for event in events:
        if isinstance(event, FreeOrder):
            yield from event.events
        else:
            yield event


def _event_words(event):
    if isinstance(event, Status):
        return [event.word]
    if isinstance(event, SlotPass):
        return event.records() + [event.end_of_beam]
    words = [MARK_FREE << 60 | len(event.events)]
    for inner in event.events:
        words += _event_words(inner)
    return words
