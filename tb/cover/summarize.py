#!/usr/bin/env python3
"""Line coverage of the RTL per file, from a merged Verilator coverage file.

usage: summarize.py COVERAGE_DAT PREFIX TARGET_PERCENT

Each of Verilator's line coverage points (a block of statements, or one arm
of a branch) covers the source lines of its block. A line counts as hit when
every point over it was hit, in some instance and parameter set of its
module, which is how verilator_coverage --annotate marks it. Exits with 1
when the total is below TARGET_PERCENT.
"""
import collections
import re
import sys


def points(path):
    entry = re.compile(r"^C '(.*)' (\d+)$")
    for line in open(path, encoding="latin-1"):
        match = entry.match(line.rstrip("\n"))
        if not match:
            continue
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        yield fields, int(match.group(2))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, prefix, target = sys.argv[1], sys.argv[2], float(sys.argv[3])

    counts = collections.defaultdict(int)
    covering = collections.defaultdict(set)
    for fields, count in points(path):
        if not fields.get("page", "").startswith(("v_line", "v_branch")):
            continue
        name = fields.get("f", "")
        if not name.startswith(prefix):
            continue
        point = (name, fields.get("l", ""), fields.get("n", ""), fields.get("o", ""))
        counts[point] = max(counts[point], count)
        for span in fields.get("S", fields.get("l", "0")).split(","):
            first, _, last = span.partition("-")
            for line in range(int(first), int(last or first) + 1):
                covering[(name, line)].add(point)

    hits = {line: min(counts[point] for point in found) for line, found in covering.items()}

    per_file = collections.defaultdict(lambda: [0, 0])
    for (name, _), count in hits.items():
        per_file[name][1] += 1
        if count > 0:
            per_file[name][0] += 1
    if not per_file:
        sys.exit(f"summarize: no line coverage points under {prefix} in {path}")

    print(f"{'file':40} {'hit':>6} {'lines':>6} {'%':>6}")
    for name in sorted(per_file):
        hit, total = per_file[name]
        print(f"{name:40} {hit:6} {total:6} {100.0 * hit / total:6.1f}")
    hit = sum(h for h, _ in per_file.values())
    total = sum(t for _, t in per_file.values())
    percent = 100.0 * hit / total
    print(f"{'total':40} {hit:6} {total:6} {percent:6.1f}")
    if percent < target:
        print(f"summarize: {percent:.1f} % is below the target of {target:g} %")
        sys.exit(1)


if __name__ == "__main__":
    main()
