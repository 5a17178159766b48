#!/usr/bin/env python3
"""Writes the bench runs tests/cases/NAME/ from fixed seeds with the reference model."""

import argparse
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

from model.cases import (  # noqa: E402
    ADAPT_EQ, ADAPT_INGRESS, ADAPT_PRED, CHANNEL_PERIOD, CTRL, DISCARDED, ENABLE, FS_BASE, GAP,
    IDLE, LAG_BASE, LAG_CLEAR, MODULATION, MU, PAYLOAD, PREAMBLE, STATUS, Line, Scenario, Stream,
    clip12, default_taps, grid_cycle, mu_word, readback_taps)
from model.arith import cmul_conj, to_signed  # noqa: E402
from model.caseio import BUS as BUS_OPS, Event  # noqa: E402

GRID_START = 40
ALL_ADAPT = ENABLE | ADAPT_INGRESS | ADAPT_EQ | ADAPT_PRED


def modulation_word(modulations):
    word = 0
    for channel, value in enumerate(modulations):
        word |= value << (2 * channel)
    return word


def spans(stream, rng, count, burst=(12, 36), idle=(3, 10)):
    """Alternating bursts (a quarter preamble) and idle spans, exactly count symbols."""
    left = count
    while left > 0:
        length = rng.randint(*burst)
        preamble = length // 4
        if length + 2 > left:
            if left >= 2:
                stream.idle(left)
            else:
                stream.gap(left)
            return
        stream.burst(preamble, length - preamble)
        left -= length
        quiet = min(left, rng.randint(*idle))
        if quiet >= 2 and rng.random() < 0.85:
            stream.idle(quiet)
        else:
            stream.gap(quiet)
        left -= quiet


def place_time_division(scenario, stream, start, order):
    """Every symbol period the channels arrive in consecutive cycles, in a fixed order."""
    slot = order.index(stream.channel)
    for n, (kind, first, last, value) in enumerate(stream.symbols):
        cycle = start + int(math.floor(n * CHANNEL_PERIOD + 0.5)) + slot
        scenario.sample(cycle, stream.channel, kind, value, first, last)


def enable_cycle(scenario, margin=200):
    return scenario.bus_deadline() + margin


def channel_lines(rng, count=16, ingress=60.0, noise=12.0):
    lines = []
    for channel in range(count):
        echo = [(rng.uniform(-0.15, 0.15), rng.uniform(-0.15, 0.15)),
                (rng.uniform(-0.06, 0.06), rng.uniform(-0.06, 0.06))]
        lines.append(Line(rng, echo=echo, ingress=ingress * rng.uniform(0.5, 1.5),
                          frequency=rng.uniform(-0.45, 0.45), noise=noise))
    return lines


# runs

def workload(folder, seed=11):
    scenario = Scenario("workload", seed)
    rng = scenario.rng
    modulations = [channel % 3 for channel in range(16)]
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)

    first_index = (start + 600 - GRID_START) // 195
    lines = channel_lines(rng)
    streams = []
    figure_channel = 0
    align = 126
    quiet = 16
    end_index = first_index + 100 + quiet
    for channel in range(16):
        stream = Stream(channel, lines[channel], rng, modulations[channel])
        if channel == figure_channel:
            # two pieces, the second queued before the first is picked
            stream.gap(align - 128 + 1)
            stream.burst(32, 97, mark="figure")
            stream.idle(4)
            spans(stream, rng, end_index - len(stream.symbols), idle=(2, 5))
        else:
            stream.gap(first_index - 1 - rng.randint(0, 10))
            if channel >= 4:
                # bursts closing just before the figure burst's first piece keep it waiting
                lead = align - len(stream.symbols) - 24
                spans(stream, rng, lead, idle=(2, 5))
                stream.burst(6, 18)
            else:
                spans(stream, rng, align - len(stream.symbols), idle=(2, 5))
            # A second piece follows directly only if no other channel has a
            # burst waiting, so no other burst closes while the first piece runs.
            stream.gap(quiet)
            spans(stream, rng, end_index - len(stream.symbols), idle=(2, 5))
        stream.gap(2)
        streams.append(stream)
    # a channelizer that sends the channels of one symbol period back to back,
    # so that the four channels of each sample RAM arrive in consecutive cycles
    for stream in streams:
        place_time_division(scenario, stream, GRID_START, list(range(16)))
    scenario.mark_figure(figure_channel, 0)

    scenario.checks.append(lambda block: check_buffered(block, figure_channel, 0, 2))
    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    readback_taps(scenario, range(16))
    # LFSR saved by each channel's last burst
    for channel in range(16):
        scenario.read(FS_BASE + 8 * (16 * channel + 15))
    return scenario


def check_buffered(block, channel, ordinal, pieces):
    """The figure burst has all its pieces queued before its first slot."""
    bursts = [word.burst for word in block.words
              if (word.value >> 8) & 0xF == channel and word.value & (1 << 12)]
    burst = bursts[ordinal]
    records = [record for record in block.finished if record.burst_id == burst]
    first_slot = records[0].picked + 48
    if len(records) != pieces or any(record.available > first_slot for record in records):
        raise AssertionError("figure burst not buffered: " + "; ".join(
            "%s avail %d picked %d" % (r.describe(), r.available, r.picked) for r in records))


def short_spans(folder, seed=23):
    scenario = Scenario("short_spans", seed)
    rng = scenario.rng
    channels = [1, 4, 6, 11, 14]
    modulations = [0] * 16
    for n, channel in enumerate(channels):
        modulations[channel] = n % 3
    scenario.initialise()
    scenario.write(MU, mu_word(13, 12, 11))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)

    # wrap every region once at a fast rate, so that a word not rewritten at a
    # close still holds older samples
    fill = 330
    lines = channel_lines(rng)
    cycle = GRID_START
    for n in range(fill):
        for channel in channels:
            scenario.sample(cycle, channel, GAP, lines[channel].next())
            cycle += 4
    assert cycle < start

    first_index = (start + 400 - GRID_START) // 195
    for n, channel in enumerate(channels):
        stream = Stream(channel, lines[channel], rng, modulations[channel])
        position = fill
        stream.gap(2 * n)
        position += 2 * n
        for j in range(6):
            residue = (j + n) % 5
            length = rng.randint(1, 9)
            preamble = rng.randint(0, min(2, length - 1))
            quiet = 6 + (residue - (position + 6 + length - 1)) % 5
            stream.gap(quiet)
            stream.burst(preamble, length - preamble)
            position += quiet + length
            assert (position - 1) % 5 == residue
        stream.gap(6)
        scenario.place(stream, GRID_START, first_index)

    # The four channels of each sample RAM in turn at the highest rate
    # allowed, one symbol every five cycles each and the four in consecutive
    # cycles. With the engine idle, the first channel closes a burst with the
    # last slot of a word, so its record is picked and the reader takes the
    # RAM twice while the next two channels write their own words. The RAM's
    # holding stage then fills to both entries. Gap symbols first bring every
    # write pointer to a word boundary.
    for ram in range(4):
        rate_start = max(scenario.sample_cycles) + 2000
        rate_channels = range(4 * ram, 4 * ram + 4)
        for channel in rate_channels:
            written = sum(1 for event in scenario.events
                          if event.op == "SAMPLE" and (event.data >> 24) & 0xF == channel)
            for n in range(-written % 5):
                scenario.sample(rate_start - 600 + 16 * n + channel, channel, GAP, lines[channel].next())
        for offset, channel in enumerate(rate_channels):
            stream = Stream(channel, lines[channel], rng, modulations[channel])
            stream.gap(20)
            if offset == 0:
                stream.burst(0, 10)
                stream.gap(15)
            else:
                stream.burst(0, 25)
            stream.gap(3)
            scenario.place(stream, rate_start + offset, spacing=5)
        scenario.checks.append(lambda block, start=rate_start, channels=rate_channels:
                               rate_checks(block, start, channels))

    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    readback_taps(scenario, channels)
    return scenario


def rate_checks(block, start, channels):
    """The first record is picked at once and the three others follow it."""
    records = [r for r in block.finished if r.channel in channels and r.picked > start]
    first = records[0]
    assert first.channel == channels[0] and (first.start + first.length) % 5 == 0 and \
        first.picked == first.available, (first.describe(), first.available, first.picked)
    assert sorted((r.channel, r.length) for r in records[1:]) == [(c, 25) for c in channels[1:]], \
        [r.describe() for r in records]


def preamble_storm(folder, seed=31, start_index=19):
    scenario = Scenario("preamble_storm", seed)
    rng = scenario.rng
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.write(MODULATION, modulation_word([c % 3 for c in range(16)]))

    # Every channel closes a 128-symbol all-preamble burst at index 146, in the
    # last slot of a word, the phase that the word-aligned region costs most. The
    # engine stays off until an idle span of channel 0 can be picked and is
    # still running when the first of them closes.
    lines = channel_lines(rng)
    for channel in range(16):
        stream = Stream(channel, lines[channel], rng, channel % 3)
        if channel == 0:
            stream.gap(start_index - 16)
            stream.idle(16, value=lambda n: (0, 0))
        else:
            stream.gap(start_index)
        stream.burst(128, 0)
        # keep arriving for the whole wait, as in the specification's worst case
        stream.gap(166)
        stream.burst(0, 8)
        stream.gap(4)
        scenario.place(stream, GRID_START)
    storm = grid_cycle(GRID_START, 0, start_index + 127)
    scenario.write(CTRL, ALL_ADAPT, cycle=storm - 100)
    assert scenario.bus_deadline() < storm - 100

    def storm_checks(block):
        assert block.counters["discarded"] == 0
        assert block.counters["skipped"] == 1
        assert max(block.max_region) <= 320
    scenario.checks.append(storm_checks)
    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    for channel in range(16):
        for index in range(12):
            scenario.read_word(FS_BASE, 16 * channel + index)
    return scenario


def cw(amplitude, frequency, phase=0.0):
    def value(n):
        angle = 2 * math.pi * frequency * n + phase
        return (clip12(amplitude * math.cos(angle)), clip12(amplitude * math.sin(angle)))
    return value


