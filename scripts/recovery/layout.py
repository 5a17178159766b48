"""DEF and LEF reading for the recovery tables: cells, pins, nets and the classes of cells."""

import gzip
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"{sys.argv[0]}: FAIL, {message}")


def unescape(name):
    return name.replace("\\", "")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef(paths):
    """Pin directions and sizes of each macro: ({master: {pin: direction}}, {master: (width, height)})."""
    pins, sizes = {}, {}
    for path in paths:
        master = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                    pins[master][pin] = "INPUT"
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return pins, sizes


def sections(path, wanted):
    """Lines of the DEF sections named in wanted, as {section: [lines]}."""
    found = {name: [] for name in wanted}
    current = None
    with open(path) as def_file:
        for line in def_file:
            if current is None:
                word = line.split(" ", 1)[0]
                if word in found:
                    current = word
                continue
            if line.startswith("END " + current):
                current = None
                continue
            found[current].append(line)
    for name, lines in found.items():
        if not lines:
            fail(f"{path} has no {name} section")
    return found


def read_components(path):
    """{instance: master} of a DEF, names without escapes; reading stops at the end of the section."""
    cells = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            words = line.split()
            if words and words[0] == "-":
                cells[unescape(words[1])] = words[2]
    fail(f"{path} has no COMPONENTS section")


class Layout:
    """Cells, ports and nets of a routed DEF, with the pin directions of its LEF files."""

    def __init__(self, def_path, lef_paths):
        self.pins, self.sizes = read_lef(lef_paths)
        found = sections(def_path, ["COMPONENTS", "PINS", "NETS"])
        self.cells = {}
        for line in found["COMPONENTS"]:
            words = line.split()
            if words and words[0] == "-":
                self.cells[unescape(words[1])] = words[2]
        missing = sorted({m for m in self.cells.values() if m not in self.pins})
        if missing:
            fail(f"no LEF macro for {missing[:5]}")

        self.ports = {}
        port = None
        for line in found["PINS"]:
            words = line.split()
            if words and words[0] == "-":
                port = unescape(words[1])
            if port and "DIRECTION" in words:
                self.ports[port] = words[words.index("DIRECTION") + 1]

        # net: (driver, [loads]); a pin is (instance, pin), a port is ("PIN", port)
        self.nets = {}
        self.net_of = {}
        name, members, open_net = None, [], False
        for line in found["NETS"]:
            stripped = line.lstrip()
            if stripped.startswith("- "):
                if name is not None:
                    self._add_net(name, members)
                words = stripped.split()
                name, members, open_net = unescape(words[1]), [], True
                stripped = stripped[2 + len(words[1]):].lstrip()
            if not open_net:
                continue
            head = stripped.split("+", 1)[0]
            members += [(unescape(a), unescape(b)) for a, b in CONNECTION.findall(head)]
            if "+" in stripped or stripped.rstrip().endswith(";"):
                open_net = False
        if name is not None:
            self._add_net(name, members)

    def _add_net(self, name, members):
        drivers, loads = [], []
        for inst, pin in members:
            if inst == "PIN":
                (drivers if self.ports.get(pin) == "INPUT" else loads).append((inst, pin))
            else:
                master = self.cells.get(inst)
                if master is None:
                    fail(f"net {name} names a missing instance {inst}")
                direction = self.pins[master].get(pin)
                if direction is None:
                    fail(f"{master} has no pin {pin}")
                (drivers if direction == "OUTPUT" else loads).append((inst, pin))
            self.net_of[(inst, pin)] = name
        self.nets[name] = (drivers[0] if drivers else None, loads)

    def area(self, inst):
        width, height = self.sizes[self.cells[inst]]
        return width * height

    def outputs(self, inst):
        master = self.cells[inst]
        return [pin for pin, direction in self.pins[master].items()
                if direction == "OUTPUT" and (inst, pin) in self.net_of]

    def input_net(self, inst, pin):
        return self.net_of.get((inst, pin))


# cell classes by master
def is_register(master):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


def is_sram(master):
    return master.startswith("fakeram")


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_physical(master):
    return re.match(r"(TAPCELL|FILLER|DECAP)", master) is not None


def threshold(master):
    """L, SL or R for a standard cell, '' for anything else."""
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return found.group(1) if found else ""


# cells that the layout adds, by the name of the step that made them
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|buffer|split|gain|load_slew|max_length|max_cap|wire)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
CLOCK_NAME = re.compile(r"^clkbuf_|^clkload|_clk_balance\d*$")


def repair_kind(name):
    found = REPAIR.match(name)
    return found.group(1) if found else None


def clock_network(layout, roots=("core_clk", "ctl_clk")):
    """Buffers, inverters and clock gates between the clock ports and the clock pins they feed."""
    tree = set()
    nets = [layout.net_of[("PIN", root)] for root in roots]
    while nets:
        net = nets.pop()
        for inst, pin in layout.nets[net][1]:
            if inst == "PIN" or inst in tree:
                continue
            master = layout.cells[inst]
            passes = is_buffer(master) or is_inverter(master) or (is_clock_gate(master) and pin == "CLK")
            if not passes:
                continue
            tree.add(inst)
            nets += [layout.net_of[(inst, out)] for out in layout.outputs(inst)]
    return tree


def power_group(name, master, clock_cells):
    """Group of one instance for the power tables."""
    if is_sram(master):
        return "SRAMs"
    if is_physical(master):
        return "taps and fill"
    if is_clock_gate(master) or name in clock_cells:
        return "clock trees"
    if is_register(master):
        return "registers"
    if HOLD.match(name):
        return "hold buffers"
    if repair_kind(name):
        return "repair buffers"
    if master.startswith("TIE") or PORT_BUFFER.match(name):
        return "ties and port buffers"
    return "logic"


PLATFORM_LEFS = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
                 "lef/asap7sc7p5t_28_R_1x_220121a.lef", "lef/fakeram_256x128.lef", "lef/fakeram_256x64.lef"]


def platform_lefs(platform):
    return [f"{platform}/{path}" for path in PLATFORM_LEFS]


def table(headers, rows, title=None):
    """A reStructuredText simple table, numbers aligned right."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(h)), *(len(r[i]) for r in rows)) if rows else len(str(h)) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)

    def line(cells, header=False):
        out = []
        for i, cell in enumerate(cells):
            numeric = not header and re.fullmatch(r"[-+]?[\d,.]+%?", cell) is not None
            out.append(cell.rjust(widths[i]) if numeric and i else cell.ljust(widths[i]))
        return "  ".join(out).rstrip()

    text = [f"{title}\n"] if title else []
    text += [rule, line(headers, True), rule] + [line(r) for r in rows] + [rule, ""]
    return "\n".join(text)
