import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.arith import pack_tap
from model.bdm import Block, Options
from model.caseio import Event

GAP, IDLE, PREAMBLE, PAYLOAD = 0, 1, 2, 3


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


def buffered_burst(channel=0):
    # both pieces are queued before the first slot
    return [sample(100 + n, channel, PAYLOAD, (-300, 300), first=(n == 0), last=(n == 128))
            for n in range(129)]


def words_of(block, channel):
    return [word for word in block.words if (word.value >> 8) & 0xF == channel]


def test_second_piece_follows_directly_when_no_other_burst_waits():
    block = run(buffered_burst() + [sample(500 + 6 * n, 1, IDLE, (40, 0), n == 0, n == 3) for n in range(4)])
    # picked at 230, E at 230 + 48 + 128 * 8; the waiting idle record does not stop the continuation
    assert "   1302 continue ch0 burst#2 s=128 len=1 h=20 L" in block.timeline
    times = [word.sent for word in words_of(block, 0)]
    assert all(later - earlier == 8 for earlier, later in zip(times, times[1:]))


def test_waiting_burst_of_another_channel_is_picked_before_the_second_piece():
    other = [sample(500 + 6 * n, 1, PAYLOAD, (700, 700), n == 0, n == 2) for n in range(3)]
    block = run(buffered_burst() + other)
    assert not any(" continue " in line for line in block.timeline)
    picks = [line.split()[:3] for line in block.timeline if " pick " in line]
    # channel 1 at E (3 payload slots), then the second piece in its own turn, 48 cycles later
    assert picks == [["230", "pick", "ch0"], ["1302", "pick", "ch1"], ["1374", "pick", "ch0"]]
    words = words_of(block, 0)
    assert len(words) == 129 and words[-1].value & (1 << 13)
    assert words[-1].sent - words[-2].sent > 8
    assert len(words_of(block, 1)) == 3


def test_served_second_piece_gives_the_same_decisions():
    # The saved state carries the piece across the round robin. Payload-only
    # bursts adapt nothing here, so only the gap between the pieces differs.
    direct = run(buffered_burst())
    served = run(buffered_burst() + [sample(500 + 6 * n, 1, PAYLOAD, (700, 700), n == 0, n == 2)
                                     for n in range(3)])
    assert [word.value for word in words_of(direct, 0)] == [word.value for word in words_of(served, 0)]


@pytest.mark.parametrize("lead", [3, 4, 5, 6])
@pytest.mark.parametrize("slot", [0, 1, 2, 3, 4])
def test_late_closing_symbol_starts_the_second_piece_with_its_own_symbol(lead, slot):
    # gap symbols put the burst's 129th symbol into the given slot of its word
    gaps = 22 + slot
    events = [sample(100 + 5 * n, 0, GAP, (0, 0)) for n in range(gaps)]
    payload = [(300 - 4 * m, -200 + 3 * m) for m in range(129)]
    cycles = [100 + 5 * (gaps + m) for m in range(128)]
    # picked 3 edges after the 128th symbol, its last slot ends 48 + 128 * 8 later
    end = cycles[-1] + 3 + 48 + 128 * 8
    cycles.append(end - lead)
    for m, (cycle, value) in enumerate(zip(cycles, payload)):
        events.append(sample(cycle, 0, PAYLOAD, value, first=(m == 0), last=(m == 128)))
    block = run(events)
    assert "%7d continue ch0" % end in "\n".join(block.timeline)
    words = words_of(block, 0)
    assert len(words) == 129
    assert words[-1].value & (1 << 13) and not any(word.value & (1 << 13) for word in words[:-1])
    assert words[-1].sent - words[-2].sent == 8
