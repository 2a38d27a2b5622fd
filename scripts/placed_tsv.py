#!/usr/bin/env python3
"""Writes the placement of a design that nextpnr placed and wrote with
--write (and --no-route) in the form of flow/post_route.py's placement.tsv.

usage: placed_tsv.py placed.json placement.tsv
"""
import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("placed_tsv: no single top module")
    top = tops[0]
    net_of = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            net_of.setdefault(bit, name)
    rows = 0
    with open(sys.argv[2], "w") as handle:
        for name, cell in top["cells"].items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                sys.exit(f"placed_tsv: {name} is not placed")
            where = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not where:
                sys.exit(f"placed_tsv: bel {bel} not understood")
            pins = ""
            if name.startswith("$nextpnr") or "$CCU2_" in name:
                pins = ",".join(sorted(f"{port}={net_of[bits[0]]}" for port, bits in cell["connections"].items()
                                       if bits and bits[0] in net_of))
            # the z index is not in the bel name; the locks use the bel name
            handle.write(f"{name}\t{cell['type']}\t{where.group(1)}\t{where.group(2)}\t-1\t{bel}\t{pins}\n")
            rows += 1
    print(f"placed_tsv: {rows} cells")


if __name__ == "__main__":
    main()
