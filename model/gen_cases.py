#!/usr/bin/env python3
"""Writes tests/cases/NAME.scn and NAME.exp for every run of the testbench."""

import argparse
import sys
from pathlib import Path

from bsi_model import RESET_SCALE
from scene import CELLS_UNIFORM, CELLS_ZERO, config_beats
from stimulus import (PAUSE_BIST, PAUSE_BIST_PULSE, PAUSE_RESET, READY_HIGH, READY_LOW,
                      READY_ONE_DWELL, READY_ONE_IN, READY_RANDOM, TAP_BYPASS, TAP_IDCODE, TAP_POLL,
                      TAP_READ, TAP_START, TAP_TRST, Run)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

SHUFFLED = [5, 12, 0, 9, 3, 14, 7, 1, 10, 15, 2, 8, 13, 4, 11, 6]
REVERSED = list(range(15, -1, -1))
ROTATED = [(slot + 3) % 16 for slot in range(16)]

# Strong cells at the range ends, across partition edges, at the row-end pair 3 and 4 and across the
# Doppler wrap, with a few pairs that fall in each other's guard or training cells
EDGE_TARGETS = [
    (0, 0, 3900), (1, 15, 2600), (2, 8, 3100), (3, 8, 1800),
    (253, 7, 3000), (254, 0, 2800), (255, 15, 4095), (252, 15, 1500),
    (31, 3, 3300), (32, 3, 2900), (29, 12, 2500), (34, 13, 2200),
    (127, 0, 4000), (128, 15, 3600), (125, 5, 2700), (130, 6, 2400), (126, 14, 1900), (129, 1, 2100),
    (223, 14, 3200), (224, 1, 3000), (60, 15, 3500), (60, 1, 3400),
    (100, 10, 3800), (101, 10, 3700), (103, 10, 3300), (161, 4, 3000), (191, 9, 2600), (192, 9, 2500),
]


def bist_bit(partition, bank):
    return 1 << (8 * partition + bank)


def queued_passes(run):
    """Passes of slots that missed last visits close at once and queue behind eight held passes."""

    # Beams are taken only as far as the dwells below answer them, so no header times out at the end
    run.beam_limit(43)
    run.wait(12)
    run.configure(2, list(range(16)), [0x08] * 16)

    # Frame 0 keeps R = 1, so sixteen passes over zero cells find nothing
    for _ in range(16):
        run.dwell(cells=CELLS_ZERO)

    # Visit 0 of the R = 2 frame opens every slot
    for _ in range(16):
        run.dwell(cells=CELLS_UNIFORM)

    # With det_ready low, slots 0 to 7 close with about 2,000 records a pass, which cannot drain.
    # Slot 10's header retires slots 8 and 9 as missed, and both close at once with a pass, so ten
    # passes are in flight in every partition: one running and nine waiting. det_ready rises some
    # 3,000 cycles later, since the bench's progress watchdog allows no more than 30,000.
    run.det_ready(READY_LOW, hold=7000)
    for _ in range(8):
        run.dwell(cells=CELLS_UNIFORM)
    run.lost()
    run.lost()
    run.dwell(cells=CELLS_UNIFORM)


def one_dwell_bist(run):
    """A BIST start written mid-dwell, and the start level cleared, with a one-dwell upstream."""

    # Upstream takes a beam only once its last dwell has gone, and three beams wait at the port when
    # the start arrives. The intake must take their dwells before it drains for the BIST.
    run.beam_ready(READY_ONE_DWELL)
    run.dwell(shift=0)
    run.dwell(shift=0)
    run.dwell(shift=0, pause_at=100, pause=PAUSE_BIST_PULSE)
    run.tap(TAP_POLL, 0)
    for _ in range(7):
        run.dwell(shift=0)
    run.tap_wait()


