#!/usr/bin/env python3
"""The flow's hold slack per end against sign-off's, or against the flow's own on other wires.

usage: hold_correlation.py FLOW.tsv REFERENCE.tsv [REFERENCE.tsv ...] [--near PS]

FLOW.tsv comes from scripts/hold_slack.tcl (slack in ns, end, start). Each reference is either the
sta.tsv of a sign-off timing run at one corner and mode (build/so-NAME/timing/MODE/FF/sta.tsv),
whose "slack min" rows give each end's worst hold slack in ns, or another file of hold_slack.tcl,
for instance on extracted wires where FLOW.tsv has estimates. Where several references are given,
an end takes its worst slack over them. The difference is the flow's slack less the reference's, so
a positive figure means the flow reads hold too kindly. Ends whose reference slack lies within --near
ps of the worst (default 30) are summed up by kind of end.
"""

import argparse
import collections
import re
import statistics


def kind(end):
    if ".u_macro/" in end:
        return "SRAM pin"
    if "/" not in end:
        return "port"
    pin = end.rsplit("/", 1)[-1]
    return pin if pin in ("SI", "D") else "other"


def read(path):
    """Worst hold slack in ps by end, from either kind of file."""
    slacks = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) > 5 and fields[1] == "min":
                slack, end = float(fields[4]) * 1e3, fields[5]
            elif len(fields) == 3 and re.fullmatch(r"-?[0-9.]+", fields[0]):
                slack, end = float(fields[0]) * 1e3, fields[1]
            else:
                continue
            slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        raise SystemExit(f"hold_correlation: FAIL, no hold slack in {path}")
    return slacks


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("flow")
    parser.add_argument("references", nargs="+")
    parser.add_argument("--near", type=float, default=30.0)
    args = parser.parse_args()

    flow = read(args.flow)
    reference = {}
    for path in args.references:
        for end, slack in read(path).items():
            reference[end] = min(slack, reference.get(end, slack))

    shared = sorted(set(flow) & set(reference), key=lambda end: reference[end])
    print(f"ends: flow {len(flow)}, reference {len(reference)}, both {len(shared)}")
    for end in sorted(set(reference) ^ set(flow))[:5]:
        print(f"  in one file only: {end}")
    print(f"worst hold: flow {min(flow.values()):.1f} ps, reference {min(reference.values()):.1f} ps")
    limit = reference[shared[0]] + args.near
    near = [end for end in shared if reference[end] <= limit]
    print(f"ends within {args.near:.0f} ps of the reference's worst (up to {limit:.1f} ps): {len(near)}")

    groups = collections.defaultdict(list)
    for end in near:
        groups[kind(end)].append(flow[end] - reference[end])
        groups["all"].append(flow[end] - reference[end])
    print("flow less reference, ps")
    print(f"{'kind':10}{'ends':>7}{'min':>8}{'p1':>8}{'median':>8}{'mean':>8}{'p99':>8}{'max':>8}")
    for name, values in sorted(groups.items(), key=lambda item: -len(item[1])):
        values.sort()
        print(f"{name:10}{len(values):7d}{values[0]:+8.2f}{percentile(values, 0.01):+8.2f}"
              f"{statistics.median(values):+8.2f}{statistics.mean(values):+8.2f}{percentile(values, 0.99):+8.2f}"
              f"{values[-1]:+8.2f}")
    print("worst ends by the reference (reference, flow, end):")
    for end in shared[:10]:
        print(f"  {reference[end]:6.1f} {flow[end]:6.1f} {end}")


if __name__ == "__main__":
    main()
