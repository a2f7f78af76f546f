"""Hand-worked cases for the reference model (run with pytest from the project's root)."""

import numpy as np
import pytest

from bsi_model import (NO_LIMIT, Block, FreeOrder, ScenarioError, SlotPass, Status, bist_record, detect,
                       detection_record, dropped_record, empty_slot_record, malformed_record,
                       timeout_record, training_sums)
from scene import CELLS_UNIFORM, CELLS_ZERO, config_beats, data_beat, dwell_header, noise_cell
from stimulus import PAUSE_BIST, READY_ONE_DWELL, Run


def flat_map(level):
    return np.full((16, 256), level, dtype=np.int64)


# CFAR

def test_training_count_at_range_edges():
    _, count = training_sums(flat_map(1))
    # Range offsets 0..3 exist at bin 0: 4 columns of 7 rows less the 2 by 3 guard
    assert [int(count[0, r]) for r in (0, 1, 2, 3, 128, 252, 253, 254, 255)] == \
        [22, 26, 33, 40, 40, 40, 33, 26, 22]


def test_single_target_on_flat_floor():
    sums = flat_map(10)
    sums[5, 100] = 100
    found = detect(sums, 0x20)
    # S = 40 * 10 = 400, 8 * 100 * 40 = 32000 > 32 * 400
    assert found == [(100, 5, 100, 400)]
    total, _ = training_sums(sums)
    # The target sits in the outer ring of (5, 103) and in the guard of (5, 101)
    assert int(total[5, 103]) == 39 * 10 + 100
    assert int(total[5, 101]) == 400


def test_doppler_wraps_and_range_does_not():
    sums = flat_map(0)
    sums[15, 50] = 7
    total, _ = training_sums(sums)
    assert int(total[1, 50]) == 7       # two rows up from 15 is row 1
    assert int(total[0, 50]) == 0       # one row away is guard
    assert int(total[12, 50]) == 7
    sums = flat_map(0)
    sums[3, 255] = 9
    total, _ = training_sums(sums)
    assert int(total[3, 0]) == 0 and int(total[3, 2]) == 0
    assert int(total[3, 252]) == 9


def test_threshold_is_strict():
    # Flat floor of 4: N = 40 and S = 160, so the cell is detected when 2 * CUT > scale
    sums = flat_map(4)
    sums[7, 128] = 16
    assert detect(sums, 0x20) == []
    sums[7, 128] = 17
    assert detect(sums, 0x20) == [(128, 7, 17, 160)]


def test_output_order_within_partition():
    sums = flat_map(0)
    for doppler, range_bin in [(3, 5), (0, 6), (9, 1), (0, 33)]:
        sums[doppler, range_bin] = 1000
    order = [(found[0], found[1]) for found in detect(sums, 0x20)]
    # Group 0 (bins 0-3) first, then group 1 by Doppler and range, then partition 1
    assert order == [(1, 9), (6, 0), (5, 3), (33, 0)]


# Records

def test_record_layouts():
    assert detection_record(3, 9, 200, 15, 0xFFF0, 0x3FFFFF) == 0x139C8F_FFF0_3FFFFF
    assert dropped_record(0xA, 0x5C, 2) == 0x31A5_C200_0000_0000
    assert malformed_record(4, 0x1_2345_6789) == 0x3200_0400_2345_6789
    assert empty_slot_record(7, 12) == 0x337C_0000_0000_0000
    assert bist_record(0x11F0) == 0x3400_0000_0000_11F0
    assert timeout_record(5, 1, 0xFE) == 0x3551_FE00_0000_0000


# Beats

