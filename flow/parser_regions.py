# nextpnr pre-place script: each link's parser kept in a box beside its
# framing and block RAMs on the top edge (PARSER_REGIONS=1). Without it the
# static placer put every parser 30 to 100 columns from its framing, toward
# the flow context's event registers, and the parser's room flag crossed
# the device into its fetch enables. The boxes end at row 29, the shell's
# last row above slots 3 and 4 (flow/regions.py), so that they hold in the
# fenced flow as well.
BOXES = {
    0: (40, 2, 66, 29),
    1: (68, 2, 96, 29),
    2: (97, 2, 124, 29),
}

counts = {}
for link, (x0, y0, x1, y1) in BOXES.items():
    ctx.createRectangularRegion(f"parser{link}", x0, y0, x1, y1)

for name, cell in ctx.cells:
    for link in BOXES:
        if name.startswith(f"g_link[{link}].u_link.u_parser."):
            ctx.constrainCellToRegion(name, f"parser{link}")
            counts[link] = counts.get(link, 0) + 1
            break

for link in sorted(BOXES):
    print(f"parser_regions: {counts.get(link, 0)} cells of link {link}'s parser in {BOXES[link]}")