def ingress(folder, seed=41):
    scenario = Scenario("ingress", seed)
    rng = scenario.rng
    frequencies = [rng.uniform(-0.5, 0.5) for _ in range(16)]

    # preload half the channels close to saturation, with the sign each lag will grow in
    lags = {}
    for channel in range(8):
        for k in range(16):
            angle = 2 * math.pi * frequencies[channel] * k
            lag_i = 0x78000000 if math.cos(angle) >= 0 else -0x78000000
            lag_q = 0x78000000 if math.sin(angle) >= 0 else -0x78000000
            lags[16 * channel + k] = (lag_i & 0xFFFFFFFF) | ((lag_q & 0xFFFFFFFF) << 32)
    # Channel 11 starts with a1 near -4.0 and a2..a4 near 4.0 in phase with its
    # CW, so every update of its first spans drives a1 below -32768 and it
    # saturates there.
    steep = 11
    angle = 2 * math.pi * frequencies[steep]
    steep_taps = default_taps()
    steep_taps[0] = (-32700, 0)
    for k in range(2, 5):
        steep_taps[k - 1] = (round(32700 * math.cos(angle * (k - 1))),
                             round(32700 * math.sin(angle * (k - 1))))
    scenario.initialise(taps={steep: steep_taps}, lags=lags, idle_counts={3: 0xFFFFFFC0})
    scenario.write(MU, mu_word(15, 13, 12))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ENABLE | ADAPT_INGRESS, cycle=start)

    first_index = (start + 300 - GRID_START) // 195 - 32
    waves = []
    for channel in range(16):
        wave = cw(2047, frequencies[channel], rng.uniform(0, 2 * math.pi))
        waves.append(wave)
        stream = Stream(channel, Line(rng), rng)
        for n in range(first_index):
            stream.raw(GAP, value=wave(n))
        index = first_index
        for span in range(3):
            stream.idle(32, value=lambda n, base=index: wave(base + n))
            index += 32
            for _ in range(1 + channel % 2):
                stream.raw(GAP, value=wave(index))
                index += 1
        scenario.place(stream, GRID_START)
    late_start = max(scenario.sample_cycles) + 1500

    # Later, channels 9 and 10 send 150-symbol idle spans together, so the
    # pieces run in the order 9, 10, 9, 10. Each second piece has 20 symbols of
    # history and follows a record of the other channel, whose taps are in the
    # other bank, after an even number of slots.
    pair = [9, 10]
    for channel in pair:
        stream = Stream(channel, Line(rng), rng)
        stream.gap(4)
        stream.idle(150, value=waves[channel])
        stream.gap(3)
        scenario.place(stream, late_start + channel, spacing=64)

    def bank_checks(block):
        late = [record for record in block.finished if record.opened > late_start]
        records = [(record.channel, record.length, record.history) for record in late]
        assert records == [(9, 128, 0), (10, 128, 0), (9, 22, 20), (10, 22, 20)], records
        for record in late[2:]:
            slots = sum(other.length for other in block.finished if other.picked < record.picked)
            assert slots % 2 == 0, (record.describe(), slots)
    scenario.checks.append(bank_checks)

    # one LAG_CLEAR: channel 5 during its second idle span, and a channel with
    # no idle span near at that moment
    scenario.write(LAG_CLEAR, 0, cycle=1)
    clear = scenario.events[-1]
    scenario.poll(LAG_CLEAR, 0xFFFF, 0)

    def place_clear(block):
        spans = [record for record in block.finished if record.channel == 5 and not record.burst]
        record = spans[1]
        moment = (record.picked + 48 + record.ended) // 2
        busy = set()
        for other in block.finished:
            if other.picked - 200 < moment < other.ended + 200:
                busy.add(other.channel)
        quiet = [channel for channel in range(16) if channel not in busy and channel != 5]
        clear.cycle = moment - 6
        clear.data = (1 << 5) | (1 << quiet[0])
    scenario.probes.append(place_clear)

    def lag_checks(block):
        saturated = [word for word in block.lag_ram if word is not None and
                     ((word & 0xFFFFFFFF) in (0x7FFFFFFF, 0x80000000))]
        assert len(saturated) > 20, len(saturated)
        assert block.fs_ram[16 * 3 + 14] == 0xFFFFFFFF
    scenario.checks.append(lag_checks)

    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    for channel in range(16):
        for k in range(16):
            scenario.read_word(LAG_BASE, 16 * channel + k)
        scenario.read_word(FS_BASE, 16 * channel + 14)
        for index in range(4):
            scenario.read_word(FS_BASE, 16 * channel + index)
    return scenario


def predictor(folder, seed=53):
    scenario = Scenario("predictor", seed)
    rng = scenario.rng
    channels = range(8)
    modulations = [channel % 3 for channel in range(16)]
    scenario.initialise()
    scenario.write(MU, mu_word(13, 12, 9))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)

    # Idle spans train the ingress filter while the engine is still off. The
    # long bursts that follow leave a narrowband residue for the predictor, and
    # their second pieces are either continued or restored from the saved state.
    for channel in channels:
        line = Line(rng, echo=[(rng.uniform(-0.2, 0.2), rng.uniform(-0.2, 0.2)),
                               (rng.uniform(-0.08, 0.08), rng.uniform(-0.08, 0.08))],
                    ingress=rng.uniform(150, 400), frequency=rng.uniform(-0.3, 0.3), noise=20.0)
        stream = Stream(channel, line, rng, modulations[channel])
        stream.gap(2 + channel)
        stream.idle(32)
        # Channels 6 and 7 end with a piece short enough to be continued
        # directly. Their bursts come later, so that no burst of another
        # channel is waiting when their first pieces end.
        stream.gap(2 + {6: 48, 7: 56}.get(channel, 0))
        payload = {6: 125, 7: 122}.get(channel, 140 + 4 * channel)
        stream.burst(8, payload)
        stream.gap(3)
        scenario.place(stream, GRID_START)

    # Channel 12 holds four records when the engine is switched on, so the
    # opener of its idle span is discarded. The burst after it has the rest of
    # that span in its history, and the four records are done before it opens.
    held = Stream(12, channel_lines(rng, count=1)[0], rng, modulations[12])
    opener = (start - 400 - GRID_START) // 195
    held.gap(opener - 16)
    for _ in range(4):
        held.burst(1, 2)
        held.gap(1)
    held.idle(4)
    held.gap(4)
    held.burst(4, 8)
    held.gap(3)
    scenario.place(held, GRID_START)

    def discard_checks(block):
        continued = [line.split()[2] for line in block.timeline if " continue " in line]
        assert continued == ["ch6", "ch7"], continued
        assert block.counters["discarded"] == 1, block.counters
        assert any("discard ch12 four unfinished" in line for line in block.timeline)
        assert grid_cycle(GRID_START, 12, opener) < start
    scenario.checks.append(discard_checks)

    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    readback_taps(scenario, list(channels) + [12])
    # saved burst state: noise line and LFSR
    for channel in channels:
        scenario.read_word(FS_BASE, 16 * channel + 12)
        scenario.read_word(FS_BASE, 16 * channel + 13)
        scenario.read(FS_BASE + 8 * (16 * channel + 15))
    return scenario


def traffic(scenario, channels, first_index, end_index, modulations, lines=None):
    rng = scenario.rng
    lines = lines or channel_lines(rng)
    streams = {}
    for channel in channels:
        stream = Stream(channel, lines[channel], rng, modulations[channel])
        stream.gap(first_index + rng.randint(0, 6))
        spans(stream, rng, end_index - len(stream.symbols))
        stream.gap(2)
        streams[channel] = stream
    return streams


def window(folder, seed=61):
    scenario = Scenario("window", seed)
    rng = scenario.rng
    modulations = [channel % 3 for channel in range(16)]
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)

    # short spans on most channels keep the engine at the RAMs
    first_index = (start + 300 - GRID_START) // 195 - 12
    end_index = first_index + 70
    lines = channel_lines(rng)
    busy = [c for c in range(14) if c not in (3, 9)]
    for stream in traffic(scenario, busy, first_index, end_index, modulations, lines).values():
        scenario.place(stream, GRID_START)
    long_burst = Stream(3, lines[3], rng, modulations[3])
    long_burst.gap(first_index + 10)
    long_burst.burst(0, 128)
    long_burst.gap(4)
    scenario.place(long_burst, GRID_START)
    long_idle = Stream(9, lines[9], rng)
    long_idle.gap(first_index + 20)
    long_idle.idle(120)
    long_idle.gap(4)
    scenario.place(long_idle, GRID_START)

    # refused accesses
    scenario.write(MU, mu_word(14, 13, 12) ^ 0x00050505, cycle=start + 40)
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.write_error(MU, 0x00010101, strobes=0x7)
    scenario.read(MU)
    scenario.write_error(FS_BASE + 8 * (16 * 15 + 2), 0x12345678, strobes=0xE)
    scenario.read_error(0x018)
    scenario.read_error(0x800)
    scenario.write_error(0x030, 0x1)
    scenario.read(0x000)
    scenario.read(MODULATION)

    # A tap word of channel 3 written while its burst is in progress: the
    # window sees the written value until the engine's write-back replaces it.
    tap_word = 16 * 3 + 6
    marks = []
    pattern = 0x0ABC1234
    scenario.write(FS_BASE + 8 * tap_word + 4, 0x00440033, cycle=1)
    marks.append(scenario.events[-1])
    scenario.write(FS_BASE + 8 * tap_word, pattern)
    scenario.read_word(FS_BASE, tap_word)

    # a lag word and the idle count of channel 9 read during its idle span
    scenario.read_word(LAG_BASE, 16 * 9 + 2, cycle=1)
    marks.append(scenario.events[-2])
    scenario.read_word(FS_BASE, 16 * 9 + 14)

    # firmware traffic on channels 14 and 15, which have no spans, while the
    # engine loads and writes back the other channels
    hold = None
    for n in range(48):
        word = 16 * 15 + rng.randrange(16)
        value = rng.getrandbits(64)
        scenario.write_word(FS_BASE, word, value)
        scenario.read_word(FS_BASE, word)
        word = 16 * 14 + rng.randrange(16)
        value = rng.getrandbits(64)
        scenario.write_word(LAG_BASE, word, value)
        scenario.read_word(LAG_BASE, word)

    # A kept high half that no low half of its own word follows leaves that
    # word alone, and the next low write of another word takes it.
    alone = 16 * 15 + 3
    other = 16 * 15 + 4
    scenario.write(FS_BASE + 8 * alone + 4, 0x5A5A0F0F)
    scenario.write(FS_BASE + 8 * other + 4, 0x0C3C0D2D)
    scenario.write(FS_BASE + 8 * other, 0x11223344)
    scenario.read_word(FS_BASE, alone)
    scenario.read_word(FS_BASE, other)

    # Window halves whose offsets within 64 bytes match CTRL, MU and
    # MODULATION, with values the registers do not hold. The registers are
    # read back after them.
    scenario.write_word(FS_BASE, 16 * 15 + 8, 0x000000F0_9ABCDEF0)
    scenario.write_word(LAG_BASE, 16 * 14 + 9, 0x0000D2C4_00030707)
    scenario.read_word(FS_BASE, 16 * 15 + 8)
    scenario.read_word(LAG_BASE, 16 * 14 + 9)
    scenario.read(CTRL)
    scenario.read(MU)
    scenario.read(MODULATION)

    # LAG_CLEAR released around a window write. Each of 24 idle records of 24
    # symbols gets a clear during its span, held back until its end sequence
    # is done, and a window write whose low half starts 20 to 43 cycles after
    # the record's last slot, one offset a record. The write may start a
    # ctl_clk cycle later with the port's ready phase, so the offsets are
    # consecutive rather than spread. The cleared lags and idle count are read
    # back.
    sweep_symbols = 24
    sweep_offsets = range(20, 44)
    sweep_first = first_index + 180
    sweeps = []
    for k in range(len(sweep_offsets)):
        channel = busy[k % len(busy)]
        span = Stream(channel, lines[channel], rng)
        span.idle(sweep_symbols)
        # spans end on odd and even cycles in turn, so records do too
        index = sweep_first + 8 * k
        while grid_cycle(GRID_START, channel, index + sweep_symbols - 1) % 2 != k % 2:
            index += 1
        cycles = scenario.place(span, GRID_START, first_index=index)
        word = 16 * 15 + rng.randrange(16)
        value = rng.getrandbits(64) | 1
        scenario.write(LAG_CLEAR, 1 << channel, cycle=1)
        clear = scenario.events[-1]
        scenario.write(FS_BASE + 8 * word + 4, value >> 32)
        scenario.write(FS_BASE + 8 * word, value & 0xFFFFFFFF, cycle=1)
        low = scenario.events[-1]
        scenario.read_word(FS_BASE, word)
        scenario.poll(LAG_CLEAR, 1 << channel, 0)
        scenario.read_word(LAG_BASE, 16 * channel, cycle=1)
        readback = scenario.events[-2]
        for lag in range(1, 16):
            scenario.read_word(LAG_BASE, 16 * channel + lag)
        scenario.read_word(FS_BASE, 16 * channel + 14)
        sweeps.append((channel, cycles, clear, low, readback))

    def place_marks(block):
        burst = [r for r in block.finished if r.channel == 3 and r.burst][0]
        idle = [r for r in block.finished if r.channel == 9 and not r.burst][0]
        marks[0].cycle = burst.picked + 300
        marks[1].cycle = idle.picked + 400
        assert marks[1].cycle > marks[0].cycle + 200

        # offsets of one parity go to records that end on a cycle of that parity
        records = []
        for channel, cycles, clear, low, readback in sweeps:
            found = [r for r in block.finished if r.channel == channel and not r.burst
                     and cycles[0] <= r.closed <= cycles[-1] + 8]
            assert len(found) == 1 and found[0].length == sweep_symbols
            records.append(found[0])
        offsets = {parity: [o for o in sweep_offsets if o % 2 == parity] for parity in (0, 1)}
        taken = {0: 0, 1: 0}
        used = set()
        for (channel, cycles, clear, low, readback), record in zip(sweeps, records):
            assert record.picked > idle.ended + 1000
            parity = record.ended % 2
            offset = offsets[parity][taken[parity] % len(offsets[parity])]
            taken[parity] += 1
            used.add(offset)
            clear.cycle = record.picked + 100
            low.cycle = record.ended + offset
            readback.cycle = record.ended + 160
        missing = sorted(set(sweep_offsets) - used)
        assert not missing, "window: no window write at offsets %s from a record end" % missing
    scenario.probes.append(place_marks)

    settle_index = len(scenario.events)
    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    scenario.read_word(FS_BASE, tap_word)
    scenario.read_word(LAG_BASE, 16 * 9 + 2)
    scenario.read_word(FS_BASE, 16 * 9 + 14)
    scenario.read_word(FS_BASE, 16 * 15 + 2)
    readback_taps(scenario, [3, 9])

    # LAG_CLEAR of channel 3, which the sweep leaves out, on lags and an idle
    # count written just before. Bits 63..32 of word 14 stay 0, as the
    # engine writes them.
    for lag in range(16):
        scenario.write_word(LAG_BASE, 16 * 3 + lag, rng.getrandbits(64) | 1)
    scenario.write_word(FS_BASE, 16 * 3 + 14, rng.getrandbits(32) | 1)
    scenario.write(LAG_CLEAR, 1 << 3)
    scenario.poll(LAG_CLEAR, 1 << 3, 0)
    for lag in range(16):
        scenario.read_word(LAG_BASE, 16 * 3 + lag)
    scenario.read_word(FS_BASE, 16 * 3 + 14)

    # One-edge core resets just before window reads and writes of a tap word,
    # as in core_reset_window. Some accesses are taken at the last ctl_clk edge
    # that sees the core reset indication, which has fallen when they leave the
    # holding registers, and must still be answered SLVERR.
    address = FS_BASE + 8 * 100
    old = 0x1111222233334444
    tail = sum(1 for event in scenario.events[settle_index:] if event.op in BUS_OPS)
    cycle = max(scenario.sample_cycles) + 26 * tail + 2000
    for kind in ("read", "write"):
        for offset in WINDOW_MET_OFFSETS:
            scenario.write(address + 4, old >> 32, cycle=cycle)
            scenario.write(address, old & 0xFFFFFFFF)
            access = cycle + 100
            if kind == "read":
                scenario.read_met(address, cycle=access)
            else:
                scenario.write_met(address, 0x5555AAAA, cycle=access)
            scenario.core_reset(access + offset, 1)
            if kind == "read":
                scenario.read_word(FS_BASE, 100, cycle=access + 80)
            else:
                scenario.read_either(address, cycle=access + 80)
                scenario.read_either(address + 4)
            cycle += MET_PERIOD
    return scenario


