#!/usr/bin/env python3
"""Copy of a SPEF file without the nets on either side of the listed buffers.

usage: spef_without.py DEF PLATFORM_DIR BUFFERS IN_SPEF OUT_SPEF

The timer keeps placement estimates for nets that the file lacks, so the nets that a buffer removal
joins are estimated while every other net keeps its extracted parasitics.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout as lay_mod  # noqa: E402


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    def_path, platform, buffers_path, in_spef, out_spef = sys.argv[1:]
    layout = lay_mod.Layout(def_path, lay_mod.platform_lefs(platform))
    with open(buffers_path) as listing:
        buffers = listing.read().split()
    touched = set()
    for name in buffers:
        if name not in layout.cells:
            lay_mod.fail(f"no instance {name} in {def_path}")
        for pin in ("A", "Y"):
            touched.add(layout.net_of[(name, pin)])

    names = {}
    dropped = 0
    skipping = False
    with open(in_spef) as source, open(out_spef, "w") as target:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                index, _, name = line.rstrip("\n").partition(" ")
                if name:
                    names[index] = lay_mod.unescape(name)
            elif line.startswith("*D_NET"):
                in_map = False
                net = line.split()[1]
                skipping = names.get(net, lay_mod.unescape(net)) in touched
                dropped += skipping
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped != len(touched):
        lay_mod.fail(f"{len(touched)} nets touch the buffers, {dropped} of them found in {in_spef}")
    print(f"spef_without: {len(buffers)} buffers, {dropped} nets left to estimates")


if __name__ == "__main__":
    main()
