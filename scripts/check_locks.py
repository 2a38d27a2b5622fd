#!/usr/bin/env python3
"""Checks that every engine cell of a whole-device run sits where the
engine's own out-of-context run placed it.

usage: check_locks.py DEVICE/placement.tsv [--freed FREED.txt] N=SLOT/placement.tsv ...

Cells that nextpnr's packer names by a counter are left out, and so are the
cells that the lock moved or freed on purpose, which flow/floorplan.py lists
in freed.txt. Any other engine cell that moved, or that the device run does
not have, fails the check.
"""
import sys


def load(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"check_locks: {path}: short line: {line.strip()}")
            cells[fields[0]] = fields[5]
    if not cells:
        sys.exit(f"check_locks: no cells in {path}")
    return cells


def main():
    args = sys.argv[1:]
    freed = set()
    if "--freed" in args:
        index = args.index("--freed")
        with open(args[index + 1]) as handle:
            freed = {line.rstrip("\n") for line in handle if line.strip()}
        del args[index:index + 2]
    if len(args) < 2 or any("=" not in item for item in args[1:]):
        sys.exit(__doc__)
    device = load(args[0])
    moved = missing = checked = skipped = 0
    kinds = {}
    for item in args[1:]:
        slot, path = item.split("=", 1)
        prefix = f"g_slot[{slot}].u_slot."
        for name, bel in load(path).items():
            if name.startswith("$"):
                continue
            if prefix + name in freed:
                skipped += 1
                continue
            checked += 1
            where = device.get(prefix + name)
            if where is None:
                missing += 1
                if missing <= 5:
                    print(f"check_locks: {prefix}{name} is not in the device run")
            elif where != bel:
                moved += 1
                kind = "carry" if "$CCU2_" in name else bel.rpartition(".")[2].rstrip("01")
                kinds[kind] = kinds.get(kind, 0) + 1
                if moved <= 5:
                    print(f"check_locks: {prefix}{name} at {where}, its own run has {bel}")
    print(f"check_locks: {checked} engine cells, {moved} moved, {missing} not in the device run, "
          f"{skipped} freed by the lock")
    for kind, count in sorted(kinds.items()):
        print(f"check_locks: moved {kind}: {count}")
    sys.exit(1 if moved or missing else 0)


if __name__ == "__main__":
    main()
