#!/usr/bin/env python3
"""Scan chain lengths from the stitch report, and their polarities traced through the netlist."""

import collections
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]']+)?\s*\)")
REPEATER = re.compile(r"^(BUF|INV|HB)")


def read(path):
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    body = text[text.index(";") + 1:]
    loads = collections.defaultdict(list)
    cells = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            if statement.strip().startswith("assign"):
                sys.exit(f"chains: assignments are not traced: {statement.strip()}")
            continue
        master, name, pins = match.groups()
        connections = dict(PIN.findall(pins))
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if net:
                loads[net.strip()].append((name, pin))
    return cells, loads


def trace(chain, cells, loads):
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while net != end:
        # the next scan input, through repeaters
        found = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current == end:
                found.append(("port", None, inverted))
            for name, pin in loads.get(current, []):
                master, connections = cells[name]
                if pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", name, inverted))
                elif pin == "A" and REPEATER.match(master):
                    output = connections.get("Y", "").strip()
                    if output:
                        pending.append((output, inverted + master.startswith("INV")))
        if len(found) != 1:
            sys.exit(f"chains: chain {chain} has {len(found)} successors after {len(flops)} flops ({net})")
        kind, name, inverted = found[0]
        inversions += inverted
        if kind == "port":
            break
        if name in seen:
            sys.exit(f"chains: chain {chain} loops at {name}")
        seen.add(name)
        flops.append(name)
        inversions += 1
        net = cells[name][1].get("QN", "").strip()
        if not net:
            sys.exit(f"chains: {name} on chain {chain} has no QN net")
    return flops, inversions % 2


def stitched(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) \S+ (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"chains: {path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def main():
    netlist, report, out = sys.argv[1:4]
    lengths = stitched(report)
    cells, loads = read(netlist)
    inverts = []
    for chain in range(CHAINS):
        flops, inverted = trace(chain, cells, loads)
        inverts.append(inverted)
        traced = "" if len(flops) == lengths[chain] else f", {len(flops)} traced in the netlist"
        print(f"chain {chain}: {lengths[chain]} flops stitched{traced}, "
              f"{'inverting' if inverted else 'non-inverting'}")

    # A length that differs from the stitch is left for the simulation to show.
    with open(out, "w") as handle:
        handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n")


if __name__ == "__main__":
    main()
