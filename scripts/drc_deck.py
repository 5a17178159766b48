#!/usr/bin/env python3
"""The flow's KLayout deck over the whole die, in parts run side by side, and one marker database.

usage: python3 scripts/drc_deck.py LYDRC GDS OUT_DIR JOBS PARTS [SECONDS]

The deck runs flat, as sign-off runs it on its windows. Flat, it takes hours on one core, and
neither of KLayout's other modes helps: deep mode is slower still on this layout, and tiling is no
use because GATE.AUX.2 sizes the gate layer by 1 mm (every tile would take the whole die) and
ACTIVE.LUP.1 looks 30 um around each device.

So we split the rules instead of the die. Every part is the deck's own text with the lines of the
other parts' rules blanked: the header with its settings, layer inputs and functions stays whole, and
so does every construction line (name = expression) that a rule of the part uses. Each part runs
flat on the whole die, so each rule is the same expression on the same layout as in a single run,
and the markers of the parts together are those of a single run. Lines keep their numbers, so a
part's log names the deck's own line. Besides the blanked rule lines, only the deck's four mode
lines are blanked in every part, as sign-off does: tiles(1000.um), tile_borders(1.um), deep and
threads(8).

A few rules take far longer than the rest, so parts are filled by the seconds that each deck line
took in an earlier run (SECONDS, as OUT_DIR/line_seconds.txt is written after every run), longest
first. Without them, or for another deck text, rules are dealt out in turn.
"""

import concurrent.futures
import hashlib
import pathlib
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db  # noqa: F401 (the marker values need its classes)
import klayout.rdb as rdb

MODE_LINES = ("tiles(1000.um)", "tile_borders(1.um)", "deep", "threads(8)")
RULES_START = 'info("DRC section")'
FINISHED = "DECK FINISHED"
ASSIGNMENT = re.compile(r"^\(?\s*([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*\)?\s*=[^=]")
COMMENT = re.compile(r"#(?!\{).*$")
OPENS = re.compile(r"^(if|unless|while|until|def|class|module|begin|case)\b|\bdo\s*(\|[^|]*\|)?\s*$")
WORD = re.compile(r"[A-Za-z_]\w*")
TIMED = re.compile(r'^".*" in: part_\d+\.drc:(\d+)$')
ELAPSED = re.compile(r"^\s*Elapsed: ([\d.]+)s")


def fail(message):
    print(f"drc_deck: FAIL, {message}", flush=True)
    raise SystemExit(1)


def statements(lines, start):
    """Top-level statements from line index start on, as lists of line indexes."""
    units, current, depth = [], [], 0
    for index in range(start, len(lines)):
        code = COMMENT.sub("", lines[index]).strip()
        current.append(index)
        if OPENS.search(code):
            depth += 1
        if code == "end" or code.startswith("end "):
            depth -= 1
        if depth < 0:
            fail(f"unbalanced 'end' at deck line {index + 1}")
        if depth == 0:
            units.append(current)
            current = []
    if current:
        fail(f"block opened at deck line {current[0] + 1} is never closed")
    return units


def read_seconds(path, digest):
    """Seconds per deck line (1-based) of an earlier run, if it ran this very deck text."""
    if not path or not pathlib.Path(path).exists():
        print("drc_deck: no timing of an earlier run, so rules are dealt out in turn")
        return {}
    text = pathlib.Path(path).read_text().split("\n")
    if f"sha256 {digest}" not in text[0]:
        print(f"drc_deck: {path} timed another deck text, so rules are dealt out in turn")
        return {}
    seconds = {}
    for line in text[1:]:
        if line.strip() and not line.startswith("#"):
            number, value = line.split()
            seconds[int(number)] = float(value)
    return seconds


