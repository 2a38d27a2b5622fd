#!/usr/bin/env python3
"""Inverts the truth table of one LUT4 in a netlist from write_verilog -noattr.

usage: invert_lut.py NETLIST CELL
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, cell = sys.argv[1:]
    text = open(path).read()
    name = re.escape(cell if cell.startswith("\\") else "\\" + cell)
    lut = re.compile(r"(LUT4 #\(\s*\.INIT\(16'h)([0-9a-f]{4})(\)\s*\) " + name + r" +\()")
    found = lut.findall(text)
    if len(found) != 1:
        sys.exit(f"invert_lut: {len(found)} LUT4 cells named {cell}")
    text = lut.sub(lambda m: m.group(1) + f"{0xffff ^ int(m.group(2), 16):04x}" + m.group(3), text)
    open(path, "w").write(text)
    print(f"invert_lut: {cell} INIT {found[0][1]} inverted")


if __name__ == "__main__":
    main()
