import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from fre_model import COUNT_MAX, ROW_MOD, Channel, pack_rect, runs_of  # noqa: E402


def send_row(channel, index, columns=(), runs=()):
    bits = 0
    for column in columns:
        bits |= 1 << column
    for start, end in runs:
        bits |= ((1 << (end - start + 1)) - 1) << start
    for w in range(16):
        channel.word((bits >> (64 * w)) & ((1 << 64) - 1), index, w == 0)


def rect(first, last, start, end, count):
    return pack_rect(first, last, start, end, count)


# COLUMN MAPPING

@pytest.mark.parametrize("column", [0, 63, 64, 1023])
def test_single_fail_column(column):
    channel = Channel()
    send_row(channel, 5, columns=[column])
    send_row(channel, 6)
    assert channel.closed == [rect(5, 5, column, column, 1)]


def test_word_one_bit_zero_is_column_64():
    channel = Channel()
    channel.word(0, 3, True)
    channel.word(1, 0, False)
    for _ in range(14):
        channel.word(0)
    send_row(channel, 4)
    assert channel.closed == [rect(3, 3, 64, 64, 1)]


def test_run_across_word_edge_is_one_rectangle():
    channel = Channel()
    send_row(channel, 7, columns=[63, 64])
    send_row(channel, 8)
    assert channel.closed == [rect(7, 7, 63, 64, 2)]


# EXTEND, SPLIT AND MERGE

def test_extend_keeps_first_row_and_sums_count():
    channel = Channel()
    send_row(channel, 0, runs=[(10, 20)])
    send_row(channel, 1, runs=[(15, 30)])
    send_row(channel, 2)
    assert channel.closed == [rect(0, 1, 10, 30, 11 + 16)]


def test_split_closes_group_then_opens_each_run():
    channel = Channel()
    send_row(channel, 0, runs=[(10, 20)])
    send_row(channel, 1, runs=[(10, 12), (18, 20)])
    assert channel.closed == [rect(0, 0, 10, 20, 11)]
    send_row(channel, 2)
    assert channel.closed[1:] == [rect(1, 1, 10, 12, 3), rect(1, 1, 18, 20, 3)]


def test_one_run_merges_three_rectangles():
    channel = Channel()
    send_row(channel, 0, runs=[(0, 3), (10, 13), (20, 23)])
    send_row(channel, 1, runs=[(2, 21)])
    assert channel.closed == []
    send_row(channel, 2)
    assert channel.closed == [rect(0, 1, 0, 23, 4 + 4 + 4 + 20)]


def test_merge_takes_earliest_first_row():
    channel = Channel()
    send_row(channel, 0, runs=[(0, 3)])
    send_row(channel, 1, runs=[(0, 3), (10, 13)])
    send_row(channel, 2, runs=[(0, 13)])
    send_row(channel, 3)
    assert channel.closed == [rect(0, 2, 0, 13, 4 + 4 + 4 + 14)]


def test_rectangle_without_run_closes_in_column_order():
    channel = Channel()
    send_row(channel, 0, runs=[(0, 1), (100, 101), (200, 201)])
    send_row(channel, 1, runs=[(100, 101)])
    send_row(channel, 2)
    assert channel.closed == [rect(0, 0, 0, 1, 2), rect(0, 0, 200, 201, 2), rect(0, 1, 100, 101, 4)]


def test_count_saturates():
    channel = Channel()
    for index in range(17):
        send_row(channel, index, runs=[(0, 1023)])
    send_row(channel, 17)
    assert channel.closed == [rect(0, 16, 0, 1023, COUNT_MAX)]


# ROW INDEX JUMPS AND THE WRAP

def test_jump_closes_everything_first():
    channel = Channel()
    send_row(channel, 5, runs=[(0, 9)])
    send_row(channel, 7, runs=[(0, 9)])
    assert channel.closed == [rect(5, 5, 0, 9, 10)]
    channel.flush()
    assert channel.closed[1:] == [rect(7, 7, 0, 9, 10)]


def test_repeated_index_is_a_jump():
    channel = Channel()
    send_row(channel, 9, runs=[(0, 9)])
    send_row(channel, 9, runs=[(0, 9)])
    assert channel.closed == [rect(9, 9, 0, 9, 10)]


def test_wrap_is_not_a_jump():
    channel = Channel()
    send_row(channel, ROW_MOD - 1, runs=[(0, 9)])
    send_row(channel, 0, runs=[(0, 9)])
    send_row(channel, 1)
    assert channel.closed == [rect(ROW_MOD - 1, 0, 0, 9, 20)]


def test_earliest_first_row_across_wrap():
    channel = Channel()
    send_row(channel, ROW_MOD - 1, runs=[(0, 3)])
    send_row(channel, 0, runs=[(0, 3), (10, 13)])
    send_row(channel, 1, runs=[(0, 13)])
    send_row(channel, 2)
    assert channel.closed == [rect(ROW_MOD - 1, 1, 0, 13, 4 + 4 + 4 + 14)]


# FLUSH AND ROW FRAMING

def test_flush_closes_active_list():
    channel = Channel()
    send_row(channel, 0, runs=[(50, 60), (10, 20)])
    channel.flush()
    assert channel.closed == [rect(0, 0, 10, 20, 11), rect(0, 0, 50, 60, 11)]
    send_row(channel, 1, runs=[(10, 20)])
    send_row(channel, 2)
    assert channel.closed[2:] == [rect(1, 1, 10, 20, 11)]


