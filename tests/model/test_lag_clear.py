import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.arith import pack_tap
from model.bdm import Block, Options
from model.caseio import Event

GAP, IDLE = 0, 1
LAG_CLEAR = 0x010


def sample(cycle, channel, kind, value, first=False, last=False):
    i, q = value
    data = (i & 0xFFF) | ((q & 0xFFF) << 12) | (channel << 24) | (kind << 28) \
        | (int(first) << 30) | (int(last) << 31)
    return Event(cycle, "SAMPLE", data=data)


def run(events):
    events = [Event(26, "WRITE", addr=0x004, data=1)] + events
    block = Block(sorted(events, key=lambda event: event.cycle), Options(bus_latency=6))
    for word in range(256):
        block.fs_ram[word] = pack_tap((8192, 0)) if word % 16 == 4 else 0
        block.lag_ram[word] = 0
    return block.run()


def two_spans():
    # Channel 0: 20 gap and 10 idle symbols, picked at 277 and ending at 405.
    # Channel 1: 20 gap and 20 idle symbols, waiting by then, so picked at 405.
    events = []
    for n in range(30):
        kind = GAP if n < 20 else IDLE
        events.append(sample(100 + 6 * n, 0, kind, (60 - 7 * n, 11 * n - 90), n == 20, n == 29))
    for n in range(40):
        kind = GAP if n < 20 else IDLE
        events.append(sample(103 + 6 * n, 1, kind, (5 * n - 80, 70 - 3 * n), n == 20, n == 39))
    return events


def lags(block, channel):
    return block.lag_ram[16 * channel:16 * channel + 16] + [block.fs_ram[16 * channel + 14]]


def test_spans_meet_as_the_cases_need():
    block = run(two_spans())
    picks = [line.split()[:3] for line in block.timeline if " pick " in line]
    assert picks == [["277", "pick", "ch0"], ["405", "pick", "ch1"]]
    assert any(value for value in lags(block, 0)) and any(value for value in lags(block, 1))


@pytest.mark.parametrize("delay", [4, 8, 16])
def test_clear_beside_another_end_sequence_waits_for_its_span(delay):
    # The write acts 3 edges after it starts, so it reaches the block at P + delay.
    events = two_spans() + [Event(405 + delay - 3, "WRITE", addr=LAG_CLEAR, data=0b10)]
    block = run(events)
    assert lags(block, 1) == [0] * 17
    assert any("lag clear ch1 deferred" in line for line in block.timeline)


@pytest.mark.parametrize("delay", [4, 20, 36])
def test_clear_during_its_own_end_sequence_comes_after_the_addition(delay):
    events = two_spans() + [Event(405 + delay - 3, "WRITE", addr=LAG_CLEAR, data=0b01)]
    block = run(events)
    assert lags(block, 0) == [0] * 17
    assert any(value for value in lags(block, 1))
