#!/usr/bin/env python3

import argparse
import copy
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from fre_model import (COLUMNS, ROW_MOD, ROW_WORDS, WORD_BITS, Channel, fragments,  # noqa: E402
                       runs_of)

COMMAND = "python3 tests/gen_cases.py"
WORD_MASK = (1 << WORD_BITS) - 1
ALL_ONES_ROW = (1 << COLUMNS) - 1
CHECKER_EVEN = int("01" * (COLUMNS // 2), 2)
CHECKER_ODD = CHECKER_EVEN << 1

# Bench operations, one 128-bit line each: op, unit, a, b, c (16 bits each) and d (64 bits)
OP_WORD = 0x01
OP_WAIT = 0x02
OP_DRAIN = 0x03
OP_SEGMENT = 0x04
OP_RESET = 0x05
OP_TREADY = 0x06
OP_RING = 0x07
OP_RING_RAW = 0x08
OP_RING_CUT = 0x09
OP_RING_RESET = 0x0A
OP_BIST_START = 0x0B
OP_BIST_WAIT = 0x0C
OP_TAP = 0x0D
OP_FIGURE = 0x0E
OP_LATENCY = 0x0F
OP_END = 0x10
OP_RING_IDLE = 0x11
OP_ROTATION = 0x12
OP_FAULT = 0x13
OP_BIST_MACRO = 0x14
OP_HEADER = 0xFF

# Reset selection and flags
RESET_CORE = 1
RESET_RING = 2
RESET_TAP = 4
FLAG_NOSYNC = 1
FLAG_RING_ALIGN = 2
FLAG_NOW = 4
FLAG_ASSERT_ONLY = 8
FLAG_RELEASE_ONLY = 16
FLAG_CLOCK_STOPPED = 32

# Stream ready modes
READY_HIGH = 0
READY_LONG_LOWS = 1
READY_LOW = 2
READY_TOGGLE = 3

# Ring packet operations and flags
RING_WRITE = 1
RING_READ = 2
RING_NONE = 0
RING_MAY_DROP = 1
RING_UNSERVED = 2
RING_EXPECT_WORDS = 4
RING_EXPECT_STALLS = 8
RING_NO_CHECK = 16
RING_NO_LEADING_IDLE = 32
RING_NO_WAIT = 64
RING_NOTHING_BACK = 128

# TAP checks
TAP_IDCODE = 0
TAP_BYPASS = 1
TAP_FROM_TRST = 2
TAP_STATUS_ZERO = 3
TAP_TRST_IN_SCAN = 4
TAP_CTRL_IDLE = 5
TAP_SCAN_MODE = 6
TAP_LEAVE_SCAN_MODE = 7

# Figure names, as the bench numbers them
FIG_CYCLES_PER_ROW = 0
FIG_CAPACITY_CYCLES_PER_ROW = 1
FIG_LANE_A = 2
FIG_LANE_B = 3
FIG_LANE_C = 4
FIG_BOUND = 5
FIG_LANE_DROP = 6
FIG_LANE_KEEP = 7

# Register addresses
REG_ID = 0x00
REG_SCRATCH = 0x01
REG_CTRL = 0x02
REG_CMD = 0x03
REG_BAD_PACKETS = 0x04
REG_STATUS = 0x10
REG_DROPPED_WORDS = 0x11
REG_FULL_ROWS = 0x12
REG_RECTS = 0x13
REG_LANE_STALLS = 0x14
REG_WORDS = 0x11
REG_STALLS = 0x12
TOP_NODE = 4

CMD_FLUSH = 1
CMD_END_ROW = 2
CMD_CLEAR = 4

# Reset lengths in ns, the specification's minimum for each
RST_NS = 134
RING_RST_NS = 134
TRST_NS = 35

# A lockstep section gives all four channels the same words in the same cycles, and its rows close twice
# the rectangles that the stream can take. The channels close alike, and each keeps words waiting at the
# arbiter until it has closed its last rectangle of the section. At most 18 of its words are then left
# before the arbiter (packer, the two port registers and the top's input FIFO), so the turn is not
# checked on the last words of each channel.
ROTATION_TAIL = 24

# Wait from the BIST start in tap_latency to the flush whose marker channel 0's restart removes. The restart
# clears the channel 5,147 clk cycles after the start, and only a flush taken in the four cycles before it is
# removed. A ring write is taken at one of every four clk cycles or so, so the waits that hit (5,104 to 5,107)
# hold for the clock phases at that point of the run only. The STATUS read after the test fails if they move.
RESTART_FLUSH_WAIT = 5105

# Ports of a macro that a stuck read bit shows on
PORT_A = 1
PORT_B = 2

# March C- elements: direction up, and the operations at each address
MARCH_C = [(True, "w0"), (True, "r0 w1"), (True, "r1 w0"), (False, "r0 w1"), (False, "r1 w0"), (True, "r0")]

# Write-with-reset kinds, above the reset length
CUT_CORE = 1 << 16
CUT_CHECK = 1 << 17


def macro_words(macro):
    return 512 if macro >= 12 else 256


def macro_ports(macro):
    return PORT_A | PORT_B if macro < 12 and macro % 3 == 2 else PORT_A


def march_first_fail(words, stuck):
    """The first address at which March C- reads other than the background it wrote. stuck maps an address
    to the values of its stuck read bits."""
    for up, operations in MARCH_C:
        for address in range(words) if up else reversed(range(words)):
            for operation in operations.split():
                if operation[0] == "r" and any(value != int(operation[1]) for value in stuck.get(address, ())):
                    return address
    return None


def bist_first_fails(faults):
    """{macro: first failing address} for faults (macro, address, bit, value, ports). A queue is tested
    through port A and then port B, so port A's first failure comes first."""
    result = {}
    for macro in sorted({fault[0] for fault in faults}):
        for port in (PORT_A, PORT_B):
            stuck = {}
            for fault_macro, address, _, value, ports in faults:
                if fault_macro == macro and ports & port:
                    stuck.setdefault(address, []).append(value)
            found = march_first_fail(macro_words(macro), stuck)
            if found is not None:
                result[macro] = found
                break
    return result


def saturate(value):
    return min(value, 0xFFFF)


def row_bits(runs):
    bits = 0
    for start, end in runs:
        bits |= ((1 << (end - start + 1)) - 1) << start
    return bits


def word_of(bits, w):
    return (bits >> (WORD_BITS * w)) & WORD_MASK


def max_fragments(bits):
    return max(fragments(word_of(bits, w)) for w in range(ROW_WORDS))


class Run:
    def __init__(self, name, seed, lanes, watchdog_us, random_start=False):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.lanes = lanes
        self.watchdog_us = watchdog_us
        self.random_start = random_start
        self.channels = [Channel(lanes) for _ in range(4)]
        self.commands = []
        self.segment = None
        self.next_row = [0, 0, 0, 0]
        self.next_mark = 1
        self.mark_cycles = {}
        self.counters_known = [True] * 4
        self.rects_base = [0] * 4
        self.flush_done = [0] * 4
        self.flush_known = [True] * 4
        self.open_segment()

    # COMMANDS

    def cmd(self, op, unit=0, a=0, b=0, c=0, d=0):
        self.commands.append([op, unit, a & 0xFFFF, b & 0xFFFF, c & 0xFFFF, d & ((1 << 64) - 1)])
        return len(self.commands) - 1

    def closed(self):
        return [len(channel.closed) for channel in self.channels]

    def open_segment(self):
        self.segment = self.cmd(OP_SEGMENT)

    def close_segment(self):
        self.commands[self.segment][5] = pack16(self.closed())

    def mark(self):
        self.next_mark += 1
        assert self.next_mark < 256
        return self.next_mark - 1

    # FAIL WORDS

    def word(self, ch, data, row=None, start=False, gap=0, mark=0):
        row_field = row % ROW_MOD if row is not None else self.rng.getrandbits(14)
        self.channels[ch].word(data, row_field, start)
        if mark:
            self.mark_cycles[mark] = self.channels[ch].cycles
        self.cmd(OP_WORD, ch, (int(start) << 15) | row_field, gap, mark, data)

    def row(self, ch, bits, index=None, words=ROW_WORDS, gaps=None, first_mark=0, last_mark=0):
        if index is None:
            index = self.next_row[ch]
        self.next_row[ch] = (index + 1) % ROW_MOD
        for w in range(words):
            gap = gaps[w] if gaps else 0
            mark = first_mark if w == 0 else 0
            if w == words - 1 and last_mark:
                mark = last_mark
            self.word(ch, word_of(bits, w) if w < ROW_WORDS else self.rng.getrandbits(64),
                      index if w == 0 else None, w == 0, gap, mark)

    def random_gaps(self, chance, longest):
        return [self.rng.randint(1, longest) if self.rng.random() < chance else 0
                for _ in range(ROW_WORDS)]

    # TIMING AND CHECKS

    def wait(self, cycles):
        self.cmd(OP_WAIT, a=cycles)

    def drain(self, timeout_cycles=50000):
        self.cmd(OP_DRAIN, a=min(0xFFFF, timeout_cycles // 256 + 1), d=pack16(self.closed()))

    def tready(self, mode, longest=0, permille=0):
        self.cmd(OP_TREADY, a=mode, b=longest, c=permille)

    def end(self):
        self.close_segment()
        self.cmd(OP_END, d=pack16(self.closed()))

    def figure(self, fig, first_marks, last_marks, rows, most=None, least=None):
        """Cycles per row from the marked words; channel n uses marks base + n."""
        ch_mask = sum(1 << ch for ch in range(4) if first_marks[ch])
        used = [ch for ch in range(4) if first_marks[ch]]
        first = first_marks[used[0]] - used[0]
        last = last_marks[used[0]] - used[0]
        assert all(first_marks[ch] == first + ch and last_marks[ch] == last + ch for ch in used)
        d = rows
        if most is not None:
            d |= int(round(most * 100)) << 16
        if least is not None:
            d |= (int(round(least * 100)) | 0x8000) << 32
        self.cmd(OP_FIGURE, ch_mask, fig, first, last, d)

    def rotation_start(self, tail):
        """Checks the round-robin order of the stream words to come, up to the last tail words of each
        channel. The closures to come are taken from the model when the section ends."""
        self.drain()
        self.rotation = (self.cmd(OP_ROTATION, a=1), self.closed(), tail)

    def rotation_end(self):
        index, first, tail = self.rotation
        stop = [max(first[ch], count - tail) for ch, count in enumerate(self.closed())]
        self.commands[index][5] = pack16(stop)
        self.drain()
        self.cmd(OP_ROTATION, a=0)

    def marks4(self):
        base = self.next_mark
        self.next_mark += 4
        return [base + ch for ch in range(4)]

    # RESETS

    def reset(self, which, nosync=False, ring_align=False, offset=0, now=False, settle=True,
              rst_ns=RST_NS, ring_ns=RING_RST_NS, trst_ns=TRST_NS, clock_stopped=False):
        """Resets at their minimum length. After ring_rst_n the nodes get idle cycles to see, unless
        the next access is the one in the first cycle. With clock_stopped clk is held low from before the
        assertion until two periods after the release."""
        flags = ((FLAG_NOSYNC if nosync or now else 0) | (FLAG_RING_ALIGN if ring_align else 0)
                 | (FLAG_NOW if now else 0) | (FLAG_CLOCK_STOPPED if clock_stopped else 0))
        if which & RESET_CORE:
            self.close_segment()
        self.cmd(OP_RESET, which, flags, offset, 0, rst_ns | (ring_ns << 16) | (trst_ns << 32))
        if which & RESET_CORE:
            self.core_reset_model()
            self.open_segment()
        self.after_ring_reset(which, settle)

    def hold_reset(self, which):
        """Asserts resets and leaves them asserted until release_reset."""
        if which & RESET_CORE:
            self.close_segment()
        self.cmd(OP_RESET, which, FLAG_ASSERT_ONLY)
        if which & RESET_CORE:
            self.core_reset_model()
            self.open_segment()

    def release_reset(self, which, settle=True):
        self.cmd(OP_RESET, which, FLAG_RELEASE_ONLY | FLAG_NOSYNC)
        self.after_ring_reset(which, settle)

    def after_ring_reset(self, which, settle):
        if which & RESET_RING:
            for channel in self.channels:
                channel.capture_en = 1
            if settle:
                self.cmd(OP_RING_IDLE, a=8)

    def core_reset_model(self):
        for ch, channel in enumerate(self.channels):
            channel.reset()
            self.counters_known[ch] = False
            self.flush_known[ch] = False

    # REGISTER RING

    def ring(self, node, op, addr, data=0, expect=None, mask=0xFFFF, flags=0):
        if expect is None:
            expect = 0
            mask = 0
        self.cmd(OP_RING, node, (op << 8) | addr, flags, data, (expect & 0xFFFF) | ((mask & 0xFFFF) << 16))

    def read(self, node, addr, expect, mask=0xFFFF, flags=0):
        self.ring(node, RING_READ, addr, 0, expect, mask, flags)

    def write(self, node, addr, data, expect=None, mask=0xFFFF, first_cycle=False):
        """A write; in the first ring cycle after ring_rst_n the node may still ignore it, whole."""
        self.ring(node, RING_WRITE, addr, data, data if expect is None else expect, mask,
                  RING_MAY_DROP | RING_NO_LEADING_IDLE if first_cycle else 0)

    def set_capture(self, ch, enable):
        self.wait(0)
        self.write(ch, REG_CTRL, int(enable))
        self.channels[ch].capture_en = int(enable)
        self.wait(40)

    def command(self, ch, bits):
        # CMD reads back in a form the specification leaves open, so only the write is made here
        self.wait(0)
        self.ring(ch, RING_WRITE, REG_CMD, bits, 0, 0)
        channel = self.channels[ch]
        if bits & CMD_FLUSH:
            channel.flush(end_row=bool(bits & CMD_END_ROW))
            self.flush_done[ch] = 1
            self.flush_known[ch] = True
        if bits & CMD_CLEAR:
            channel.clear_counters()
            self.rects_base[ch] = len(channel.closed)
            self.counters_known[ch] = True
        self.wait(40)

    def check_counters(self, ch, idle=True):
        channel = self.channels[ch]
        assert self.counters_known[ch]
        status = 1 | (int(channel.list_full) << 2) | (int(idle) << 3)
        mask = 0x000D
        if self.flush_known[ch]:
            status |= self.flush_done[ch] << 1
            mask |= 0x0002
        self.read(ch, REG_STATUS, status, mask)
        self.read(ch, REG_DROPPED_WORDS, saturate(channel.dropped_words))
        self.read(ch, REG_FULL_ROWS, saturate(channel.full_rows))
        self.read(ch, REG_RECTS, (len(channel.closed) - self.rects_base[ch]) & 0xFFFF)
        self.read(ch, REG_LANE_STALLS, saturate(channel.lane_stalls))
        self.read(ch, REG_CMD, 0, 0x8000)

    def quiesce(self, cycles=1500):
        self.drain()
        self.wait(cycles)

    def write_with_reset(self, node, addr, data, offset, core):
        """A register write with one reset asserted offset cycles of its own clock after the first flit."""
        if core:
            self.close_segment()
            self.cmd(OP_RING_RESET, node, addr, offset, data,
                     RST_NS | CUT_CORE | (CUT_CHECK if addr == REG_CTRL else 0))
            self.core_reset_model()
            self.open_segment()
        else:
            self.cmd(OP_RING_RESET, node, addr, offset, data, RING_RST_NS)
            for channel in self.channels:
                channel.capture_en = 1

    # MEMORY BIST

    def bist_model(self):
        for ch, channel in enumerate(self.channels):
            channel.flush(end_row=True)
            channel.reset()
            self.counters_known[ch] = False
            self.flush_known[ch] = False

    def bist_start(self, nosync=False, repeated=False):
        self.cmd(OP_BIST_START, a=(FLAG_NOSYNC if nosync or repeated else 0) | (2 if repeated else 0))
        if not repeated:
            self.bist_model()

    def bist_wait(self, status, mask=0xF, macros_pass=True, timeout_cycles=300000, least_cycles=0,
                  from_idle=False, macros_listed=False):
        self.cmd(OP_BIST_WAIT, 0, min(0xFFFF, timeout_cycles // 1024 + 1), status | (mask << 4),
                 int(macros_pass) | (int(from_idle) << 1) | (int(macros_listed) << 2), least_cycles)

    def bist_with_faults(self, faults, during=None):
        """BIST with stuck read bits, each (macro, address, bit, value, ports). Every macro field of the status
        is checked, against the first failing address of March C- for the macros with faults and zero for the
        rest. during() adds commands while the test runs."""
        assert len(faults) <= 8
        assert all(ports and ports & ~macro_ports(macro) == 0 for macro, _, _, _, ports in faults)
        for slot, (macro, address, bit, value, ports) in enumerate(faults):
            self.cmd(OP_FAULT, slot, 0x8000 | macro, address, bit | (value << 8) | (ports << 12))
        failing = bist_first_fails(faults)
        for macro, address in failing.items():
            self.cmd(OP_BIST_MACRO, macro, (address << 1) | 1)
        self.bist_start()
        if during:
            during()
        self.bist_wait(0b1001 if failing else 0b0001, macros_pass=False, macros_listed=True)
        for slot in range(len(faults)):
            self.cmd(OP_FAULT, slot)

    def bist_from_idle(self):
        self.quiesce(300)
        self.bist_start()
        self.bist_wait(0b0001, from_idle=True)

    # SHORTHANDS

    def empty_row(self, ch, index=None, **kwargs):
        self.row(ch, 0, index, **kwargs)

    def sync_rows(self):
        self.wait(0)


def pack16(values):
    word = 0
    for i, value in enumerate(values):
        assert 0 <= value < (1 << 16)
        word |= value << (16 * i)
    return word


# RUN CONTENTS

def random_runs(rng, count, widest, columns=COLUMNS):
    """Disjoint, non-adjacent runs at random places."""
    runs = []
    for _ in range(count * 8):
        if len(runs) == count:
            break
        width = rng.randint(1, widest)
        start = rng.randint(0, columns - width)
        end = start + width - 1
        if all(end + 1 < s or start > e + 1 for s, e in runs):
            runs.append((start, end))
    return sorted(runs)


def legal_dense_row(runs, count):
    if len(runs) != count:
        return False
    for (s0, e0), (s1, e1) in zip(runs, runs[1:]):
        if s1 <= e0 + 1:
            return False
    if any(s < 0 or e >= COLUMNS or s > e for s, e in runs):
        return False
    return max_fragments(row_bits(runs)) <= 4


def mutate_runs(rng, runs, count):
    runs = list(runs)
    for _ in range(rng.randint(0, 3)):
        kind = rng.random()
        i = rng.randrange(len(runs))
        s, e = runs[i]
        if kind < 0.45:
            s = max(0, s + rng.randint(-5, 5))
            e = min(COLUMNS - 1, max(s, e + rng.randint(-5, 5)))
            runs[i] = (s, e)
        elif kind < 0.7:
            width = rng.randint(2, 48)
            start = rng.randint(0, COLUMNS - width)
            runs[i] = (start, start + width - 1)
        elif kind < 0.85 and i + 1 < len(runs):
            runs[i] = (s, runs[i + 1][1])
            del runs[i + 1]
            width = rng.randint(2, 40)
            start = rng.randint(0, COLUMNS - width)
            runs.append((start, start + width - 1))
        elif e - s >= 4:
            cut = rng.randint(s + 1, e - 2)
            runs[i] = (s, cut - 1)
            runs.insert(i + 1, (cut + 1, e))
            del runs[rng.randrange(len(runs))]
    return sorted(runs)


def dense_rows(rng, first_row, count, runs_per_row=8, most_closures=4):
    """Rows at the full run density of the throughput bound, closing few rectangles each."""
    model = Channel()
    rows = []
    runs = []
    while not legal_dense_row(runs, runs_per_row):
        runs = random_runs(rng, runs_per_row, 40)
    for r in range(count):
        index = (first_row + r) % ROW_MOD
        chosen = runs
        for _ in range(300):
            candidate = mutate_runs(rng, runs, runs_per_row)
            if not legal_dense_row(candidate, runs_per_row):
                continue
            trial = copy.deepcopy(model)
            before = len(trial.closed)
            trial.merge_row(index, candidate)
            if len(trial.closed) - before <= most_closures:
                chosen = candidate
                break
        model.merge_row(index, chosen)
        runs = chosen
        rows.append(row_bits(chosen))
    return rows


def run_workload(lanes):
    run = Run("workload", 101, lanes, watchdog_us=400)
    rows = 200
    warm = 16
    measured = rows - warm - 1
    first = run.marks4()
    last = run.marks4()
    starts = [5, 2000, 9000, ROW_MOD - 60]
    for ch in range(4):
        for r, bits in enumerate(dense_rows(run.rng, starts[ch], rows)):
            run.row(ch, bits, (starts[ch] + r) % ROW_MOD,
                    first_mark=first[ch] if r == warm else (last[ch] if r == warm + measured else 0))
    run.figure(FIG_CYCLES_PER_ROW, first, last, measured, most=16.0)
    run.end()
    return run


def random_row(rng, most_runs, widest):
    return row_bits(random_runs(rng, rng.randint(0, most_runs), widest))


def run_backpressure(lanes):
    run = Run("backpressure", 202, lanes, watchdog_us=900)
    run.tready(READY_LONG_LOWS, 2500, 3)
    for ch in range(4):
        run.next_row[ch] = 100 * (ch + 1)
        for _ in range(50):
            run.row(ch, random_row(run.rng, 20, 30), gaps=run.random_gaps(0.1, 3))

    # all four channels close sixteen rectangles in the same cycles
    run.sync_rows()
    even = [(64 * k, 64 * k + 20) for k in range(16)]
    odd = [(64 * k + 32, 64 * k + 52) for k in range(16)]
    for repeat in range(6):
        for ch in range(4):
            run.row(ch, row_bits(even if repeat % 2 == 0 else odd))
    run.tready(READY_TOGGLE)
    for ch in range(4):
        for _ in range(30):
            run.row(ch, random_row(run.rng, 16, 40), gaps=run.random_gaps(0.05, 2))
    run.sync_rows()
    for repeat in range(4):
        for ch in range(4):
            run.row(ch, row_bits(odd if repeat % 2 == 0 else even))
    run.tready(READY_LONG_LOWS, 1200, 6)
    for ch in range(4):
        for _ in range(30):
            run.row(ch, random_row(run.rng, 24, 20))
        run.empty_row(ch)
    run.sync_rows()
    run.tready(READY_HIGH)
    run.quiesce()
    run.read(TOP_NODE, REG_STATUS, 0x0003, 0x0003)
    run.read(TOP_NODE, REG_WORDS, 0, 0xFFFF, RING_EXPECT_WORDS)
    run.read(TOP_NODE, REG_STALLS, 0, 0xFFFF, RING_EXPECT_STALLS)
    for ch in range(4):
        run.check_counters(ch)
    run.end()
    return run


def run_columns_lists(lanes):
    run = Run("columns_lists", 303, lanes, watchdog_us=700)

    # single fails at the word edges, then 63 and 64 joined across the edge
    ch = 0
    run.next_row[ch] = 10
    for column in (0, 63, 64, 1023):
        run.row(ch, 1 << column)
        run.empty_row(ch)
    run.row(ch, (1 << 63) | (1 << 64))
    run.empty_row(ch)
    for _ in range(3):
        run.row(ch, (1 << 0) | (1 << 63) | (1 << 64) | (1 << 1023))
    run.empty_row(ch)
    for column in (1, 62, 65, 127, 128, 960, 1022):
        run.row(ch, 1 << column)
    run.empty_row(ch)

    # checkerboard and all-ones rows back to back, meeting the full list
    ch = 1
    run.next_row[ch] = 100
    for bits in (ALL_ONES_ROW, CHECKER_EVEN, CHECKER_EVEN, ALL_ONES_ROW, ALL_ONES_ROW, CHECKER_ODD,
                 CHECKER_EVEN, 0, CHECKER_EVEN, ALL_ONES_ROW, 0):
        run.row(ch, bits)

    # a splitting group after the list has filled part way
    narrow = [(2 * k, 2 * k) for k in range(200)]
    run.row(ch, row_bits(narrow + [(600, 900)]))
    run.row(ch, row_bits(narrow + [(600 + 8 * k, 603 + 8 * k) for k in range(37)]))
    run.empty_row(ch)

    # a single-run group whose merged rectangle finds the list full
    narrow = [(2 * k, 2 * k) for k in range(256)]
    run.row(ch, row_bits(narrow + [(600, 700)]))
    run.row(ch, row_bits(narrow + [(650, 660), (800, 801)]))
    run.empty_row(ch)

    # counts saturate, also when saturated rectangles merge, and first rows cross the wrap
    ch = 2
    run.next_row[ch] = ROW_MOD - 20
    for _ in range(17):
        run.row(ch, ALL_ONES_ROW)
    run.empty_row(ch)
    for _ in range(33):
        run.row(ch, row_bits([(0, 500), (520, 1023)]))
    run.row(ch, ALL_ONES_ROW)
    run.empty_row(ch)
    run.next_row[ch] = ROW_MOD - 2
    run.row(ch, row_bits([(10, 20)]))
    run.row(ch, row_bits([(10, 20)]))
    run.row(ch, row_bits([(10, 20), (40, 50)]))
    run.row(ch, row_bits([(15, 45)]))
    run.row(ch, row_bits([(15, 45)]))
    run.empty_row(ch)

    # groups: extend, merge through one run, a chain merge, split in two and three, close beside open
    ch = 3
    run.next_row[ch] = 500
    shapes = [
        [(10, 20), (40, 50), (70, 80)],
        [(15, 45), (70, 80)],
        [(10, 80)],
        [(10, 12), (30, 32), (78, 80)],
        [(11, 11), (31, 31), (100, 120)],
        [(0, 5), (11, 31), (121, 130)],
        [(0, 1023)],
        [(0, 0), (1023, 1023)],
        [],
        [(200, 300)],
        [(150, 199), (301, 350)],
        [(150, 350)],
    ]
    for runs in shapes:
        run.row(ch, row_bits(runs))
    for _ in range(40):
        run.row(ch, random_row(run.rng, 10, 60))
    run.empty_row(ch)

    run.quiesce(2500)
    for ch in range(4):
        run.check_counters(ch)
    for ch in range(4):
        run.command(ch, CMD_CLEAR)
    run.wait(1500)
    for ch in range(4):
        run.check_counters(ch)
    run.end()
    return run


def run_lane_stalls(lanes):
    run = Run("lane_stalls", 404, lanes, watchdog_us=300)
    first = run.marks4()
    last = run.marks4()
    five = 0b101010101
    nine = int("10" * 9, 2) >> 1
    thirteen = int("10" * 13, 2) >> 1
    assert (fragments(five), fragments(nine), fragments(thirteen)) == (5, 9, 13)

    # review case: five runs in word 0 of every row.
    # The input FIFO takes up the first three stall cycles of a channel, so the measured rows start after
    # enough stalls have filled it and every later stall shows at the port.
    for r in range(24):
        run.row(0, five, 20 + r, first_mark=first[0] if r == 10 else (last[0] if r == 22 else 0))

    # alternating all-ones rows and rows whose word 0 holds nine or thirteen fragments
    for ch, heavy in ((1, nine), (2, thirteen)):
        for r in range(24):
            run.row(ch, ALL_ONES_ROW if r % 2 == 0 else heavy, 40 + r,
                    first_mark=first[ch] if r == 10 else (last[ch] if r == 22 else 0))
    # single heavy words, each between empty rows, against the stall counter
    ch = 3
    run.next_row[ch] = 300
    for count in (4, 5, 8, 9, 12, 16, 17, 31, 32):
        word = int("10" * count, 2) >> 1
        assert fragments(word) == count
        for w in (0, 7, 15):
            run.row(ch, word << (WORD_BITS * w))
            run.empty_row(ch)
            run.empty_row(ch)
    # a word with f fragments takes ceil(f / LANES) cycles
    def cost(count):
        return -(-count // lanes)

    for fig, ch, per_row in ((FIG_LANE_A, 0, 15 + cost(5)),
                             (FIG_LANE_B, 1, (16 + 15 + cost(9)) / 2),
                             (FIG_LANE_C, 2, (16 + 15 + cost(13)) / 2)):
        run.figure(fig, [first[n] if n == ch else 0 for n in range(4)],
                   [last[n] if n == ch else 0 for n in range(4)], 12, most=per_row, least=per_row)
    run.quiesce()
    for ch in range(4):
        run.check_counters(ch)

    # fifteen runs and an all-ones row in turn: sixteen merge steps a row, at the bound, and one
    # closure in two rows. Only a long stretch shows a lost cycle, once the queue has filled.
    fifteen = row_bits([(60 * k + 5, 60 * k + 20) for k in range(15)])
    rows = 400
    warm = 100
    first = run.marks4()
    last = run.marks4()
    for ch in range(4):
        for r in range(rows):
            run.row(ch, fifteen if r % 2 == 0 else ALL_ONES_ROW,
                    first_mark=first[ch] if r == warm else (last[ch] if r == rows - 2 else 0))
        run.empty_row(ch)
    run.figure(FIG_BOUND, first, last, rows - 2 - warm, most=16.0)
    run.quiesce()
    for ch in range(4):
        run.check_counters(ch)

    # rows of 19 words with nine fragments in word 15, 15, 14 and 13: dropped words pass in the extra cycle,
    # kept words wait for it
    heavy_word = [15, 15, 14, 13]
    first = run.marks4()
    last = run.marks4()
    for ch in range(4):
        for r in range(24):
            run.row(ch, nine << (WORD_BITS * heavy_word[ch]), words=19,
                    first_mark=first[ch] if r == 10 else (last[ch] if r == 22 else 0))
        run.empty_row(ch)
    for fig, channels in ((FIG_LANE_DROP, (0, 1, 2)), (FIG_LANE_KEEP, (3,))):
        per_row = {(run.mark_cycles[last[ch]] - run.mark_cycles[first[ch]]) / 12 for ch in channels}
        assert len(per_row) == 1
        per_row = per_row.pop()
        run.figure(fig, [first[n] if n in channels else 0 for n in range(4)],
                   [last[n] if n in channels else 0 for n in range(4)], 12, most=per_row, least=per_row)
    run.quiesce()
    for ch in range(4):
        run.check_counters(ch)
    run.end()
    return run


def run_stream_capacity(lanes):
    run = Run("stream_capacity", 505, lanes, watchdog_us=400)
    rows = 110
    first = run.marks4()
    last = run.marks4()
    even = row_bits([(128 * k, 128 * k) for k in range(8)])
    odd = row_bits([(128 * k + 64, 128 * k + 64) for k in range(8)])
    for ch in range(4):
        for r in range(rows):
            run.row(ch, even if r % 2 == 0 else odd, 1000 * ch + r,
                    first_mark=first[ch] if r == 50 else (last[ch] if r == 100 else 0))
    run.figure(FIG_CAPACITY_CYCLES_PER_ROW, first, last, 50)
    run.quiesce()
    run.read(TOP_NODE, REG_WORDS, 0, 0xFFFF, RING_EXPECT_WORDS)
    for ch in range(4):
        run.check_counters(ch)

    # identical words in lockstep on all four channels, twice what the stream takes, with random ready
    run.rotation_start(ROTATION_TAIL)
    for ready in ((READY_TOGGLE,), (READY_LONG_LOWS, 300, 12)):
        run.tready(*ready)
        for r in range(80):
            for ch in range(4):
                run.row(ch, even if r % 2 == 0 else odd, 6000 + r)
        run.sync_rows()
    for ch in range(4):
        run.empty_row(ch, 6080)
    run.sync_rows()
    run.tready(READY_HIGH)
    run.rotation_end()
    run.end()
    return run


def heavy_row(rng, runs=30):
    while True:
        bits = row_bits(random_runs(rng, runs, 12))
        if max_fragments(bits) <= 4 and len(runs_of(bits)) >= runs - 4:
            return bits


def run_malformed_flush(lanes):
    run = Run("malformed_flush", 606, lanes, watchdog_us=900)

    # words before any row start, an early row start, a seventeenth word, index jumps and the wrap
    ch = 0
    for _ in range(3):
        run.word(ch, run.rng.getrandbits(64))
    cut = row_bits([(5, 9), (500, 530), (570, 575)])
    run.row(ch, cut, 10, words=9)
    run.row(ch, row_bits([(0, 40), (500, 600)]), 11)
    run.row(ch, row_bits([(0, 40), (520, 560)]), 12, words=18)
    run.row(ch, row_bits([(0, 40), (700, 710)]), 13)
    run.row(ch, row_bits([(0, 40)]), 20)
    run.row(ch, row_bits([(0, 40)]), 19)
    run.row(ch, row_bits([(0, 40)]), ROW_MOD - 1)
    run.row(ch, row_bits([(0, 40), (1000, 1023)]), 0)
    run.row(ch, row_bits([(1000, 1023)]), 1)
    run.row(ch, row_bits([(1000, 1023)]), 1)
    run.empty_row(ch, 2)

    # capture off drops whole rows without counting them
    ch = 2
    run.row(ch, row_bits([(100, 200)]), 29)
    run.set_capture(ch, False)
    for r in range(30, 33):
        run.row(ch, row_bits([(100, 200)]), r, words=18)
    run.set_capture(ch, True)
    run.row(ch, row_bits([(100, 200)]), 33)
    run.row(ch, row_bits([(150, 250)]), 34)
    run.empty_row(ch, 35)

    ch = 3
    run.next_row[ch] = 7000
    for _ in range(30):
        run.row(ch, random_row(run.rng, 8, 30), gaps=run.random_gaps(0.2, 4))

    # flush behind queued rows
    run.sync_rows()
    ch = 1
    run.next_row[ch] = 60
    for _ in range(6):
        run.row(ch, heavy_row(run.rng))
    run.command(ch, CMD_FLUSH)
    run.row(ch, heavy_row(run.rng))
    run.row(ch, heavy_row(run.rng))

    # flush while a row is open, which waits for the row
    run.row(ch, row_bits([(3, 300)]), words=5)
    run.command(ch, CMD_FLUSH)
    run.read(ch, REG_STATUS, 0x0001, 0x0003)
    bits = row_bits([(3, 300)])
    for w in range(5, ROW_WORDS):
        run.word(ch, word_of(bits, w))
    run.row(ch, row_bits([(3, 300)]))
    run.row(ch, row_bits([(3, 300)]), words=10)
    run.row(ch, row_bits([(3, 300)]))
    run.empty_row(ch)

    run.quiesce()
    for ch in range(4):
        run.check_counters(ch)

    # a flush with end_row after a row cut at word 9, then BIST
    ch = 1
    bits = row_bits([(100, 700)])
    run.row(ch, bits, 90)
    run.row(ch, bits, 91, words=9)
    run.command(ch, CMD_FLUSH | CMD_END_ROW)
    for w in range(9, ROW_WORDS):
        run.word(ch, word_of(bits, w))
    run.bist_start()
    run.bist_wait(0b0001)
    run.row(ch, bits, 92)
    run.empty_row(ch, 93)
    run.quiesce()

    # BIST requested while rows are queued and the stream is busy
    run.tready(READY_TOGGLE)
    for ch in range(4):
        run.next_row[ch] = 200 + 50 * ch
        for _ in range(5):
            run.row(ch, heavy_row(run.rng))
    run.bist_start()
    run.bist_wait(0b0001)
    run.tready(READY_HIGH)
    for ch in range(4):
        for _ in range(2):
            run.word(ch, run.rng.getrandbits(64))
        for _ in range(4):
            run.row(ch, random_row(run.rng, 8, 50))
        run.empty_row(ch)
    run.quiesce()
    for ch in range(4):
        run.command(ch, CMD_CLEAR)
    for ch in range(4):
        run.word(ch, run.rng.getrandbits(64))
        run.row(ch, row_bits([(5, 6)]), words=17)
        run.empty_row(ch)
    run.quiesce()
    for ch in range(4):
        run.check_counters(ch)
    run.end()
    return run


def probe_rows(run, ch):
    """A rectangle that comes out only while capture is on in clk."""
    run.row(ch, row_bits([(40 + ch, 90)]))
    run.empty_row(ch)
    run.drain()


def run_crossing_resets(lanes):
    run = Run("crossing_resets", 707, lanes, watchdog_us=2500)
    ch = 0
    run.next_row[ch] = 1

    # ring_rst_n in each ring_clk cycle of a CTRL write
    for offset in range(20):
        run.set_capture(ch, False)
        probe_rows(run, ch)
        run.write_with_reset(ch, REG_CTRL, offset & 1, offset, core=False)
        run.wait(20)
        run.read(ch, REG_CTRL, 0x0001)
        probe_rows(run, ch)

    # rst_n in each clk cycle of a CTRL write
    for offset in range(72):
        run.set_capture(ch, True)
        probe_rows(run, ch)
        run.write_with_reset(ch, REG_CTRL, 0, offset, core=True)
        run.channels[ch].capture_en = 0
        run.wait(300)
        run.read(ch, REG_CTRL, 0x0000)
        probe_rows(run, ch)
    run.set_capture(ch, True)

    # both resets in each cycle of a flush command, with empty lists so that the flush shows nothing
    for offset in range(20):
        run.write_with_reset(ch, REG_CMD, CMD_FLUSH, offset, core=False)
        run.wait(20)
        run.row(ch, row_bits([(300, 310)]))
        run.command(ch, CMD_FLUSH)
        run.drain()
    for offset in range(0, 72):
        run.write_with_reset(ch, REG_CMD, CMD_FLUSH, offset, core=True)
        run.wait(300)
        run.row(ch, row_bits([(300, 310)]))
        run.command(ch, CMD_FLUSH)
        run.drain()
    run.read(ch, REG_STATUS, 0x0003, 0x0003)

    # a ring reset inside a packet, at each flit, then checked accesses
    for flits in (1, 2, 3):
        run.cmd(OP_RING_CUT, 0, flits, 3, 0, RING_RST_NS)
        for channel in run.channels:
            channel.capture_en = 1
        run.write(0, REG_SCRATCH, 0x1234 + flits)
        for node in range(1, 5):
            run.read(node, REG_SCRATCH, 0)
        run.read(0, REG_BAD_PACKETS, 0)
        run.read(0, REG_SCRATCH, 0x1234 + flits)

    # runs of the wrong length are dropped and counted by the first node
    for length in (1, 3, 5, 9):
        run.cmd(OP_RING_RAW, a=length)
    run.read(0, REG_BAD_PACKETS, 4)
    run.read(0, REG_SCRATCH, 0x1234 + 3)
    for node in range(1, 5):
        run.read(node, REG_BAD_PACKETS, 0)

    # packets that no node serves
    for hop in (5, 6, 7):
        run.ring(hop, RING_READ, REG_ID, 0x5A5A, 0, 0, RING_UNSERVED)
    run.ring(0, RING_NONE, REG_SCRATCH, 0x00FF, 0, 0, RING_UNSERVED)

    # the same on a node further along
    ch = 3
    run.next_row[ch] = 40
    for offset in (0, 3, 6, 9, 12):
        run.set_capture(ch, False)
        run.write_with_reset(ch, REG_CTRL, 0, offset, core=False)
        run.wait(20)
        run.read(ch, REG_CTRL, 0x0001)
        probe_rows(run, ch)
    for offset in (10, 20, 30, 40, 50):
        run.set_capture(ch, True)
        run.write_with_reset(ch, REG_CTRL, 0, offset, core=True)
        run.channels[ch].capture_en = 0
        run.wait(300)
        probe_rows(run, ch)
    run.set_capture(ch, True)
    probe_rows(run, ch)

    # during a long rst_n the ring keeps its registers and the status reads not valid
    run.write(1, REG_SCRATCH, 0x5A5A)
    run.hold_reset(RESET_CORE)
    run.cmd(OP_RING_IDLE, a=24)
    run.read(1, REG_SCRATCH, 0x5A5A)
    run.read(1, REG_CTRL, 0x0001)
    run.read(0, REG_STATUS, 0x0000, 0x0001)
    run.read(TOP_NODE, REG_STATUS, 0x0000, 0x0001)
    run.release_reset(RESET_CORE)
    run.wait(300)
    run.read(0, REG_STATUS, 0x0001, 0x0001)
    run.read(TOP_NODE, REG_STATUS, 0x0001, 0x0001)
    probe_rows(run, 1)

    # a packet into a ring in reset comes to nothing, and the ring serves the next one after it
    run.hold_reset(RESET_RING)
    run.ring(0, RING_READ, REG_ID, 0, 0, 0, RING_NOTHING_BACK)
    run.release_reset(RESET_RING)
    run.read(0, REG_ID, 0xFC01)
    run.read(0, REG_BAD_PACKETS, 0)

    # seventeen discarded runs, all on the first node
    for length, runs in ((1, 4), (2, 3), (3, 3), (5, 3), (7, 2), (8, 2)):
        run.cmd(OP_RING_RAW, a=length, b=runs - 1)
    run.read(0, REG_BAD_PACKETS, 17)
    for node in range(1, 5):
        run.read(node, REG_BAD_PACKETS, 0)
    run.end()
    return run


def traffic(run, rows, most_runs=10, gaps=0.1):
    for ch in range(4):
        for _ in range(rows):
            run.row(ch, random_row(run.rng, most_runs, 40), gaps=run.random_gaps(gaps, 3))


def run_resets_traffic(lanes):
    run = Run("resets_traffic", 808, lanes, watchdog_us=700)
    for ch in range(4):
        run.next_row[ch] = 3000 * ch
    run.tready(READY_TOGGLE)

    # rst_n alone while rows are queued and the stream is busy, then a word in the first cycle
    traffic(run, 12)
    run.sync_rows()
    run.wait(4)
    run.reset(RESET_CORE)
    for ch in range(4):
        if ch == 2:
            run.word(ch, run.rng.getrandbits(64))
        run.row(ch, random_row(run.rng, 6, 40))
    traffic(run, 10)
    run.sync_rows()
    run.reset(RESET_CORE, offset=1)
    traffic(run, 4)

    # ring_rst_n alone while words flow, then a packet in the first ring cycle and a checked access
    run.write(1, REG_SCRATCH, 0xBEEF)
    traffic(run, 16)
    run.reset(RESET_RING, nosync=True, ring_align=True, offset=3, settle=False)
    run.write(2, REG_SCRATCH, 0x0042, first_cycle=True)
    run.write(0, REG_SCRATCH, 0xA5A5)
    run.read(1, REG_SCRATCH, 0x0000)
    run.read(0, REG_BAD_PACKETS, 0)

    # trst_n alone in the middle of a scan while words flow, then a TAP step in the first cycle
    traffic(run, 16)
    run.cmd(OP_TAP, a=TAP_TRST_IN_SCAN)
    run.cmd(OP_TAP, a=TAP_IDCODE)

    # all three at once
    traffic(run, 10)
    run.sync_rows()
    run.reset(RESET_CORE | RESET_RING | RESET_TAP)
    traffic(run, 6)
    run.cmd(OP_TAP, a=TAP_IDCODE)
    run.read(3, REG_ID, 0xFC01)
    run.tready(READY_HIGH)
    run.quiesce()
    for ch in range(4):
        run.command(ch, CMD_CLEAR)
    traffic(run, 3, gaps=0)
    run.quiesce()
    for ch in range(4):
        run.check_counters(ch)

    # in test mode rst_n reaches the registers directly, so it clears them with clk stopped through the
    # reset, here while channel 0 closes a long series of rectangles
    run.cmd(OP_TAP, a=TAP_SCAN_MODE)
    for cycles in (40, 70, 100):
        run.row(0, row_bits([(10 * k, 10 * k) for k in range(100)]))
        run.empty_row(0)
        run.wait(cycles)
        run.reset(RESET_CORE, clock_stopped=True)
        for ch, channel in enumerate(run.channels):
            channel.clear_counters()
            run.rects_base[ch] = len(channel.closed)
            run.counters_known[ch] = True
            run.flush_done[ch] = 0
            run.flush_known[ch] = True
        run.wait(40)
        run.check_counters(0)
    run.cmd(OP_TAP, a=TAP_LEAVE_SCAN_MODE)
    traffic(run, 3, gaps=0)
    run.quiesce()
    run.check_counters(0)
    run.end()
    return run


def after_reset_checks(run):
    traffic(run, 6)
    for node in range(4):
        run.read(node, REG_ID, 0xFC01)
    run.read(TOP_NODE, REG_ID, 0xF701)
    run.read(0, REG_CTRL, 0x0001)
    run.cmd(OP_TAP, a=TAP_IDCODE)
    run.cmd(OP_TAP, a=TAP_STATUS_ZERO)
    run.cmd(OP_TAP, a=TAP_CTRL_IDLE)
    run.quiesce(200)


def run_reset_min(lanes, name, seed, together):
    run = Run(name, seed, lanes, watchdog_us=500, random_start=True)
    if together:
        run.reset(RESET_CORE | RESET_RING | RESET_TAP, now=True)
    else:
        # the datapath first, so that the ring and the TAP reach it from a random state
        run.reset(RESET_CORE, now=True)
        run.wait(30)
        run.reset(RESET_RING, ring_align=True, offset=2)
        run.wait(30)
        run.reset(RESET_TAP)
        run.wait(30)
    for ch in range(4):
        run.next_row[ch] = 100 * ch
    after_reset_checks(run)

    # each alone at its minimum length, in traffic
    run.tready(READY_TOGGLE)
    traffic(run, 8)
    run.sync_rows()
    run.wait(3)
    run.reset(RESET_CORE)
    traffic(run, 8)
    run.reset(RESET_RING, nosync=True, ring_align=True, settle=False)
    run.write(0, REG_SCRATCH, 0x00C3, first_cycle=True)
    run.write(4, REG_SCRATCH, 0x3C00)
    traffic(run, 8)
    run.reset(RESET_TAP, nosync=True)
    run.cmd(OP_TAP, a=TAP_IDCODE)
    run.tready(READY_HIGH)
    after_reset_checks(run)
    run.end()
    return run


def run_bist_registers(lanes):
    run = Run("bist_registers", 909, lanes, watchdog_us=2500)

    # every node: identity, scratch, control, command, an unknown address
    for node in range(4):
        run.read(node, REG_ID, 0xFC01)
    run.read(TOP_NODE, REG_ID, 0xF701)
    for node in range(5):
        run.write(node, REG_SCRATCH, 0x1111 * (node + 1))
    for node in range(5):
        run.read(node, REG_SCRATCH, 0x1111 * (node + 1))
    for node in range(4):
        run.read(node, REG_CTRL, 0x0001)
        run.write(node, REG_CTRL, 0xFFFE, 0x0000)
        run.write(node, REG_CTRL, 0xFFFF, 0x0001)
        run.read(node, REG_CMD, 0x0000)
        run.read(node, 0x3F, 0x0000)
        run.write(node, 0x3F, 0xFFFF, 0x0000)
        run.read(node, REG_BAD_PACKETS, 0x0000)
    run.read(TOP_NODE, REG_CTRL, 0x0000)
    run.write(TOP_NODE, REG_CTRL, 0xFFFF, 0x0000)
    run.read(TOP_NODE, REG_BAD_PACKETS, 0x0000)
    run.read(TOP_NODE, REG_STATUS, 0x0003, 0x0003)

    # counters against the model: drops, a full list, lane stalls, rectangles, flushes
    run.tready(READY_TOGGLE)
    for ch in range(4):
        run.next_row[ch] = 10 * ch
        run.word(ch, 1)
        run.row(ch, ALL_ONES_ROW)
        run.row(ch, CHECKER_EVEN if ch % 2 == 0 else CHECKER_ODD, words=17 + ch)
        for _ in range(4):
            run.row(ch, random_row(run.rng, 12, 30))
        run.row(ch, 0x1F << 20)
    run.sync_rows()
    for ch in range(4):
        run.command(ch, CMD_FLUSH)
    run.tready(READY_HIGH)
    run.quiesce()
    for ch in range(4):
        run.check_counters(ch)
    run.read(TOP_NODE, REG_WORDS, 0, 0xFFFF, RING_EXPECT_WORDS)
    run.read(TOP_NODE, REG_STALLS, 0, 0xFFFF, RING_EXPECT_STALLS)
    for ch in range(4):
        run.command(ch, CMD_CLEAR)
    run.wait(600)
    for ch in range(4):
        run.check_counters(ch)

    # a clear written while the flush before it is still crossing to clk
    ch = 2
    run.word(ch, 3)
    run.row(ch, row_bits([(600, 650), (700, 720)]))
    run.wait(0)
    run.ring(ch, RING_WRITE, REG_CMD, CMD_FLUSH, 0, 0, RING_NO_WAIT)
    run.ring(ch, RING_WRITE, REG_CMD, CMD_CLEAR, 0, 0, RING_NO_WAIT)
    run.cmd(OP_RING_IDLE, a=60)
    channel = run.channels[ch]
    channel.flush()
    channel.clear_counters()
    run.quiesce(400)
    run.read(ch, REG_STATUS, 0x0003, 0x0007)
    run.read(ch, REG_DROPPED_WORDS, 0)
    run.read(ch, REG_CMD, 0, 0x8000)
    run.rects_base[ch] = len(channel.closed)
    run.command(ch, CMD_CLEAR)

    # BIST over the TAP from idle
    for ch in range(4):
        run.row(ch, row_bits([(10, 20)]))
    run.bist_start()
    run.bist_wait(0b0001)
    for ch in range(4):
        run.row(ch, row_bits([(30, 40)]))
        run.empty_row(ch)
    run.quiesce(200)
    run.bist_from_idle()

    # a start while the stream is held off comes back refused after the drain time-out
    run.tready(READY_LOW)
    for ch in range(4):
        run.row(ch, row_bits([(50, 60), (70, 80)]))
        run.row(ch, row_bits([(90, 95)]))
    run.sync_rows()
    run.wait(100)
    run.bist_start()
    run.bist_wait(0b0011, macros_pass=False, least_cycles=65535)
    run.tready(READY_HIGH)
    run.quiesce(200)
    for ch in range(4):
        run.row(ch, row_bits([(200, 210)]))
        run.empty_row(ch)
    run.quiesce(200)

    # rst_n during BIST ends it as aborted
    run.bist_start()
    run.wait(400)
    run.reset(RESET_CORE)
    run.bist_wait(0b0101, mask=0x7, macros_pass=False)
    for ch in range(4):
        run.row(ch, row_bits([(300, 333)]))
        run.empty_row(ch)
    run.quiesce(200)

    # trst_n during BIST: the run finishes, normal operation returns and the status reads zero
    run.bist_start()
    run.wait(400)
    run.reset(RESET_TAP)
    run.cmd(OP_TAP, a=TAP_STATUS_ZERO)
    run.cmd(OP_TAP, a=TAP_CTRL_IDLE)
    for ch in range(4):
        run.word(ch, 7)
        run.row(ch, row_bits([(400, 444)]))
        run.empty_row(ch)
    run.quiesce(200)
    run.bist_start()
    run.bist_start(repeated=True)
    run.bist_wait(0b0001)
    for ch in range(4):
        run.row(ch, row_bits([(500, 555)]))
        run.empty_row(ch)
    run.end()
    return run


def run_tap_latency(lanes):
    run = Run("tap_latency", 1010, lanes, watchdog_us=750)
    run.cmd(OP_TAP, a=TAP_FROM_TRST)
    run.cmd(OP_TAP, a=TAP_IDCODE)
    run.cmd(OP_TAP, a=TAP_BYPASS)
    run.cmd(OP_TAP, a=TAP_STATUS_ZERO)
    run.cmd(OP_TAP, a=TAP_CTRL_IDLE)

    # one rectangle at a time in an idle design, closed by the next row
    cases = [
        ([(0, 0)], []),
        ([(500, 520)], []),
        ([(1023, 1023)], []),
        ([(0, 1023)], []),
        ([(100, 110)], [(300, 310)]),
        ([(900, 1000)], [(10, 20)]),
    ]
    for ch in range(4):
        run.next_row[ch] = 50 * ch
        for runs, after in cases:
            run.wait(60)
            run.row(ch, row_bits(runs))
            index = len(run.channels[ch].closed)
            mark = run.mark()
            run.row(ch, row_bits(after), last_mark=mark)
            run.cmd(OP_LATENCY, ch, mark, index, 23)
            run.drain()
            if after:
                run.wait(60)
                run.empty_row(ch)
                run.drain()
    run.bist_from_idle()

    # faulty memories: only the macros with faults fail, each at the first address that March C- meets
    run.bist_with_faults([
        (0, 0x05, 17, 1, PORT_A),
        (0, 0xC6, 40, 1, PORT_A),
        (1, 0xB3, 2, 0, PORT_A),
        (2, 0x35, 9, 1, PORT_A | PORT_B),
        (4, 0x5A, 33, 1, PORT_A),
        (8, 0x9A, 30, 1, PORT_B),
        (13, 0x1F0, 63, 0, PORT_A),
    ])

    # twice more in a row, the first with faults that only port B or the high address bits show
    run.bist_with_faults([
        (0, 0x80, 47, 0, PORT_A),
        (1, 0x7F, 0, 1, PORT_A),
        (2, 0x2D, 0, 1, PORT_B),
        (10, 0x40, 12, 1, PORT_A),
        (12, 0x0FF, 5, 1, PORT_A),
    ])

    # a flush written while the test runs, then one on the idle channel
    def flush_in_test():
        run.wait(2000)
        run.command(0, CMD_FLUSH)
        run.flush_known[0] = False

    run.bist_with_faults([], during=flush_in_test)
    run.command(0, CMD_FLUSH)
    run.quiesce(200)
    run.read(0, REG_STATUS, 0x0003, 0x0003)
    for ch in range(4):
        run.row(ch, row_bits([(20 * ch, 20 * ch + 9), (700, 701)]))
        run.empty_row(ch)

    # a flush taken just before channel 0 restarts after its test: the restart removes the marker, so
    # flush_done stays low, and the next flush must set it again
    run.quiesce(300)
    run.bist_start()
    run.wait(RESTART_FLUSH_WAIT)
    run.command(0, CMD_FLUSH)
    run.flush_done[0] = 0
    run.bist_wait(0b0001)
    run.read(0, REG_STATUS, 0x0001, 0x0003)
    run.command(0, CMD_FLUSH)
    run.quiesce(200)
    run.read(0, REG_STATUS, 0x0003, 0x0003)
    run.end()
    return run


def build(lanes):
    return [
        run_workload(lanes),
        run_backpressure(lanes),
        run_columns_lists(lanes),
        run_lane_stalls(lanes),
        run_stream_capacity(lanes),
        run_malformed_flush(lanes),
        run_crossing_resets(lanes),
        run_resets_traffic(lanes),
        run_reset_min(lanes, "reset_min", 1111, together=True),
        run_reset_min(lanes, "reset_order", 1212, together=False),
        run_bist_registers(lanes),
        run_tap_latency(lanes),
    ]


# FILES

def write_run(run, folder):
    lines = [f"// made by: {COMMAND}", f"// run {run.name}, seed {run.seed}"]
    header = [OP_HEADER, int(run.random_start), run.watchdog_us, 0, 0,
              len(run.commands) | (run.seed << 32)]
    for op, unit, a, b, c, d in [header] + run.commands:
        lines.append(f"{op:02x}{unit:02x}{a:04x}{b:04x}{c:04x}{d:016x}")
    (folder / f"{run.name}.stim.hex").write_text("\n".join(lines) + "\n")

    words = []
    for ch, channel in enumerate(run.channels):
        words += [(ch << 62) | rect for rect in channel.closed]
    lines = [f"// made by: {COMMAND}", f"// run {run.name}: stream words, each channel in its own order"]
    lines.append(f"{len(words):016x}")
    lines += [f"{word:016x}" for word in words]
    (folder / f"{run.name}.expect.hex").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the stimulus and expected stream words of every bench run.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--list", action="store_true", help="print the runs and their sizes only")
    args = parser.parse_args()
    runs = build(args.lanes)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for run in runs:
        words = sum(1 for c in run.commands if c[0] == OP_WORD)
        closed = sum(run.closed())
        print(f"{run.name:16s} commands {len(run.commands):6d} words {words:6d} rectangles {closed:6d}")
        if not args.list:
            write_run(run, folder)


if __name__ == "__main__":
    main()
