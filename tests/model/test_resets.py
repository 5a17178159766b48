import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.arith import pack_tap
from model.bdm import Ambiguous, Block, Options
from model.caseio import Event

IDLE, PREAMBLE, PAYLOAD = 1, 2, 3
FS_BASE, LAG_BASE = 0x1000, 0x1800


def sample(cycle, channel, kind, value, first=False, last=False):
    i, q = value
    data = (i & 0xFFF) | ((q & 0xFFF) << 12) | (channel << 24) | (kind << 28) \
        | (int(first) << 30) | (int(last) << 31)
    return Event(cycle, "SAMPLE", data=data)


def run(events, ctrl=0xF, mu=0x000A0B0C):
    events = [Event(26, "WRITE", addr=0x008, data=mu), Event(26, "WRITE", addr=0x004, data=ctrl)] + events
    block = Block(sorted(events, key=lambda event: event.cycle), Options(bus_latency=6))
    for word in range(256):
        block.fs_ram[word] = pack_tap((8192, 0)) if word % 16 == 4 else 0
        block.lag_ram[word] = 0
    return block.run()


def burst(channel=3):
    values = [(900, -300), (-700, 500), (300, 800), (-900, -100), (600, 600), (-500, 200)]
    kinds = [PREAMBLE] * 3 + [PAYLOAD] * 3
    return [sample(100 + 6 * n, channel, kind, value, n == 0, n == len(values) - 1)
            for n, (kind, value) in enumerate(zip(kinds, values))]


def idle(channel=6):
    values = [((37 * n) % 400 - 200, (53 * n) % 300 - 150) for n in range(20)]
    return [sample(100 + 6 * n, channel, IDLE, value, n == 16, n == 19) for n, value in enumerate(values)]


def end_of(block, channel):
    return [record for record in block.finished if record.channel == channel][0].ended


def reset_at(events, entered):
    # the domain enters reset at the third edge with the port low
    return events + [Event(entered - 2, "CORE_RESET", arg=40)]


def test_write_back_words_up_to_the_reset_edge_stay_written():
    clean = run(burst())
    end = end_of(clean, 3)
    final = clean.fs_ram[48:64]
    # words 0 to 11 at E+12 .. E+23, then 12, 13 and 15 at E+24 .. E+26
    edges = {index: end + 12 + index for index in range(12)}
    edges.update({12: end + 24, 13: end + 25, 15: end + 26})
    for phase in (0, 11, 12, 16, 17, 26, 27):
        block = run(reset_at(burst(), end + phase))
        for index, edge in edges.items():
            expected = final[index] if edge <= end + phase else (pack_tap((8192, 0)) if index == 4 else 0)
            assert block.fs_ram[48 + index] == expected, (phase, index)
        assert block.fs_ram[:48] == clean.fs_ram[:48] and block.fs_ram[64:] == clean.fs_ram[64:]


def test_lag_words_up_to_the_reset_edge_stay_added():
    clean = run(idle())
    end = end_of(clean, 6)
    lags = clean.lag_ram[96:112]
    assert all(lags)
    for phase in (7, 8, 9, 24, 38, 39):
        block = run(reset_at(idle(), end + phase))
        assert block.lag_ram[96:112] == [lags[k] if end + 8 + 2 * k <= end + phase else 0 for k in range(16)]
        assert block.fs_ram[96 + 14] == (clean.fs_ram[96 + 14] if phase >= 24 else 0)
        assert block.lag_ram[:96] == [0] * 96 and block.lag_ram[112:] == [0] * 144


def test_reset_variants_move_the_edge_or_write_a_second_word():
    clean = run(burst())
    entered = end_of(clean, 3) + 16
    events = reset_at(burst(), entered)
    good = run(events).fs_ram
    for fault in ("write_at_reset", "write_stops", "address_kept"):
        block = Block(sorted([Event(26, "WRITE", addr=0x008, data=0x000A0B0C),
                              Event(26, "WRITE", addr=0x004, data=0xF)] + events, key=lambda event: event.cycle),
                      Options(bus_latency=6, fault=fault))
        for word in range(256):
            block.fs_ram[word] = pack_tap((8192, 0)) if word % 16 == 4 else 0
            block.lag_ram[word] = 0
        assert block.run().fs_ram != good, fault


def test_control_reset_clears_both_kept_halves():
    events = [Event(40, "WRITE", addr=FS_BASE + 8 * 20 + 4, data=0x12345678),
              Event(40, "READ", addr=FS_BASE + 8 * 4),
              Event(200, "CTL_RESET", arg=20),
              Event(300, "READ", addr=FS_BASE + 8 * 4 + 4),
              Event(300, "WRITE", addr=FS_BASE + 8 * 20, data=0x9ABCDEF0),
              Event(300, "READ", addr=FS_BASE + 8 * 20 + 4)]
    block = run(events, ctrl=0)
    reads = [result[1] for op, result, _, _ in block.bus_results if op.op == "READ"]
    assert reads == [pack_tap((8192, 0)), 0, 0]
    assert block.fs_ram[20] == 0x9ABCDEF0


def test_cut_write_leaves_both_whole_words():
    events = [Event(40, "WRITE", addr=LAG_BASE + 8 * 9 + 4, data=0x11112222),
              Event(100, "WRITE_CUT", addr=LAG_BASE + 8 * 9, data=0x33334444),
              Event(120, "CTL_RESET", arg=20),
              Event(300, "READ_EITHER", addr=LAG_BASE + 8 * 9),
              Event(300, "READ_EITHER", addr=LAG_BASE + 8 * 9 + 4)]
    block = run(events, ctrl=0)
    reads = [result[1] for op, result, _, _ in block.bus_results if op.op == "READ_EITHER"]
    assert reads == [(0x33334444, 0), (0x11112222, 0)]


def test_one_edge_reset_is_seen_for_four_edges():
    # port low at edge 1000 only: in reset at 1002, seen by the control domain up to 1005
    block = Block([Event(1000, "CORE_RESET", arg=1)], Options())
    assert block.core_reset_edges[1] == (1002, 1003)
    assert block.core_seen_edges[1] == (1002, 1006)


def test_status_and_counters_read_the_indication_after_a_short_reset():
    # In reset at 999 and 1000. Reads start at 1000 and act at 1003, the last
    # edge of the indication.
    reset = Event(997, "CORE_RESET", arg=2)
    for address, value in ((0x014, 1), (0x020, 0)):
        block = run([reset, Event(1000, "READ", addr=address)])
        assert block.bus_results[-1][1] == (0, value)


def test_window_read_that_a_short_reset_meets_is_open():
    # the indication ends within the read's edges, where the answer depends on the handshake
    events = [Event(1000, "CORE_RESET", arg=1), Event(998, "READ", addr=FS_BASE + 8 * 20)]
    with pytest.raises(Ambiguous):
        run(events)
    met = [Event(1000, "CORE_RESET", arg=1), Event(998, "READ_MET", addr=FS_BASE + 8 * 20)]
    # the model gives the data of an OKAY answer, and the testbench judges the answer
    assert run(met).bus_results[-1][1] == (0, 8192)
