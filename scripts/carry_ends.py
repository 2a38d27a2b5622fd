#!/usr/bin/env python3
"""Leave the carry output of a chain's last CCU2C unconnected where nothing reads it.

usage: carry_ends.py NETLIST.json OUT.json

nextpnr 0.11 adds a feed-out CCU2C (two logic cells) behind every carry
chain whose last COUT is connected to a net, read or not (split_carry_chain
in the ECP5 packer). Yosys connects that COUT to a wire of the $alu even
when only the sum is used. The copy is for nextpnr alone: Yosys refuses an
output port bit of x when it reads the netlist back.
"""
import collections
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    path, out = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        design = json.load(handle)

    released = 0
    for module in design["modules"].values():
        cells = module.get("cells", {})
        readers = collections.Counter()
        for cell in cells.values():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    readers.update(bit for bit in bits if isinstance(bit, int))
        for port in module.get("ports", {}).values():
            readers.update(bit for bit in port["bits"] if isinstance(bit, int))

        for cell in cells.values():
            if cell["type"] != "CCU2C":
                continue
            carry = cell["connections"].get("COUT", [])
            if len(carry) == 1 and isinstance(carry[0], int) and readers[carry[0]] == 0:
                cell["connections"]["COUT"] = ["x"]
                released += 1

    with open(out, "w") as handle:
        json.dump(design, handle)
    print(f"carry_ends: {released} unread chain carry outputs left unconnected in {out}")


if __name__ == "__main__":
    main()
