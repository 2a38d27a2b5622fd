#!/usr/bin/env python3
"""Checks that every engine cell of a whole-device run sits where the
engine's own out-of-context run placed it.

usage: check_locks.py DEVICE/placement.tsv N=SLOT/placement.tsv ...

Cells that nextpnr's packer names by a counter are left out. The lock frees
some pairs and carry chains on purpose (flow/floorplan.py prints how many),
so a moved cell is reported by kind; the exit status is 1 when any moved.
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
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    device = load(sys.argv[1])
    moved = missing = checked = 0
    kinds = {}
    for item in sys.argv[2:]:
        slot, path = item.split("=", 1)
        prefix = f"g_slot[{slot}].u_slot."
        for name, bel in load(path).items():
            if name.startswith("$"):
                continue
            checked += 1
            where = device.get(prefix + name)
            if where is None:
                missing += 1
            elif where != bel:
                moved += 1
                kind = "carry" if "$CCU2_" in name else bel.rpartition(".")[2].rstrip("01")
                kinds[kind] = kinds.get(kind, 0) + 1
                if moved <= 5:
                    print(f"check_locks: {prefix}{name} at {where}, its own run has {bel}")
    print(f"check_locks: {checked} engine cells, {moved} moved, {missing} not in the device run")
    for kind, count in sorted(kinds.items()):
        print(f"check_locks: moved {kind}: {count}")
    sys.exit(1 if moved or missing else 0)


if __name__ == "__main__":
    main()