def backpressure(folder, seed=71):
    scenario = Scenario("backpressure", seed)
    rng = scenario.rng
    modulations = [channel % 3 for channel in range(16)]
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)
    lines = channel_lines(rng)

    stop = start + 2500
    release = stop + 14000

    # Channel 7 sends one long burst at a sample every 16 cycles. Its first
    # piece is in the engine when dec_ready falls, so the region fills up and
    # the burst is cut at its 301st symbol.
    fast = Stream(7, lines[7], rng, modulations[7])
    fast.gap(4)
    fast.burst(8, 392)
    fast.gap(2)
    fast_start = stop - 16 * 134
    scenario.place(fast, fast_start, spacing=16)
    fast_end = fast_start + 16 * len(fast.symbols)

    first_index = (start + 300 - GRID_START) // 195 - 12
    end_index = (release + 4000 - GRID_START) // 195
    others = [c for c in range(16) if c not in (2, 7)]
    streams = traffic(scenario, others, first_index, end_index, modulations, lines)
    for stream in streams.values():
        cycles = [grid_cycle(GRID_START, stream.channel, n) for n in range(len(stream.symbols))]
        keep = [(symbol, cycle) for symbol, cycle in zip(stream.symbols, cycles)
                if not (fast_start - 4 <= cycle <= fast_end) or (cycle - fast_start) % 16]
        for (kind, first, last, value), cycle in keep:
            scenario.sample(cycle, stream.channel, kind, value, first, last)

    # Channel 2 closes four short bursts during the stall. The fifth finds the
    # queue full and leaves a held length-0 record, and only gaps and idle
    # spans follow until it is queued.
    held = Stream(2, lines[2], rng, modulations[2])
    held.gap(first_index)
    while grid_cycle(GRID_START, 2, len(held.symbols)) < stop + 200:
        held.gap(1)
    for n in range(5):
        held.burst(1, 5)
        held.gap(4)
    while grid_cycle(GRID_START, 2, len(held.symbols)) < release + 3000:
        held.idle(6)
        held.gap(3)
    while grid_cycle(GRID_START, 2, len(held.symbols)) < release + 9000:
        held.gap(1)
    held.burst(2, 10)
    held.gap(3)
    for n, (kind, first, last, value) in enumerate(held.symbols):
        cycle = grid_cycle(GRID_START, 2, n)
        if not (fast_start - 4 <= cycle <= fast_end and (cycle - fast_start) % 16 == 0):
            scenario.sample(cycle, 2, kind, value, first, last)

    scenario.ready(stop, 0)
    scenario.ready(release, 1)
    cycle = release + 200
    for n in range(300):
        scenario.ready(cycle, rng.random() < 0.6)
        cycle += rng.randint(1, 5)
    scenario.ready(cycle, 1)

    def overflow_checks(block):
        counters = block.counters
        assert counters["discarded"] > 10 and counters["dropped"] >= 1
        assert counters["aborted"] >= 3 and counters["skipped"] >= 1
        assert any("held" in line for line in block.timeline)
        assert any("protected region" in line for line in block.timeline)
    scenario.checks.append(overflow_checks)
    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    readback_taps(scenario, [2, 7])
    return scenario


def long_record(block, channel, after=0):
    return [r for r in block.finished if r.channel == channel and r.picked >= after][0]


def drop_samples(scenario, low, high, channel=None):
    kept = []
    for event in scenario.events:
        if event.op == "SAMPLE" and low <= event.cycle <= high and \
                (channel is None or (event.data >> 24) & 0xF == channel):
            scenario.sample_cycles.discard(event.cycle)
            continue
        kept.append(event)
    scenario.events[:] = kept


def core_reset(folder, seed=83):
    scenario = Scenario("core_reset", seed)
    rng = scenario.rng
    modulations = [channel % 3 for channel in range(16)]
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)

    first_index = (start + 300 - GRID_START) // 195 - 12
    end_index = first_index + 100
    lines = channel_lines(rng)
    busy = [c for c in range(16) if c != 3]
    for stream in traffic(scenario, busy, first_index, end_index, modulations, lines).values():
        scenario.place(stream, GRID_START)
    # channel 3 runs a long preamble, so no decision word is in flight when the reset comes
    long_burst = Stream(3, lines[3], rng, modulations[3])
    long_burst.gap(first_index + 8)
    long_burst.burst(48, 16)
    long_burst.gap(20)
    long_burst.burst(4, 12)
    long_burst.gap(2)
    scenario.place(long_burst, GRID_START)

    # channel 8 fills its whole region once before the traffic starts
    cycle = GRID_START + 3
    for n in range(330):
        while cycle in scenario.sample_cycles:
            cycle += 1
        scenario.sample(cycle, 8, GAP, lines[8].next())
        cycle += 6

    # An odd length releases the core domain on the other ctl_clk phase, so the
    # counters are read at the core edge parity that no other run reads them at.
    length = 301
    reset_ops = []
    scenario.read_error(FS_BASE + 8 * (16 * 3 + 4), cycle=1)
    reset_ops.append(scenario.events[-1])
    scenario.write_error(FS_BASE + 8 * (16 * 3 + 5), 0x00200010)
    scenario.read(STATUS)
    scenario.read(DISCARDED)
    # Control registers are written as usual during the reset.
    scenario.write(MU, mu_word(11, 10, 9))
    scenario.read(MU)
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.read_mask(STATUS, 0x1, cycle=1)
    reset_ops.append(scenario.events[-1])

    def place_reset(block):
        record = long_record(block, 3)
        moment = record.picked + 48 + 16 * 24
        reset = [event for event in scenario.events if event.op == "CORE_RESET"]
        if reset:
            return
        drop_samples(scenario, moment - 4, moment + length + 3)
        # channel 8 stops with the reset and restarts with a burst whose
        # history positions still hold samples from before it
        drop_samples(scenario, moment, 1 << 30, channel=8)
        scenario.core_reset(moment, length)
        released = moment + length
        # lost at edges 1 and 2, accepted at edge 3
        scenario.sample(released, 8, GAP, (1500, -1500))
        scenario.sample(released + 1, 9, PAYLOAD, (900, 900), first=True, last=True)
        burst = Stream(8, lines[8], rng, modulations[8])
        burst.burst(4, 20)
        burst.gap(3)
        kind, first, last, value = burst.symbols[0]
        scenario.sample(released + 2, 8, kind, value, first, last)
        index = (released + 2 - GRID_START) // 195 + 1
        for n, (kind, first, last, value) in enumerate(burst.symbols[1:]):
            scenario.sample(grid_cycle(GRID_START, 8, index + n), 8, kind, value, first, last)
        reset_ops[0].cycle = moment + 20
        reset_ops[1].cycle = released + 60
    scenario.probes.append(place_reset)

    scenario.settle(cycle=grid_cycle(GRID_START, 15, end_index + 30))
    scenario.read_word(FS_BASE, 16 * 3 + 5)
    readback_taps(scenario, [3, 8, 9])
    return scenario


