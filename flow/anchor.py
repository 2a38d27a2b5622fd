# nextpnr pre-place script: block RAMs of each unit bound to sites chosen
# for that unit, so that the logic around them gathers there (ANCHOR=1).
#
# Without regions the static placer spread the link parsers and the flow
# context across the device (runs/pnr_first.md). Regions cost the static
# legaliser hours, but fixed block RAMs cost it nothing, and each unit's
# logic follows its RAMs. EBR rows are at y = 22, 46, 70 and 82, with 52
# sites each at the columns below.
import re

COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46,
           49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
           96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120]


def sites(row, first, last):
    return [(x, row) for x in COLUMNS if first <= x <= last]


# Links beside their pins on the top edge (link 0 at columns 56 to 74, link 1
# at 54 to 85, link 2 at 85 to 114). The flow context on the left between
# them and the slots. Slots 3 and 4 in the middle row, slots 0 to 2 low.
PLAN = [
    (r"^g_link\[0\]\.", sites(22, 37, 64)),
    (r"^g_link\[1\]\.", sites(22, 69, 96)),
    (r"^g_link\[2\]\.", sites(22, 98, 120) + sites(46, 118, 120)),
    (r"^u_flow_ctrl\.u_(sched|summaries)", sites(22, 4, 17)),
    (r"^u_flow_ctrl\.u_(rows|tails)", sites(22, 19, 35) + sites(46, 4, 22)),
    (r"^u_flow_ctrl\.", sites(46, 24, 58)),
    (r"^g_slot\[3\]\.", sites(46, 60, 87)),
    (r"^g_slot\[4\]\.", sites(46, 89, 116)),
    (r"^g_slot\[0\]\.", sites(70, 4, 40)),
    (r"^g_slot\[1\]\.", sites(70, 44, 84)),
    (r"^g_slot\[2\]\.", sites(70, 87, 120)),
]

ebr = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        ebr[(loc.x, loc.y)] = bel

free = {pattern: list(places) for pattern, places in PLAN}
bound, left = 0, []
for name, cell in ctx.cells:
    if cell.type != "DP16KD" or cell.bel is not None:
        continue
    for pattern, _ in PLAN:
        if re.match(pattern, name):
            while free[pattern]:
                site = ebr.get(free[pattern].pop(0))
                if site is not None and ctx.checkBelAvail(site):
                    ctx.bindBel(site, cell, STRENGTH_LOCKED)
                    bound += 1
                    break
            else:
                left.append(name)
            break
    else:
        left.append(name)

print(f"anchor: {bound} block RAMs bound, {len(left)} left to the placer")
for name in left[:10]:
    print(f"anchor: no site for {name}")
