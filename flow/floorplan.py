# nextpnr pre-place script for the whole device: engine placements locked
# in their fences, the shell region and the shell lock.
#
#   TLSR_FENCES=0      no regions and no locks (the CI pack check)
#   TLSR_LOCK_SLOTS    "n=placement.tsv ...": slot n placed as in its own run
#   TLSR_LOCK_SHELL    placement.tsv of another run: the shell placed as there,
#                      except cells that sat in slot 3 or 4, and the rest of the
#                      shell kept out of slots 3 and 4
import os
import re
import sys

sys.path.insert(0, "flow")
from regions import SHELL, SKU_SLOTS, SLOTS, inside  # noqa: E402

LOCK_SLOTS = dict(item.split("=", 1) for item in os.environ.get("TLSR_LOCK_SLOTS", "").split())
LOCK_SHELL = os.environ.get("TLSR_LOCK_SHELL", "")
if os.environ.get("TLSR_FENCES", "1") == "0":
    SLOTS, LOCK_SLOTS, LOCK_SHELL = {}, {}, ""
SHELL_REGION = bool(LOCK_SHELL)

SLOT_OF = re.compile(r"^g_slot\[(\d)\]\.")
FIXED_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA")


def make_region(name, rects):
    x0, y0, x1, y1 = rects[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        if inside(loc.x, loc.y, rects[1:]):
            ctx.addBelToRegion(name, bel)


for slot, rects in SLOTS.items():
    make_region(f"slot{slot}", rects)
if SHELL_REGION:
    make_region("shell", SHELL)


def region_of(name):
    clean = name.lstrip("\\")
    match = SLOT_OF.match(clean)
    if match:
        return f"slot{match.group(1)}" if SLOTS else "free"
    if clean.startswith("$nextpnr"):
        return None
    if SHELL_REGION:
        return "shell"
    return "free"


def ports_of(cell):
    for item in cell.ports:
        if hasattr(item, "first"):
            yield item.first, item.second
        else:
            yield item, cell.ports[item]


cells = []
for name, cell in ctx.cells:
    cells.append((name, cell))
cell_of = dict(cells)

# Cells the packer makes (carry chains, for example) lose their hierarchical
# names, so they take the region of the named cells they are wired to.
owner = {name: region_of(name) for name, _ in cells}
for _ in range(3):
    for name, cell in cells:
        if owner[name] is not None or cell.type in FIXED_TYPES:
            continue
        votes = {}
        for _, port in ports_of(cell):
            net = port.net
            if net is None:
                continue
            neighbours = [net.driver.cell]
            for user in net.users:
                neighbours.append(user.cell)
            for other in neighbours:
                if other is not None and owner.get(other.name):
                    votes[owner[other.name]] = votes.get(owner[other.name], 0) + 1
        if votes:
            owner[name] = max(votes, key=votes.get)

# carry chains, by their FCO to FCI links
parent = {name: name for name, _ in cells}


def find(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for name, cell in cells:
    for port_name, port in ports_of(cell):
        if port_name != "FCO" or port.net is None:
            continue
        for user in port.net.users:
            if user.cell is not None and user.port == "FCI":
                parent[find(user.cell.name)] = find(name)

chains = {}
for name, _ in cells:
    chains.setdefault(find(name), []).append(name)

# A carry chain is placed as one piece, so all of its cells take the region
# most of them have.
for members in chains.values():
    if len(members) < 2:
        continue
    votes = {}
    for member in members:
        if owner[member] is not None:
            votes[owner[member]] = votes.get(owner[member], 0) + 1
    if votes:
        region = max(votes, key=votes.get)
        for member in members:
            owner[member] = region


# Placement locks
#
# A locked cell is bound where another run placed it, found by name, or by
# the nets on its ports for the cells that the packer names by a counter.
# A carry chain is bound only when every one of its cells was found, since
# the placers cannot legalise a chain that is partly fixed.
# Carry cells that the packer makes are named by a counter, so each one is
# known by the nearest named cell of its chain and its distance from it.
def chain_keys(links, named):
    """links: cell -> (previous, next) along FCI and FCO"""
    keys = {}
    for name in links:
        if named(name):
            continue
        for step in (0, 1):
            hops, other = 0, name
            while other is not None and not named(other) and hops < 64:
                other = links.get(other, (None, None))[step]
                hops += 1
            if other is not None and named(other):
                keys[name] = (other, hops if step else -hops)
                break
    return keys


def lock(path, prefix, wanted, keep_out=()):
    by_name, carry = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name, kind, bel, pins = fields[0], fields[1], fields[5], fields[6]
            if kind in FIXED_TYPES or inside(int(fields[2]), int(fields[3]), keep_out):
                continue
            if pins:
                carry[name] = (bel, dict(pin.split("=", 1) for pin in pins.split(",") if pin))
            if not name.startswith("$nextpnr"):
                by_name[prefix + name] = (kind, bel)

    # stored chains, linked by net names
    driver_of = {ports["FCO"]: name for name, (_, ports) in carry.items() if "FCO" in ports}
    sink_of = {ports["FCI"]: name for name, (_, ports) in carry.items() if "FCI" in ports}
    links = {name: (driver_of.get(ports.get("FCI")), sink_of.get(ports.get("FCO"))) for name, (_, ports) in carry.items()}
    by_signature = {}
    for name, key in chain_keys(links, lambda other: not other.startswith("$nextpnr")).items():
        key = (prefix + key[0], key[1])
        by_signature[key] = None if key in by_signature else carry[name][0]

    # live chains
    def neighbour(cell, port, end):
        for port_name, item in ports_of(cell):
            if port_name == port and item.net is not None:
                if end == "driver":
                    return item.net.driver.cell.name if item.net.driver.cell is not None else None
                for user in item.net.users:
                    if user.port == "FCI":
                        return user.cell.name
        return None

    live = {}
    for name, cell in cells:
        if cell.type == "TRELLIS_COMB" and "$CCU2_" in name and wanted(name):
            live[name] = (neighbour(cell, "FCI", "driver"), neighbour(cell, "FCO", "sink"))
    live_keys = chain_keys(live, lambda other: not other.startswith("$nextpnr"))

    bound = []
    for name, cell in cells:
        if not wanted(name) or cell.type in FIXED_TYPES:
            continue
        if name.startswith("$nextpnr"):
            bel = by_signature.get(live_keys.get(name))
        else:
            kind, bel = by_name.get(name, (None, None))
            if kind != cell.type:
                bel = None
        if bel is None or not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
        bound.append(name)
    found = set(bound)
    for members in chains.values():
        if len(members) > 1 and any(m in found for m in members) and not all(m in found for m in members):
            for member in members:
                if member in found:
                    ctx.unbindBel(cell_of[member].bel)
                    found.discard(member)
    return found


locked = set()
for slot, path in LOCK_SLOTS.items():
    prefix = f"g_slot[{slot}].u_slot."
    done = lock(path, prefix, lambda name, prefix=prefix: name.startswith(prefix) or owner[name] == f"slot{slot}")
    print(f"floorplan: slot {slot}: {len(done)} cells locked from {path}")
    locked |= done
if LOCK_SHELL:
    keep_out = [rect for slot in SKU_SLOTS for rect in SLOTS[slot]]
    done = lock(LOCK_SHELL, "", lambda name: not SLOT_OF.match(name) and not (owner[name] or "").startswith("slot"),
                keep_out)
    print(f"floorplan: shell: {len(done)} cells locked from {LOCK_SHELL}")
    locked |= done


counts = {}
for name, cell in cells:
    region = owner[name]
    if region in (None, "free") or cell.type in FIXED_TYPES or name in locked:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

unplaced = sum(1 for name, cell in cells if owner[name] in (None, "free") and cell.type not in FIXED_TYPES)
for region in sorted(counts):
    print(f"floorplan: {counts[region]} cells in {region}")
print(f"floorplan: {len(locked)} cells locked, {unplaced} cells left free")