def ctl_reset(folder, seed=89):
    scenario = Scenario("ctl_reset", seed)
    rng = scenario.rng
    modulations = [channel % 3 for channel in range(16)]
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)

    first_index = (start + 300 - GRID_START) // 195 - 12
    end_index = first_index + 110
    lines = channel_lines(rng)
    busy = [c for c in range(16) if c != 3]
    for stream in traffic(scenario, busy, first_index, end_index, modulations, lines).values():
        scenario.place(stream, GRID_START)
    long_burst = Stream(3, lines[3], rng, modulations[3])
    long_burst.gap(first_index + 4)
    long_burst.burst(8, 64)
    long_burst.gap(2)
    scenario.place(long_burst, GRID_START)

    # The control domain leaves reset at ctl_clk edge 3, where the first read is
    # taken. Before the reset, MU is written again with its own value and the
    # response left pending, which the reset must drop.
    length = 40
    marks = []
    scenario.write_held(MU, mu_word(14, 13, 12), cycle=1)
    held = scenario.events[-1]
    scenario.read(CTRL, cycle=1)
    marks.append(scenario.events[-1])
    scenario.read(MU)
    scenario.read(MODULATION)
    scenario.read(0x000)
    scenario.read(STATUS, cycle=1)
    marks.append(scenario.events[-1])
    new_modulations = [(value + 1) % 3 for value in modulations]
    scenario.write(MU, mu_word(13, 12, 11), cycle=1)
    marks.append(scenario.events[-1])
    scenario.write(MODULATION, modulation_word(new_modulations))
    scenario.write(CTRL, ALL_ADAPT)

    def place_reset(block):
        if any(event.op == "CTL_RESET" for event in scenario.events):
            return
        record = long_record(block, 3)
        moment = record.picked + 48 + 8 * 16 + 8 * 24
        moment += moment % 2
        scenario.ctl_reset(moment, length)
        held.cycle = moment - 200
        # started at ctl_clk edge 2, so the port samples it at edge 3
        marks[0].cycle = moment + length + 2
        marks[1].cycle = record.ended + 300

        def enable_again(offset):
            marks[2].cycle = record.ended + offset
        scenario.robust_choice(enable_again, range(800, 2000, 40))
    scenario.probes.append(place_reset)

    scenario.settle(cycle=grid_cycle(GRID_START, 15, end_index + 30))
    readback_taps(scenario, [3, 5, 12])
    return scenario


def aborts(folder, seed=97):
    scenario = Scenario("aborts", seed)
    rng = scenario.rng
    modulations = [0, 1, 2, 0, 1, 2, 2, 1, 0, 0, 1, 2, 0, 1, 2, 0]
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)
    lines = channel_lines(rng)
    first_index = (start + 300 - GRID_START) // 195 - 8
    streams = {channel: Stream(channel, lines[channel], rng, modulations[channel])
               for channel in range(16)}
    for channel, stream in streams.items():
        if channel not in (3, 8):
            stream.gap(first_index + channel % 4)

    s = streams
    # cut by a gap after some words, and again before any word
    s[0].burst(4, 12, last=False)
    s[0].gap(3)
    s[0].burst(0, 5)
    s[1].burst(6, 0, last=False)
    s[1].gap(3)
    s[1].burst(2, 6)
    # cut by a first symbol, and an idle span closed by the next idle span
    s[2].burst(3, 8, last=False)
    s[2].burst(2, 6)
    s[2].idle(10, last=False)
    s[2].idle(5)
    # a burst of exactly one piece that ends by a gap: length-0 aborted record
    s[3].gap(2)
    s[3].burst(16, 112, last=False)
    s[3].gap(4)
    s[3].burst(2, 4)
    # single-symbol bursts, with and without payload
    for _ in range(3):
        s[4].burst(0, 1)
        s[4].gap(2)
    s[4].burst(1, 0)
    s[4].gap(2)
    s[4].burst(0, 2)
    # a burst without payload sends nothing, and the next burst starts with first
    s[5].burst(20, 0)
    s[5].gap(2)
    s[5].burst(5, 15)
    s[6].burst(4, 40)
    s[7].burst(4, 40)
    # a long idle span, cut into pieces and preempted by waiting bursts
    s[8].idle(140)
    s[9].idle(20, last=False)
    s[9].idle(20)
    # payload symbols with no span open are history only
    for _ in range(3):
        s[10].raw(PAYLOAD)
    s[10].burst(3, 9)
    s[11].idle(6)
    s[11].burst(6, 18)
    s[12].burst(8, 24)
    s[12].idle(12)
    # cut right after the first symbol
    s[13].burst(0, 1, last=False)
    s[13].gap(2)
    s[14].burst(2, 10, last=False)
    s[14].idle(8)
    s[15].idle(4)
    s[15].burst(4, 20)
    # Bursts cut by the first symbol of a one-symbol burst, so that the cut record and the
    # one-symbol record join the channel's queue at the same edge. They close while the 128-symbol
    # burst of channel 3 holds the engine, behind one record of their channel still waiting
    # (channel 6) and behind two (channel 7).
    s[6].gap(21)
    s[6].burst(0, 1)
    s[6].burst(0, 1, last=False)
    s[6].burst(0, 1)
    s[7].gap(20)
    s[7].burst(0, 1)
    s[7].burst(0, 1)
    s[7].burst(0, 1, last=False)
    s[7].burst(0, 1)
    for stream in streams.values():
        stream.gap(3)
        scenario.place(stream, GRID_START)

    # With the engine idle again, a single preamble symbol of channel 4 in
    # slot 3 of its word. The record is read before the next symbol of the
    # channel completes the word, so the engine sees the word as written at
    # the close.
    quiet = max(scenario.sample_cycles) + 3000
    pad = (3 - len(s[4].symbols)) % 5
    for n in range(pad):
        scenario.sample(quiet + 16 * n, 4, GAP, lines[4].next())
    lone = quiet + 16 * pad
    scenario.sample(lone, 4, PREAMBLE, (1024, 1024), first=True, last=True)
    scenario.sample(lone + 1000, 4, GAP, lines[4].next())

    # The same on channel 10 with the engine idle and the queue empty.
    empty = Stream(10, lines[10], rng, modulations[10])
    empty.burst(2, 6, last=False)
    empty.burst(0, 1)
    empty.gap(1)
    scenario.place(empty, lone + 1100, spacing=16)

    # Idle round robin: channels 3 and 6 close idle spans while one of
    # channel 1 runs, so channel 3 comes next. Its following idle span closes
    # while that record is in progress and removes nothing. An idle span of
    # channel 15 closes while that of channel 6 runs, so after channel 6 the
    # round robin takes channel 15 before it wraps to channel 3. Lag word 0 of
    # channel 15 is read back when its record would still be waiting behind
    # channel 3 in the other order.
    order = lone + 2000
    for n in range(24):
        scenario.sample(order + 16 * n, 1, IDLE, lines[1].next(), first=n == 0, last=n == 23)
    for n in range(24):
        scenario.sample(order + 133 + 16 * n, 6, IDLE, lines[6].next(), first=n == 0, last=n == 23)
    for n in range(4):
        scenario.sample(order + 423 + 16 * n, 3, IDLE, lines[3].next(), first=n == 0, last=n == 3)
    for n in range(4):
        scenario.sample(order + 603 + 16 * n, 3, IDLE, lines[3].next(), first=n == 0, last=n == 3)
    for n in range(4):
        scenario.sample(order + 701 + 16 * n, 15, IDLE, lines[15].next(), first=n == 0, last=n == 3)
    scenario.sample(order + 1500, 3, GAP, lines[3].next())
    scenario.sample(order + 1501, 15, GAP, lines[15].next())
    scenario.read_word(LAG_BASE, 16 * 15, cycle=1)
    wrap_read = scenario.events[-2]

    def place_wrap_read(block):
        record = [r for r in block.finished if r.channel == 15 and r.picked > order][0]
        # the model needs 64 cycles between the record's RAM accesses and the window's
        wrap_read.cycle = record.ended + 66
    scenario.probes.append(place_wrap_read)

    def abort_checks(block):
        # the three pairs join behind 1, 2 and 0 waiting records of their channels
        for channel, length, waits in ((6, 1, 1), (7, 1, 2), (10, 8, 0)):
            pairs = joined_pairs(block, channel)
            assert len(pairs) == 1, (channel, [(a.describe(), b.describe()) for a, b, _ in pairs])
            cut, single, waiting = pairs[0]
            assert cut.burst and cut.aborted and cut.length == length and single.burst and \
                single.last_piece and single.length == 1 and waiting == waits, \
                (cut.describe(), single.describe(), waiting)
        assert block.counters["aborted"] == 9, block.counters
        assert block.counters["discarded"] == 0
        assert any("preempt ch8" in line for line in block.timeline)
        assert any("length-0" in line for line in block.timeline)
        single = [r for r in block.finished if r.channel == 4 and r.picked > quiet][0]
        assert single.start % 5 == 3 and single.length == 1 and single.picked == lone + 3, \
            single.describe()
        late = sorted((r for r in block.finished if r.picked > order), key=lambda r: r.picked)
        assert [(r.channel, r.burst) for r in late] == [(1, False), (3, False), (6, False), (15, False), (3, False)], \
            [r.describe() for r in late]
        assert late[1].picked == late[0].ended and late[4].available < late[1].ended, \
            [(r.describe(), r.available, r.picked, r.ended) for r in late]
        assert late[3].available < late[2].ended and late[3].picked == late[2].ended and \
            late[4].picked == late[3].ended, [(r.describe(), r.available, r.picked, r.ended) for r in late]
        assert wrap_read.cycle + 12 < late[4].ended, (wrap_read.cycle, late[4].ended)
    scenario.checks.append(abort_checks)
    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    readback_taps(scenario, [0, 1, 3, 8])
    for channel in (1, 3, 6):
        scenario.read_word(FS_BASE, 16 * channel + 14)
    return scenario


def joined_pairs(block, channel):
    """Two records of a channel closed at one edge, and how many of its records still wait then."""
    records = sorted((r for r in block.finished if r.channel == channel), key=lambda r: r.serial)
    pairs = []
    for first, second in zip(records, records[1:]):
        if first.closed == second.closed:
            # the pair joins the queue two edges after it closes
            waiting = [r for r in records if r.closed < first.closed and r.picked > first.closed + 2]
            pairs.append((first, second, len(waiting)))
    return pairs


