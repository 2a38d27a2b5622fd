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
lock_site = {name: str(cell_of[name].bel) for name in locked}

# LUT and flip-flop pairs
#
# The packer gives the DI input to one flip-flop per LUT output, which must
# then sit on that LUT's own flip-flop site. Which flip-flop it picks
# depends on the whole netlist, so a pair locked from another run can end in
# two slices, which cannot be routed. Such a flip-flop is moved to its LUT's
# site and whatever sat there is placed again. A pair that crosses a
# partition boundary (a slot's combinational job_ready into the shell's
# register) or cannot be joined is freed whole for the placer.
def pair_site(bel):
    head, _, tail = str(bel).rpartition(".")
    return f"{head}.FF{tail[1:]}" if tail.startswith("K") else None


def partition(name):
    region = owner[name] or ""
    return region if region.startswith("slot") else "shell"


def release(name):
    if name in locked:
        ctx.unbindBel(cell_of[name].bel)
        locked.discard(name)


in_chain = {name for members in chains.values() if len(members) > 1 for name in members}
joined = freed = 0
unjoined = []
driver_of = {}
for name, cell in cells:
    if cell.type != "TRELLIS_FF" or not locked:
        continue
    data = dict(ports_of(cell)).get("DI")
    if data is None or data.net is None or data.net.driver.cell is None:
        continue
    driver = data.net.driver.cell.name
    if cell_of[driver].type != "TRELLIS_COMB" or (name not in locked and driver not in locked):
        continue
    driver_of[name] = driver
    site = pair_site(cell_of[driver].bel) if driver in locked else None
    if site is not None and name in locked and str(cell.bel) == site:
        continue
    if site is not None and partition(name) == partition(driver):
        occupant = ctx.getBoundBelCell(site)
        release(name)
        if occupant is not None:
            release(occupant.name)
            freed += 1
        ctx.bindBel(site, cell, STRENGTH_LOCKED)
        if not ctx.isBelLocationValid(site, False):
            # the tile's flip-flops share clock and set/reset, so those not
            # fed by a LUT of the tile make way
            tile = site.rsplit("/", 1)[0]
            for letter in "ABCD":
                for index in "01":
                    other = ctx.getBoundBelCell(f"{tile}/SLICE{letter}.FF{index}")
                    if other is None or other.name == name:
                        continue
                    feed = dict(ports_of(other)).get("DI")
                    source = feed.net.driver.cell if feed is not None and feed.net is not None else None
                    if source is None or str(source.bel) != f"{tile}/SLICE{letter}.K{index}":
                        release(other.name)
                        freed += 1
        if ctx.isBelLocationValid(site, False):
            locked.add(name)
            joined += 1
            continue
        ctx.unbindBel(site)
    if driver in in_chain and driver in locked:
        unjoined.append(driver)
        continue
    for member in (name, driver):
        release(member)
        if partition(member) != partition(name) or partition(member) != partition(driver):
            owner[member] = "free"
        freed += 1

# A flip-flop that cannot join its carry LUT (its tile holds flip-flops of
# another reset or clock) frees the whole chain and every flip-flop paired
# with it.
loose = {member for driver in unjoined for member in chains[find(driver)]}
for member in loose:
    release(member)
for name, driver in driver_of.items():
    if driver in loose:
        release(name)
        loose.add(name)
freed += len(loose)
if joined or freed:
    print(f"floorplan: {joined} flip-flops joined to their LUTs, {freed} cells freed for the placer "
          f"({len({find(driver) for driver in unjoined})} carry chains)")

# regions of the cells left to the placer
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

# cells the pair step moved or freed on purpose, for scripts/check_locks.py
with open(os.path.join(os.environ.get("TLSR_PNR_DIR", "."), "freed.txt"), "w") as handle:
    for name in sorted(lock_site):
        if name not in locked or str(cell_of[name].bel) != lock_site[name]:
            handle.write(name + "\n")