def split(text, parts, seconds):
    lines = text.split("\n")

    # mode lines
    found = [index for index, line in enumerate(lines) if line.strip() in MODE_LINES]
    if sorted(lines[index].strip() for index in found) != sorted(MODE_LINES):
        fail(f"the deck's mode lines are {[lines[index].strip() for index in found]}, not {list(MODE_LINES)}")
    for index in found:
        lines[index] = ""

    starts = [index for index, line in enumerate(lines) if line.strip() == RULES_START]
    if len(starts) != 1:
        fail(f"the deck has {len(starts)} lines '{RULES_START}', not one")

    # rules, the construction lines they use, and lines that only touch a construction (x.forget)
    rules, defined, touching = [], {}, {}
    for unit in statements(lines, starts[0]):
        code = " ".join(COMMENT.sub("", lines[index]) for index in unit).strip()
        words = set(WORD.findall(code))
        if ".output(" in code:
            rules.append(unit)
        elif len(unit) > 1:
            fail(f"block at deck lines {unit[0] + 1} to {unit[-1] + 1} holds no output and is not read")
        elif ASSIGNMENT.match(code):
            names = [name.strip() for name in ASSIGNMENT.match(code).group(1).split(",")]
            for name in names:
                defined.setdefault(name, []).append((unit[0], set(WORD.findall(code.split("=", 1)[1]))))
        elif words & defined.keys():
            touching[unit[0]] = words & defined.keys()
    if not rules:
        fail("the deck holds no rule")

    def needed(unit):
        want = set(WORD.findall(" ".join(lines[index] for index in unit))) & defined.keys()
        while True:
            more = set().union(*(uses for name in want for _, uses in defined[name])) & defined.keys()
            if more <= want:
                return want
            want |= more

    def cost(unit):
        own = sum(seconds.get(index + 1, 0.0) for index in unit)
        used = sum(seconds.get(line + 1, 0.0) for name in needed(unit) for line, _ in defined[name])
        return own + used

    # longest rule first, into the part with least so far
    loads = [0.0] * parts
    members = [[] for _ in range(parts)]
    ordered = sorted(range(len(rules)), key=lambda number: -cost(rules[number])) if seconds else range(len(rules))
    for number in ordered:
        part = min(range(parts), key=lambda candidate: (loads[candidate], len(members[candidate])))
        members[part].append(rules[number])
        loads[part] += cost(rules[number])

    rule_lines = {index for unit in rules for index in unit}
    optional = rule_lines | set(touching) | {line for places in defined.values() for line, _ in places}
    copies = []
    for own, load in zip(members, loads):
        names = set().union(*(needed(unit) for unit in own))
        keep = {index for unit in own for index in unit}
        keep |= {line for name in names for line, _ in defined[name]}
        keep |= {index for index, touched in touching.items() if touched <= names}
        copy = [line if index not in optional or index in keep else "" for index, line in enumerate(lines)]
        copies.append(("\n".join(copy) + f'\nputs "{FINISHED}"\n', load))

    # Every rule line is in exactly one part, and nothing else differs.
    for index in (index for index in rule_lines if lines[index].strip()):
        holders = [number for number, (copy, _) in enumerate(copies) if copy.split("\n")[index] == lines[index]]
        if len(holders) != 1:
            fail(f"deck line {index + 1} is in {len(holders)} parts")
    return copies, len(rules)