def same_channel(folder, seed=101):
    scenario = Scenario("same_channel", seed)
    rng = scenario.rng
    modulations = [channel % 3 for channel in range(16)]
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)
    lines = channel_lines(rng)
    streams = {channel: Stream(channel, lines[channel], rng, modulations[channel])
               for channel in (2, 5, 9, 12, 14)}
    s = streams

    # Two bursts and an idle span of channel 2 queue while the engine is off,
    # so that each of them is picked at the end of the one before.
    queued = (start - GRID_START) // 195 - 40
    s[2].gap(queued)
    s[2].burst(2, 10)
    s[2].gap(2)
    s[2].burst(3, 9)
    s[2].gap(2)
    s[2].idle(6)
    s[2].gap(3)
    assert grid_cycle(GRID_START, 2, len(s[2].symbols)) < start

    # An idle span of channel 5 preempted by a burst of its own channel.
    base = (start + 400 - GRID_START) // 195
    s[5].gap(base + 5)
    s[5].idle(120)
    s[5].gap(1)
    s[5].burst(1, 3)
    s[5].gap(3)

    # An idle span of channel 14 with the next one waiting when it ends.
    s[14].gap(base + 20)
    s[14].idle(120)
    s[14].gap(1)
    s[14].idle(3)
    s[14].gap(3)

    # The first piece of a burst of channel 9 waits behind a burst of channel
    # 12, so it ends a few cycles before its second piece closes and that piece
    # is picked during the end sequence, with no direct continuation.
    close = base + 155
    s[9].gap(close - 127)
    s[9].burst(8, 128)
    s[9].gap(3)
    s[12].gap(close - 64)
    s[12].burst(2, 62)
    s[12].gap(3)

    for stream in streams.values():
        scenario.place(stream, GRID_START)

    def forward_checks(block):
        records = sorted(block.finished, key=lambda record: record.picked)
        following = {}
        for before, after in zip(records, records[1:]):
            if before.channel == after.channel and after.picked == before.ended:
                following.setdefault(before.channel, []).append((before.burst, after.burst))
        assert following.get(2) == [(True, True), (True, False)], following
        assert following.get(5) == [(False, True)], following
        assert following.get(14) == [(False, False)], following
        assert any("preempt ch5" in line for line in block.timeline)
        pieces = [record for record in records if record.channel == 9]
        assert len(pieces) == 2 and not pieces[1].first_piece
        assert 0 < pieces[1].picked - pieces[0].ended <= 10, \
            (pieces[0].ended, pieces[1].picked)
        assert not any("continue ch9" in line for line in block.timeline)
        assert block.counters["discarded"] == 0
    scenario.checks.append(forward_checks)

    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    readback_taps(scenario, [2, 5, 9, 14])
    for channel in (2, 5, 14):
        for k in range(16):
            scenario.read_word(LAG_BASE, 16 * channel + k)
        scenario.read_word(FS_BASE, 16 * channel + 14)
    return scenario


def lag_value(word):
    return to_signed(word & 0xFFFFFFFF, 32), to_signed(word >> 32, 32)


def idle_after_burst(folder, seed=103):
    scenario = Scenario("idle_after_burst", seed)
    rng = scenario.rng
    channel = 4
    scenario.initialise()
    scenario.write(MU, mu_word(12, 13, 12))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ENABLE | ADAPT_INGRESS | ADAPT_EQ, cycle=start)

    # A burst about 1,000 LSB RMS, then at once an idle span with about 30 LSB
    # of ingress. The span is cut into a first piece with no history and a
    # second piece with the full history of the first.
    line = Line(rng, gain=0.7, ingress=30.0, frequency=0.17, noise=2.0)
    stream = Stream(channel, line, rng)
    stream.gap(24)
    stream.burst(16, 40)
    stream.idle(150)
    stream.gap(3)
    scenario.place(stream, start + 400, spacing=16)

    def lag_checks(block):
        pieces = [record for record in block.finished if record.channel == channel and not record.burst]
        assert [record.history for record in pieces] == [0, 20], [r.describe() for r in pieces]
        # Lag 15 holds exactly the products of the span's own samples, about
        # 120,000 from the coherent ingress. Burst history would add up to 15
        # products of 30 x 1,000, about 450,000.
        idle = [value for kind, _, _, value in stream.symbols if kind == IDLE]
        own = [0, 0]
        for n in range(15, len(idle)):
            product = cmul_conj(idle[n], idle[n - 15])
            own = [own[0] + product[0], own[1] + product[1]]
        lag = lag_value(block.lag_ram[16 * channel + 15])
        assert list(lag) == own, (lag, own)
    scenario.checks.append(lag_checks)

    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    for k in range(16):
        scenario.read_word(LAG_BASE, 16 * channel + k)
    scenario.read_word(FS_BASE, 16 * channel + 14)
    for index in range(4):
        scenario.read_word(FS_BASE, 16 * channel + index)
    return scenario


def idle_wait(folder, seed=107):
    scenario = Scenario("idle_wait", seed)
    rng = scenario.rng
    modulations = [channel % 3 for channel in range(16)]
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.write(MODULATION, modulation_word(modulations))
    lines = channel_lines(rng)

    # Channel 0 closes a 128-symbol idle span while the 15 other channels close
    # their 128-symbol preambles, whose payload keeps the engine busy for about
    # 50,000 cycles. Channel 0 then sends gap symbols past the limit word of its
    # waiting idle record and opens a burst (first part), or opens a long burst
    # before the limit word and keeps it open across it (second part).
    first_close = 160
    second_close = first_close + 270
    parts = []
    streams = {channel: Stream(channel, lines[channel], rng, modulations[channel]) for channel in range(16)}
    for close, lead in ((first_close, 180), (second_close, 100)):
        for channel, stream in streams.items():
            stream.gap(close - 127 - len(stream.symbols) - (1 if channel == 0 else 0))
            if channel == 0:
                stream.idle(128)
                stream.gap(lead)
                opener = len(stream.symbols)
                stream.burst(8, 32 if lead > 170 else 192)
                parts.append((opener, len(stream.symbols)))
            else:
                stream.burst(128, 150)
    for channel, stream in streams.items():
        stream.gap(second_close + 330 - len(stream.symbols))
        scenario.place(stream, GRID_START)
    enable = grid_cycle(GRID_START, 15, first_close) + 20
    scenario.write(CTRL, ALL_ADAPT, cycle=enable)
    assert scenario.bus_deadline() < enable

    def wait_checks(block):
        assert block.counters["discarded"] == 0, block.counters
        assert block.counters["aborted"] == 0, block.counters
        limits = [line for line in block.timeline if "skip ch0 idle" in line and "limit word" in line]
        assert len(limits) == 2, limits
        assert block.counters["skipped"] == 2, block.counters
        words = [word for word in block.words if (word.value >> 8) & 0xF == 0]
        assert len(words) == 32 + 192 and not any(word.value & (1 << 14) for word in words)
        # the engine has no free edge from ENABLE to 47,000 cycles after the close
        records = sorted(block.finished, key=lambda record: record.picked)
        busy = [record for record in records if record.picked >= enable]
        for before, after in zip(busy, busy[1:]):
            if after.picked > before.ended:
                break
        assert before.ended - grid_cycle(GRID_START, 0, first_close) > 47000, before.ended
    scenario.checks.append(wait_checks)
    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    readback_taps(scenario, [0])
    return scenario


def cut_contention(folder, seed=109):
    scenario = Scenario("cut_contention", seed)
    rng = scenario.rng
    direct, served, other = 2, 6, 9
    modulations = [0] * 16
    modulations[direct] = modulations[served] = 1
    scenario.initialise()
    # a large predictor step, so that the two updates a cut omits change the
    # taps that the next symbol uses and with them its own updates
    scenario.write(MU, mu_word(13, 12, 7))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)

    # one 200-symbol burst, sent twice with the same history and starting taps
    line = Line(rng, echo=[(0.12, -0.08), (0.03, 0.02)], ingress=40.0, frequency=0.21, noise=15.0)
    template = Stream(direct, line, rng, 1)
    template.gap(24)
    template.burst(24, 176)
    template.gap(3)

    # Direct continuation: the second piece is closed before the first ends.
    first = start + 400
    cycles = [first + 8 * n for n in range(len(template.symbols))]
    for (kind, head, tail, value), cycle in zip(template.symbols, cycles):
        scenario.sample(cycle, direct, kind, value, head, tail)

    # Another channel's burst is served between the pieces: it closes while
    # the first piece runs, and the second piece closes after the first ends.
    second = cycles[-1] + 4000
    cut = second + 8 * (24 + 128 - 1)
    for n, (kind, head, tail, value) in enumerate(template.symbols):
        cycle = second + 8 * n if n < 24 + 128 else cut + 2000 + 8 * (n - 24 - 127)
        scenario.sample(cycle + 1, served, kind, value, head, tail)
    filler = Stream(other, channel_lines(rng, count=1)[0], rng)
    filler.gap(4)
    filler.burst(2, 20)
    filler.gap(2)
    scenario.place(filler, cut + 600, spacing=9)

    def contention_checks(block):
        timeline = "\n".join(block.timeline)
        assert "continue ch%d" % direct in timeline and "continue ch%d" % served not in timeline
        order = [record.channel for record in sorted(block.finished, key=lambda r: r.picked)
                 if record.picked > cut]
        assert order[:3] == [served, other, served], order
        check_same_burst(block, direct, served)
    scenario.checks.append(contention_checks)

    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    readback_taps(scenario, [direct, served])
    for channel in (direct, served):
        scenario.read_word(FS_BASE, 16 * channel + 12)
        scenario.read_word(FS_BASE, 16 * channel + 13)
        scenario.read(FS_BASE + 8 * (16 * channel + 15))
    return scenario


def check_same_burst(block, first, second, words=176):
    def decisions(channel):
        return [word.value & ~0x0F00 for word in block.words if (word.value >> 8) & 0xF == channel]
    assert decisions(first) == decisions(second) and len(decisions(first)) == words
    for index in range(16):
        if index != 14:
            assert block.fs_ram[16 * first + index] == block.fs_ram[16 * second + index], index


def framer_check(block):
    """After a core reset every channel's next word has first set."""
    resets = [low for low, _ in block.core_reset_edges[1:]]
    for channel in range(16):
        times = [(word.sent, word.value) for word in block.words if (word.value >> 8) & 0xF == channel]
        for reset in resets:
            later = [value for sent, value in times if sent > reset]
            if later and not later[0] & (1 << 12):
                raise AssertionError("ch%d: first word after the reset at %d is %#06x" % (channel, reset, later[0]))


def reset_mid_burst(folder, seed=113):
    scenario = Scenario("reset_mid_burst", seed)
    rng = scenario.rng
    channel = 5
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)
    line = Line(rng, echo=[(0.1, 0.05)], noise=10.0)

    # First part: a 300-symbol burst whose 100th payload symbol is followed by
    # preamble symbols, so that no word is at the port when core_rst_n falls
    # during the first piece. The rest of the burst arrives after the reset
    # without first.
    burst = Stream(channel, line, rng)
    burst.gap(24)
    burst.burst(4, 100, last=False)
    rest = Stream(channel, line, rng)
    rest.burst(30, 166, first=False)
    burst.symbols += rest.symbols
    burst.gap(3)
    begin = start + 400
    fast = 24 + 128
    cycles = [begin + 6 * n if n < fast else begin + 6 * fast + 16 * (n - fast)
              for n in range(len(burst.symbols))]

    # Second part: a 140-symbol burst whose last ten symbols fall in the reset,
    # then a short burst.
    later = Stream(channel, line, rng)
    later.gap(6)
    later.burst(2, 138)
    later.gap(3)
    later.burst(2, 10)
    later.gap(3)

    def place_resets(block):
        if any(event.op == "CORE_RESET" for event in scenario.events):
            return
        record = [r for r in block.finished if r.channel == channel][0]
        moment = record.picked + 48 + 4 * 16 + 100 * 8 + 10 * 16
        scenario.core_reset(moment, 1000)
        drop_samples(scenario, moment - 6, moment + 1003, channel)

        resume = max(cycles) + 3000
        second = resume + 6 * (6 + 128) + 48 + 1100 + 300
        for n, (kind, head, tail, value) in enumerate(later.symbols):
            if n < 6 + 128:
                cycle = resume + 6 * n
            elif n < 6 + 140:
                cycle = second - 60 + 30 * (n - 6 - 128)
            else:
                cycle = second + 1100 + 30 * (n - 6 - 140)
            if not second - 6 <= cycle <= second + 1003:
                scenario.sample(cycle, channel, kind, value, head, tail)
        scenario.core_reset(second, 1000)
    for (kind, head, tail, value), cycle in zip(burst.symbols, cycles):
        scenario.sample(cycle, channel, kind, value, head, tail)
    scenario.probes.append(place_resets)

    def reset_checks(block):
        framer_check(block)
        words = [word.value for word in block.words if (word.value >> 8) & 0xF == channel]
        starts = [n for n, word in enumerate(words) if word & (1 << 12)]
        assert starts == [0, 100, 226] and len(words) == 236, (starts, len(words))
        assert not any(word & (1 << 14) for word in words)
    scenario.checks.append(reset_checks)
    scenario.settle(cycle=begin + 13000)
    return scenario


