#!/usr/bin/env python3
"""Logic tiles that the flip-flops of a linked netlist need at least.

usage: tile_demand.py TLSR_JSON [--top N]

A tile's eight flip-flops share one clock and one set/reset net, and a
slice's two one clock enable, so each group rounds up to whole slices and
tiles.
"""
import argparse
import collections
import json
import math

DEVICE_TILES = 10455   # LFE5U-85F, 83,640 logic cells in tiles of eight


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"]["tlsr_top"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    groups = collections.defaultdict(collections.Counter)
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        ports = cell["connections"]
        # an unconnected set/reset and a constant 0 are the same in a tile
        lsr = tuple(ports.get("LSR", [])) or ("0",)
        key = (tuple(ports.get("CLK", [])), lsr, cell["parameters"].get("SRMODE", "LSR_OVER_CE"))
        groups[key][tuple(ports.get("CE", []))] += 1

    if not groups:
        raise SystemExit("tile_demand: no TRELLIS_FF cells in %s" % args.netlist)

    rows = []
    for key, enables in groups.items():
        flops = sum(enables.values())
        slices = sum(math.ceil(n / 2) for n in enables.values())
        tiles = math.ceil(slices / 4)
        lsr = key[1][0]
        rows.append((tiles * 8 - flops, flops, slices, tiles, names.get(lsr, str(lsr))))

    flops = sum(r[1] for r in rows)
    slices = sum(r[2] for r in rows)
    tiles = sum(r[3] for r in rows)
    print(f"flip-flops {flops}, clock and set/reset groups {len(rows)}")
    print(f"slices needed {slices} (packed by two: {math.ceil(flops / 2)})")
    print(f"tiles needed {tiles} (packed by eight: {math.ceil(flops / 8)}), "
          f"{100.0 * tiles / DEVICE_TILES:.1f} % of {DEVICE_TILES}")
    print("groups with the most unused flip-flop sites (sites, flip-flops, tiles, set/reset):")
    for waste, count, _, group_tiles, lsr in sorted(rows, reverse=True)[:args.top]:
        print(f"  {waste:6d} {count:6d} {group_tiles:5d}  {lsr}")


if __name__ == "__main__":
    main()
