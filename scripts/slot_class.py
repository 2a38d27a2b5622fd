#!/usr/bin/env python3
"""Checks that an engine netlist is of the class its name says.

usage: slot_class.py NETLIST.json aes|chacha

A ChaCha20-Poly1305 slot holds the Poly1305 multipliers (MULT18X18D) and
an AES-GCM slot holds none, so the count tells the two apart.
"""
import json
import sys


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("aes", "chacha"):
        sys.exit("usage: slot_class.py NETLIST.json aes|chacha")
    path, wanted = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        modules = json.load(handle).get("modules", {})
    if not modules:
        sys.exit(f"slot_class: {path}: no modules")
    multipliers = sum(1 for module in modules.values()
                      for cell in module.get("cells", {}).values() if cell.get("type") == "MULT18X18D")
    found = "chacha" if multipliers else "aes"
    print(f"slot_class: {path}: {multipliers} MULT18X18D, a {found} slot")
    if found != wanted:
        sys.exit(f"slot_class: {path} should be a {wanted} slot")


if __name__ == "__main__":
    main()