def partial_word(folder, seed=127):
    scenario = Scenario("partial_word", seed)
    rng = scenario.rng
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)
    lines = channel_lines(rng, count=2)

    # Channel 1 holds the engine for credit while dec_ready is low. Channel 0
    # queues a burst that starts in slot 3 of a word with 20 symbols of
    # history, then fills its region with gaps and a long burst that reaches
    # the word holding the first history position.
    holder = Stream(1, lines[1], rng)
    holder.gap(2)
    holder.burst(0, 20)
    holder.gap(2)
    scenario.place(holder, start + 200, spacing=8)
    scenario.ready(start + 100, 0)

    filler = Stream(0, lines[0], rng)
    filler.gap(23)
    filler.burst(1, 5)
    filler.gap(93)
    filler.burst(2, 198)
    filler.gap(6)
    scenario.place(filler, start + 600, spacing=6)
    release = start + 600 + 6 * len(filler.symbols) + 500
    scenario.ready(release, 1)

    def region_checks(block):
        oldest = [r for r in block.finished if r.channel == 0][0]
        assert oldest.start % 5 == 3 and oldest.history == 20 and oldest.picked > release, oldest.describe()
        assert block.counters["discarded"] == 7 and block.counters["aborted"] == 1, block.counters
    scenario.checks.append(region_checks)
    scenario.settle(cycle=release + 100)
    readback_taps(scenario, [0])
    return scenario


def cut_tail(folder, seed=131):
    scenario = Scenario("cut_tail", seed)
    rng = scenario.rng
    modulations = [0] * 16
    modulations[3] = modulations[7] = 1
    scenario.initialise()
    # Large equalizer and predictor steps, so that each of the two updates a
    # cut omits changes the taps read back.
    scenario.write(MU, mu_word(13, 12, 7))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)

    # Each 200-symbol burst is sent twice with the same history and starting
    # taps, first with direct continuation and then with a second piece that
    # closes after the first piece ends. The cut falls in the preamble, after
    # the only payload symbol of the piece, and in the payload. A piece
    # follows directly only while no other burst waits, so each copy closes
    # its first piece after the one before has ended its own.
    cut = 24 + 128
    preambles = {}
    for preamble, payload, direct, served, first, second, delay in (
            (140, 60, 1, 5, 0, 2400, 2904),
            (127, 73, 2, 6, 8000, 11000, 3104),
            (16, 184, 3, 7, 16000, 18600, 1600)):
        line = Line(rng, echo=[(0.12, -0.08), (0.03, 0.02)], ingress=40.0,
                    frequency=rng.uniform(-0.4, 0.4), noise=15.0)
        template = Stream(direct, line, rng, modulations[direct])
        template.gap(24)
        template.burst(preamble, payload)
        template.gap(3)
        preambles[direct] = preambles[served] = preamble
        # distinct residues modulo 8 keep the channels off each other's cycles
        for n, (kind, head, tail, value) in enumerate(template.symbols):
            cycle = start + 400 + first + 8 * n
            scenario.sample(cycle + direct, direct, kind, value, head, tail)
            cycle = start + 400 + second + 8 * n + (delay if n >= cut else 0)
            scenario.sample(cycle + served, served, kind, value, head, tail)

    # In the payload case dec_ready falls after the word of slot 118 has gone
    # and before that of slot 119, so the words of slots 119 to 126 hold all
    # eight credits and the last slot of the piece waits 120 cycles.
    def place_ready(channel):
        def place(block):
            record = long_record(block, channel)
            preamble = preambles[channel]
            last = record.picked + 48 + 16 * preamble + 8 * (127 - preamble)
            scenario.ready(last - 56, 0)
            scenario.ready(last + 120, 1)
        return place
    scenario.probes += [place_ready(3), place_ready(7)]

    def tail_checks(block):
        timeline = "\n".join(block.timeline)
        for direct, served in ((1, 5), (2, 6), (3, 7)):
            assert "continue ch%d" % direct in timeline and "continue ch%d" % served not in timeline
            check_same_burst(block, direct, served, 200 - preambles[direct])
        holds = [line.split() for line in block.timeline if " for credit" in line or " resume " in line]
        assert [fields[1:5] for fields in holds] == [
            ["hold", "ch3", "symbol", "127"], ["resume", "ch3", "symbol", "127"],
            ["hold", "ch7", "symbol", "127"], ["resume", "ch7", "symbol", "127"]], holds
        assert int(holds[1][0]) - int(holds[0][0]) > 100 and int(holds[3][0]) - int(holds[2][0]) > 100
        assert block.counters["discarded"] == 0 and block.counters["aborted"] == 0
    scenario.checks.append(tail_checks)

    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    channels = sorted(preambles)
    readback_taps(scenario, channels)
    for channel in channels:
        scenario.read_word(FS_BASE, 16 * channel + 12)
        scenario.read_word(FS_BASE, 16 * channel + 13)
        scenario.read(FS_BASE + 8 * (16 * channel + 15))
    return scenario


def idle_pieces(folder, seed=137):
    scenario = Scenario("idle_pieces", seed)
    rng = scenario.rng
    scenario.initialise()
    scenario.write(MU, mu_word(13, 13, 12))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)
    lines = channel_lines(rng, ingress=200.0)

    # A 150-symbol idle span of channel 12 takes a payload-kind symbol at
    # index 120, so its second piece has the 7 idle symbols after it as history.
    kinded = Stream(12, lines[12], rng)
    kinded.gap(24)
    kinded.idle(120, last=False)
    kinded.raw(PAYLOAD)
    kinded.idle(29, first=False)
    kinded.gap(3)
    scenario.place(kinded, start + 400, spacing=16)

    # Channel 9 fills its region behind its own burst, whose last slot waits
    # for a credit. Symbol 124 of the idle span that follows is discarded, and
    # the burst ends before symbol 125 arrives, so the second idle piece has
    # 4 symbols of history. dec_ready falls when the words of the eight slots
    # before the last hold all credits, and rises one edge before symbol 124.
    held = Stream(9, lines[9], rng)
    held.gap(25)
    held.burst(2, 30)
    held.gap(164)
    opener = len(held.symbols)
    held.idle(150)
    held.gap(3)
    lost = scenario.place(held, start + 5200, spacing=16)[opener + 124]
    scenario.ready(1, 0)
    stall = scenario.events[-1]
    scenario.ready(lost - 1, 1)

    def place_stall(block):
        record = [r for r in block.finished if r.channel == 9 and r.burst][0]
        last = record.picked + 48 + 16 * 2 + 8 * 29
        stall.cycle = last - 56
    scenario.probes.append(place_stall)

    # Idle records of channels 1 to 4 wait behind a burst of channel 0 while
    # their channels wrap the region up to the limit word. The symbol that
    # meets the limit word arrives at the pick edge of channel 1 and 1, 2 and 3
    # edges before the pick edges of channels 2, 3 and 4, which the model finds
    # with no such symbol sent. Only the record of channel 4 is still waiting
    # two edges later.
    busy_start = start + 12500
    busy = Stream(0, lines[0], rng)
    busy.gap(2)
    busy.burst(200, 8)
    busy.gap(2)
    scenario.place(busy, busy_start, spacing=6)
    waiting = [1, 2, 3, 4]
    for channel in waiting:
        stream = Stream(channel, lines[channel], rng)
        stream.gap(30)
        stream.idle(8)
        # start 30 is in word 6, so 325 symbols take the pointer to limit word 1
        stream.gap(325 - len(stream.symbols))
        # the other cycle parity from channel 0
        scenario.place(stream, busy_start + 800 + 2 * channel - 1, spacing=8)
    picks = {}

    def place_limits(block):
        for offset, channel in enumerate(waiting):
            record = [r for r in block.finished if r.channel == channel][0]
            picks[channel] = record.picked
            scenario.sample(record.picked - offset, channel, GAP, lines[channel].next())
    scenario.probes.append(place_limits)

    def piece_checks(block):
        def idle_records(channel):
            return [record for record in block.finished if record.channel == channel and not record.burst]
        assert [r.history for r in idle_records(12)] == [0, 7], [r.describe() for r in idle_records(12)]
        assert [r.history for r in idle_records(9)] == [0, 4], [r.describe() for r in idle_records(9)]
        discards = [line for line in block.timeline if "discard" in line]
        assert len(discards) == 1 and int(discards[0].split()[0]) == lost, discards

        for channel in waiting[:3]:
            records = idle_records(channel)
            assert [(r.picked, r.length) for r in records] == [(picks[channel], 8)], \
                [r.describe() for r in records]
        assert not idle_records(4)
        limits = [line.split()[:3] for line in block.timeline if "limit word" in line]
        assert limits == [[str(picks[4] - 1), "skip", "ch4"]], limits
        assert block.counters == {"discarded": 1, "dropped": 0, "aborted": 0, "skipped": 1}, block.counters
    scenario.checks.append(piece_checks)

    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    for channel in waiting + [9, 12]:
        for k in range(16):
            scenario.read_word(LAG_BASE, 16 * channel + k)
        scenario.read_word(FS_BASE, 16 * channel + 14)
        for index in range(4):
            scenario.read_word(FS_BASE, 16 * channel + index)
    return scenario


def idle_banks(folder, seed=139):
    scenario = Scenario("idle_banks", seed)
    rng = scenario.rng
    scenario.initialise()
    scenario.write(MU, mu_word(12, 13, 12))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ENABLE | ADAPT_INGRESS, cycle=start)
    lines = channel_lines(rng, ingress=200.0)

    # Channels 1 and 2 send 150-symbol idle spans together, so the pieces run
    # in the order 1, 2, 1, 2 and every second piece follows a record of the
    # other channel, whose taps are in the other bank. The engine has run an
    # even number of slots when each second piece starts.
    pair = [1, 2]
    for channel in pair:
        stream = Stream(channel, lines[channel], rng)
        stream.gap(4)
        stream.idle(150)
        stream.gap(3)
        scenario.place(stream, start + 400 + channel, spacing=64)

    def bank_checks(block):
        records = [(record.channel, record.length, record.history) for record in block.finished]
        assert records == [(1, 128, 0), (2, 128, 0), (1, 22, 20), (2, 22, 20)], records
    scenario.checks.append(bank_checks)

    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    for channel in pair:
        for k in range(16):
            scenario.read_word(LAG_BASE, 16 * channel + k)
        scenario.read_word(FS_BASE, 16 * channel + 14)
        for index in range(4):
            scenario.read_word(FS_BASE, 16 * channel + index)
    return scenario


