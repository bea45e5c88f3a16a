#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))
sys.dont_write_bytecode = True

import gen_cases  # noqa: E402
from gen_cases import (CMD_CLEAR, READY_HIGH, READY_LOW, REG_ID, REG_STALLS, REG_STATUS, REG_WORDS,  # noqa: E402
                       RESET_CORE, RESET_RING, RESET_TAP, RING_EXPECT_STALLS, RING_EXPECT_WORDS, TAP_IDCODE,
                       TOP_NODE, OP_TAP, Run, random_row, row_bits, traffic)

COMMAND = "python3 eco/gen_stream_cases.py"

# Bench operations and ready patterns that the ECO's bench adds
OP_CYCLES = 0x15
OP_BACKED_UP = 0x16
OP_BEATS = 0x17
OP_HOLD = 0x18
READY_AFTER_BEAT = 4
READY_ALTERNATE = 5
READY_PULSE = 6

# Eight one-column rectangles a row, closed by the next row, so that each channel closes a word every two
# cycles and four channels offer twice what the stream takes
EVEN = row_bits([(128 * k, 128 * k) for k in range(8)])
ODD = row_bits([(128 * k + 64, 128 * k + 64) for k in range(8)])


def dense_rows(run, rows, first_index):
    for r in range(rows):
        for ch in range(4):
            run.row(ch, EVEN if r % 2 == 0 else ODD, first_index + 1000 * ch + r)
    for ch in range(4):
        run.empty_row(ch, first_index + 1000 * ch + rows)


def sparse_rows(run, rows):
    traffic(run, rows, most_runs=3, gaps=0.4)


def cycles(run, count):
    run.cmd(OP_CYCLES, a=count)


def beats(run, window, expected):
    run.cmd(OP_BEATS, a=window, b=expected)


def hold_start(run, timeout=2000):
    run.cmd(OP_HOLD, a=0, b=timeout)


def hold_check(run, taken):
    run.cmd(OP_HOLD, a=1, b=taken)


def stream_counters(run):
    run.read(TOP_NODE, REG_STATUS, 0x0003, 0x0003)
    run.read(TOP_NODE, REG_WORDS, 0, 0xFFFF, RING_EXPECT_WORDS)
    run.read(TOP_NODE, REG_STALLS, 0, 0xFFFF, RING_EXPECT_STALLS)


def finish(run):
    run.tready(READY_HIGH)
    run.quiesce()
    stream_counters(run)
    for ch in range(4):
        run.check_counters(ch)
    run.end()
    return run


def run_ready_beats(lanes):
    run = Run("ready_beats", 1301, lanes, watchdog_us=300)
    run.tready(READY_AFTER_BEAT)

    # a backlog in the queue: exactly one word every two cycles
    dense_rows(run, 40, 100)
    cycles(run, 300)
    beats(run, 200, 100)
    run.sync_rows()
    run.quiesce(300)

    # words that find the queue empty, arriving in either phase of the pattern
    sparse_rows(run, 24)
    run.sync_rows()
    dense_rows(run, 10, 200)
    sparse_rows(run, 12)
    return finish(run)


def run_ready_alternate(lanes):
    run = Run("ready_alternate", 1302, lanes, watchdog_us=400)
    for phase in (0, 1):
        run.tready(READY_ALTERNATE, phase)
        dense_rows(run, 30, 100 + 100 * phase)
        cycles(run, 300)
        beats(run, 150, 75)
        run.sync_rows()
        run.quiesce(300)
        sparse_rows(run, 20)
        run.sync_rows()
        run.quiesce(200)
    return finish(run)


def run_ready_full(lanes):
    run = Run("ready_full", 1303, lanes, watchdog_us=500)

    # hold the stream until the queue is full and every channel holds its fail input back
    run.tready(READY_LOW)
    dense_rows(run, 160, 100)
    run.cmd(OP_BACKED_UP, 0xF, 64, 40)

    # single cycles of ready high inside the stall take one word each
    run.tready(READY_PULSE, 100)
    beats(run, 600, 6)
    run.tready(READY_PULSE, 2)
    beats(run, 40, 20)
    run.tready(READY_LOW)
    cycles(run, 200)

    # released with the queue full: one word a cycle
    run.tready(READY_HIGH)
    beats(run, 600, 600)
    run.sync_rows()
    run.quiesce(300)

    # a second stall, released in single cycles
    run.tready(READY_LOW)
    dense_rows(run, 140, 600)
    run.cmd(OP_BACKED_UP, 0xF, 64, 40)
    run.tready(READY_PULSE, 3)
    beats(run, 300, 100)
    return finish(run)


def held_across(run, which, low_cycles):
    """A word held on the port with ready low across one reset, then taken once after it."""
    run.tready(READY_LOW)
    for ch in range(4):
        for _ in range(3):
            run.row(ch, random_row(run.rng, 4, 30))
        run.empty_row(ch)
    hold_start(run)
    run.hold_reset(which)
    cycles(run, low_cycles)
    run.release_reset(which)
    cycles(run, 20)
    run.tready(READY_HIGH)
    run.drain()
    hold_check(run, 1)


def run_ready_resets(lanes):
    run = Run("ready_resets", 1304, lanes, watchdog_us=500)
    for ch in range(4):
        run.next_row[ch] = 2000 * ch

    # rst_n with a word held: ready low all through, then high while the datapath is in reset
    for ready_in_reset in (READY_LOW, READY_HIGH):
        run.tready(READY_LOW)
        for ch in range(4):
            for _ in range(3):
                run.row(ch, random_row(run.rng, 4, 30))
            run.empty_row(ch)
        hold_start(run)
        run.hold_reset(RESET_CORE)
        run.tready(ready_in_reset)
        cycles(run, 20)
        run.release_reset(RESET_CORE)
        cycles(run, 6)
        run.tready(READY_HIGH)
        hold_check(run, 0)
        sparse_rows(run, 4)
        run.quiesce(200)

    # ring_rst_n and trst_n do not reach the stage: the held word stays and leaves once
    held_across(run, RESET_RING, 40)
    run.read(0, REG_ID, 0xFC01)
    held_across(run, RESET_TAP, 20)
    run.cmd(OP_TAP, a=TAP_IDCODE)
    held_across(run, RESET_RING | RESET_TAP, 40)

    run.tready(READY_HIGH)
    run.quiesce()
    for ch in range(4):
        run.command(ch, CMD_CLEAR)
    run.tready(READY_AFTER_BEAT)
    sparse_rows(run, 6)
    return finish(run)


def build(lanes):
    return [
        run_ready_beats(lanes),
        run_ready_alternate(lanes),
        run_ready_full(lanes),
        run_ready_resets(lanes),
    ]


def main():
    parser = argparse.ArgumentParser(description="Write the stimulus and expected stream words of the ECO's "
                                                 "stream ready runs.")
    parser.add_argument("--out", default=str(ROOT / "eco" / "cases"))
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--list", action="store_true", help="print the runs and their sizes only")
    args = parser.parse_args()
    gen_cases.COMMAND = COMMAND
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for run in build(args.lanes):
        words = sum(1 for c in run.commands if c[0] == gen_cases.OP_WORD)
        closed = sum(run.closed())
        print(f"{run.name:16s} commands {len(run.commands):6d} words {words:6d} rectangles {closed:6d}")
        if not args.list:
            gen_cases.write_run(run, folder)


if __name__ == "__main__":
    main()