def sparse_frame(run, first, count=16, **options):
    """Answer transfers first .. first + count - 1 with one dwell each four, losing the others."""
    for index in range(first, first + count):
        if index % 4 == 0:
            run.dwell(**options)
        else:
            run.lost()


def workload():
    run = Run("workload", seed=11)
    run.plant(1, [(0, 0, 3000), (127, 15, 3500), (128, 0, 3300), (255, 8, 2900), (77, 9, 4000)])
    scales = [0x20, 0x18, 0x1C, 0x20, 0x16, 0x20, 0x18, 0x1A] * 2

    # Frame 0 runs with the reset set, since its first beam is shown as reset ends
    run.wait(12)
    run.configure(2, SHUFFLED, scales)
    sparse_frame(run, 0)
    for number in range(48):
        if number == 6:
            run.figure(True)
        if number == 46:
            run.figure(False)
        run.dwell(shift=2 if number % 3 == 0 else 1, targets=1 if number % 4 == 1 else 0)
    run.end()
    return run, "sustained R = 2 traffic, back-to-back dwells, det_ready high"


def revisit1():
    run = Run("revisit1", seed=21)
    run.plant(1, EDGE_TARGETS)
    run.det_ready(READY_RANDOM, 180)
    run.beam_ready(READY_RANDOM, 128)
    for number in range(10):
        run.dwell(shift=number % 3, targets=1)
    run.beam_ready(READY_HIGH)
    run.wait_transfers(14)
    run.beam_ready(READY_LOW)
    for number in range(4):
        run.dwell(targets=1)
    run.wait(2500)
    run.beam_ready(READY_HIGH)
    run.stream_gaps(40)
    run.det_ready(READY_HIGH)
    for number in range(6):
        run.dwell(shift=1, targets=1 if number % 2 else 0)
    run.stream_gaps(0)
    run.end()
    return run, "reset configuration with R = 1, edge targets, beam_ready held low and toggling"


def revisit16():
    run = Run("revisit16", seed=31)
    run.plant(1, [(77, 9, 4095), (0, 15, 4095), (255, 0, 4000), (128, 8, 3000)])
    run.wait(12)
    run.configure(16, ROTATED, [0x20, 0x30, 0x28, 0x18] * 4)
    sparse_frame(run, 0, shift=2, targets=1)

    # One dwell every four transfers, so each header retires the three skipped entries as missed
    for number in range(65):
        if number:
            run.lost()
            run.lost()
            run.lost()
        run.dwell(shift=2, targets=1, beam_xor=0x9 if number == 29 else 0)
    run.end()
    return run, "R = 16, sequence jumps that retire skipped entries, full 16-bit sums"


def config():
    run = Run("config", seed=41)
    run.plant(1, EDGE_TARGETS[:12])
    first_scales = [0x18, 0x28] * 8
    second_scales = [0x10 + 2 * slot for slot in range(16)]
    third_scales = [0x20, 0x1C, 0x24, 0x18] * 4

    # Frame 0 with the reset set; a packet straddles the moment frame 1's first beam is shown
    run.beam_limit(15)
    sparse_frame(run, 0, 13, targets=1)
    beats = config_beats(2, REVERSED, first_scales)
    run.raw(beats[0])
    run.wait(9)
    run.raw(beats[1])
    run.wait(23)
    run.raw(beats[2])
    run.beam_limit(16)
    run.wait_transfers(16)
    run.beam_limit(31)
    run.wait(12)
    run.raw(beats[3])

    # Frame 1 still runs with the reset set; a second packet replaces the first one
    sparse_frame(run, 13, 11, targets=1)
    run.configure(1, SHUFFLED, second_scales, gaps=(4, 31, 2))
    run.wait(16)
    run.beam_limit(47)
    sparse_frame(run, 24, 8, targets=1)

    # Frame 2 with the second packet; a third one sets R = 2 for frame 3
    sparse_frame(run, 32, 5, targets=1)
    run.configure(2, ROTATED, third_scales, gaps=(17, 0, 40))
    run.wait(16)
    run.beam_limit(None)
    sparse_frame(run, 37, 11, targets=1)
    for index in range(48, 80):
        if index % 2 == 0 or index >= 64:
            run.dwell(targets=1)
        else:
            run.lost()
    run.end()
    return run, "configuration packets mid-frame with gaps between beats, straddling a frame start"


