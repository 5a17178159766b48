#!/usr/bin/env python3
"""Writes the bench runs tests/cases/NAME/ from fixed seeds with the reference model."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

from model.cases import (  # noqa: E402
    ABORTED, ADAPT_EQ, ADAPT_INGRESS, ADAPT_PRED, CTRL, DISCARDED, DROPPED, ENABLE, FS_BASE,
    GAP, IDLE, LAG_BASE, LAG_CLEAR, MODULATION, MU, PAYLOAD, PREAMBLE, SKIPPED, STATUS,
    Line, Scenario, Stream, default_taps, grid_cycle, mu_word, readback_taps)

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
        preamble = (length + 2) // 4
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


def finish_streams(scenario, streams, start_index=0):
    for stream in streams:
        scenario.place(stream, GRID_START, start_index)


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
    end_index = first_index + 100
    for channel in range(16):
        stream = Stream(channel, lines[channel], rng, modulations[channel])
        if channel == figure_channel:
            # two pieces, the second queued before the first is picked
            stream.gap(align - 128 + 1)
            stream.burst(32, 97, mark="figure")
            stream.idle(4)
            spans(stream, rng, end_index - len(stream.symbols))
        else:
            stream.gap(first_index - 1 - rng.randint(0, 10))
            if channel >= 4:
                # bursts closing just before the figure burst's first piece keep it waiting
                lead = align - len(stream.symbols) - 24
                spans(stream, rng, lead)
                stream.burst(6, 18)
            spans(stream, rng, end_index - len(stream.symbols))
        stream.gap(2)
        streams.append(stream)
    finish_streams(scenario, streams)
    scenario.mark_figure(figure_channel, 0)

    scenario.checks.append(lambda block: check_buffered(block, figure_channel, 0, 2))
    scenario.settle(cycle=max(scenario.sample_cycles) + 100)
    readback_taps(scenario, range(16))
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


RUNS = {
    "workload": workload,
}


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="runs to write (all by default)")
    parser.add_argument("--out", default=HERE, help="folder that receives the run folders")
    parser.add_argument("--rf-entries", type=int, default=32,
                        help="register-file size of the design under test; the runs do not depend on it")
    args = parser.parse_args(argv)
    if not 24 <= args.rf_entries <= 40:
        parser.error("RF_ENTRIES is accepted from 24 to 40")
    for name in args.names or RUNS:
        scenario = RUNS[name](None)
        block = scenario.build(os.path.join(args.out, name))
        print("%-15s %7d cycles, %5d words" % (name, block.end_cycle + 200, len(block.words)))


if __name__ == "__main__":
    main()
