"""Bench runs: stimulus, firmware sequences and the expected results from the model."""

import cmath
import math
import random

from .arith import pack_tap, training_symbol
from .bdm import Block, BufferMismatch, Options, summary
from .caseio import BUS as BUS_OPS, Event, order_events, write_case

GAP, IDLE, PREAMBLE, PAYLOAD = 0, 1, 2, 3
CHANNEL_PERIOD = 195.3125
SLOT_SPACING = CHANNEL_PERIOD / 16

FS_BASE = 0x1000
LAG_BASE = 0x1800
CTRL, MU, MODULATION, LAG_CLEAR, STATUS = 0x004, 0x008, 0x00C, 0x010, 0x014
DISCARDED, DROPPED, ABORTED, SKIPPED = 0x020, 0x024, 0x028, 0x02C

# first bus operation, presented after ctl_clk edge 2 of the initial release so
# that the port samples it at edge 3
FIRST_BUS_CYCLE = 24
# first accepted sample after the initial core reset (core_clk edge 3)
FIRST_SAMPLE_CYCLE = 23
# core cycles per bus operation that the runs are checked against
BUS_LATENCIES = (6, 24)
NOMINAL_LATENCY = 10

ENABLE = 1
ADAPT_INGRESS = 2
ADAPT_EQ = 4
ADAPT_PRED = 8

LEVELS = {
    0: (-1024, 1024),
    1: (-1536, -512, 512, 1536),
    2: (-1792, -1280, -768, -256, 256, 768, 1280, 1792),
}


def sample_word(channel, kind, value, first=False, last=False):
    i, q = value
    return (i & 0xFFF) | ((q & 0xFFF) << 12) | (channel << 24) | (kind << 28) \
        | (int(first) << 30) | (int(last) << 31)


def mu_word(mu_a, mu_w, mu_b):
    return mu_a | (mu_w << 8) | (mu_b << 16)


def clip12(value):
    return max(-2048, min(2047, int(math.floor(value + 0.5))))


class Line:
    """Transmit symbols through a short echo path with ingress and noise."""

    def __init__(self, rng, echo=(), ingress=0.0, frequency=0.0, noise=0.0, gain=1.0):
        self.rng = rng
        self.path = [complex(gain, 0)] + [complex(*tap) for tap in echo]
        self.symbols = [0j] * len(self.path)
        self.ingress = ingress
        self.frequency = frequency
        self.phase = rng.random() * 2 * math.pi
        self.noise = noise

    def next(self, symbol=0j):
        self.symbols = [symbol] + self.symbols[:-1]
        value = sum(tap * s for tap, s in zip(self.path, self.symbols))
        self.phase += 2 * math.pi * self.frequency
        value += self.ingress * cmath.exp(1j * self.phase)
        if self.noise:
            value += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
        return (clip12(value.real), clip12(value.imag))


class Stream:
    """Symbols of one channel in arrival order: (kind, first, last, value)."""

    def __init__(self, channel, line, rng, modulation=0):
        self.channel = channel
        self.line = line
        self.rng = rng
        self.modulation = modulation
        self.symbols = []
        self.marks = {}

    def gap(self, count, silent=False):
        for _ in range(count):
            self.symbols.append((GAP, False, False, (0, 0) if silent else self.line.next()))

    def idle(self, count, first=True, last=True, value=None):
        for n in range(count):
            sample = value(n) if value else self.line.next()
            self.symbols.append((IDLE, first and n == 0, last and n == count - 1, sample))

    def burst(self, preamble, payload, first=True, last=True, mark=None):
        if mark is not None:
            self.marks[mark] = len(self.symbols)
        state = 0x7F
        levels = LEVELS[min(self.modulation, 2)]
        total = preamble + payload
        for n in range(total):
            if n < preamble:
                training, state = training_symbol(state)
                symbol = complex(*training)
                kind = PREAMBLE
            else:
                symbol = complex(self.rng.choice(levels), self.rng.choice(levels))
                kind = PAYLOAD
            self.symbols.append((kind, first and n == 0, last and n == total - 1,
                                 self.line.next(symbol)))

    def raw(self, kind, first=False, last=False, value=None):
        self.symbols.append((kind, first, last, value if value is not None else self.line.next()))


def grid_cycle(start, channel, index):
    return start + int(math.floor((16 * index + channel) * SLOT_SPACING + 0.5))