def held_response(folder, seed=149):
    scenario = Scenario("held_response", seed)
    scenario.initialise()
    scenario.write(MU, mu_word(14, 13, 12))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)

    # The write response to MU is left pending over a control reset, which
    # must drop it. The read at ctl_clk edge 3 after the release finds MU at
    # its default, and the port then answers a new write as usual.
    moment = start + 400
    length = 40
    scenario.write_held(MU, mu_word(9, 10, 11), cycle=start + 100)
    scenario.ctl_reset(moment, length)
    scenario.read(MU, cycle=moment + length + 2)
    scenario.read(CTRL)
    scenario.write(MU, mu_word(13, 12, 11))
    scenario.read(MU)
    scenario.settle()
    return scenario


def random_taps(rng):
    taps = [(rng.randint(-600, 600), rng.randint(-600, 600)) for _ in range(24)]
    taps[8] = (8192 + rng.randint(-800, 800), rng.randint(-800, 800))
    return taps


def continuation_storm(folder, seed=163):
    scenario = Scenario("continuation_storm", seed)
    rng = scenario.rng
    modulations = [channel % 3 for channel in range(16)]
    scenario.initialise(taps={channel: random_taps(rng) for channel in range(16)})
    scenario.write(MU, mu_word(14, 13, 12))
    scenario.write(MODULATION, modulation_word(modulations))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)

    # An admissible schedule at its edge: a quarter preamble and 512-symbol
    # spans, every channel in time-division order with the bursts starting in
    # one frame. Continuations that overtook the round robin left channel 15
    # waiting 35,536 cycles after the first pick, one position short.
    lines = channel_lines(rng)
    for channel in range(16):
        stream = Stream(channel, lines[channel], rng, modulations[channel])
        stream.gap(24)
        stream.burst(128, 384)
        stream.gap(4)
        place_time_division(scenario, stream, start + 200, list(range(16)))

    def storm_checks(block):
        assert block.counters == {"discarded": 0, "dropped": 0, "aborted": 0, "skipped": 0}, block.counters
        assert max(block.max_region) <= 320
        firsts = sorted((record.picked, record.channel) for record in block.finished if record.first_piece)
        assert [channel for _, channel in firsts] == list(range(16)), firsts
        assert not any(" continue " in line for line in block.timeline)
        for channel in range(16):
            words = [word.value for word in block.words if (word.value >> 8) & 0xF == channel]
            assert len(words) == 384 and words[-1] & (1 << 13), (channel, len(words))
    scenario.checks.append(storm_checks)
    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    for channel in range(16):
        for index in range(12):
            scenario.read_word(FS_BASE, 16 * channel + index)
    return scenario


LATE_LEADS = range(3, 7)
LATE_PERIOD = 2400


def late_continuation(folder, seed=167):
    scenario = Scenario("late_continuation", seed)
    rng = scenario.rng
    scenario.initialise()
    start = enable_cycle(scenario)
    scenario.write(CTRL, ENABLE, cycle=start)

    # Channel 0 alone, unit taps. Each burst has 128 payload symbols five
    # cycles apart, then its 129th (with last) arrives LEAD edges before the
    # end E of the first piece's last slot, in slot 0 to 4 of its word. The
    # engine is idle, so the piece is picked three edges after its 128th symbol.
    line = Line(rng, noise=0.0)
    points = []
    base = start + 400
    for lead in LATE_LEADS:
        for slot in range(5):
            stream = Stream(0, line, rng)
            stream.gap(22 + slot)
            stream.burst(0, 129)
            stream.gap(3)
            cycles = [base + 5 * n for n in range(22 + slot + 128)]
            end = cycles[-1] + 3 + 48 + 128 * 8
            cycles.append(end - lead)
            cycles += [end + 20 + 6 * n for n in range(3)]
            for (kind, first, last, value), cycle in zip(stream.symbols, cycles):
                scenario.sample(cycle, 0, kind, value, first, last)
            points.append((lead, slot, end))
            base += LATE_PERIOD

    def late_checks(block):
        timeline = "\n".join(block.timeline)
        bursts = {}
        for word in block.words:
            bursts.setdefault(word.burst, []).append(word)
        assert len(bursts) == len(points)
        for (lead, slot, end), words in zip(points, bursts.values()):
            assert "%7d continue ch0" % end in timeline, (lead, slot, end)
            assert len(words) == 129 and words[-1].value & (1 << 13), (lead, slot)
            assert not any(word.value & (1 << 13) for word in words[:-1]), (lead, slot)
            assert words[-1].sent - words[-2].sent == 8, (lead, slot)
    scenario.checks.append(late_checks)
    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    readback_taps(scenario, [0])
    return scenario


CLEAR_DELAYS = range(2, 14, 2)
CLEAR_PICK_DELAYS = (0, 12, 24)
CLEAR_PERIOD = 2400


def clear_end_sequence(folder, seed=173):
    scenario = Scenario("clear_end_sequence", seed)
    rng = scenario.rng
    scenario.initialise()
    scenario.write(MU, mu_word(12, 11, 10))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ENABLE | ADAPT_INGRESS, cycle=start)

    # Each point: channel A sends 20 gap and 10 idle symbols, and channel B 20
    # gap and 20 idle symbols that close so that B is picked at A's end E or
    # up to 24 edges later (edge P). LAG_CLEAR of B starts 2 to 12 cycles after
    # P and is taken 4 to 16 edges after it, while A's end sequence runs. The
    # clear must wait for B's own lag addition, so B's lags and word 14 read
    # zero, and A keeps its sums.
    lines = channel_lines(rng)
    points = []
    base = start + 400
    for pick_delay in CLEAR_PICK_DELAYS:
        for delay in CLEAR_DELAYS:
            number = len(points)
            first, second = (2 * number) % 16, (2 * number + 1) % 16
            span = Stream(first, lines[first], rng)
            span.gap(20)
            span.idle(10)
            span.gap(2)
            scenario.place(span, base, spacing=6)
            other = Stream(second, lines[second], rng)
            other.gap(20)
            other.idle(20)
            other.gap(2)
            scenario.place(other, base + 68 + pick_delay, spacing=6)
            scenario.write(LAG_CLEAR, 1 << second, cycle=1)
            clear = scenario.events[-1]
            scenario.poll(LAG_CLEAR, 1 << second, 0)
            scenario.read_word(LAG_BASE, 16 * second, cycle=1)
            readback = scenario.events[-2]
            for lag in range(1, 16):
                scenario.read_word(LAG_BASE, 16 * second + lag)
            scenario.read_word(FS_BASE, 16 * second + 14)
            for lag in range(16):
                scenario.read_word(LAG_BASE, 16 * first + lag)
            scenario.read_word(FS_BASE, 16 * first + 14)
            points.append((first, second, base, pick_delay, delay, clear, readback))
            base += CLEAR_PERIOD

    def records_of(block, point):
        first, second, base = point[:3]
        found = [[r for r in block.finished if r.channel == channel and not r.burst and r.opened >= base]
                 for channel in (first, second)]
        return found[0][0], found[1][0]

    def place_clears(block):
        for point in points:
            first, second, base, pick_delay, delay, clear, readback = point
            span, other = records_of(block, point)
            assert other.picked == span.ended + pick_delay, (span.describe(), other.describe())
            clear.cycle = other.picked + delay
            readback.cycle = other.ended + 160
    scenario.probes.append(place_clears)

    def clear_checks(block):
        for point in points:
            first, second = point[:2]
            span, other = records_of(block, point)
            assert other.picked == span.ended + point[3]
            assert block.lag_ram[16 * second:16 * second + 16] == [0] * 16
            assert block.fs_ram[16 * second + 14] & 0xFFFFFFFF == 0
            assert any(block.lag_ram[16 * first:16 * first + 16])
    scenario.checks.append(clear_checks)
    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    return scenario


MET_OFFSETS = range(-10, 21)
WINDOW_MET_OFFSETS = range(-6, 1)
MET_LENGTHS = (1, 2, 3)
MET_PERIOD = 240


def core_reset_window(folder, seed=179):
    scenario = Scenario("core_reset_window", seed)
    scenario.initialise()
    start = enable_cycle(scenario)
    scenario.write(CTRL, ENABLE, cycle=start)

    # Word 100 of each window holds a known value, then one low-half access
    # starts at S (taken at the next ready edge) and core_rst_n is low for 1,
    # 2 or 3 edges from S-10 to S+20, before the access is taken, while it
    # crosses and after its answer. The testbench decides from its own
    # handshakes which answers it accepts. A write is read back as old or new
    # whole, and a read is followed by an ordinary read of the word.
    word = 100
    old = 0x1111222233334444
    cycle = start + 200
    for window_base in (FS_BASE, LAG_BASE):
        address = window_base + 8 * word
        for kind in ("read", "write"):
            for length in MET_LENGTHS:
                for offset in MET_OFFSETS:
                    scenario.write(address + 4, old >> 32, cycle=cycle)
                    scenario.write(address, old & 0xFFFFFFFF)
                    access = cycle + 100
                    if kind == "read":
                        scenario.read_met(address, cycle=access)
                    else:
                        scenario.write_met(address, 0x5555AAAA, cycle=access)
                    scenario.core_reset(access + offset, length)
                    if kind == "read":
                        scenario.read_word(window_base, word, cycle=access + 80)
                    else:
                        scenario.read_either(address, cycle=access + 80)
                        scenario.read_either(address + 4)
                    cycle += MET_PERIOD
    scenario.settle(cycle=cycle)
    scenario.read(STATUS)
    return scenario


# resets in the middle of an access

RESET_BURST_PHASES = range(10, 28)
RESET_IDLE_PHASES = range(0, 41)
RESET_POINT_CYCLES = 1800


