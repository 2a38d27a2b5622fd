# nextpnr pre-place script for the unfenced flow: each slot's distributed
# RAMs kept in a box around its anchored block RAMs (SLOT_RAMS=1).
#
# Without it the static placer put a slot's queue RAMs where their write
# side pulled them, toward the shell: SKU B on 6308032 had slot 2's unit
# queue 50 to 58 rows above its slot, and the read from its pointer through
# the RAM to the beat registers crossed the device twice (runs/pnr_first.md,
# "SKU B with the parser boxes"). A distributed RAM is a cluster of three
# slices with no logic of its own that the placer can trade, so a box costs
# the legaliser little, as the parser boxes did. The boxes follow the block
# RAM sites of flow/anchor.py: slots 0 to 2 below EBR row 70 to the bottom
# edge, slots 3 and 4 around EBR row 46. The slot side of each port goes
# in the box as well: a flip-flop of the slot that the shell drives or that
# drives the shell. SKU B on 6308032 had a slot's job register 40 rows
# above the slot, beside the shell's copy, so the whole route lay inside
# the slot's own cycle. Only these cells are boxed; the rest of each engine
# follows them.
import re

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
    ctx.createRectangularRegion(f"slot_rams{slot}", x0, y0, x1, y1)

rams, ports = {}, {}
for name, cell in ctx.cells:
    slot = SLOT_OF.match(name)
    if slot is None or cell.bel is not None:
        continue
    slot = int(slot.group(1))
    if RAM_PART.search(name):
        rams[slot] = rams.get(slot, 0) + 1
    elif name in port_flops:
        ports[slot] = ports.get(slot, 0) + 1
    else:
        continue
    ctx.constrainCellToRegion(name, f"slot_rams{slot}")

for slot in sorted(BOXES):
    print(f"slot_rams: slot {slot}: {rams.get(slot, 0)} distributed RAM cells and "
          f"{ports.get(slot, 0)} port flip-flops in {BOXES[slot]}")
if not rams or not ports:
    raise SystemExit("slot_rams: no distributed RAM cell or no port flip-flop of a slot found (cell names changed?)")
