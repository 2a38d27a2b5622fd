# nextpnr pre-route script for SKU B, whose placement sets the shell for
# both SKUs. It runs after flow/floorplan.py and uses its tables.

# Shell cells out of slots 3 and 4
#
# The shell is placed without blocking slots 3 and 4 and then moved out of
# them. With their free sites blocked beforehand the static placer works at
# about 88 % of the device's logic cells, where its strict legaliser rips up
# locked cells and blockers to make room and does not finish. Each cell goes
# to the nearest free bel outside the slots that passes nextpnr's validity
# check. A LUT and the flip-flop on its DI input move as a pair, and a carry
# chain or a tile of distributed RAM moves whole, in the same shape.
keep_out = [rect for slot in SKU_SLOTS for rect in SLOTS[slot]]


def movable(name):
    cell = cell_of[name]
    return (name not in locked and cell.type not in FIXED_TYPES and cell.bel is not None
            and not (owner[name] or "").startswith("slot"))


def site_of(name):
    x, y, rest = str(cell_of[name].bel).split("/", 2)
    site, _, sub = rest.partition(".")
    return int(x[1:]), int(y[1:]), site, sub


evicted = set()
for name, cell in cells:
    if movable(name):
        loc = ctx.getBelLocation(cell.bel)
        if inside(loc.x, loc.y, keep_out):
            evicted.add(name)
for name in list(evicted):
    evicted.update(member for member in chains[find(name)] if movable(member))

# groups
joined = {name: name for name in evicted}


def root(name):
    while joined[name] != name:
        joined[name] = joined[joined[name]]
        name = joined[name]
    return name


def join(first, second):
    joined[root(second)] = root(first)


rigid = set()
ram_tiles = {site_of(name)[:2] for name in evicted if cell_of[name].type == "TRELLIS_RAMW"}
tile_cells = {}
for name in evicted:
    x, y, site, _ = site_of(name)
    if (x, y) in ram_tiles and site in ("SLICEA", "SLICEB", "SLICEC"):
        tile_cells.setdefault((x, y), []).append(name)
        rigid.add(name)
for members in tile_cells.values():
    for member in members[1:]:
        join(members[0], member)
for name in evicted:
    members = [member for member in chains[find(name)] if member in evicted]
    if len(members) > 1:
        rigid.update(members)
        for member in members[1:]:
            join(members[0], member)
for name in evicted:
    if cell_of[name].type != "TRELLIS_FF":
        continue
    data = dict(ports_of(cell_of[name])).get("DI")
    driver = data.net.driver.cell if data is not None and data.net is not None else None
    if driver is not None and driver.name in evicted and site_of(driver.name)[:3] == site_of(name)[:3]:
        join(driver.name, name)

groups = {}
for name in evicted:
    groups.setdefault(root(name), []).append(name)
layouts = []
for members in groups.values():
    layouts.append([(name,) + site_of(name) for name in members])
    for name in members:
        ctx.unbindBel(cell_of[name].bel)
print(f"shell_move: {len(evicted)} shell cells in {len(layouts)} groups taken out of slots 3 and 4")

# free logic sites per tile outside the slots, to pass over full tiles fast
bel_of = {}
free = {}
for bel in ctx.getBels():
    bel_of[str(bel)] = bel
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_COMB", "TRELLIS_FF") and ctx.checkBelAvail(bel):
        loc = ctx.getBelLocation(bel)
        if not inside(loc.x, loc.y, keep_out):
            count = free.setdefault((loc.x, loc.y), {"TRELLIS_COMB": 0, "TRELLIS_FF": 0})
            count[kind] += 1
SLICES = ("SLICEA", "SLICEB", "SLICEC", "SLICED")


def variants(layout):
    """Bel choices for a group: its own shape, or for a lone cell or a LUT
    and flip-flop pair, any slice and either half of it."""
    if any(name in rigid for name, *_ in layout) or len(layout) > 2:
        return [{}]
    subs = {sub for *_, sub in layout}
    if not subs <= {"K0", "K1", "FF0", "FF1"}:
        return [{}]
    out = []
    for slice_name in SLICES:
        for half in "01":
            out.append({sub: (slice_name, sub[:-1] + half) for sub in subs})
    return out


def try_place(layout, dx, dy, choice):
    targets = []
    for name, x, y, site, sub in layout:
        if inside(x + dx, y + dy, keep_out):
            return False
        site, sub = choice.get(sub, (site, sub))
        bel = bel_of.get(f"X{x + dx}/Y{y + dy}/{site}.{sub}" if sub else f"X{x + dx}/Y{y + dy}/{site}")
        if bel is None or not ctx.checkBelAvail(bel):
            return False
        targets.append((name, bel))
    for name, bel in targets:
        ctx.bindBel(bel, cell_of[name], STRENGTH_WEAK)
    if all(ctx.isBelLocationValid(bel, False) for _, bel in targets):
        for name, bel in targets:
            loc = ctx.getBelLocation(bel)
            if (loc.x, loc.y) in free and cell_of[name].type in free[(loc.x, loc.y)]:
                free[(loc.x, loc.y)][cell_of[name].type] -= 1
        return True
    for _, bel in targets:
        ctx.unbindBel(bel)
    return False


# nearest first, rows before columns, since slots 3 and 4 span the full width
offsets = sorted(((dx, dy) for dx in range(-125, 126) for dy in range(-95, 96)),
                 key=lambda d: (abs(d[0]) + abs(d[1]), abs(d[0])))


def room(layout, dx, dy):
    """False when a lone cell or pair cannot fit the tile at this offset."""
    _, x, y, *_ = layout[0]
    count = free.get((x + dx, y + dy))
    if count is None:
        return False
    for kind in ("TRELLIS_COMB", "TRELLIS_FF"):
        if sum(1 for name, *_ in layout if cell_of[name].type == kind) > count[kind]:
            return False
    return True


def depth(layout):
    _, x, y, *_ = layout[0]
    for x0, y0, x1, y1 in keep_out:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return min(y - y0, y1 - y)
    return 0


# Fixed shapes go first, then the groups nearest the edges of the slots, so
# that the logic further in finds the room behind them.
unplaced = []
order = sorted(layouts, key=lambda layout: (variants(layout) != [{}], depth(layout), layout[0][0]))
for layout in order:
    choices = variants(layout)
    flexible = choices != [{}]
    if not any(try_place(layout, dx, dy, choice) for dx, dy in offsets
               if not flexible or room(layout, dx, dy) for choice in choices):
        unplaced.append(layout[0][0])
if unplaced:
    raise RuntimeError(f"shell_move: no room outside slots 3 and 4 for {len(unplaced)} groups, "
                       f"{unplaced[0]} among them")

print(f"shell_move: moved, largest group {max(len(layout) for layout in layouts)} cells")
