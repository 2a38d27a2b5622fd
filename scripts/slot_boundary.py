#!/usr/bin/env python3
"""Count engine slot ports that are not registered on both sides.

Usage: slot_boundary.py SHELL_JSON ENGINE_JSON...

The shell netlist has engine_slot as a black box, and each engine netlist
holds one class. Constant bits and bits without a load have no path, so
they pass, and so does a slot output that every engine class ties off.
"""
import json
import sys
from collections import defaultdict

FLOP = "TRELLIS_FF"
CLOCK_PINS = {"CLK"}
SKIPPED_PORTS = {"clk"}


def connections(module):
    """Map every net bit to its drivers and loads as (cell, type, pin)."""
    drivers, loads = defaultdict(list), defaultdict(list)
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if port["direction"] == "input":
                drivers[bit].append((name, "port", name))
            else:
                loads[bit].append((name, "port", name))
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                entry = (name, cell["type"], pin)
                if directions.get(pin) == "output":
                    drivers[bit].append(entry)
                else:
                    loads[bit].append(entry)
    return drivers, loads


def judge(bit, drive_side, drivers, loads):
    """Say why a bit fails, or None when it passes."""
    if isinstance(bit, str):
        return None
    if drive_side:
        found = drivers.get(bit, [])
        if not found:
            return "no driver"
        bad = [f"{cell} ({kind}.{pin})" for cell, kind, pin in found if kind != FLOP]
        return f"driven by {bad[0]}" if bad else None
    bad = [f"{cell} ({kind}.{pin})" for cell, kind, pin in loads.get(bit, [])
           if kind != FLOP or pin in CLOCK_PINS]
    return f"loads {bad[0]}" + (f" and {len(bad) - 1} more" if len(bad) > 1 else "") if bad else None


def report(side, owner, port, bits, drive_side, drivers, loads, failures):
    reasons = [r for r in (judge(b, drive_side, drivers, loads) for b in bits) if r]
    if reasons:
        failures.append((side, owner, port, len(reasons), len(bits), reasons[0]))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    failures = []
    checked = 0

    # engine side, at each module port
    tied = None
    for path in sys.argv[2:]:
        with open(path) as f:
            netlist = json.load(f)
        engines = [n for n in netlist["modules"] if n.startswith("engine_slot")]
        if not engines:
            sys.exit(f"slot_boundary: no engine_slot module in {path}")
        for name in engines:
            module = netlist["modules"][name]
            drivers, loads = connections(module)
            constant = {(port, i) for port, info in module["ports"].items()
                        for i, bit in enumerate(info["bits"]) if isinstance(bit, str)}
            tied = constant if tied is None else tied & constant
            for port, info in sorted(module["ports"].items()):
                if port in SKIPPED_PORTS:
                    continue
                # a module input must load flops only, an output come from one
                report("engine", name, port, info["bits"], info["direction"] == "output",
                       drivers, loads, failures)
                checked += 1

    # shell side, at each slot instance
    with open(sys.argv[1]) as f:
        shell = json.load(f)
    top = next(m for m in shell["modules"].values() if m.get("attributes", {}).get("top"))
    drivers, loads = connections(top)
    slots = sorted(n for n, c in top["cells"].items() if c["type"] == "engine_slot")
    if not slots:
        sys.exit("slot_boundary: no engine_slot cell in the shell netlist")
    for slot in slots:
        cell = top["cells"][slot]
        for port, bits in sorted(cell["connections"].items()):
            if port in SKIPPED_PORTS:
                continue
            # a slot input is driven by the shell, a slot output loads it
            slot_input = cell["port_directions"][port] == "input"
            live = [b for i, b in enumerate(bits) if slot_input or (port, i) not in tied]
            if live:
                report("shell", slot, port, live, slot_input, drivers, loads, failures)
                checked += 1

    failures.sort(key=lambda f: (f[0] != "shell", f[1], f[2]))
    for side, owner, port, bad, total, reason in failures:
        print(f"{side:6} {owner:24} {port:14} {bad:4} of {total:4} bits, first: {reason}")
    shell_ports = sum(1 for f in failures if f[0] == "shell")
    engine_ports = len(failures) - shell_ports
    print(f"slot_boundary: {len(failures)} of {checked} slot ports not registered "
          f"({shell_ports} on the shell side, {engine_ports} on the engine side)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