def run(part, gds):
    started = time.monotonic()
    with open(part.with_suffix(".log"), "w") as out:
        status = subprocess.run(["nice", "klayout", "-b", "-r", str(part), "-rd", f"in_gds={gds}",
                                 "-rd", f"report_file={part.with_suffix('.lyrdb')}"],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    return status, time.monotonic() - started


def write_seconds(logs, target, digest):
    """Seconds per deck line over the parts' logs; a construction line timed in several parts counts once."""
    seconds = {}
    for log in logs:
        line = None
        for text in log.read_text().split("\n"):
            timed = TIMED.match(text)
            if timed:
                line = int(timed.group(1))
            elapsed = ELAPSED.match(text)
            if elapsed and line:
                seconds.setdefault(log, {}).setdefault(line, 0.0)
                seconds[log][line] += float(elapsed.group(1))
    merged = {}
    for per_log in seconds.values():
        for line, value in per_log.items():
            merged[line] = max(merged.get(line, 0.0), value)
    with open(target, "w") as out:
        out.write(f"# seconds per deck line (deck text sha256 {digest}), written by scripts/drc_deck.py "
                  "from the parts' logs of a run\n")
        for line in sorted(merged):
            out.write(f"{line} {merged[line]:.1f}\n")


def merge(part_dbs, target, gds):
    """One database of every part's rules and markers; a rule without markers keeps its category."""
    merged = rdb.ReportDatabase("ASAP7 DRC runset")
    merged.top_cell_name = "bdm"
    merged.original_file = str(gds)
    cell = merged.create_cell("bdm")
    categories = {}
    count = 0
    for path in part_dbs:
        part = rdb.ReportDatabase("")
        part.load(str(path))
        for source in part.each_category():
            if source.name() not in categories:
                categories[source.name()] = merged.create_category(source.name())
                categories[source.name()].description = source.description
        for item in part.each_item():
            name = part.category_by_id(item.category_id()).name()
            copy = merged.create_item(cell.rdb_id(), categories[name].rdb_id())
            for value in item.each_value():
                copy.add_value(value)
            count += 1
    merged.save(str(target))
    return count, len(categories)


def main():
    if len(sys.argv) not in (6, 7):
        raise SystemExit(__doc__)
    source, gds, out = sys.argv[1], pathlib.Path(sys.argv[2]).resolve(), pathlib.Path(sys.argv[3]).resolve()
    jobs, parts = int(sys.argv[4]), int(sys.argv[5])

    text = ElementTree.parse(source).getroot().findtext("text")
    if not text:
        fail(f"{source} holds no deck text")
    digest = hashlib.sha256(text.encode()).hexdigest()
    copies, rules = split(text, parts, read_seconds(sys.argv[6] if len(sys.argv) == 7 else None, digest))

    for old in out.glob("part_*"):
        old.unlink()
    files = []
    for number, (copy, _) in enumerate(sorted(copies, key=lambda part: -part[1]), 1):
        path = out / f"part_{number:02d}.drc"
        path.write_text(copy)
        files.append(path)
    print(f"drc_deck: {rules} rule statements of {source} in {parts} parts, {jobs} at a time", flush=True)

    # parts, the longest first
    # A part stopped by a signal, as when the machine runs out of memory with other runs beside it, runs
    # once more; its first log is kept as part_NN_stopped.log.
    started = time.monotonic()
    failed = []
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        pending = {pool.submit(run, path, gds): (path, 1) for path in files}
        while pending:
            done, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                path, attempt = pending.pop(future)
                status, seconds = future.result()
                if status < 0 and attempt == 1:
                    print(f"drc_deck: {path.name} stopped by signal {-status} after {seconds:.0f} s, run again", flush=True)
                    path.with_suffix(".log").rename(path.with_name(f"{path.stem}_stopped.log"))
                    pending[pool.submit(run, path, gds)] = (path, 2)
                    continue
                log = path.with_suffix(".log").read_text().rstrip().split("\n")
                finished = status == 0 and log[-1].strip() == FINISHED and path.with_suffix(".lyrdb").exists()
                print(f"drc_deck: {path.name} {'finished' if finished else 'FAILED'} in {seconds:.0f} s", flush=True)
                if not finished:
                    failed.append(path.name)
    if failed:
        fail(f"parts {', '.join(sorted(failed))} did not finish; see their logs in {out}")
    elapsed = time.monotonic() - started

    write_seconds([path.with_suffix(".log") for path in files], out / "line_seconds.txt", digest)
    count, categories = merge([path.with_suffix(".lyrdb") for path in files], out / "bdm.lyrdb", gds)
    print(f"drc_deck: {count} markers of {categories} rules in {out / 'bdm.lyrdb'}; the parts took {elapsed:.0f} s")


if __name__ == "__main__":
    main()
