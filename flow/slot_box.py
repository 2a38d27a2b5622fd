# nextpnr pre-place script for the unfenced flow: the slot side of each
# slot port, and optionally each slot's distributed RAMs, kept in a box
# around the slot's anchored block RAMs (SLOT_BOX=ports, rams or both; the
# make variable reaches this script as TLSR_SLOT_BOX).
#
# Without it the static placer put a slot's job register beside the shell:
# SKU B on 6308032 had slot 0's job register 40 rows above its slot, so the
# whole route lay inside the slot's own cycle (-1.54 ns), and slot 2's unit
# queue RAM 50 rows away, so its read crossed the device twice (-2.44 ns,
# runs/pnr_first.md, "SKU B with the parser boxes"). A port flip-flop is a
# flip-flop of the slot that the shell drives or that drives the shell.
# The boxes follow the block RAM sites of flow/anchor.py: slots 0 to 2 from
# row 60 to the bottom edge, slots 3 and 4 around EBR row 46. Only these
# cells are boxed; the rest of each engine follows them.
#
# The static placer places without regions and meets them only in its
# strict legalisation, which searches outward from each cell's place. The
# port flip-flops (982 a slot) legalised as fast as without boxes, but the
# distributed RAMs (1,624 cells a slot, in three-slice clusters that it
# cannot rip up) kept SKU A and SKU B in strict legalisation for over 50
# minutes, where it takes under 10 without them, so rams and both remain
# only as a probe.
import os
import re

KINDS = os.environ.get("TLSR_SLOT_BOX", "ports")
if KINDS not in ("ports", "rams", "both"):
    raise SystemExit(f"slot_box: TLSR_SLOT_BOX={KINDS} is not ports, rams or both")

BOXES = {
    0: (0, 60, 42, 93),
    1: (42, 60, 85, 93),
    2: (85, 60, 125, 93),
    3: (56, 32, 88, 62),
    4: (89, 32, 125, 62),
}

RAM_PART = re.compile(r"\$(DPRAM_COMB\d|RAMW_SLICE|RAMW_BLOCK\d)$")
SLOT_OF = re.compile(r"^g_slot\[(\d)\]\.")


def driver(port):
    net = port.net
    return None if net is None or net.driver.cell is None else net.driver.cell


# The slot side of a port: a flip-flop of the slot that a cell outside
# drives, or that drives a cell outside. Found from the data inputs of
# every cell, since nextpnr's Python API cannot walk a net's users.
DATA_PINS = ("DI", "M", "A", "B", "C", "D", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
port_flops = set()
for name, cell in ctx.cells:
    here = SLOT_OF.match(name)
    for pin, port in cell.ports:
        if pin not in DATA_PINS:
            continue
        source = driver(port)
        if source is None or source.name == name:
            continue
        there = SLOT_OF.match(source.name)
        if (here and here.group(1)) == (there and there.group(1)):
            continue
        if here and cell.type == "TRELLIS_FF" and pin in ("DI", "M"):
            port_flops.add(name)
        if there and source.type == "TRELLIS_FF":
            port_flops.add(source.name)


for slot, (x0, y0, x1, y1) in BOXES.items():
    ctx.createRectangularRegion(f"slot_box{slot}", x0, y0, x1, y1)

rams, ports = {}, {}
for name, cell in ctx.cells:
    slot = SLOT_OF.match(name)
    if slot is None or cell.bel is not None:
        continue
    slot = int(slot.group(1))
    if RAM_PART.search(name) and KINDS in ("both", "rams"):
        rams[slot] = rams.get(slot, 0) + 1
    elif name in port_flops and KINDS in ("both", "ports"):
        ports[slot] = ports.get(slot, 0) + 1
    else:
        continue
    ctx.constrainCellToRegion(name, f"slot_box{slot}")

for slot in sorted(BOXES):
    print(f"slot_box: slot {slot}: {rams.get(slot, 0)} distributed RAM cells and "
          f"{ports.get(slot, 0)} port flip-flops in {BOXES[slot]}")
if (KINDS != "ports" and not rams) or (KINDS != "rams" and not ports):
    raise SystemExit("slot_box: no distributed RAM cell or no port flip-flop of a slot found (cell names changed?)")