def core_reset_access(folder, seed=151):
    scenario = Scenario("core_reset_access", seed)
    rng = scenario.rng
    scenario.initialise()
    scenario.write(MU, mu_word(12, 11, 10))
    start = enable_cycle(scenario)
    scenario.write(CTRL, ALL_ADAPT, cycle=start)
    lines = channel_lines(rng)

    # One record at a time on an idle engine, each followed by a core reset at
    # its own edge from the end E of its last slot: bursts from E+10 (the last
    # decision word has left) to E+27, across the write-back of words 0 to 15,
    # and idle spans from E to E+40, across the lag addition and word 14.
    points = [(True, phase) for phase in RESET_BURST_PHASES] + [(False, phase) for phase in RESET_IDLE_PHASES]
    length = 60
    begin = start + 400
    bases = []
    for number, (burst, phase) in enumerate(points):
        channel = number % 16
        base = begin + RESET_POINT_CYCLES * number
        stream = Stream(channel, lines[channel], rng)
        if burst:
            # with history the preamble trains every equalizer tap, so each tap word changes
            stream.gap(12)
            stream.burst(4, 4)
        else:
            # 16 idle symbols of history, so that every lag of the 4-symbol span grows
            stream.idle(16, first=False, last=False)
            stream.idle(4)
        scenario.place(stream, base, spacing=6)
        bases.append((base, channel, burst, phase))

    def place_resets(block):
        # bus operations keep their file order, so these go before the end of the run
        added = len(scenario.events)
        for base, channel, burst, phase in bases:
            record = [r for r in block.finished if r.channel == channel and r.picked >= base][0]
            entered = record.ended + phase
            low = entered - 2
            scenario.core_reset(low, length)
            released = low + length
            # A window write while the domain is in reset is refused and changes
            # nothing, which the read-back of the channel's words below shows.
            target = 16 * channel + (13 if burst else 14)
            scenario.write_error(FS_BASE + 8 * target, 0x5A5A5A5A, cycle=entered + 6)
            # The samples at edges 1 and 2 after the release would each add a decision
            # word, and the one at edge 3 must be taken.
            for offset, other in ((0, 5), (1, 6), (2, 8)):
                scenario.sample(released + offset, (channel + other) % 16, PAYLOAD, (700, -700),
                                first=True, last=True)
            first = released + 60
            if burst:
                words = [(FS_BASE, 16 * channel + index) for index in range(16)]
            else:
                words = [(FS_BASE, 16 * channel + index) for index in (0, 1, 2, 3, 14)]
                words += [(LAG_BASE, 16 * channel + k) for k in range(16)]
            for number, (window_base, word) in enumerate(words):
                scenario.read_word(window_base, word, cycle=first if number == 0 else 0)
        placed = scenario.events[added:]
        del scenario.events[added:]
        scenario.events[end_of_points:end_of_points] = placed
    scenario.probes.append(place_resets)

    def access_checks(block):
        # a reset at E itself leaves the record unfinished
        for base, channel, burst, phase in bases:
            if phase == 0:
                continue
            record = [r for r in block.finished if r.channel == channel and r.picked >= base][0]
            assert record.burst == burst and record.length == (8 if burst else 4), record.describe()
    scenario.checks.append(access_checks)

    end_of_points = len(scenario.events)

    # Window writes that a core reset meets: the domain enters reset 2 to 15
    # cycles after the low half is presented, before, at and after its RAM edge.
    cycle = begin + RESET_POINT_CYCLES * len(points)
    for step, delay in enumerate(range(2, 16)):
        word = 16 * step + 13
        value = rng.getrandbits(64) | (1 << 63) | 1
        scenario.write(FS_BASE + 8 * word + 4, value >> 32, cycle=cycle)
        scenario.write_cut(FS_BASE + 8 * word, value & 0xFFFFFFFF, cycle=cycle + 100)
        scenario.core_reset(cycle + 100 + delay - 2, length)
        scenario.read_either(FS_BASE + 8 * word, cycle=cycle + 100 + delay + length + 60)
        scenario.read_either(FS_BASE + 8 * word + 4)
        scenario.write_word(FS_BASE, word, rng.getrandbits(64))
        cycle += 400

    scenario.settle(cycle=cycle)
    for word in range(256):
        scenario.read_word(FS_BASE, word)
    for word in range(256):
        scenario.read_word(LAG_BASE, word)
    return scenario


def ctl_reset_access(folder, seed=157):
    scenario = Scenario("ctl_reset_access", seed)
    rng = scenario.rng
    scenario.initialise()

    # Each point issues one window access at a pinned cycle X and lowers ctl_rst_n
    # at X-2 to X+16, so the domain enters reset from X+2 to X+20, before the
    # address is taken, before, at and after the access's RAM edge and after its
    # response. Three more points present the access one to three ctl_clk edges
    # later with the port falling two edges before it, so that some find the
    # readies low and are never taken. The first operation after the release is
    # presented at ctl_clk edge 2 and taken at edge 3.
    length = 30
    phases = [(0, offset) for offset in range(-2, 18, 2)] + [(2, 0), (4, 2), (6, 4)]
    period = 700
    cycle = scenario.bus_deadline() + 200
    for window_base, window in ((FS_BASE, 0), (LAG_BASE, 1)):
        for kind in ("write", "read"):
            for step, (delay, offset) in enumerate(phases):
                channel = (2 * step + window) % 16
                word = 16 * channel + (13 if window_base == FS_BASE else 7)
                address = window_base + 8 * word
                access = cycle + 100 + delay
                if kind == "write":
                    value = rng.getrandbits(64) | (1 << 63) | 1
                    scenario.write(address + 4, value >> 32, cycle=cycle)
                    scenario.write_cut(address, value & 0xFFFFFFFF, cycle=access)
                else:
                    scenario.read_cut(address, cycle=access)
                low = cycle + 100 + offset
                scenario.ctl_reset(low, length)
                # Both kept halves are cleared by the reset, so the high half reads
                # zero and a low half written alone gets a zero high half.
                scenario.read(address + 4, cycle=low + length + 2)
                scratch = word + 1
                scenario.write(window_base + 8 * scratch, 0x0F0F0F0F)
                if kind == "write":
                    scenario.read_either(address)
                    scenario.read_either(address + 4)
                    # a known word again, so that the final read-back is exact
                    scenario.write_word(window_base, word, rng.getrandbits(64))
                else:
                    scenario.read_word(window_base, word)
                scenario.read_word(window_base, scratch)
                # The readies toggle from the release on, so an odd ctl_clk edge
                # every second point moves the handshake against the reset.
                cycle += period + 2 * (step % 2)

    scenario.settle(cycle=cycle)
    for word in range(256):
        scenario.read_word(FS_BASE, word)
    for word in range(256):
        scenario.read_word(LAG_BASE, word)
    return scenario


def reset_access_variants(out):
    """Bad inputs for the reset-access runs, each of which the bench must fail."""
    names = []
    for name, fault in (("core_reset_access", "write_at_reset"), ("core_reset_access", "write_stops"),
                        ("core_reset_access", "address_kept"), ("ctl_reset_access", "holds_kept")):
        folder = os.path.join(out, "%s-%s" % (name, fault))
        RUNS[name](None).build(folder, fault=fault)
        names.append(folder)

    # every cut write read back as dropped, or as carried out
    for name in ("core_reset_access", "ctl_reset_access"):
        for outcome in ("dropped", "done"):
            folder = os.path.join(out, "%s-always_%s" % (name, outcome))
            write_forced(folder, RUNS[name](None), outcome)
            names.append(folder)
    return names


def write_forced(folder, scenario, outcome):
    """The run with every READ_EITHER allowing only one outcome of its cut write."""
    scenario.build(folder)
    with open(os.path.join(folder, "events.hex")) as handle:
        lines = handle.read().split()
    for number, line in enumerate(lines[:-1]):
        event = Event.decode(line)
        if event.op == "READ_EITHER":
            if outcome == "dropped":
                event.data = event.arg
            else:
                event.arg = event.data
            lines[number] = event.encode()
    with open(os.path.join(folder, "events.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


RUNS = {
    "workload": workload,
    "short_spans": short_spans,
    "preamble_storm": preamble_storm,
    "ingress": ingress,
    "predictor": predictor,
    "window": window,
    "backpressure": backpressure,
    "core_reset": core_reset,
    "ctl_reset": ctl_reset,
    "aborts": aborts,
    "same_channel": same_channel,
    "idle_after_burst": idle_after_burst,
    "idle_wait": idle_wait,
    "cut_contention": cut_contention,
    "reset_mid_burst": reset_mid_burst,
    "partial_word": partial_word,
    "cut_tail": cut_tail,
    "idle_pieces": idle_pieces,
    "idle_banks": idle_banks,
    "held_response": held_response,
    "core_reset_access": core_reset_access,
    "ctl_reset_access": ctl_reset_access,
    "continuation_storm": continuation_storm,
    "late_continuation": late_continuation,
    "clear_end_sequence": clear_end_sequence,
    "core_reset_window": core_reset_window,
}


# design review finding, run, and the fix the model leaves out to show that the run catches it
FINDINGS = [
    (1, "short_spans", "tail_word"),
    (2, "backpressure", "no_region"),
    (3, "workload", "double_round"),
    (4, "predictor", "b4_overwritten"),
    (5, "core_reset", "ignore_history"),
    (5, "core_reset", "early_release"),
    (6, "workload", "no_continuation"),
    (7, "ingress", "update_next_symbol"),
    (7, "workload", "update_next_symbol"),
    (7, "preamble_storm", "update_next_symbol"),
    (7, "predictor", "update_next_symbol"),
    (8, "ingress", "lag_wrap"),
    (9, "preamble_storm", "no_preemption"),
    (9, "preamble_storm", "word_aligned"),
    (9, "preamble_storm", "history_kept"),
    (11, "idle_after_burst", "idle_written_count"),
    (11, "idle_pieces", "idle_written_count"),
    (12, "idle_wait", "idle_protected"),
    (12, "idle_pieces", "idle_protected"),
    (13, "none", None),
    (14, "cut_contention", "cut_updates"),
    (14, "cut_tail", "cut_updates"),
    (15, "reset_mid_burst", "span_kept"),
    (16, "partial_word", "region_unaligned"),
]


def check_findings(names):
    status = 0
    for finding, name, fault in FINDINGS:
        if names and name not in names:
            continue
        if fault is None:
            # No model can show an untimed reset assertion; the layout check does.
            print("finding %2d  %-16s by the layout check make -f scripts/checks.mk check-async "
                  "(and check-async-fails)" % (finding, name))
            continue
        scenario = RUNS[name](None)
        scenario.prepare()
        ways = scenario.fault_caught(fault)
        status |= not ways
        print("finding %2d  %-16s without %-20s %s" % (finding, name, fault,
                                                        "fails (%s)" % ", ".join(ways) if ways else "PASSES"))
    return status


def same_files(first, second):
    for name in ("events.hex", "expected.hex", "timeline.txt"):
        with open(os.path.join(first, name)) as a, open(os.path.join(second, name)) as b:
            if a.read() != b.read():
                return False
    return True


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="runs to write (all by default)")
    parser.add_argument("--out", default=HERE, help="folder that receives the run folders")
    parser.add_argument("--rf-entries", type=int, default=32,
                        help="register-file size of the design under test (24 to 40); "
                             "the runs do not depend on it")
    parser.add_argument("--check", action="store_true",
                        help="write into --out and compare with the folders in tests/cases")
    parser.add_argument("--findings", action="store_true",
                        help="show that each design review finding's run fails without its fix")
    args = parser.parse_args(argv)
    if args.findings:
        return check_findings(args.names)
    if not 24 <= args.rf_entries <= 40:
        parser.error("RF_ENTRIES is accepted from 24 to 40")
    if args.check and os.path.abspath(args.out) == HERE:
        parser.error("--check needs another --out folder")
    status = 0
    for name in args.names or RUNS:
        scenario = RUNS[name](None)
        folder = os.path.join(args.out, name)
        block = scenario.build(folder)
        line = "%-15s %7d cycles, %5d words" % (name, block.end_cycle + 200, len(block.words))
        if args.check:
            same = same_files(folder, os.path.join(HERE, name))
            status |= not same
            line += ", same as tests/cases" if same else ", DIFFERS from tests/cases"
        print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
