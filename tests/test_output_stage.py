import random

import pytest

from model.output_stage import OutputStage, PlainRegister


def drive(stage, words, ready_pattern, cycles, plain=False, resets=()):
    """Feed words from a queue that offers one whenever it holds any; return the taken words and a trace."""
    queue = list(words)
    taken, trace = [], []
    for cycle in range(cycles):
        if cycle in resets:
            stage.reset()
            queue = queue[len(queue):]
        tready = ready_pattern(cycle)
        valid, data = stage.port()
        ready = stage.queue_ready(tready) if plain else stage.queue_ready()
        trace.append((valid, data, tready))
        word = stage.clock(bool(queue), queue[0] if queue else 0, tready)
        if ready and queue:
            queue.pop(0)
        if word is not None:
            taken.append(word)
    return taken, trace


PATTERNS = {
    "high": lambda c: True,
    "alternating": lambda c: c % 2 == 0,
    "low_after_two": lambda c: c % 3 != 2,
    "long_stalls": lambda c: (c // 40) % 2 == 0,
}


@pytest.mark.parametrize("name", sorted(PATTERNS))
def test_no_word_lost_repeated_or_reordered(name):
    words = list(range(1, 200))
    taken, _ = drive(OutputStage(), words, PATTERNS[name], 2000)
    assert taken == words


def test_random_ready_many_seeds():
    for seed in range(50):
        rng = random.Random(seed)
        pattern = [rng.random() < 0.6 for _ in range(3000)]
        words = list(range(1, 500))
        taken, _ = drive(OutputStage(), words, lambda c: pattern[c], 3000)
        assert taken == words, seed


def test_ready_low_after_each_taken_word():
    stage, queue, taken, last = OutputStage(), list(range(1, 100)), [], False
    for _ in range(1000):
        tready = not last
        valid, _ = stage.port()
        ready = stage.queue_ready()
        word = stage.clock(bool(queue), queue[0] if queue else 0, tready)
        if ready and queue:
            queue.pop(0)
        last = word is not None
        if word is not None:
            taken.append(word)
    assert taken == list(range(1, 100))


def test_one_word_a_cycle_while_ready_high():
    _, trace = drive(OutputStage(), list(range(1, 101)), PATTERNS["high"], 110)
    shown = [data for valid, data, _ in trace if valid]
    first = next(i for i, (valid, _, _) in enumerate(trace) if valid)
    assert all(valid for valid, _, _ in trace[first:first + 100])
    assert shown == list(range(1, 101))


def test_valid_and_data_held_until_taken():
    rng = random.Random(7)
    pattern = [rng.random() < 0.3 for _ in range(2000)]
    _, trace = drive(OutputStage(), list(range(1, 300)), lambda c: pattern[c], 2000)
    for (valid, data, tready), (valid_next, data_next, _) in zip(trace, trace[1:]):
        if valid and not tready:
            assert valid_next and data_next == data


def test_latency_equals_the_plain_register():
    for name, pattern in PATTERNS.items():
        _, staged = drive(OutputStage(), list(range(1, 50)), pattern, 400)
        _, plain = drive(PlainRegister(), list(range(1, 50)), pattern, 400, plain=True)
        assert [t[:2] for t in staged] == [t[:2] for t in plain], name


def test_reset_clears_the_port():
    stage = OutputStage()
    drive(stage, [5, 6, 7], lambda c: False, 10)
    assert stage.port() == (True, 5)
    stage.reset()
    assert not stage.port()[0]
    assert stage.clock(True, 9, True) is None
    assert stage.port() == (True, 9)


def test_counters_follow_the_port_one_cycle_late():
    rng = random.Random(3)
    pattern = [rng.random() < 0.5 for _ in range(500)]
    stage, queue = OutputStage(), list(range(1, 200))
    events, counted = [], []
    for cycle in range(500):
        counted.append(stage.counters())
        valid, _ = stage.port()
        ready = stage.queue_ready()
        events.append((valid and pattern[cycle], valid and not pattern[cycle]))
        stage.clock(bool(queue), queue[0] if queue else 0, pattern[cycle])
        if ready and queue:
            queue.pop(0)
    assert counted[1:] == events[:-1]
