#!/usr/bin/env python3
"""Hold buffers of routed layouts by the kind of end they pad and the stage that added them.

usage: hold_buffers.py STAGE=DEF [STAGE=DEF ...]

The DEFs are given in flow order, for example 7_clock_tree=build/flow/7_clock_tree.def. A cell
counts as a hold cell if its name starts with "hold", as the repair names them. Each is followed
downstream through other hold cells to the pins it pads: a flop's scan input (SI) or data input
(D), an SRAM pin, an output port, or logic. A cell that pads ends of more than one kind is counted
as mixed. Its stage is that of the first DEF that holds it.
"""

import collections
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Masters of the components and connections of the nets, with names unescaped."""
    masters = {}
    nets = []
    section = None
    header = None
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    header = stripped[2:]
                elif header is not None:
                    header += " " + stripped
                if header is not None and (" + " in header or header.startswith("+") or header.endswith(";")
                                           or stripped.startswith("+")):
                    nets.append(header)
                    header = None
    if not masters or not nets:
        raise SystemExit(f"hold_buffers: FAIL, no components or nets read from {path}")
    connections = []
    for net in nets:
        body = net.split(" + ")[0]
        connections.append([(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(body)])
    return masters, connections


def end_kind(masters, inst, pin):
    if inst == "PIN":
        return "port"
    master = masters.get(inst, "")
    if master.startswith("fakeram"):
        return "SRAM pin"
    if re.match(r"^(SDF|DFF)", master):
        return {"SI": "SI", "D": "D"}.get(pin, "flop " + pin)
    return "logic"


def classify(path):
    masters, connections = read_def(path)
    loads_of = {}
    for pins in connections:
        for inst, pin in pins:
            if inst.startswith("hold") and pin == "Y":
                loads_of[inst] = [(i, p) for i, p in pins if (i, p) != (inst, pin)]
    holds = {inst: master for inst, master in masters.items() if inst.startswith("hold")}
    missing = [inst for inst in holds if inst not in loads_of]
    if missing:
        raise SystemExit(f"hold_buffers: FAIL, {len(missing)} hold cells with no output net in {path}, first {missing[0]}")

    kinds = {}

    def reach(inst, seen):
        if inst in kinds:
            return kinds[inst]
        found = set()
        for load, pin in loads_of[inst]:
            if load in holds and pin == "A":
                if load not in seen:
                    found |= reach(load, seen | {load})
            else:
                found.add(end_kind(masters, load, pin))
        kinds[inst] = found
        return found

    sys.setrecursionlimit(100000)
    result = {}
    for inst, master in holds.items():
        found = reach(inst, {inst})
        kind = next(iter(found)) if len(found) == 1 else "mixed"
        result[inst] = (master.replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_SL", " SL"), kind)
    return result


def main(args):
    if not args or any("=" not in arg for arg in args):
        raise SystemExit(__doc__)
    stages = [arg.split("=", 1) for arg in args]
    first_stage = {}
    last = None
    for stage, path in stages:
        last = classify(path)
        for inst in last:
            first_stage.setdefault(inst, stage)
    counts = collections.Counter()
    masters = collections.Counter()
    for inst, (master, kind) in last.items():
        counts[(kind, first_stage[inst])] += 1
        masters[master] += 1
    kinds = sorted({kind for kind, _ in counts}, key=lambda k: -sum(v for (c, _), v in counts.items() if c == k))
    names = [stage for stage, _ in stages]
    print("kind\t" + "\t".join(names) + "\ttotal")
    for kind in kinds:
        row = [counts[(kind, stage)] for stage in names]
        print(kind + "\t" + "\t".join(str(n) for n in row) + f"\t{sum(row)}")
    totals = [sum(counts[(kind, stage)] for kind in kinds) for stage in names]
    print("total\t" + "\t".join(str(n) for n in totals) + f"\t{sum(totals)}")
    print("cells\t" + ", ".join(f"{master} {count}" for master, count in masters.most_common()))


if __name__ == "__main__":
    main(sys.argv[1:])
