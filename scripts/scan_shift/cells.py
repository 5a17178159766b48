#!/usr/bin/env python3
"""Functional cell models from the kit's Liberty, for zero-delay netlist simulation."""

import gzip
import pathlib
import re
import subprocess
import sys

# The Liberty describes the integrated clock gates by a statetable that the reader skips, so they
# get a latch model here: the enable latch is open while CLK is low.
CLOCK_GATE = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def main():
    out = pathlib.Path(sys.argv[1])
    work = out.parent / "liberty"
    work.mkdir(parents=True, exist_ok=True)

    # plain copies of the Liberty files
    plain = []
    clock_gates = []
    for name in sys.argv[2:]:
        source = pathlib.Path(name)
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rt") as handle:
            text = handle.read()
        target = work / source.name.removesuffix(".gz")
        target.write_text(text)
        plain.append(target)
        clock_gates += re.findall(r"cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", text)

    # models from the cell functions
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in plain)
    script += f"write_verilog -noattr {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"cells: the Liberty reader failed\n{result.stderr[-2000:]}")

    if not clock_gates:
        sys.exit("cells: no clock gate in the Liberty files")
    with open(out, "a") as handle:
        for name in sorted(set(clock_gates)):
            handle.write(CLOCK_GATE.format(name=name))
    print(f"cells: {out}, {len(set(clock_gates))} clock gates added")


if __name__ == "__main__":
    main()