def headers():
    run = Run("headers", seed=51)
    run.wait(12)
    run.configure(2, SHUFFLED, [RESET_SCALE] * 16)
    sparse_frame(run, 0)
    base = 16

    # First sweep: a dropped first visit, then malformed packets between dwells
    run.dwell(beam_xor=0x5)
    run.dwell()
    run.raw(0x0123_4567_89AB_0CDE_0FED_0CBA_0987_0654)
    run.raw(0x0000_0111_0000_0222_0000_0333_0000_0444, 0x0555_0000_0666_0000_0777_0000_0888_0000)
    run.dwell()
    run.raw(0xA3 << 8 | 0x4)
    run.dwell()
    run.raw(1 << 100 | 0xA1 << 8 | 0x2 | 0x17 << 16)
    run.dwell()
    beats = config_beats(4, REVERSED, [0x08] * 16)
    run.raw(beats[0], beats[1], beats[2] | 0x1 << 59)
    run.raw(beats[0], beats[1])
    run.dwell()
    run.extra_dwell(beam=3, sequence_delta=-1)
    run.extra_dwell(beam=7, sequence_delta=9)
    run.dwell()
    run.lost()
    run.lost()
    run.dwell()
    for _ in range(10, 16):
        run.dwell()

    # Second sweep: last visits accepted, dropped, missed and timed out
    run.dwell()
    run.dwell(beam_xor=0x3)
    run.beam_limit(base + 22)
    run.lost()
    run.dwell()
    run.dwell(beam_xor=0x8)
    run.lost()
    run.wait_for_timeout()
    run.extra_dwell(beam=2, sequence_delta=0, require_pending=False)
    run.beam_limit(None)
    for index in range(22, 32):
        run.dwell(beam_xor=0x1 if index in (23, 24) else 0)
    run.end()
    return run, "dropped, missed, stale, unexpected and malformed packets, time-out, R = 2"


def backpressure():
    run = Run("backpressure", seed=61)
    scales = [RESET_SCALE] * 16
    scales[9] = 0x0C
    scales[10] = 0x0E
    run.wait(12)
    run.configure(1, list(range(16)), scales)

    # Status records pile up while det_ready is low
    run.det_ready(READY_LOW, hold=7000)
    for _ in range(8):
        run.dwell(beam_xor=0x1)
    for _ in range(8, 16):
        run.dwell()

    # Two slots with a low scale give more records than the output carries in a dwell
    for _ in range(16, 28):
        run.dwell()
    run.det_ready(READY_RANDOM, 128)
    run.stream_gaps(20)
    for _ in range(28, 36):
        run.dwell()
    run.stream_gaps(0)
    run.det_ready(READY_HIGH)
    run.drain()
    run.reset()
    queued_passes(run)
    run.end()
    return run, ("det_ready held low with mismatching dwells, low scales that throttle the stream, "
                 "passes queued behind held ones")


def reset():
    run = Run("reset", seed=71)
    for _ in range(5):
        run.dwell()
    run.dwell(pause_at=200, pause=PAUSE_RESET, pause_arg=20)

    # Upstream goes on offering the abandoned dwell's data beats, which the hunt discards
    for _ in range(6):
        run.dwell()
    beats = config_beats(3, REVERSED, [0xFF] * 8 + [0xF0] * 8)
    run.raw(beats[0], beats[1])
    run.reset(cycles=18, idle_edges=3)
    run.raw(beats[2], beats[3])
    for _ in range(4):
        run.dwell()

    # A configuration header in the first cycle after reset; it applies from frame 1
    run.reset(cycles=16, idle_edges=3)
    beats = config_beats(2, SHUFFLED, [0x1C] * 16)
    run.raw(beats[0], beats[1], beats[2])
    run.wait(30)
    run.raw(beats[3])
    sparse_frame(run, 0, 48)
    run.end()
    return run, "rst_n mid-dwell and right after a configuration header"


