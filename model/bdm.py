"""Cycle-stepped model of the bdm block: writer, scheduler, engine, output and configuration."""

import argparse
import sys

from .arith import pack_sample12, pack_tap, sat32, to_signed, unpack_sample12, unpack_tap
from .caseio import read_events, read_expected
from .datapath import BurstRun, IdleRun, Settings, ZERO

GAP, IDLE, PREAMBLE, PAYLOAD = 0, 1, 2, 3
POSITIONS = 320
HISTORY = 20
PIECE = 128
QUEUE_LIMIT = 4
CREDITS = 8
START_DELAY = 48
HISTORY_READ = 24
LONG_RECORD = 24
LENGTH0_FREE = 8
NEVER = -(1 << 40)

ID_VALUE = 0x42444D31
FS_BASE = 0x1000
LAG_BASE = 0x1800
COUNTERS = {0x020: "discarded", 0x024: "dropped", 0x028: "aborted", 0x02C: "skipped"}

# core cycles around the engine's own filter-state and lag RAM accesses in which
# the specification does not fix the order against a window access
RAM_MARGIN = 64
# core cycles after an idle pick of the channel in which a LAG_CLEAR may still
# be applied at once
CLEAR_PICK_MARGIN = 2

# end sequence: edges after E at which the RAMs take tap word i (E+12+i), the
# burst state or word 14 after them, and lag word k (E+8+2k), while no start
# sequence shares the filter-state port
TAP_WRITE_EDGE = 12
LAG_WRITE_EDGE = 8


# window accesses that a short core reset meets, whose answer the testbench judges
MET_OPS = ("WRITE_MET", "READ_MET")


class Ambiguous(Exception):
    """The case depends on a point that the specification leaves open."""


class BufferMismatch(AssertionError):
    """The engine read a sample RAM slot that differs from the symbol written at that position."""


class Options:

    def __init__(self, bus_latency=8, fault=None, strict=True):
        self.bus_latency = bus_latency
        # design review fixes to leave out, to show which run would catch them
        if fault is None:
            self.faults = frozenset()
        elif isinstance(fault, str):
            self.faults = frozenset([fault])
        else:
            self.faults = frozenset(fault)
        self.strict = strict

    def without(self, fix):
        return fix in self.faults


class Record:

    def __init__(self, channel, start, burst, first_piece, history, burst_id, opened):
        self.channel = channel
        self.start = start
        self.length = 0
        self.burst = burst
        self.first_piece = first_piece
        self.last_piece = False
        self.aborted = False
        self.history = history
        self.burst_id = burst_id
        self.opened = opened
        self.closed = None
        self.available = None
        self.picked = None
        self.history_in = None
        self.ended = None
        self.serial = 0

    def describe(self):
        kind = "burst" if self.burst else "idle"
        flags = "".join(flag for flag, on in (("F", self.first_piece), ("L", self.last_piece),
                                               ("A", self.aborted)) if on)
        return "ch%d %s#%d s=%d len=%d h=%d %s" % (self.channel, kind, self.serial, self.start,
                                                  self.length, self.history, flags or "-")


class Channel:

    def __init__(self, index):
        self.index = index
        # symbols by position as written, and the RAM words as the writer packs them
        self.buffer = [None] * POSITIONS
        self.words = {}
        self.reset()

    def reset(self):
        self.wp = 0
        self.written = 0
        self.idle_run = 0
        self.packing = [None] * 5
        self.span = None
        self.piece = None
        self.opened_piece = False
        self.fill = 0
        self.dropping = False
        self.burst_id = None
        self.unfinished = []
        self.queue = []
        self.held = None


class Word:
    __slots__ = ("ready", "value", "load", "sent", "burst")

    def __init__(self, ready, value, burst):
        self.ready = ready
        self.value = value
        self.load = None
        self.sent = None
        self.burst = burst


