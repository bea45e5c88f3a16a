#!/usr/bin/env python3
"""Writes the bench runs that check rst_n against the BIST answer's crossing and the clk copy of CTRL
(eco/cases/bist_answer_reset and capture_reset), with the operations and model of tests/gen_cases.py. The bench
plays them after a run of tests/cases (+then=), beside the stream stage's runs."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
from gen_cases import (OP_BIST_MACRO, OP_BIST_WAIT, OP_FAULT, PORT_A, REG_CTRL, RESET_CORE,  # noqa: E402
                       RESET_RING, ROOT, Run, bist_first_fails, row_bits, write_run)

COMMAND = "python3 tests/gen_reset_cases.py"

# rst_n across the BIST answer's crossing into tck: the controller raises start_ack with its answer, and the tck side
# takes the answer at its third edge after that. rst_n is asserted at every clk cycle of a window around the crossing,
# each time in a run of its own from the idle datapath. Counted as the reset's offset here, the answer is the run's
# own result from offset 10,302 on at 8.695 ns and from 10,306 or 10,307 on at 8.000 ns, and the tck side has taken
# it some 25 clk cycles later, so the window holds the crossing at both clock grades with a dozen cycles or more on
# either side. Three macros hold a stuck bit, and every request must be answered (Swingle-FRE interface, Clocks and
# resets, rst_n) either as aborted with every field zero or with the run's own result exactly.
ANSWER_RESET_OFFSETS = range(10280, 10350)
ANSWER_FAULTS = [
    (0, 0x05, 17, 1, PORT_A),
    (4, 0x5A, 33, 1, PORT_A),
    (13, 0x1F0, 63, 0, PORT_A),
]
ABORTED_OR_LISTED = 8


def run_bist_answer_reset(lanes):
    run = Run("bist_answer_reset", 2901, lanes, watchdog_us=12000)
    run.quiesce(300)
    for slot, (macro, address, bit, value, ports) in enumerate(ANSWER_FAULTS):
        run.cmd(OP_FAULT, slot, 0x8000 | macro, address, bit | (value << 8) | (ports << 12))
    failing = bist_first_fails(ANSWER_FAULTS)
    for offset in ANSWER_RESET_OFFSETS:
        for macro, address in failing.items():
            run.cmd(OP_BIST_MACRO, macro, (address << 1) | 1)
        run.bist_start()
        run.reset(RESET_CORE, offset=offset)
        run.cmd(OP_BIST_WAIT, 0, 300000 // 1024 + 1, 0b1001 | (0xF << 4), 4 | ABORTED_OR_LISTED, 0)
    for slot in range(len(ANSWER_FAULTS)):
        run.cmd(OP_FAULT, slot)
    run.end()
    return run


# Rows offered from the first cycle in which fail<n>_ready is high after rst_n (Swingle-FRE interface, channel node
# registers, CTRL): rows that start while CTRL.capture_en reads 0 are dropped whole, also right after rst_n, and
# with CTRL.capture_en 1 none is lost. The words wait at the inputs while rst_n is low, so the first is taken in the
# first ready cycle. Then CTRL written while rst_n is low, to 0 and to 1, and CTRL at 0 through a reset of both
# domains, after which the ring's CTRL reads 1 again and the rows are kept.
def capture_rows(run, ch, first):
    """Ten one-word rows back to back, then twenty full rows, each with a run of three columns moving right."""
    for r in range(10):
        run.row(ch, row_bits([(10 + r, 12 + r)]), index=first + r, words=1)
    for r in range(10, 30):
        run.row(ch, row_bits([(10 + r, 12 + r)]), index=first + r)


def run_capture_reset(lanes):
    run = Run("capture_reset", 2902, lanes, watchdog_us=1500)
    for enable in (0, 1):
        for ch in range(4):
            run.set_capture(ch, enable)
            run.read(ch, REG_CTRL, enable)
        run.quiesce(200)
        run.hold_reset(RESET_CORE)
        run.wait(20)
        for ch in range(4):
            capture_rows(run, ch, 100 * ch + 1000 * enable)
        run.release_reset(RESET_CORE)
        run.wait(500)
        for ch in range(4):
            run.set_capture(ch, 1)
            run.empty_row(ch)
        run.quiesce(300)
    # CTRL written while rst_n is low: the rows meet the value written
    for enable in (0, 1):
        for ch in range(4):
            run.set_capture(ch, 1 - enable)
        run.quiesce(200)
        run.hold_reset(RESET_CORE)
        for ch in range(4):
            run.write(ch, REG_CTRL, enable)
            run.channels[ch].capture_en = enable
        for ch in range(4):
            capture_rows(run, ch, 100 * ch + 3000 + 1000 * enable)
        run.release_reset(RESET_CORE)
        run.wait(500)
        for ch in range(4):
            run.set_capture(ch, 1)
            run.empty_row(ch)
        run.quiesce(300)
    for ch in range(4):
        run.set_capture(ch, 0)
        run.read(ch, REG_CTRL, 0)
    run.quiesce(200)
    run.hold_reset(RESET_CORE | RESET_RING)
    for channel in run.channels:
        channel.capture_en = 1
    run.wait(20)
    for ch in range(4):
        capture_rows(run, ch, 100 * ch + 2000)
    run.release_reset(RESET_CORE | RESET_RING)
    run.wait(500)
    for ch in range(4):
        run.read(ch, REG_CTRL, 1)
        run.empty_row(ch)
    run.quiesce(300)
    run.end()
    return run


def build(lanes):
    return [run_bist_answer_reset(lanes), run_capture_reset(lanes)]


def main():
    parser = argparse.ArgumentParser(description="Write the stimulus and expected stream words of the reset runs.")
    parser.add_argument("--out", default=str(ROOT / "eco" / "cases"))
    parser.add_argument("--lanes", type=int, default=8)
    args = parser.parse_args()
    gen_cases.COMMAND = COMMAND
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for run in build(args.lanes):
        print(f"{run.name:17s} commands {len(run.commands):6d} rectangles {sum(run.closed()):6d}")
        write_run(run, folder)


if __name__ == "__main__":
    main()
