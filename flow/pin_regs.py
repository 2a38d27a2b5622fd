# nextpnr pre-place script: the SRAM data pins' fabric registers bound
# beside their pads.
#
# Read data crosses from the DQ input register to rd_hold in half a
# sram_cap_clk cycle (4.0 ns), and the static placer put rd_hold up to 63
# rows from the right-hand pads (3.77 ns of routing on 7ae5fa8). The write
# word's last stage and the output enables feed the same cells from io_clk
# with an untimed transfer. So for each DQ pad we bind its rd_hold and
# rd_near bits, its write data bit and its release bit into the logic
# columns next to the pad's side, two bits of one kind to a slice.
import re

DQ_CELL = re.compile(r"^u_sram\.u_ctrl\.u_dq([01])\.g_bit\[(\d+)\]\.u_pad\$IOL$")


def location(name):
    x, y = re.match(r"X(\d+)/Y(\d+)/", name).groups()
    return int(x), int(y)


# nextpnr's iterators work in for loops only
def ff_loads(net):
    loads = []
    if net is not None:
        for user in net.users:
            if user.cell.type == "TRELLIS_FF":
                loads.append(user.cell)
    return loads


def ff_driver(net):
    if net is None or net.driver.cell is None:
        return None
    return net.driver.cell if net.driver.cell.type == "TRELLIS_FF" else None


def net_of(cell, port):
    for name, info in cell.ports:
        if name == port:
            return info.net
    return None


# slice FF bels by tile
tiles = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        tiles.setdefault((loc.x, loc.y), []).append((loc.z, bel))
columns = sorted({x for x, _ in tiles})
edge = {0: columns[:3], 1: columns[::-1][:3]}

# the registers of each pad, by side and kind
groups = {}
for name, cell in ctx.cells:
    match = DQ_CELL.match(name)
    if not match:
        continue
    side = int(match.group(1))
    attrs = {}
    for item in cell.attrs:
        attrs[str(item.first)] = str(item.second)
    _, pad_y = location(attrs["BEL"])
    hold = ff_loads(net_of(cell, "INFF"))
    near = [ff for h in hold for ff in ff_loads(net_of(h, "Q"))]
    data = [ff_driver(net_of(cell, "TXDATA0"))]
    release = [ff_driver(net_of(cell, "TSDATA0"))]
    for kind, cells in (("hold", hold), ("near", near), ("data", data), ("release", release)):
        for ff in cells:
            if ff is not None and ff.bel is None:
                groups.setdefault((side, kind), []).append((pad_y, ff))


def bind_pair(pair, side, row):
    # nearest free slice, in the edge columns first, then rows outward
    for distance in range(0, 40):
        for y in (row - distance, row + distance) if distance else (row,):
            for x in edge[side]:
                bels = sorted(tiles.get((x, y), []))
                for first in range(0, len(bels) - 1, 2):
                    slot = [bels[first][1], bels[first + 1][1]]
                    if not all(ctx.checkBelAvail(b) for b in slot):
                        continue
                    for bel, ff in zip(slot, pair):
                        ctx.bindBel(bel, ff, STRENGTH_LOCKED)
                    if all(ctx.isBelLocationValid(b, False) for b in slot):
                        return True
                    for bel in slot[:len(pair)]:
                        ctx.unbindBel(bel)
    return False


KINDS = ["hold", "near", "data", "release"]
bound, failed = 0, 0
for (side, kind), items in sorted(groups.items(), key=lambda group: (group[0][0], KINDS.index(group[0][1]))):
    items.sort(key=lambda item: item[0])
    for first in range(0, len(items), 2):
        chunk = items[first:first + 2]
        row = round(sum(y for y, _ in chunk) / len(chunk))
        if bind_pair([ff for _, ff in chunk], side, row):
            bound += len(chunk)
        else:
            failed += len(chunk)

print(f"pin_regs: {bound} SRAM data pin registers bound beside their pads, {failed} left to the placer")
