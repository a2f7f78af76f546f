#!/usr/bin/env python3
"""Writes tests/cases/handshake.* and portreset.*, the runs for the valid/ready ports."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import stimulus  # noqa: E402
from gen_cases import EDGE_TARGETS, SHUFFLED, sparse_frame  # noqa: E402
from stimulus import (OP_RESET, PAUSE_BIST, PAUSE_RESET, READY_HIGH, READY_LOW,  # noqa: E402
                      READY_ONE_IN, READY_RANDOM, TAP_IDCODE, TAP_POLL, TAP_TRST, Run, command)

stimulus.GENERATOR = "tb/port_cases.py"

# Bench command: beams held back at the beam port when the next BIST start is written
OP_BIST_BEAM_HOLD = 0x10

# Ready changes that the bench makes at a core reset
READY_AT_ASSERT = 1
READY_AT_RELEASE = 2


def reset_argument(cycles, idle_edges=0, ready=0):
    return ready << 24 | idle_edges << 16 | cycles


def reset(run, cycles, idle_edges=0, ready=0):
    """A core reset at a packet boundary, with the ready changes that Run.reset has no field for."""
    run.commands.append(command(OP_RESET, reset_argument(cycles, idle_edges, ready)))
    run._reset_phase()
    run.cycles += cycles + 10


def hold_beams(run, beams, cycles):
    """Keep beams waiting at the beam port for some cycles after the next BIST start."""
    run.commands.append(command(OP_BIST_BEAM_HOLD, cycles << 16 | beams))
    run.limit -= beams
    run._apply_limit()


def release_beams(run, beams):
    """Tell the model where in the stream the held beams are taken."""
    run.limit += beams
    run._apply_limit()


def handshake():
    run = Run("handshake", seed=111)
    run.plant(1, EDGE_TARGETS)
    scales = [0x20] * 16
    scales[3] = 0x10
    scales[4] = 0x10
    scales[11] = 0x0E

    # Frame 0 with the reset set. Both ready inputs toggle every cycle, then go random at low and
    # high density.
    run.det_ready(READY_ONE_IN, 2)
    run.beam_ready(READY_ONE_IN, 2)
    for number in range(6):
        run.dwell(targets=number % 2)
    run.det_ready(READY_RANDOM, 32)
    run.beam_ready(READY_RANDOM, 24)
    for number in range(6, 10):
        run.dwell(shift=number % 3)
    run.det_ready(READY_RANDOM, 224)
    run.beam_ready(READY_RANDOM, 224)
    run.dwell(targets=1)

    # The frame's last beam waits at the port while a packet arrives, with four beams issued that
    # the intake has not retired. The next frame's first beam is issued only when the header of
    # dwell 12 comes, after the packet, so it takes the new set.
    run.beam_limit(15)
    run.dwell(targets=1)
    run.beam_ready(READY_HIGH)
    run.wait_transfers(15)
    run.wait(20)
    run.configure(1, SHUFFLED, scales)
    run.wait(40)
    run.beam_limit(None)
    for number in range(12, 16):
        run.dwell()

    # Frame 1: slots 3, 4 and 11 give several hundred records each, so the output is full while
    # det_ready toggles, and the stream is throttled
    run.det_ready(READY_ONE_IN, 2)
    run.beam_ready(READY_HIGH)
    for number in range(16, 24):
        run.dwell(targets=1 if number % 3 == 0 else 0)
    run.det_ready(READY_RANDOM, 128)
    run.stream_gaps(30)
    for number in range(24, 28):
        run.dwell()
    run.stream_gaps(0)

    # Lost dwells make every header retire four entries, so beams follow back to back into a
    # beam port that is ready one cycle in three, and empty slots give status records
    run.beam_ready(READY_ONE_IN, 3)
    run.det_ready(READY_ONE_IN, 3)
    sparse_frame(run, 28, 12)

    # Long stretches with ready low on both ports
    run.beam_ready(READY_HIGH)
    run.det_ready(READY_LOW, hold=2500)
    run.dwell()
    run.beam_limit(45)
    run.dwell(targets=1)
    run.dwell()
    run.wait(1500)
    run.beam_limit(None)
    run.det_ready(READY_RANDOM, 96)
    for number in range(43, 48):
        run.dwell(shift=2)

    # A BIST started mid-dwell while det_ready is held low, so the passes cannot drain yet. One
    # beam is issued and waits at the beam port until well after the output drains, and the BIST
    # must wait for its transfer. The port's skid register stays empty, so only its output
    # register tells that a beam is still out. Under the hold the intake goes on taking the three
    # dwells already owed, which end well inside the 12,000 cycles, and then the held beam's dwell,
    # which follows its transfer at once. It stops only after that dwell.
    run.beam_limit(54)
    hold_beams(run, 1, 12000)
    run.det_ready(READY_HIGH)
    run.dwell()
    run.det_ready(READY_LOW, hold=9000)
    run.dwell(pause_at=120, pause=PAUSE_BIST, pause_arg=53)
    run.tap(TAP_POLL, 0)
    for _ in range(3):
        run.dwell()
    release_beams(run, 1)
    run.dwell()
    run.tap_wait()

    # Traffic again, ready toggling
    run.beam_limit(None)
    run.det_ready(READY_ONE_IN, 2)
    run.beam_ready(READY_ONE_IN, 2)
    for number in range(8):
        run.dwell(targets=1 if number % 2 else 0)
    run.det_ready(READY_HIGH)
    run.beam_ready(READY_HIGH)
    run.end()
    return run, "det_ready and beam_ready low, toggling and random, BIST with the output held"


def portreset():
    run = Run("portreset", seed=121)

    # Records and a beam held at the outputs when rst_n falls in mid-dwell. Both ports are ready
    # from the cycle in which rst_n rises, and upstream offers the rest of the dwell.
    for number in range(4):
        run.dwell(shift=number % 3)
    run.beam_limit(7)
    run.det_ready(READY_LOW)
    run.dwell()
    run.dwell()
    run.tap(TAP_IDCODE)
    run.dwell(pause_at=300, pause=PAUSE_RESET, pause_arg=reset_argument(20, ready=READY_AT_RELEASE))
    run.beam_limit(None)

    # Held again, then ready rises with rst_n, so a record or a beam may go in the two cycles before
    # the logic resets. A stale dwell header waits from the second cycle after reset.
    for _ in range(4):
        run.dwell(shift=1)
    run.det_ready(READY_LOW)
    run.beam_ready(READY_LOW)
    run.dwell()
    run.dwell()
    reset(run, 16, idle_edges=17, ready=READY_AT_ASSERT)
    run.extra_dwell(beam=9, sequence_delta=100, require_pending=False)

    # trst_n while both outputs are held
    for _ in range(4):
        run.dwell(shift=2)
    run.det_ready(READY_LOW, hold=1200)
    run.beam_ready(READY_LOW, hold=1500)
    run.tap(TAP_TRST)
    run.dwell()
    run.dwell()
    run.tap_wait()

    # Ready toggling through a reset, and a configuration header in the first cycle after it
    run.det_ready(READY_ONE_IN, 2)
    run.beam_ready(READY_ONE_IN, 2)
    run.dwell()
    run.dwell()
    reset(run, 17, idle_edges=3)
    run.configure(1, SHUFFLED, [0x18] * 16, gaps=(0, 0, 30))
    run.det_ready(READY_RANDOM, 160)
    sparse_frame(run, 0, 16)
    for _ in range(6):
        run.dwell(shift=1)
    run.det_ready(READY_HIGH)
    run.beam_ready(READY_HIGH)
    run.end()
    return run, "rst_n with records and a beam held at the outputs, ready at the reset edges, trst_n"


RUNS = [handshake, portreset]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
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
