# Engine slot fences and the shell region, in nextpnr tile columns (x) and
# rows (y), inclusive. Read by flow/floorplan.py, flow/slot_fence.py and
# scripts/compare_shell.py.

# Slots 0 to 2 skip EBR row 82, which is the shell's. Slots 3 and 4 hold
# the ChaCha20-Poly1305 engine at 83 % of its flip-flop sites, so that the
# shell gets rows 28 and 29.
SLOTS = {
    0: [(0, 59, 41, 81), (0, 83, 41, 85)],       # EBR row 70
    1: [(42, 59, 83, 81), (42, 83, 83, 85)],
    2: [(84, 59, 125, 81), (84, 83, 125, 85)],
    3: [(0, 30, 62, 58)],                        # DSP rows 34 and 58, EBR row 46
    4: [(63, 30, 125, 58)],
}

# The shell keeps out of slots 3 and 4, whose engines differ between the
# SKUs. It may fill what slots 0 to 2 leave free, since those slots hold the
# same AES-GCM netlist at the same place in both SKUs.
SHELL = [(0, 0, 125, 29), (0, 59, 125, 95)]
SKU_SLOTS = (3, 4)


def inside(x, y, rects):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)