class Block:

    def __init__(self, events, options=None):
        self.options = options or Options()
        self.timeline = []
        self.notes = []

        self.samples = {}
        self.ready_changes = {}
        self.core_resets = []
        self.ctl_resets = []
        self.bus_ops = []
        self.figures = []
        last_timed = 0
        for event in events:
            if event.op == "SAMPLE":
                if event.cycle in self.samples:
                    raise ValueError("two samples at cycle %d" % event.cycle)
                self.samples[event.cycle] = event.data
            elif event.op == "READY":
                self.ready_changes[event.cycle] = event.data & 1
            elif event.op == "CORE_RESET":
                self.core_resets.append((event.cycle, event.cycle + event.arg))
            elif event.op == "CTL_RESET":
                if event.cycle % 2 or event.arg % 2:
                    raise ValueError("control reset must line up with ctl_clk")
                self.ctl_resets.append((event.cycle, event.cycle + event.arg))
            elif event.op == "FIGURE":
                self.figures.append((event.arg, event.data))
            else:
                self.bus_ops.append(event)
            if event.op in ("SAMPLE", "READY", "CORE_RESET", "CTL_RESET"):
                last_timed = max(last_timed, event.cycle + (event.arg if "RESET" in event.op else 0))
        self.last_timed = last_timed

        # Reset windows in core edges. The synchronizers sample the port, so a
        # domain enters reset at its third edge with the port low and leaves it
        # at its third edge with the port high; ctl_clk edges are two core edges apart.
        release = 0 if self.options.without("early_release") else 2
        self.core_reset_edges = [(1, 21 + release)]
        for low, high in self.core_resets:
            self.core_reset_edges.append((low + 2, high + release))
        # The control domain sees a core reset through an indication that stays
        # high for three edges after the domain leaves reset, so that a reset of
        # one edge still meets two ctl_clk edges.
        stretch = 0 if self.options.without("reset_seen") else 3
        self.core_seen_edges = [(low, high + stretch) for low, high in self.core_reset_edges]
        self.ctl_reset_edges = [(1, 22 + 4)]
        for low, high in self.ctl_resets:
            self.ctl_reset_edges.append((low + 4, high + 4))

        self.fs_ram = [None] * 256
        self.lag_ram = [None] * 256
        self.ram_busy = {}
        self.end_writes = []
        self.end_shared = None
        self.either = {}
        self.channels = [Channel(c) for c in range(16)]
        self.record_serial = 0
        self.burst_serial = 0

        self.ctl_defaults()
        self.core_reset_state()
        self.ready = 1
        self.words = []
        self.transfers = 0
        self.bus_results = []
        self.bus_index = 0
        self.bus_state = None
        self.bus_prev_end = 0
        self.max_region = [0] * 16
        self.now = 0
        self.finished = []
        self.end_cycle = None

    # configuration domain

    def ctl_defaults(self):
        self.ctrl = 0
        self.mu = 0
        self.modulation = 0
        self.ctl_view = (0, 0, 0)
        if not self.options.without("holds_kept") or not hasattr(self, "read_hold"):
            self.read_hold = 0
            self.write_hold = 0

    def enable(self):
        return self.ctl_view[0] & 1

    def settings(self, channel):
        ctrl, mu, modulation = self.ctl_view
        return Settings(modulation=(modulation >> (2 * channel)) & 3,
                        mu_a=mu & 0xF, mu_w=(mu >> 8) & 0xF, mu_b=(mu >> 16) & 0xF,
                        adapt_ingress=bool(ctrl & 2), adapt_eq=bool(ctrl & 4),
                        adapt_pred=bool(ctrl & 8))

    # core domain

    def core_reset_state(self):
        for channel in self.channels:
            channel.reset()
        self.counters = {"discarded": 0, "dropped": 0, "aborted": 0, "skipped": 0}
        self.engine = None
        self.engine_free = NEVER
        self.length0 = None
        self.last_picked = 15
        self.credits = CREDITS
        self.credit_returns = 0
        self.output = []
        self.last_transfer = NEVER
        self.pending_arrivals = {}
        self.limit_removals = {}
        self.lag_clear_pending = 0
        self.word_sent = [False] * 16

    def in_reset(self, windows, cycle):
        for low, high in windows:
            if low <= cycle < high:
                return True
        return False

    def log(self, cycle, text):
        self.timeline.append("%7d %s" % (cycle, text))

    def ambiguous(self, cycle, text):
        message = "cycle %d: %s" % (cycle, text)
        self.notes.append(message)
        if self.options.strict:
            raise Ambiguous(message)

    def count(self, name, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    # writer

    def waiting_idle(self, channel, record):
        return not record.burst and record.picked is None and record is not channel.piece

    def protected(self, channel):
        if self.options.without("idle_protected"):
            return channel.unfinished
        return [record for record in channel.unfinished if not self.waiting_idle(channel, record)]

    def region_start(self, channel):
        # the region begins on a word boundary, four words before the word of
        # the oldest protected start, because a partial word write zeroes its
        # later slots; a record in progress of 24 symbols or more gives up its
        # history words once the engine holds its history
        oldest = self.protected(channel)[0]
        word = oldest.start // 5
        released = oldest.history_in is not None and self.now >= oldest.history_in \
            and oldest.length >= LONG_RECORD and not self.options.without("history_kept")
        if released:
            word += 4
        if self.options.without("region_unaligned"):
            return (oldest.start - (0 if released else HISTORY)) % POSITIONS
        return 5 * ((word - 4) % (POSITIONS // 5))

    def region_full(self, channel):
        if not self.protected(channel) or self.options.without("no_region"):
            return False
        return channel.wp == self.region_start(channel)

    def check_limit_words(self, channel, cycle):
        # a waiting idle record whose limit word the pointer reaches goes at k+2
        if self.options.without("idle_protected"):
            return
        for record in channel.unfinished:
            if self.waiting_idle(channel, record) and channel.wp == 5 * ((record.start // 5 - 5) % 64):
                self.limit_removals.setdefault(cycle + 2, []).append(record)

    def remove_at_limit(self, cycle):
        for record in self.limit_removals.pop(cycle, ()):
            if record.picked is not None or record.ended is not None:
                continue
            channel = self.channels[record.channel]
            if record in channel.queue:
                channel.queue.remove(record)
            channel.unfinished.remove(record)
            record.ended = cycle
            self.count("skipped")
            self.log(cycle, "skip %s at its limit word" % record.describe())

    def write_symbol(self, channel, sample, kind):
        position = channel.wp
        channel.buffer[position] = (sample, kind)
        channel.packing[position % 5] = (sample, kind)
        if position % 5 == 4:
            self.write_word(channel, position // 5)
            channel.packing = [None] * 5
        channel.wp = (position + 1) % POSITIONS
        channel.written = min(HISTORY, channel.written + 1)
        channel.idle_run = min(HISTORY, channel.idle_run + 1) if kind == IDLE else 0
        if self.protected(channel):
            size = (channel.wp - self.region_start(channel)) % POSITIONS or POSITIONS
            self.max_region[channel.index] = max(self.max_region[channel.index], size)

    def write_word(self, channel, word):
        # slots not filled yet are written as zero
        channel.words[word] = [entry or (ZERO, GAP) for entry in channel.packing]

    def new_record(self, channel, burst, first_piece, cycle):
        self.record_serial += 1
        history = channel.written
        if not burst and not self.options.without("idle_written_count"):
            history = channel.idle_run
        record = Record(channel.index, channel.wp, burst, first_piece, history,
                        channel.burst_id if burst else None, cycle)
        record.serial = self.record_serial
        return record

    def close_piece(self, channel, cycle, last=False, aborted=False):
        record = channel.piece
        channel.piece = None
        # the word holding the piece's last symbol goes to the RAM, partial or not
        if record.length and channel.wp % 5 and not self.options.without("tail_word"):
            self.write_word(channel, (channel.wp - 1) // 5)
        record.last_piece = last
        record.aborted = aborted
        self.queue_later(record, cycle)

    def queue_later(self, record, cycle):
        # joins the queue at k+2 after that edge's pick, so the first pick is at k+3
        record.closed = cycle
        record.available = cycle + 3
        self.pending_arrivals.setdefault(cycle + 2, []).append(record)

    def cut_burst(self, channel, cycle, why):
        self.count("aborted")
        if channel.piece is not None:
            self.log(cycle, "abort ch%d %s, piece closed" % (channel.index, why))
            self.close_piece(channel, cycle, aborted=True)
            return
        record = self.new_record(channel, True, not channel.opened_piece, cycle)
        record.aborted = True
        if len(channel.unfinished) >= QUEUE_LIMIT:
            record.closed = cycle
            channel.held = record
            self.log(cycle, "abort ch%d %s, length-0 record held" % (channel.index, why))
        else:
            channel.unfinished.append(record)
            self.queue_later(record, cycle)
            self.log(cycle, "abort ch%d %s, length-0 record" % (channel.index, why))

    def discard(self, channel, cycle, why):
        self.count("discarded")
        channel.idle_run = 0
        self.log(cycle, "discard ch%d %s" % (channel.index, why))

    def writer(self, cycle, data):
        index = (data >> 24) & 0xF
        kind = (data >> 28) & 3
        first = (data >> 30) & 1
        last = (data >> 31) & 1
        sample = unpack_sample12(data & 0xFFFFFF)
        channel = self.channels[index]
        self.check_limit_words(channel, cycle)

        # a gap or a first symbol ends the open span
        if kind == GAP or first:
            if channel.span == "idle":
                if channel.piece is not None:
                    self.close_piece(channel, cycle, last=True)
            elif channel.span == "burst" and not channel.dropping:
                self.cut_burst(channel, cycle, "by %s" % ("gap" if kind == GAP else "first"))
            channel.span = None
            channel.dropping = False

        if kind == GAP:
            self.history_symbol(channel, cycle, sample, kind)
            return

        if first:
            channel.span = "burst" if kind in (PREAMBLE, PAYLOAD) else "idle"
            channel.fill = 0
            channel.opened_piece = False
            if channel.span == "burst":
                self.burst_serial += 1
                channel.burst_id = self.burst_serial
            if channel.held is not None:
                self.discard(channel, cycle, "span start while a length-0 record is held")
                if channel.span == "burst":
                    channel.dropping = True
                    channel.fill = 1
                    self.count("dropped")
                    self.log(cycle, "drop ch%d burst started while held" % index)
                else:
                    channel.span = None
                if last:
                    channel.span = None
                    channel.dropping = False
                return
        elif channel.span is None:
            self.history_symbol(channel, cycle, sample, kind)
            return

        if channel.dropping:
            channel.fill += 1
            if channel.fill > PIECE:
                channel.fill = 1
                self.count("dropped")
                self.log(cycle, "drop ch%d piece" % index)
            if last:
                channel.span = None
                channel.dropping = False
            return

        opens = channel.piece is None
        if opens:
            channel.fill = 0
        reason = None
        if self.region_full(channel):
            reason = "protected region full"
        elif opens and len(channel.unfinished) >= QUEUE_LIMIT:
            reason = "four unfinished records"
        if reason:
            self.discard(channel, cycle, reason)
            if channel.span == "burst":
                self.cut_burst(channel, cycle, "by discard")
                channel.fill += 1
                if last:
                    channel.span = None
                else:
                    channel.dropping = True
            elif last:
                if channel.piece is not None:
                    self.close_piece(channel, cycle, last=True)
                channel.span = None
            elif first:
                # a discarded idle opener opens no span
                channel.span = None
            return

        if opens and self.options.without("word_aligned"):
            while channel.wp % 5:
                channel.wp = (channel.wp + 1) % POSITIONS
        if opens:
            record = self.new_record(channel, channel.span == "burst",
                                     not channel.opened_piece, cycle)
            channel.opened_piece = True
            channel.piece = record
            channel.unfinished.append(record)
            channel.fill = 0
        self.write_symbol(channel, sample, kind)
        channel.piece.length += 1
        channel.fill += 1
        if last:
            self.close_piece(channel, cycle, last=True)
            channel.span = None
        elif channel.piece.length == PIECE:
            self.close_piece(channel, cycle)

    def history_symbol(self, channel, cycle, sample, kind):
        if self.region_full(channel):
            self.discard(channel, cycle, "protected region full")
            return
        self.write_symbol(channel, sample, kind)

    def queue_arrivals(self, cycle):
        for record in self.pending_arrivals.pop(cycle, ()):
            if record.ended is not None:
                continue
            self.enqueue(record, cycle)

    def enqueue(self, record, cycle):
        channel = self.channels[record.channel]
        for waiting in [entry for entry in channel.queue if not entry.burst]:
            channel.queue.remove(waiting)
            channel.unfinished.remove(waiting)
            waiting.ended = cycle
            self.count("skipped")
            self.log(cycle, "skip %s" % waiting.describe())
        channel.queue.append(record)

    def queue_held(self, cycle):
        for channel in self.channels:
            record = channel.held
            if record is not None and cycle >= record.closed + 3 and len(channel.unfinished) < QUEUE_LIMIT:
                channel.held = None
                record.available = cycle + 1
                channel.unfinished.append(record)
                self.enqueue(record, cycle)
                self.log(cycle, "queue held %s" % record.describe())

    # scheduler and engine

    def pickable(self, channel, want_burst):
        if not channel.queue:
            return False
        head = channel.queue[0]
        if head.burst != want_burst:
            return False
        # the round robin passes over a length-0 record while no credit is free
        return head.length > 0 or self.credits >= 1

    def other_burst_waiting(self, channel):
        if self.options.without("continuation_waits"):
            return False
        return any(self.pickable(other, True) for other in self.channels if other is not channel)

    def burst_waiting(self):
        return self.enable() and any(self.pickable(channel, True) for channel in self.channels)

    def pick(self, cycle):
        choice = None
        for want_burst in (True, False):
            for step in range(1, 17):
                channel = self.channels[(self.last_picked + step) % 16]
                if self.pickable(channel, want_burst):
                    choice = channel
                    break
            if choice is not None:
                break
        if choice is None:
            return

        record = choice.queue.pop(0)
        self.last_picked = choice.index
        record.picked = cycle
        settings = self.settings(choice.index)
        self.log(cycle, "pick %s" % record.describe())
        if record.burst and record.first_piece:
            self.word_sent[choice.index] = False

        if record.length == 0:
            self.engine_free = cycle + LENGTH0_FREE
            self.length0 = record
            self.credits -= 1
            self.send_aborted(record, cycle + 4, settings)
            return

        record.history_in = cycle + HISTORY_READ
        self.touch_ram(record, cycle, "pick")
        if any(entry[0] > cycle for entry in self.end_writes):
            self.end_shared = cycle
        taps = [unpack_tap(self.fs_word(16 * record.channel + i) >> (32 * half))
                for i in range(12) for half in (0, 1)]
        history = []
        for offset in range(HISTORY, 0, -1):
            if offset > record.history and not self.options.without("ignore_history"):
                history.append(ZERO)
            else:
                history.append(self.stored(choice, record.start - offset)[0])
        if record.burst:
            if record.first_piece:
                v_line = [ZERO] * 4
                lfsr = 0x7F
            else:
                word12 = self.fs_word(16 * record.channel + 12)
                word13 = self.fs_word(16 * record.channel + 13)
                v_line = [unpack_sample12(word12), unpack_sample12(word12 >> 32),
                          unpack_sample12(word13), unpack_sample12(word13 >> 32)]
                lfsr = self.fs_word(16 * record.channel + 15) & 0x7F
            run = BurstRun(taps, history, v_line, lfsr, settings, self.options.faults)
        else:
            run = IdleRun(taps, history, settings, self.options.faults)
        self.engine = {"record": record, "run": run, "settings": settings, "index": 0,
                       "boundary": cycle + START_DELAY, "phase": "start"}
        self.engine_free = None

    def stored(self, channel, position):
        position %= POSITIONS
        shadow = channel.buffer[position]
        word = channel.words.get(position // 5)
        if word is None:
            if self.options.faults:
                return (ZERO, GAP)
            raise AssertionError("ch%d position %d read before it was written" % (channel.index, position))
        entry = word[position % 5]
        same = shadow is not None and entry[0] == shadow[0] and entry[1] & 1 == shadow[1] & 1
        if not same and self.options.faults <= {"region_unaligned"}:
            if shadow is None:
                raise AssertionError("ch%d position %d read before it was written" % (channel.index, position))
            raise BufferMismatch("cycle %d: ch%d position %d reads %r from its RAM word, written as %r"
                                 % (self.now, channel.index, position, entry, shadow))
        return entry

    def fs_word(self, address):
        if (id(self.fs_ram), address) in self.either:
            raise AssertionError("the engine reads filter-state word %d after a cut write" % address)
        value = self.fs_ram[address]
        if value is None:
            raise AssertionError("filter-state word %d read before it was written" % address)
        return value

    def touch_ram(self, record, cycle, moment):
        self.ram_busy.setdefault(record.channel, []).append((cycle, record.burst, moment))

    def engine_step(self, cycle):
        if self.length0 is not None and cycle >= self.engine_free:
            record = self.length0
            self.length0 = None
            self.finish_record(record, cycle)
        engine = self.engine
        if engine is None:
            return
        record = engine["record"]
        if engine["phase"] in ("start", "slot"):
            if cycle != engine["boundary"]:
                return
            if engine["phase"] == "slot":
                engine["index"] += 1
                if engine["index"] == record.length:
                    self.end_record(cycle)
                    return
                if not record.burst and self.burst_waiting() and not self.options.without("no_preemption"):
                    self.count("skipped")
                    self.log(cycle, "preempt %s after %d symbols" % (record.describe(), engine["index"]))
                    self.end_record(cycle)
                    return
        self.start_slot(cycle)

    def start_slot(self, cycle):
        engine = self.engine
        record = engine["record"]
        channel = self.channels[record.channel]
        index = engine["index"]
        sample, kind = self.stored(channel, record.start + index)
        last_slot = index == record.length - 1
        duration = 8
        payload = False
        if record.burst:
            payload = kind in (IDLE, PAYLOAD)
            if not payload:
                duration = 16
            aborted_word = last_slot and record.aborted
            need = 2 if aborted_word else (1 if payload else 0)
            if self.credits < need:
                if engine["phase"] != "hold":
                    self.log(cycle, "hold ch%d symbol %d for credit" % (record.channel, index))
                engine["phase"] = "hold"
                return
            if engine["phase"] == "hold":
                self.log(cycle, "resume ch%d symbol %d" % (record.channel, index))

        engine["phase"] = "slot"
        engine["boundary"] = cycle + duration
        run = engine["run"]
        if record.burst:
            bits = run.step(sample, not payload)
            if aborted_word:
                self.credits -= 1
            if payload:
                self.credits -= 1
                first = not self.word_sent[record.channel]
                self.word_sent[record.channel] = True
                value = bits | (engine["settings"].modulation << 6) | (record.channel << 8) \
                    | (first << 12) | ((record.last_piece and last_slot) << 13)
                self.push_word(cycle + 11, value, record)
        else:
            run.step(sample)

    def end_record(self, cycle):
        engine = self.engine
        record = engine["record"]
        channel = self.channels[record.channel]
        self.finish_record(record, cycle)
        if record.burst and not record.last_piece and not record.aborted \
                and not self.options.without("cut_updates"):
            engine["run"].cut()

        # direct continuation, only where the round robin would pick this channel anyway
        if record.burst and not record.last_piece and not record.aborted and channel.queue \
                and not self.options.without("no_continuation") and not self.other_burst_waiting(channel):
            following = channel.queue[0]
            if following.burst_id == record.burst_id and following.length > 0 and self.enable():
                channel.queue.pop(0)
                following.picked = cycle
                following.history_in = cycle
                self.log(cycle, "continue %s" % following.describe())
                engine["record"] = following
                engine["index"] = 0
                engine["phase"] = "start"
                self.start_slot(cycle)
                return

        run = engine["run"]
        taps = run.finish()
        base = 16 * record.channel
        self.end_writes = [entry for entry in self.end_writes if entry[0] > cycle]
        self.end_shared = None
        for i in range(12):
            self.end_write(self.fs_ram, base + i, pack_tap(taps[2 * i]) | (pack_tap(taps[2 * i + 1]) << 32),
                           cycle + TAP_WRITE_EDGE + i)
        if record.burst:
            v_line = run.v_line
            self.end_write(self.fs_ram, base + 12, pack_sample12(v_line[0]) | (pack_sample12(v_line[1]) << 32),
                           cycle + TAP_WRITE_EDGE + 12)
            self.end_write(self.fs_ram, base + 13, pack_sample12(v_line[2]) | (pack_sample12(v_line[3]) << 32),
                           cycle + TAP_WRITE_EDGE + 13)
            self.end_write(self.fs_ram, base + 15, run.lfsr & 0x7F, cycle + TAP_WRITE_EDGE + 14)
        else:
            for k in range(16):
                old = self.lag_ram[base + k]
                if (id(self.lag_ram), base + k) in self.either:
                    raise AssertionError("the engine adds into lag word %d after a cut write" % (base + k))
                if old is None:
                    raise AssertionError("lag word %d read before it was written" % (base + k))
                lag_i = sat32(to_signed(old, 32) + run.bank[k][0])
                lag_q = sat32(to_signed(old >> 32, 32) + run.bank[k][1])
                if self.options.without("lag_wrap"):
                    lag_i = to_signed(old, 32) + run.bank[k][0]
                    lag_q = to_signed(old >> 32, 32) + run.bank[k][1]
                self.end_write(self.lag_ram, base + k, (lag_i & 0xFFFFFFFF) | ((lag_q & 0xFFFFFFFF) << 32),
                               cycle + LAG_WRITE_EDGE + 2 * k)
            count = self.fs_word(base + 14) & 0xFFFFFFFF
            total = min(0xFFFFFFFF, count + run.symbols)
            if self.options.without("lag_wrap"):
                total = (count + run.symbols) & 0xFFFFFFFF
            self.end_write(self.fs_ram, base + 14, total, cycle + TAP_WRITE_EDGE + 12)
            if self.lag_clear_pending & (1 << record.channel):
                self.clear_lags(record.channel, cycle)
                self.end_shared = cycle
        self.touch_ram(record, cycle, "end")
        self.log(cycle, "end %s after %d symbols" % (record.describe(), run.symbols))

        if record.aborted:
            self.send_aborted(record, cycle + 4, engine["settings"])
        self.engine = None
        self.engine_free = cycle

    def drop_end_writes(self, cycle):
        # Words of an end sequence that the RAM takes at the edge the domain enters
        # reset or earlier stay written, and the later ones are never written.
        last = cycle
        if self.options.without("write_at_reset"):
            last = cycle - 1
        if self.options.without("write_stops"):
            last = cycle + 1
        dropped = [entry for entry in self.end_writes if entry[0] > last]
        self.end_writes = []
        if not dropped:
            return
        if self.end_shared is not None:
            self.ambiguous(cycle, "core reset while a start sequence shares the filter-state port with "
                                  "the end sequence of %d" % self.end_shared)
        edge, ram, address, _ = dropped[0]
        stray = ram[address]
        for edge, ram, address, old in reversed(dropped):
            ram[address] = old
        if self.options.without("address_kept"):
            # the request survives the reset with its address cleared
            ram[0] = stray
        self.log(cycle, "core reset drops %d end-sequence writes from edge %d" % (len(dropped), dropped[0][0]))

    def end_write(self, ram, address, value, edge):
        # written at once, with the RAM edge kept so that a core reset can take back later words
        self.end_writes.append((edge, ram, address, ram[address]))
        ram[address] = value
        self.either.pop((id(ram), address), None)

    def finish_record(self, record, cycle):
        record.ended = cycle
        self.finished.append(record)
        channel = self.channels[record.channel]
        if record in channel.unfinished:
            channel.unfinished.remove(record)

    def send_aborted(self, record, ready, settings):
        # its credit was taken with the last slot, or at the pick of a length-0 record
        first = not self.word_sent[record.channel]
        self.word_sent[record.channel] = True
        if self.credits < 0:
            raise AssertionError("credits below zero at cycle %d" % ready)
        value = (settings.modulation << 6) | (record.channel << 8) | (first << 12) | (1 << 13) | (1 << 14)
        self.push_word(ready, value, record)

    # output

    def push_word(self, ready, value, record):
        word = Word(ready, value, record.burst_id)
        if self.output and self.output[-1].ready > ready:
            self.ambiguous(ready, "decision words out of load order")
        self.output.append(word)
        if len(self.output) == 1:
            word.load = max(word.ready, self.last_transfer)

    def transfer(self, cycle):
        if not self.output:
            return
        head = self.output[0]
        if head.load < cycle and self.ready:
            head.sent = cycle
            self.output.pop(0)
            self.words.append(head)
            self.transfers += 1
            self.last_transfer = cycle
            self.credit_returns += 1
            if self.output:
                following = self.output[0]
                following.load = max(following.ready, cycle)

    # configuration port

    def clear_lags(self, channel, cycle):
        for k in range(16):
            self.lag_ram[16 * channel + k] = 0
        word = self.fs_ram[16 * channel + 14]
        self.fs_ram[16 * channel + 14] = 0 if word is None else word & ~0xFFFFFFFF
        self.lag_clear_pending &= ~(1 << channel)
        self.log(cycle, "lag clear ch%d" % channel)

    def ram_hazard(self, channel, cycle, what):
        for moment, _, _ in self.ram_busy.get(channel, ()):
            if abs(moment - cycle) <= RAM_MARGIN:
                self.ambiguous(cycle, "%s on ch%d meets the engine's RAM access at %d"
                               % (what, channel, moment))
        engine = self.engine
        if engine is not None and engine["phase"] == "start" and engine["record"].channel == channel:
            self.ambiguous(cycle, "%s on ch%d during its tap load" % (what, channel))

    def window_refused(self, cycle, op, state):
        """A window access that the core reset indication meets, judged over the edges
        from the port's first chance to take it to the operation's end."""
        if op.op in MET_OPS:
            # the testbench judges these against its own handshakes
            return False
        if op.op in ("WRITE_CUT", "READ_CUT"):
            return self.in_reset(self.core_seen_edges, cycle)
        if self.options.without("reset_seen") or state is None:
            return self.in_reset(self.core_seen_edges, cycle)
        edges = range(state["start"] + 2, state["end"] + 1)
        seen = [self.in_reset(self.core_seen_edges, edge) for edge in edges]
        if all(seen):
            return True
        if any(seen):
            self.ambiguous(cycle, "window access %r meets the core reset indication" % op)
        return self.in_reset(self.core_seen_edges, cycle)

    def bus_access(self, cycle, op, state=None):
        """Returns (response, read data); response 0 OKAY, 2 SLVERR."""
        address = op.addr
        write = op.op in ("WRITE", "WRITE_ERR", "WRITE_HELD", "WRITE_CUT", "WRITE_MET")
        strobe = (op.arg & 0xF) if op.op == "WRITE_ERR" else 0xF
        core_reset = self.in_reset(self.core_seen_edges, cycle)
        if write and strobe != 0xF:
            return 2, 0
        if address & 3:
            return 2, 0
        if FS_BASE <= address < 0x2000:
            if self.window_refused(cycle, op, state):
                return 2, 0
            lag = address >= LAG_BASE
            word = (address - (LAG_BASE if lag else FS_BASE)) >> 3
            high = (address >> 2) & 1
            ram = self.lag_ram if lag else self.fs_ram
            channel = word // 16
            key = (id(ram), word)
            if write:
                if high:
                    if op.op in ("WRITE_CUT", "WRITE_MET"):
                        raise AssertionError("a cut write must be a low half")
                    self.write_hold = op.data
                else:
                    self.ram_hazard(channel, cycle, "window write")
                    if op.op in ("WRITE_CUT", "WRITE_MET"):
                        # a control reset may take it back whole, so later reads allow both words
                        if key in self.either:
                            raise AssertionError("second cut write to word %d" % word)
                        self.either[key] = ram[word]
                    else:
                        self.either.pop(key, None)
                    ram[word] = op.data | (self.write_hold << 32)
                return 0, 0
            either = op.op == "READ_EITHER"
            if high:
                if op.op == "READ_MET":
                    raise AssertionError("a read that a core reset meets must be a low half")
                if isinstance(self.read_hold, tuple) != either:
                    raise AssertionError("high half of word %d read with %s" % (word, op.op))
                return 0, self.read_hold
            self.ram_hazard(channel, cycle, "window read")
            value = ram[word]
            if value is None:
                raise AssertionError("window read of word %d before it was written" % word)
            if either:
                other = self.either.get(key, value)
                self.read_hold = (value >> 32, other >> 32)
                return 0, (value & 0xFFFFFFFF, other & 0xFFFFFFFF)
            if key in self.either:
                raise AssertionError("word %d after a cut write needs READ_EITHER" % word)
            self.read_hold = value >> 32
            return 0, value & 0xFFFFFFFF
        if address == 0x000:
            return 0, 0 if write else ID_VALUE
        if address == 0x004:
            if write:
                self.ctrl = op.data & 0xF
            return 0, self.ctrl
        if address == 0x008:
            if write:
                self.mu = op.data & 0x000F0F0F
            return 0, self.mu
        if address == 0x00C:
            if write:
                self.modulation = op.data
            return 0, self.modulation
        if address == 0x010:
            if write:
                for channel in range(16):
                    if op.data & (1 << channel):
                        self.request_lag_clear(channel, cycle)
                return 0, 0
            return 0, self.lag_clear_pending
        if address == 0x014:
            if write:
                return 0, 0
            if core_reset:
                return 0, 1
            busy = self.engine is not None or self.length0 is not None
            waiting = any(channel.queue for channel in self.channels)
            return 0, (busy << 1) | (waiting << 2)
        if address in COUNTERS:
            if write:
                return 0, 0
            return 0, 0 if core_reset else self.counters[COUNTERS[address]]
        return 2, 0

    def clear_hazard(self, channel, cycle):
        # The channel's idle record in progress and its own idle end sequence
        # hold the clear, so against idle records only the pick leaves the
        # order open. Burst records keep the general margin.
        if self.options.without("clear_hold"):
            self.ram_hazard(channel, cycle, "LAG_CLEAR")
            return
        for moment, burst, kind in self.ram_busy.get(channel, ()):
            if burst:
                near = abs(moment - cycle) <= RAM_MARGIN
            else:
                near = kind == "pick" and moment - RAM_MARGIN <= cycle <= moment + CLEAR_PICK_MARGIN
            if near:
                self.ambiguous(cycle, "LAG_CLEAR on ch%d meets the engine's RAM access at %d" % (channel, moment))
        engine = self.engine
        if engine is not None and engine["phase"] == "start" and engine["record"].channel == channel \
                and engine["record"].burst:
            self.ambiguous(cycle, "LAG_CLEAR on ch%d during its tap load" % channel)

    def request_lag_clear(self, channel, cycle):
        self.clear_hazard(channel, cycle)
        engine = self.engine
        if engine is not None and engine["record"].channel == channel and not engine["record"].burst:
            self.lag_clear_pending |= 1 << channel
            self.log(cycle, "lag clear ch%d deferred to the end of its idle span" % channel)
        else:
            self.clear_lags(channel, cycle)

    def bus_step(self, cycle):
        latency = self.options.bus_latency
        while True:
            state = self.bus_state
            if state is None:
                if self.bus_index >= len(self.bus_ops):
                    return
                op = self.bus_ops[self.bus_index]
                start = max(op.cycle, self.bus_prev_end + 2)
                start += start % 2
                # A cut operation acts at its start, so that a control reset later in
                # it finds the kept halves and the RAM as the operation left them.
                effect = start if op.op in ("WRITE_CUT", "READ_CUT") else start + latency // 2
                state = {"op": op, "start": start, "effect": effect,
                         "end": start + latency, "result": None}
                self.bus_state = state
            if cycle < state["effect"] and state["result"] is None:
                return
            op = state["op"]
            if state["result"] is None:
                # the testbench drives the request after the start edge, so
                # the port first samples it one ctl_clk edge later
                if self.in_reset(self.ctl_reset_edges, state["start"] + 2) and op.op not in ("WRITE_CUT", "READ_CUT"):
                    self.ambiguous(cycle, "bus operation %r starts while the control port is in reset" % op)
                if op.op == "WAIT_DEC":
                    if self.transfers < op.data:
                        return
                    state["end"] = cycle + 2 + cycle % 2
                    state["result"] = (0, 0)
                else:
                    response, data = self.bus_access(cycle, op, state)
                    if op.op == "POLL" and (response != 0 or (data & op.arg) != op.data):
                        retry = cycle + latency
                        state["effect"] = retry + latency // 2
                        state["end"] = retry + latency
                        return
                    state["result"] = (response, data)
                    shown = "%#x or %#x" % data if isinstance(data, tuple) else "%#x" % data
                    self.log(cycle, "bus %s %#x -> %s %s" % (op.op, op.addr,
                                                            "OKAY" if response == 0 else "SLVERR", shown))
            if cycle < state["end"]:
                return
            self.bus_results.append((op, state["result"], state["start"], state["effect"]))
            self.bus_prev_end = state["end"]
            self.bus_state = None
            self.bus_index += 1

    # main loop

    def idle(self):
        if self.engine is not None or self.length0 is not None or self.output:
            return False
        if self.pending_arrivals:
            return False
        for channel in self.channels:
            if channel.queue or channel.held is not None:
                return False
        return True

    def run(self, limit=2000000):
        for cycle in range(1, limit):
            self.step(cycle)
            if cycle > self.last_timed and self.bus_state is None \
                    and self.bus_index >= len(self.bus_ops) and self.idle():
                self.end_cycle = cycle
                return self
        raise AssertionError("model did not settle within %d cycles" % limit)

    def step(self, cycle):
        self.now = cycle
        if cycle in self.ready_changes:
            self.ready = self.ready_changes[cycle]

        # control domain view, as the core sees it at this edge
        if self.in_reset(self.ctl_reset_edges, cycle - 1):
            self.ctl_defaults()
        self.ctl_view = (self.ctrl, self.mu, self.modulation)

        if self.in_reset(self.core_reset_edges, cycle):
            if not self.in_reset(self.core_reset_edges, cycle - 1):
                self.enter_core_reset(cycle)
            if cycle in self.samples:
                self.log(cycle, "sample lost in core reset")
            self.bus_step(cycle)
            return

        self.engine_step(cycle)
        if self.engine is None and self.length0 is None and self.engine_free is not None \
                and self.engine_free <= cycle and self.enable():
            self.pick(cycle)
        self.queue_arrivals(cycle)
        self.queue_held(cycle)
        self.remove_at_limit(cycle)
        self.transfer(cycle)
        self.credits += self.credit_returns
        self.credit_returns = 0
        if cycle in self.samples:
            self.writer(cycle, self.samples[cycle])
        self.bus_step(cycle)

    def enter_core_reset(self, cycle):
        if cycle > 1:
            if self.output and self.output[0].load is not None and self.output[0].load < cycle + 2:
                self.ambiguous(cycle, "core reset while a decision word is at the port")
            for offset in range(1, 5):
                if cycle - offset in self.samples:
                    self.ambiguous(cycle, "sample just before the core reset")
            self.log(cycle, "core reset")
            self.drop_end_writes(cycle)
        if self.options.without("span_kept") and cycle > 1:
            kept = [(channel.span, channel.burst_id, channel.opened_piece) for channel in self.channels]
            word_sent = self.word_sent
            self.core_reset_state()
            for channel, (span, burst_id, opened) in zip(self.channels, kept):
                if span == "burst":
                    channel.span, channel.burst_id, channel.opened_piece = span, burst_id, opened
            self.word_sent = word_sent
            return
        self.core_reset_state()

    # results

    def decision_words(self):
        return [word.value for word in self.words]

    def figure(self, channel, ordinal):
        bursts = []
        for word in self.words:
            if (word.value >> 8) & 0xF == channel and word.value & (1 << 12):
                bursts.append(word.burst)
        burst = bursts[ordinal]
        times = [word.sent for word in self.words if word.burst == burst]
        values = [word.value for word in self.words if word.burst == burst]
        if any(value & (1 << 14) for value in values):
            raise AssertionError("figure burst has an aborted word")
        gaps = [b - a for a, b in zip(times, times[1:])]
        return 1000.0 * (len(times) - 1) / (times[-1] - times[0]), max(gaps), len(times)


def simulate(events, options=None):
    return Block(events, options).run()


def summary(block):
    lines = []
    lines.append("end of activity at cycle %d" % block.end_cycle)
    lines.append("decision words %d" % len(block.words))
    per_channel = [0] * 16
    for word in block.words:
        per_channel[(word.value >> 8) & 0xF] += 1
    lines.append("words per channel " + " ".join(str(n) for n in per_channel))
    lines.append("counters " + " ".join("%s=%d" % item for item in sorted(block.counters.items())))
    lines.append("largest protected region " + " ".join(str(n) for n in block.max_region))
    for channel, ordinal in block.figures:
        msps, gap, count = block.figure(channel, ordinal)
        lines.append("FIGURE payload_msps %.1f (ch%d burst %d, %d words, largest gap %d)"
                     % (msps, channel, ordinal, count, gap))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.bdm")
    parser.add_argument("--case", required=True, help="case folder with events.hex")
    parser.add_argument("--bus-latency", type=int, default=10)
    args = parser.parse_args(argv)

    events = read_events(args.case)
    block = simulate(events, Options(bus_latency=args.bus_latency, strict=False))
    for line in summary(block):
        print(line)
    status = 0
    try:
        expected = read_expected(args.case)
    except FileNotFoundError:
        expected = None
    if expected is not None:
        # only the order within a channel is binding
        def by_channel(words):
            return [[word for word in words if (word >> 8) & 0xF == channel] for channel in range(16)]
        if by_channel(expected) == by_channel(block.decision_words()):
            print("expected.hex matches (%d words)" % len(expected))
        else:
            print("expected.hex differs from the model")
            status = 1
    for op, (response, data), start, effect in block.bus_results:
        if op.op == "READ" and (response != 0 or data != op.data):
            print("read %#x: model %#x, file %#x" % (op.addr, data, op.data))
            status = 1
        if op.op in ("READ_ERR", "WRITE_ERR") and response != 2:
            print("%s %#x answered OKAY in the model" % (op.op, op.addr))
            status = 1
        if op.op in ("WRITE", "WRITE_HELD") and response != 0:
            print("write %#x answered SLVERR in the model" % op.addr)
            status = 1
        if op.op == "READ_CUT" and data != op.data:
            print("read %#x: model %#x, file %#x" % (op.addr, data, op.data))
            status = 1
        if op.op == "READ_EITHER" and (response != 0 or data != (op.data, op.arg)):
            print("read %#x: model %r, file %#x or %#x" % (op.addr, data, op.data, op.arg))
            status = 1
        if op.op == "READ_MASK" and (response != 0 or (data & op.arg) != op.data):
            print("masked read %#x: model %#x, file %#x under %#x" % (op.addr, data, op.data, op.arg))
            status = 1
    for note in block.notes:
        print("note: " + note)
    return status


if __name__ == "__main__":
    sys.exit(main())