def bist():
    run = Run("bist", seed=81)
    run.wait(12)
    run.configure(2, ROTATED, [0x14] * 16)
    run.beam_limit(36)
    sparse_frame(run, 0)
    base = 16
    for index in range(16):
        if index <= 8 or index == 12:
            run.dwell()
        else:
            run.lost()
    run.det_ready(READY_ONE_IN, 12)
    run.dwell()
    run.dwell()
    run.dwell()
    run.beam_limit(base + 24)
    run.dwell(pause_at=120, pause=PAUSE_BIST, pause_arg=base + 24)

    # The BIST runs; trst_n falls in the middle of it and upstream offers the old dwells
    run.tap(TAP_TRST, delay=3000, after_bist_status=True)
    run.tap(TAP_POLL, 0)
    for _ in range(4):
        run.dwell()
    run.tap_wait()
    run.det_ready(READY_RANDOM, 200)
    run.beam_limit(None)
    for index in range(20):
        run.dwell()
        if index == 0:
            run.tap(TAP_TRST, delay=200)
            run.tap(TAP_BYPASS, 0xF)
            run.tap(TAP_IDCODE)
            run.tap(TAP_BYPASS, 0x7)
    run.tap_wait()
    run.det_ready(READY_HIGH)
    run.drain()
    run.reset()
    one_dwell_bist(run)
    run.end()
    return run, ("BIST started mid-traffic with passes queued, trst_n during the BIST and in traffic, "
                 "BIST with a one-dwell upstream")


def stuck():
    run = Run("stuck", seed=91)
    run.beam_limit(11)
    for _ in range(6):
        run.dwell()
    run.dwell(pause_at=50, pause=PAUSE_BIST, pause_arg=11)
    run.tap(TAP_POLL, bist_bit(5, 3))
    run.tap(TAP_IDCODE)
    run.tap(TAP_BYPASS, 0xF)
    for _ in range(4):
        run.dwell()
    run.tap_wait()
    run.beam_limit(None)
    for _ in range(4):
        run.dwell()

    # A core reset clears done and the flags but leaves the start level, and starts no BIST.
    # No beam is taken while the TAP works, so no dwell header times out.
    run.wait(1500)
    run.beam_limit(0)
    run.reset(cycles=24)
    run.tap(TAP_READ, 0, delay=100)
    run.tap(TAP_START, 0)
    run.tap_wait()
    run.beam_limit(None)
    for _ in range(3):
        run.dwell()
    run.end()
    return run, "BIST with one bank bit stuck, flags read through the TAP, rst_n after a BIST"


def flags():
    run = Run("flags", seed=95)

    # Every bank has a stuck bit, so every fail flag must read 1 on its own path to the TAP
    run.beam_limit(8)
    for _ in range(3):
        run.dwell()
    run.dwell(pause_at=30, pause=PAUSE_BIST, pause_arg=8)
    run.tap(TAP_POLL, (1 << 64) - 1)
    for _ in range(4):
        run.dwell()
    run.tap_wait()
    run.beam_limit(None)
    for _ in range(3):
        run.dwell()
    run.end()
    return run, "BIST with one bit stuck in every bank, all 64 fail flags read through the TAP"


RUNS = [workload, revisit1, revisit16, config, headers, backpressure, reset, bist, stuck, flags]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)
    for build in RUNS:
        if options.names and build.__name__ not in options.names:
            continue
        run, description = build()
        figures = run.write(options.out, description)
        print(f"{run.name:14s} " + " ".join(f"{key}={value}" for key, value in figures.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