def test_beat_layouts():
    assert dwell_header(0xB, 0x1FE) == 0xFE_A1_0B
    beats = config_beats(16, list(range(16)), [0x20] * 8 + [0xFF] * 8)
    assert beats[0] == 0xA20F
    assert beats[1] & 0xFFFF == 0x10 and (beats[1] >> 112) == 0xFE
    assert beats[3] >> 112 == 0xFF
    beat = data_beat(7, 2, {(9, 0): 0xABC}, 1)
    assert (beat >> 16) & 0xFFFF == 0xABC
    for k in range(8):
        assert (beat >> (16 * k + 12)) & 0xF == 0
    assert 0 <= noise_cell(123, 4, 5, 2) <= 0xFFC
    assert data_beat(7, 2, {}, 3, CELLS_ZERO) == 0
    beat = data_beat(7, 0, {(9, 0): 0xABC}, 1, CELLS_UNIFORM)
    assert (beat >> 16) & 0xFFFF == 0xABC
    assert all((beat >> (16 * k + 12)) & 0xF == 0 for k in range(8))


# Intake and header check

def issue(block, count):
    block.issued_at_least(count)


def send_dwell(block, beam, sequence, power=1):
    block.beat(dwell_header(beam, sequence))
    word = sum(power << (16 * k) for k in range(8))
    for _ in range(512):
        block.beat(word)


def test_hunt_after_reset_discards_data():
    block = Block()
    block.beat(0x0FFF_0123)
    block.beat(1 << 127)
    assert block.events == [] and block.state == "hunt"
    block.beat(config_beats(1, list(range(16)), [0x20] * 16)[0])
    assert block.state == "config"


def test_header_cases():
    block = Block()
    block.state = "boundary"
    issue(block, 3)
    # Entry 1 of three: entry 0 is missed (slot 0 closes empty), entry 1 matches
    send_dwell(block, 1, 1)
    assert block.events[0] == Status(empty_slot_record(0, 0))
    assert isinstance(block.events[1], SlotPass)
    assert block.events[1].visits == 1 and block.head == 2
    # Beam differs on entry 2, a last visit: status and close in free order
    send_dwell(block, 5, 2)
    group = block.events[2]
    assert isinstance(group, FreeOrder)
    assert group.events == [Status(dropped_record(5, 2, 1)), Status(empty_slot_record(2, 2))]
    # Older than everything outstanding, and not outstanding at all
    issue(block, 4)
    send_dwell(block, 4, 2)
    send_dwell(block, 4, 9)
    assert block.events[3:] == [Status(dropped_record(4, 2, 2)), Status(dropped_record(4, 9, 3))]


def test_sums_add_over_visits():
    block = Block()
    block.state = "boundary"
    block.elapse(10)
    for beat in config_beats(2, list(range(16)), [0x20] * 16):
        block.beat(beat)
    # Frame 0 keeps the reset set (R = 1); frame 1 has R = 2
    for index in range(32):
        issue(block, index + 1)
        send_dwell(block, index % 16, index, power=100 if index == 16 else 1)
    assert len(block.events) == 16
    issue(block, 33)
    send_dwell(block, 0, 32, power=4000)
    slot_pass = block.events[16]
    assert slot_pass.visits == 2 and slot_pass.beam == 0
    assert slot_pass.end_of_beam == (2 << 60 | 2 << 16 | len(slot_pass.detections))
    assert int(block.sums[0, 0, 0]) == 4100


def test_malformed_and_hunt():
    block = Block()
    block.state = "boundary"
    block.beat(0x1234)                         # no marker
    block.beat(0x0777)                         # discarded by the hunt, no record
    assert block.events == [Status(malformed_record(1, 0x1234))]
    assert block.state == "hunt"


def test_hunt_refuses_a_malformed_marked_beat():
    block = Block()
    with pytest.raises(ScenarioError):
        block.beat(0xA300)


def test_truncated_configuration_keeps_following_header():
    block = Block()
    block.state = "boundary"
    beats = config_beats(2, list(range(16)), [0x20] * 16)
    block.beat(beats[0])
    block.beat(beats[1])
    issue(block, 1)
    header = dwell_header(0, 0)
    block.beat(header)
    assert block.events == [Status(malformed_record(4, header))]
    assert block.state == "data"


