# nextpnr post-route script: writes the placement of every cell and the
# routed delay of every clock-domain crossing into $TLSR_PNR_DIR.
import os

out_dir = os.environ.get("TLSR_PNR_DIR", ".")

# periods in ns, matched against the clock net's name
PERIODS = [("core_clk", 6.4), ("io_clk_90", 8.0), ("sram_cap_clk", 8.0), ("io_clk", 8.0),
           ("RGMII_RXC", 8.0), ("QSPI_SCLK", 20.0), ("OSC_25M", 40.0)]


def period_of(clock):
    for key, period in PERIODS:
        if key in clock:
            return period
    return None


def ports_of(cell):
    for item in cell.ports:
        if hasattr(item, "first"):
            yield item.first, item.second
        else:
            yield item, cell.ports[item]


def port_net(cell, name):
    for key, port in ports_of(cell):
        if key == name:
            return port.net
    return None


# Cells the packer makes are named by a counter, so the placement lock in
# flow/floorplan.py finds them again through the carry chains they sit in.
def signature(cell):
    pins = []
    for key, port in ports_of(cell):
        if port.net is not None:
            pins.append(f"{key}={port.net.name}")
    return ",".join(sorted(pins))


with open(os.path.join(out_dir, "placement.tsv"), "w") as handle:
    for name, cell in ctx.cells:
        loc = ctx.getBelLocation(cell.bel)
        extra = signature(cell) if name.startswith("$nextpnr") or "$CCU2_" in name else ""
        handle.write(f"{name}\t{cell.type}\t{loc.x}\t{loc.y}\t{loc.z}\t{cell.bel}\t{extra}\n")

rows = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    clock = port_net(cell, "CLK")
    for pin in ("M", "DI"):
        net = port_net(cell, pin)
        if net is None or net.driver.cell is None:
            continue
        source = net.driver.cell
        if source.type == "TRELLIS_FF":
            source_clock = port_net(source, "CLK")
            if clock is None or source_clock is None or source_clock.name == clock.name:
                continue
            kind = "direct"
        elif source.type == "TRELLIS_COMB":
            # a LUT between domains: report it, the checker decides
            clocks = set()
            for key, port in ports_of(source):
                inp = port.net
                if inp is not None and inp.driver.cell is not None and inp.driver.cell.type == "TRELLIS_FF":
                    src_clk = port_net(inp.driver.cell, "CLK")
                    if src_clk is not None and clock is not None and src_clk.name != clock.name:
                        clocks.add(src_clk.name)
            if not clocks:
                continue
            source_clock = type("C", (), {"name": ",".join(sorted(clocks))})
            kind = "through_logic"
        else:
            continue
        delay = 0.0
        for user in net.users:
            if user.cell.name == name:
                delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        rows.append((name, source.name, source_clock.name, clock.name, kind, delay,
                     period_of(source_clock.name) or 0.0, period_of(clock.name) or 0.0))

with open(os.path.join(out_dir, "crossings.tsv"), "w") as handle:
    handle.write("sink\tsource\tsource_clock\tsink_clock\tkind\troute_ns\tsource_period\tsink_period\n")
    for row in sorted(rows):
        handle.write("\t".join(str(v) if not isinstance(v, float) else f"{v:.3f}" for v in row) + "\n")
print(f"post_route: {len(rows)} crossing arcs written")