class Scenario:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.events = []
        self.sample_cycles = set()
        self.figure = None
        self.checks = []
        self.probes = []

    # stimulus

    def sample(self, cycle, channel, kind, value, first=False, last=False):
        if cycle in self.sample_cycles:
            raise ValueError("%s: two samples at cycle %d" % (self.name, cycle))
        self.sample_cycles.add(cycle)
        self.events.append(Event(cycle, "SAMPLE", data=sample_word(channel, kind, value, first, last)))

    def place(self, stream, start, first_index=0, spacing=None):
        """Put a stream on the channel's 5.12 Msym/s grid, or at a fixed spacing in cycles."""
        cycles = []
        for n, (kind, first, last, value) in enumerate(stream.symbols):
            if spacing is None:
                cycle = grid_cycle(start, stream.channel, first_index + n)
            else:
                cycle = start + spacing * n
            self.sample(cycle, stream.channel, kind, value, first, last)
            cycles.append(cycle)
        return cycles

    def ready(self, cycle, value):
        self.events.append(Event(cycle, "READY", data=value))

    def core_reset(self, cycle, length):
        self.events.append(Event(cycle, "CORE_RESET", arg=length))

    def ctl_reset(self, cycle, length):
        self.events.append(Event(cycle, "CTL_RESET", arg=length))

    # bus operations

    def bus(self, op, cycle, pinned=None, **fields):
        self.events.append(Event(cycle, op, pinned=cycle > 0 if pinned is None else pinned, **fields))

    def write(self, address, data, cycle=0):
        self.bus("WRITE", cycle, addr=address, data=data)

    def write_held(self, address, data, cycle=0):
        """Write whose response the master leaves pending until a control reset drops it."""
        self.bus("WRITE_HELD", cycle, addr=address, data=data)

    def write_cut(self, address, data, cycle=0):
        """Window write of a low half that a reset may cut."""
        self.bus("WRITE_CUT", cycle, addr=address, data=data)

    def read_cut(self, address, cycle=0):
        """Read that a control reset may cut, checked only if it is answered."""
        self.bus("READ_CUT", cycle, addr=address)

    def write_met(self, address, data, cycle=0):
        """Window write of a low half that a short core reset may meet."""
        self.bus("WRITE_MET", cycle, addr=address, data=data)

    def read_met(self, address, cycle=0):
        """Window read of a low half that a short core reset may meet."""
        self.bus("READ_MET", cycle, addr=address)

    def read_either(self, address, cycle=0):
        """Read of a word after a cut write: the word as written or as before."""
        self.bus("READ_EITHER", cycle, addr=address)

    def write_error(self, address, data, strobes=0xF, cycle=0):
        self.bus("WRITE_ERR", cycle, addr=address, arg=strobes, data=data)

    def read(self, address, cycle=0):
        self.bus("READ", cycle, addr=address)

    def read_error(self, address, cycle=0):
        self.bus("READ_ERR", cycle, addr=address)

    def poll(self, address, mask, value, cycle=0):
        self.bus("POLL", cycle, addr=address, arg=mask, data=value)

    def read_mask(self, address, mask, cycle=0):
        self.bus("READ_MASK", cycle, addr=address, arg=mask)

    def wait_decisions(self, count, cycle=0):
        self.bus("WAIT_DEC", cycle, data=count)

    def bus_deadline(self):
        """Latest end of the bus operations so far at the slowest latency checked."""
        count = sum(1 for event in self.events if event.op in BUS_OPS)
        return FIRST_BUS_CYCLE + count * (max(BUS_LATENCIES) + 2)

    def mark_figure(self, channel, ordinal):
        self.events.append(Event(0, "FIGURE", arg=channel, data=ordinal))
        self.figure = (channel, ordinal)

    def write_word(self, base, word, value, hold=None):
        """Window write, high half first. Returns the high half now held."""
        high = value >> 32
        if hold != high:
            self.write(base + 8 * word + 4, high)
        self.write(base + 8 * word, value & 0xFFFFFFFF)
        return high

    def read_word(self, base, word, cycle=0):
        self.read(base + 8 * word, cycle)
        self.read(base + 8 * word + 4)

    def initialise(self, taps=None, lags=None, idle_counts=None):
        """Firmware start: all 256 filter-state words and all 256 lag words through the windows."""
        taps = taps or {}
        lags = lags or {}
        idle_counts = idle_counts or {}
        first = len(self.events)
        hold = None
        for word in range(256):
            channel, index = divmod(word, 16)
            value = 0
            if index < 12:
                channel_taps = taps.get(channel, default_taps())
                value = pack_tap(channel_taps[2 * index]) | (pack_tap(channel_taps[2 * index + 1]) << 32)
            elif index == 14:
                value = idle_counts.get(channel, 0)
            hold = self.write_word(FS_BASE, word, value, hold)
        hold = None
        for word in range(256):
            hold = self.write_word(LAG_BASE, word, lags.get(word, 0), hold)
        self.events[first].cycle = FIRST_BUS_CYCLE
        self.events[first].pinned = True

    # model runs

    def run_model(self, latency, limit=2000000, **options):
        events = order_events([Event(e.cycle, e.op, e.addr, e.arg, e.data, e.pinned)
                               for e in self.events])
        block = Block(events, Options(bus_latency=latency, **options))
        block.run(limit)
        return block

    def settle(self, cycle=0):
        """Firmware end of run: all decisions in, engine idle, then a pause of register reads."""
        self.bus("WAIT_DEC", cycle, pinned=False, data=None)
        self.poll(STATUS, 0x6, 0)
        for _ in range(12):
            self.read(0x000)
        for address in (DISCARDED, DROPPED, ABORTED, SKIPPED):
            self.read(address)

    def robust_choice(self, apply, candidates):
        """Use the first candidate whose results do not depend on the bus latency."""
        for candidate in candidates:
            apply(candidate)
            results = [observed(self.run_model(latency, strict=False))
                       for latency in (NOMINAL_LATENCY,) + BUS_LATENCIES]
            if all(result == results[0] for result in results[1:]):
                return candidate
        raise AssertionError("%s: no candidate gives results independent of the bus" % self.name)

    def prepare(self):
        """Place the events that depend on the model's own timing."""
        waits = [event for event in self.events if event.op == "WAIT_DEC" and event.data is None]
        for event in waits:
            event.data = 0
        for adjust in self.probes:
            adjust(self.run_model(NOMINAL_LATENCY, strict=False))
        self.probes = []
        if waits:
            probe = self.run_model(NOMINAL_LATENCY, strict=False)
            for event in waits:
                event.data = len(probe.words)

    def fault_caught(self, fault):
        """How the run, as written, fails on a design without one fix (empty if it passes)."""
        good = self.run_model(NOMINAL_LATENCY)
        try:
            bad = self.run_model(NOMINAL_LATENCY, limit=2 * good.end_cycle, strict=False, fault=fault)
        except BufferMismatch:
            return ["buffer shadow check"]
        except AssertionError:
            # the firmware waits for decision words that never come
            return ["missing words"]
        ways = []
        if observed(bad) != observed(good):
            ways.append("results")
        for check in self.checks:
            try:
                check(bad)
            except AssertionError:
                ways.append("run check")
                break
        if self.figure is not None:
            msps, gap, _ = bad.figure(*self.figure)
            if msps != 125.0 or gap > 8:
                ways.append("figure")
        return ways

    def build(self, folder, fault=None):
        """Writes the run; with a fault, from a model without that fix, as a bad input for the bench."""
        self.prepare()
        variants = [dict(latency=NOMINAL_LATENCY, fault=fault)]
        variants += [dict(latency=latency, fault=fault) for latency in BUS_LATENCIES]
        blocks = [self.run_model(**variant) for variant in variants]
        nominal = blocks[0]
        reference = observed(nominal)
        for variant, block in zip(variants[1:], blocks[1:]):
            if observed(block) != reference:
                raise AssertionError("%s: results depend on %r" % (self.name, variant))
            for op, _, start, _ in block.bus_results:
                if op.pinned and start != op.cycle + op.cycle % 2:
                    raise AssertionError("%s: %r starts at %d, late at %r" % (self.name, op, start, variant))

        # fill in the read data
        events = order_events(self.events)
        results = iter(nominal.bus_results)
        for event in events:
            if event.op in ("READ", "READ_MASK", "READ_MET"):
                op, (response, data), _, _ = next(results)
                assert op.op == event.op and op.addr == event.addr
                if event.op in ("READ", "READ_MET"):
                    event.data = data
                else:
                    event.data = data & event.arg
            elif event.op == "READ_CUT":
                op, (response, data), _, _ = next(results)
                assert op.op == event.op and op.addr == event.addr
                event.data = data
            elif event.op == "READ_EITHER":
                op, (response, data), _, _ = next(results)
                assert op.op == event.op and op.addr == event.addr
                event.data, event.arg = data
            elif event.op in ("WRITE", "WRITE_ERR", "WRITE_HELD", "WRITE_CUT", "WRITE_MET", "READ_ERR", "POLL",
                              "WAIT_DEC"):
                next(results)

        for check in self.checks:
            check(nominal)
        if self.figure is not None:
            msps, gap, count = nominal.figure(*self.figure)
            if msps != 125.0 or gap != 8:
                raise AssertionError("%s: figure burst gives %.2f Msym/s, gap %d" % (self.name, msps, gap))

        header = ["# %s, generated by tests/cases/generate.py with model/ (do not edit)" % self.name]
        header += ["# " + line for line in summary(nominal)]
        header.append("# run length %d cycles (model, %d core cycles per bus operation)"
                      % (nominal.end_cycle + 200, NOMINAL_LATENCY))
        write_case(folder, events, nominal.decision_words(), header + nominal.timeline)
        return nominal


def observed(block):
    per_channel = {}
    for word in block.words:
        per_channel.setdefault((word.value >> 8) & 0xF, []).append(word.value)
    reads = [(op.op, op.addr, result) for op, result, _, _ in block.bus_results]
    return per_channel, reads, sorted(block.counters.items())


def default_taps(w0=8192):
    taps = [(0, 0)] * 24
    taps[8] = (w0, 0)
    return taps


def readback_taps(scenario, channels, cycle=0):
    first = True
    for channel in channels:
        for index in range(12):
            scenario.read_word(FS_BASE, 16 * channel + index, cycle if first else 0)
            first = False
