import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.arith import pack_sample12, pack_tap
from model.bdm import Block, Options
from model.caseio import Event

GAP, IDLE, PREAMBLE, PAYLOAD = 0, 1, 2, 3


def sample(cycle, channel, kind, value, first=False, last=False):
    i, q = value
    data = (i & 0xFFF) | ((q & 0xFFF) << 12) | (channel << 24) | (kind << 28) \
        | (int(first) << 30) | (int(last) << 31)
    return Event(cycle, "SAMPLE", data=data)


def block_with(events, ctrl=1, mu=0, modulation=0, w0=8192, lag=0):
    events = [Event(26, "WRITE", addr=0x008, data=mu), Event(26, "WRITE", addr=0x00C, data=modulation),
              Event(26, "WRITE", addr=0x004, data=ctrl)] + events
    block = Block(events, Options(bus_latency=6))
    for channel in range(16):
        for index in range(16):
            block.fs_ram[16 * channel + index] = pack_tap((w0, 0)) if index == 4 else 0
            block.lag_ram[16 * channel + index] = lag
    return block.run()


def test_three_payload_symbols_qpsk():
    events = [sample(100, 2, PAYLOAD, (300, -5), first=True),
              sample(101, 2, PAYLOAD, (-700, 20)),
              sample(102, 2, PAYLOAD, (0, 0), last=True)]
    block = block_with(events)
    # unit taps pass the samples straight to the slicer
    assert block.decision_words() == [0x1201, 0x0202, 0x2203]
    # closed at 102, picked at 105, slots from 153, loaded at S+11, sent one edge later
    assert [word.sent for word in block.words] == [165, 173, 181]


def test_equalizer_updates_land_two_symbols_later():
    events = [sample(100, 5, PREAMBLE, (1024, 0), first=True),
              sample(101, 5, PREAMBLE, (512, 0)),
              sample(102, 5, PREAMBLE, (0, 0), last=True)]
    block = block_with(events, ctrl=1 | 4, mu=13 << 8)
    assert block.decision_words() == []
    fs = block.fs_ram
    # w0 gains (0, 128) from symbol 0 and (32, 64) from symbol 1, w1 and w2 as worked by hand
    assert fs[16 * 5 + 4] == pack_tap((8224, 192)) | (pack_tap((128, 192)) << 32)
    assert fs[16 * 5 + 5] == pack_tap((128, 128))
    # noise line v[n-1] .. v[n-4] and the LFSR after six steps
    assert fs[16 * 5 + 12] == pack_sample12((-1024, -1024)) | (pack_sample12((-512, -1024)) << 32)
    assert fs[16 * 5 + 13] == pack_sample12((0, -1024))
    assert fs[16 * 5 + 15] == 0x40


def test_idle_lags_and_count():
    events = [sample(100, 7, IDLE, (100, 0), first=True),
              sample(101, 7, IDLE, (0, 100), last=True)]
    block = block_with(events, lag=5)
    lags = block.lag_ram[16 * 7:16 * 8]
    assert lags[0] == 20005
    assert lags[1] == 5 | (10000 << 32)
    assert lags[2:] == [5] * 14
    assert block.fs_ram[16 * 7 + 14] == 2


def test_four_record_limit_holds_a_length0_record():
    # with the engine stopped, a fifth single-symbol burst finds four unfinished records
    events = [sample(100 + 10 * n, 3, PAYLOAD, (500, 500), first=True, last=True) for n in range(5)]
    events.append(Event(400, "WRITE", addr=0x004, data=1))
    block = block_with(events, ctrl=0)
    assert block.counters["discarded"] == 1
    assert block.counters["aborted"] == 1
    words = block.decision_words()
    assert words[:4] == [0x3303] * 4
    # the cut burst sent nothing before, so its aborted word is first, last and aborted
    assert words[4] == 0x7300


def test_gap_cuts_a_burst():
    events = [sample(100, 1, PAYLOAD, (500, -500), first=True),
              sample(101, 1, PAYLOAD, (-500, 500)),
              sample(102, 1, GAP, (0, 0))]
    block = block_with(events)
    assert block.decision_words() == [0x1101, 0x0102, 0x6100]
    assert block.counters["aborted"] == 1
    assert block.counters["discarded"] == 0