def test_flush_in_open_row_waits_for_the_row():
    channel = Channel()
    send_row(channel, 0, runs=[(10, 20)])
    channel.word(0xFFF, 1, True)
    channel.flush()
    assert channel.closed == []
    for _ in range(15):
        channel.word(0)
    assert channel.closed == [rect(0, 1, 0, 20, 11 + 12)]


def test_flush_with_end_row_cuts_the_row_and_drops_words():
    channel = Channel()
    for w in range(9):
        channel.word(1 if w == 8 else 0, 4, w == 0)
    channel.flush(end_row=True)
    assert channel.closed == [rect(4, 4, 512, 512, 1)]
    for _ in range(7):
        channel.word(1)
    assert channel.dropped_words == 7


def test_early_row_start_ends_row_with_empty_columns():
    channel = Channel()
    for w, data in enumerate([1 << 63, 1 | (1 << 63), 1]):
        channel.word(data, 2, w == 0)
    send_row(channel, 3)
    assert channel.closed == [rect(2, 2, 63, 64, 2), rect(2, 2, 127, 128, 2)]


def test_seventeenth_word_and_words_before_row_start_drop():
    channel = Channel()
    channel.word(1)
    for w in range(18):
        channel.word(1, 0, w == 0)
    assert channel.dropped_words == 3


def test_capture_off_drops_row_without_counting():
    channel = Channel()
    channel.capture_en = 0
    for w in range(18):
        channel.word(1, 0, w == 0)
    channel.capture_en = 1
    send_row(channel, 1)
    assert channel.closed == []
    assert channel.dropped_words == 0


def test_lane_stall_count():
    channel = Channel(lanes=4)
    word = int("10" * 9, 2) >> 1
    channel.word(word, 0, True)
    channel.word(int("10" * 32, 2) >> 1)
    assert channel.lane_stalls == 2 + 7


# INPUT CYCLES

NINE = int("10" * 9, 2) >> 1


def cycles_per_row(lanes, heavy_word, words=19, rows=12):
    channel = Channel(lanes=lanes)
    marks = []
    for index in range(rows + 4):
        for w in range(words):
            channel.word(NINE if w == heavy_word else 0, index, w == 0)
            if w == 0:
                marks.append(channel.cycles)
    return (marks[-1] - marks[3]) / rows


@pytest.mark.parametrize("lanes, heavy_word, cycles", [
    (8, 15, 19), (8, 14, 19), (8, 13, 20), (8, 0, 20), (8, 17, 19),
    (4, 15, 19), (4, 14, 19), (4, 13, 21), (4, 0, 21),
])
def test_dropped_words_pass_in_the_extra_cycles(lanes, heavy_word, cycles):
    assert cycles_per_row(lanes, heavy_word) == cycles


def test_sixteen_word_rows_pay_every_extra_cycle():
    assert cycles_per_row(8, 15, words=16) == 17
    assert cycles_per_row(8, None, words=16) == 16


def test_row_dropped_whole_waits_for_nothing():
    channel = Channel(lanes=8)
    channel.capture_en = 0
    for w in range(18):
        channel.word(NINE, 0, w == 0)
    assert channel.cycles == 18
    assert channel.lane_stalls == 0


# FULL LIST

def test_full_list_with_splitting_group():
    channel = Channel()
    narrow = [(2 * k, 2 * k) for k in range(255)]
    send_row(channel, 0, runs=narrow + [(600, 700)])
    assert channel.closed == []
    send_row(channel, 1, runs=narrow + [(600, 610), (620, 630), (640, 650)])
    assert channel.closed == [rect(1, 1, 620, 630, 11), rect(1, 1, 640, 650, 11),
                              rect(0, 0, 600, 700, 101)]
    assert channel.full_rows == 1
    assert channel.list_full
    assert len(channel.active) == 256
    assert (channel.active[-1].start, channel.active[-1].first) == (600, 1)


def test_full_list_closes_new_run_at_once():
    channel = Channel()
    narrow = [(2 * k, 2 * k) for k in range(256)]
    send_row(channel, 0, runs=narrow + [(600, 700)])
    assert channel.closed == [rect(0, 0, 600, 700, 101)]
    send_row(channel, 1, runs=narrow + [(600, 700)])
    assert channel.closed[1:] == [rect(1, 1, 600, 700, 101)]
    assert channel.full_rows == 2


def test_full_list_single_run_group():
    channel = Channel()
    send_row(channel, 0, runs=[(2 * k, 2 * k) for k in range(255)] + [(600, 700)])
    assert channel.full_rows == 0
    send_row(channel, 1, runs=[(2 * k, 2 * k) for k in range(256)] + [(650, 660)])
    assert channel.closed == [rect(0, 1, 600, 700, 101 + 11)]
    assert channel.full_rows == 1


def test_checkerboard_after_all_ones():
    channel = Channel()
    send_row(channel, 0, runs=[(0, 1023)])
    even = [(2 * k, 2 * k) for k in range(512)]
    send_row(channel, 1, runs=even)
    assert len(channel.closed) == 256 + 1
    assert channel.closed[0] == rect(1, 1, 512, 512, 1)
    assert channel.closed[-1] == rect(0, 0, 0, 1023, 1024)
    assert len(channel.active) == 256


def test_runs_of_finds_maximal_runs():
    assert runs_of(0b0110_1110) == [(1, 3), (5, 6)]
