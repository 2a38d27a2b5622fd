# nextpnr pre-place script for one engine netlist placed alone in the fence
# of slot $TLSR_OOC_SLOT
import os
import sys

sys.path.insert(0, "flow")
from regions import SLOTS, inside  # noqa: E402

slot = int(os.environ["TLSR_OOC_SLOT"])
rects = SLOTS[slot]
x0, y0, x1, y1 = rects[0]
ctx.createRectangularRegion("fence", x0, y0, x1, y1)
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if inside(loc.x, loc.y, rects[1:]):
        ctx.addBelToRegion("fence", bel)

cells = []
for name, cell in ctx.cells:
    cells.append((name, cell))
for name, _ in cells:
    ctx.constrainCellToRegion(name, "fence")

# Block RAM and multiplier anchors
#
# The static placer spreads cells without regard to their region and then
# legalises each one by a search centred on its spread position, which does
# not reach a fence far away. Binding the block RAMs and multipliers inside
# the fence first pulls the logic there during spreading.
anchored = 0
for kind in ("DP16KD", "MULT18X18D"):
    members = sorted(name for name, cell in cells if cell.type == kind)
    if not members:
        continue
    sites = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == kind:
            loc = ctx.getBelLocation(bel)
            if inside(loc.x, loc.y, rects):
                sites.append(((loc.y, loc.x), bel))
    sites.sort()
    if len(members) > len(sites):
        raise RuntimeError(f"slot {slot}: {len(members)} {kind} cells for {len(sites)} sites")
    if kind == "MULT18X18D":
        # one block near the middle, since the Poly1305 partial products meet in one adder tree
        middle_x = sum(a + b for a, _, b, _ in rects) / (2 * len(rects))
        middle_y = sum(a + b for _, a, _, b in rects) / (2 * len(rects))
        sites.sort(key=lambda site: (abs(site[0][0] - middle_y), abs(site[0][1] - middle_x)))
        chosen = sorted(sites[:len(members)])
    else:
        chosen = [sites[index * len(sites) // len(members)] for index in range(len(members))]
    cell_of = dict(cells)
    for name, (_, bel) in zip(members, chosen):
        ctx.bindBel(bel, cell_of[name], STRENGTH_USER)
        anchored += 1
print(f"slot_fence: {len(cells)} cells in slot {slot}, {anchored} block RAMs and multipliers anchored")
