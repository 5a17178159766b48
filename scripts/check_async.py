#!/usr/bin/env python3
"""Fail if any register of a DEF has an asynchronous set or clear.

Usage: check_async.py DEF LIBERTY...

The block synchronizes assertion and release of both resets, so no flop may carry an asynchronous
pin. The register cells with such pins are those whose ff or latch group in the Liberty names a
clear or a preset.
"""

import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def async_masters(paths):
    masters = set()
    cells = 0
    for path in paths:
        cell = None
        with open_text(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    cells += 1
                elif cell and re.match(r"\s*(clear|preset)\s*:", line):
                    masters.add(cell)
    if cells == 0:
        sys.exit("check-async: no cell found in the Liberty files")
    return masters


def components(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("-"):
                fields = line.split()
                yield fields[1], fields[2]
    sys.exit(f"check-async: no COMPONENTS section in {path}")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    masters = async_masters(sys.argv[2:])
    if not masters:
        sys.exit("check-async: the Liberty files name no register with a clear or preset")
    count = 0
    offenders = []
    for name, master in components(sys.argv[1]):
        count += 1
        if master in masters:
            offenders.append(f"{name} ({master})")
    if count == 0:
        sys.exit("check-async: the DEF has no component")
    print(f"check-async: {count} components, {len(masters)} register cells with a clear or preset in the Liberty")
    for offender in offenders:
        print(f"  asynchronous set or clear: {offender}")
    if offenders:
        sys.exit(f"check-async: FAIL, {len(offenders)} registers with an asynchronous set or clear")
    print("check-async: PASS, no register has an asynchronous set or clear")


if __name__ == "__main__":
    main()