def test_ambiguous_header_is_refused():
    block = Block()
    block.state = "boundary"
    issue(block, 1)
    # Entry 2 may or may not have been issued yet
    with pytest.raises(ScenarioError):
        block.beat(dwell_header(2, 2))


def test_configuration_timing_is_refused_when_open():
    run = Run("check", seed=1)
    run.configure(2, list(range(16)), [0x20] * 16)
    # The first beam may be issued before or after the packet reaches the shadow
    with pytest.raises(ScenarioError):
        run.dwell()


def test_configuration_applies_at_next_frame_start():
    run = Run("check", seed=1)
    run.wait(12)
    run.configure(1, list(range(15, -1, -1)), [0x20] * 16)
    beams = []
    for index in range(17):
        beams.append(run.dwell().beam if index % 4 == 0 or index == 16 else run.lost().beam)
    # Beam 0 was shown as reset ended, so the packet applies from frame 1
    assert beams[0] == 0 and beams[15] == 15 and beams[16] == 15


def test_timeout_and_bist():
    block = Block()
    block.state = "boundary"
    block.set_beam_limit(1)
    issue(block, 1)
    block.timeout()
    assert block.events == [FreeOrder([Status(timeout_record(0, 0, 0)),
                                       Status(empty_slot_record(0, 0))])]
    with pytest.raises(ScenarioError):
        block.timeout()
    block.set_beam_limit(5)
    issue(block, 5)
    send_dwell(block, 1, 1)
    block.set_beam_limit(6)
    issue(block, 6)
    block.elapse(10)
    # Four transfers outstanding, so no beam waits at the port and the BIST is taken at once
    block.request_bist()
    block.between_packets()
    assert block.events[-1] == Status(bist_record(0))
    assert block.head == 6
    block.set_beam_limit(7)
    issue(block, 7)
    assert block.scheduler.get(6).slot == 0


def test_bist_waits_for_beams_at_the_port():
    block = Block()
    block.state = "boundary"
    block.set_beam_limit(2)
    issue(block, 2)
    send_dwell(block, 0, 0)
    block.elapse(10)
    # Transfers 0 and 1 are made and the scheduler has issued beams 2, 3 and 4 behind them
    block.request_bist()
    assert block.hold_issued == 5
    send_dwell(block, 1, 1)
    for index in range(2, 4):
        block.set_beam_limit(index + 1)
        block.between_packets()
        issue(block, index + 1)
        send_dwell(block, index, index)
    block.set_beam_limit(5)
    block.elapse(3)
    # Beam 4 may have gone a few cycles ago, and the quiet level may or may not be at the intake
    with pytest.raises(ScenarioError):
        block.between_packets()


def test_bist_header_after_last_transfer_is_taken():
    block = Block()
    block.state = "boundary"
    block.set_beam_limit(1)
    issue(block, 1)
    send_dwell(block, 0, 0)
    block.elapse(10)
    block.request_bist()
    assert block.hold_issued == 4
    for index in range(1, 4):
        block.set_beam_limit(index + 1)
        block.between_packets()
        issue(block, index + 1)
        send_dwell(block, index, index)
    assert all(isinstance(event, SlotPass) for event in block.events)
    block.elapse(100)
    block.between_packets()
    assert block.events[-1] == Status(bist_record(0)) and block.head == 4
    # A header of an old transfer after the BIST is stale
    send_dwell(block, 3, 3)
    assert block.events[-1] == Status(dropped_record(3, 3, 3))


def test_one_dwell_upstream_bounds_transfers():
    run = Run("check", seed=1)
    run.beam_ready(READY_ONE_DWELL)
    run.dwell()
    assert run.block.issued_high == 2
    run.dwell(pause_at=100, pause=PAUSE_BIST)
    assert run.block.hold_issued == 5
    for index in range(2, 5):
        assert run.dwell().index == index
    bist_at = len(run.block.events)
    assert run.dwell().slot == 0
    assert run.block.events[bist_at] == Status(bist_record(0))