def test_protected_region_starts_on_a_word_boundary():
    # a burst opened at position 7 (word 1) protects from word 61, position 305
    events = [sample(100 + 2 * n, 6, GAP, (0, 0)) for n in range(7)]
    cycle = 200
    for n in range(300):
        events.append(sample(cycle, 6, PAYLOAD, (700, -700), first=(n == 0)))
        cycle += 2
    events.append(Event(cycle + 100, "WRITE", addr=0x004, data=1))
    block = block_with(events, ctrl=0)
    # the 299th symbol is discarded, and the 300th belongs to the cut burst
    assert block.counters["discarded"] == 1
    assert block.counters["aborted"] == 1
    words = block.decision_words()
    # positions 7 .. 304 hold the burst, then one aborted word
    assert len(words) == 298 + 1
    assert words[0] == 0x1601 and words[-2] == 0x0601 and words[-1] == 0x6600


def test_buffered_second_piece_follows_directly():
    events = [sample(100 + n, 9, PAYLOAD, (-300, 300), first=(n == 0), last=(n == 128))
              for n in range(129)]
    block = block_with(events)
    times = [word.sent for word in block.words]
    assert len(times) == 129
    # picked at 230, first slot at 278, and no span change between the pieces
    assert times[0] == 278 + 12
    assert all(later - earlier == 8 for earlier, later in zip(times, times[1:]))
    assert block.decision_words()[-1] == 0x2902


def test_ingress_update_lands_two_symbols_later():
    events = [sample(100, 12, IDLE, (1000, 0), first=True),
              sample(101, 12, IDLE, (0, 500)),
              sample(102, 12, IDLE, (100, 0), last=True)]
    block = block_with(events, ctrl=1 | 2, mu=10)
    fs = block.fs_ram
    # symbol 1 gives a1 += (0, 500000) >> 10; symbol 2 still whitens with zero
    # taps and gives a1 += (0, -50000) >> 10 and a2 += (100000, 0) >> 10
    assert fs[16 * 12 + 0] == pack_tap((0, 439)) | (pack_tap((97, 0)) << 32)
    assert fs[16 * 12 + 1] == 0
    assert fs[16 * 12 + 14] == 3


def test_idle_piece_counts_only_idle_symbols_before_it():
    events = [sample(100 + 6 * n, 8, GAP, (5, 5)) for n in range(25)]
    events += [sample(300 + 6 * n, 8, PAYLOAD, (900, -900), first=(n == 0), last=(n == 5)) for n in range(6)]
    events += [sample(400 + 6 * n, 8, IDLE, (30, 0), first=(n == 0), last=(n == 139)) for n in range(140)]
    block = block_with(events)
    pieces = [record for record in block.finished if record.channel == 8]
    assert [(record.burst, record.history) for record in pieces] == [(True, 20), (False, 0), (False, 20)]


def test_reset_windows_start_at_the_third_edge():
    events = [Event(1000, "CORE_RESET", arg=50), Event(2000, "CTL_RESET", arg=40)]
    block = Block(events, Options())
    assert block.core_reset_edges[1] == (1002, 1052)
    assert block.ctl_reset_edges[1] == (2004, 2044)


def test_cut_piece_writes_back_the_taps_its_last_symbol_used():
    # 129 preamble symbols: the first piece is cut, the second piece of one symbol follows later
    events = [sample(100 + 6 * n, 10, PREAMBLE, (700, 300 - 5 * n), first=(n == 0)) for n in range(128)]
    events.append(sample(3000, 10, PREAMBLE, (700, 0), last=True))
    kept = block_with(events, ctrl=1 | 4, mu=10 << 8)
    applied = Block([Event(26, "WRITE", addr=0x008, data=10 << 8), Event(26, "WRITE", addr=0x004, data=5)]
                    + events, Options(bus_latency=6, fault="cut_updates"))
    for channel in range(16):
        for index in range(16):
            applied.fs_ram[16 * channel + index] = pack_tap((8192, 0)) if index == 4 else 0
            applied.lag_ram[16 * channel + index] = 0
    applied.run()
    assert kept.fs_ram[16 * 10 + 4] != applied.fs_ram[16 * 10 + 4]


def test_waiting_idle_record_goes_at_its_limit_word():
    # the engine stays off, so the idle record waits while gap symbols wrap the region
    events = [sample(100 + 6 * n, 3, GAP, (1, 1)) for n in range(22)]
    events += [sample(300 + 6 * n, 3, IDLE, (20, 0), first=(n == 0), last=(n == 9)) for n in range(10)]
    events += [sample(400 + 6 * n, 3, GAP, (1, 1)) for n in range(300)]
    events.append(Event(3000, "WRITE", addr=0x004, data=1))
    block = block_with(events, ctrl=0)
    assert block.counters["skipped"] == 1 and block.counters["discarded"] == 0
    # start 22 is in word 4, so the limit word is 63 and the pointer reaches it 283 symbols later
    skip = [line for line in block.timeline if "limit word" in line]
    assert len(skip) == 1 and int(skip[0].split()[0]) == 400 + 6 * (315 - 32) + 2
