#!/usr/bin/env python3
"""Hand-off placement comparison: every shell cell must sit at the same
place in both SKUs, and no shell cell may sit inside slot 3 or 4.

usage: compare_shell.py A/placement.tsv B/placement.tsv
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from regions import SKU_SLOTS, SLOTS  # noqa: E402

# Slots 0 to 2 hold the same placement in both SKUs, so shell cells may
# share them; slots 3 and 4 differ.
FENCES = [rect for slot in SKU_SLOTS for rect in SLOTS[slot]]
SLOT_CELL = re.compile(r"^\\?g_slot\[\d\]\.")
PLACED = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}


def load(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            name, kind, x, y, _, bel = line.rstrip("\n").split("\t")[:6]
            # cells the packer or the flow made carry no unit name, so they are left out
            if kind in PLACED and not SLOT_CELL.match(name) and not name.startswith("$"):
                cells[name] = (int(x), int(y), bel)
    if not cells:
        sys.exit(f"compare_shell: no shell cells in {path}")
    return cells


def in_slot(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in FENCES)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = load(sys.argv[1]), load(sys.argv[2])
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    moved = sorted(n for n in set(first) & set(second) if first[n] != second[n])
    inside = sorted(n for cells in (first, second) for n, (x, y, _) in cells.items() if in_slot(x, y))
    for label, names in (("only in the first", only_first), ("only in the second", only_second),
                         ("placed differently", moved), ("inside a slot", inside)):
        for name in names[:5]:
            print(f"compare_shell: {label}: {name}")
    print(f"compare_shell: {len(first)} and {len(second)} shell cells; {len(only_first)} only in the first, "
          f"{len(only_second)} only in the second, {len(moved)} placed differently, {len(inside)} inside a slot")
    sys.exit(1 if only_first or only_second or moved or inside else 0)


if __name__ == "__main__":
    main()
