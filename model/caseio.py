"""Case folders: events.hex, expected.hex and timeline.txt."""

import os

OPS = {
    "SAMPLE": 0x01,
    "READY": 0x02,
    "CORE_RESET": 0x03,
    "CTL_RESET": 0x04,
    "WRITE": 0x10,
    "WRITE_ERR": 0x11,
    "READ": 0x12,
    "READ_ERR": 0x13,
    "POLL": 0x14,
    "READ_MASK": 0x15,
    "WAIT_DEC": 0x16,
    "WRITE_HELD": 0x17,
    "WRITE_CUT": 0x18,
    "READ_CUT": 0x19,
    "READ_EITHER": 0x1A,
    "WRITE_MET": 0x1B,
    "READ_MET": 0x1C,
    "FIGURE": 0x20,
}
NAMES = {code: name for name, code in OPS.items()}
TIMED = {"SAMPLE", "READY", "CORE_RESET", "CTL_RESET"}
BUS = {"WRITE", "WRITE_ERR", "READ", "READ_ERR", "POLL", "READ_MASK", "WAIT_DEC", "WRITE_HELD",
       "WRITE_CUT", "READ_CUT", "READ_EITHER", "WRITE_MET", "READ_MET"}
END_LINE = "F" * 32


class Event:
    __slots__ = ("cycle", "op", "addr", "arg", "data", "pinned")

    def __init__(self, cycle, op, addr=0, arg=0, data=0, pinned=False):
        self.cycle = cycle
        self.op = op
        self.addr = addr
        self.arg = arg
        self.data = data
        self.pinned = pinned

    def encode(self):
        value = ((self.cycle & 0xFFFFFFFF) << 96) | (OPS[self.op] << 88) \
            | ((self.addr & 0xFFFFFF) << 64) | ((self.arg & 0xFFFFFFFF) << 32) \
            | (self.data & 0xFFFFFFFF)
        return "%032X" % value

    @classmethod
    def decode(cls, line):
        value = int(line, 16)
        return cls((value >> 96) & 0xFFFFFFFF, NAMES[(value >> 88) & 0xFF],
                   (value >> 64) & 0xFFFFFF, (value >> 32) & 0xFFFFFFFF, value & 0xFFFFFFFF)

    def __repr__(self):
        return "%s@%d(addr=%#x arg=%#x data=%#x)" % (self.op, self.cycle, self.addr, self.arg, self.data)


def order_events(events):
    """Sort by cycle while bus operations keep their file order."""
    floor = 0
    for event in events:
        if event.op in BUS:
            event.cycle = max(event.cycle, floor)
            floor = event.cycle
    return sorted(events, key=lambda event: event.cycle)


def write_case(folder, events, words, timeline):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "events.hex"), "w") as handle:
        for event in events:
            handle.write(event.encode() + "\n")
        handle.write(END_LINE + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for word in words:
            handle.write("%04X\n" % word)
        handle.write("FFFF\n")
    with open(os.path.join(folder, "timeline.txt"), "w") as handle:
        handle.write("\n".join(timeline) + "\n")


def read_events(folder):
    events = []
    with open(os.path.join(folder, "events.hex")) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.upper() == END_LINE:
                break
            events.append(Event.decode(line))
    return events


def read_expected(folder):
    words = []
    with open(os.path.join(folder, "expected.hex")) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.upper() == "FFFF":
                break
            words.append(int(line, 16))
    return words
