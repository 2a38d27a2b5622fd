# nextpnr pre-place script: the QSPI port's SCLK-side registers kept in a
# box midway between its data pads.
#
# QSPI_IO[0] and [1] enter at column 116 and QSPI_IO[2] and [3] at column
# 20, and every nibble lands in the same shift and address registers. The
# static placer put those registers beside the left-hand pads, so the
# right-hand inputs took 7.2 ns of routing against the set-up budget of
# "I/O timing". In a box around column 68, beside the SCLK pad, each pad is
# about 48 columns away. The core-side half of the port is left free.
import re

BOX = (60, 2, 76, 10)
SCLK_SIDE = re.compile(r"^u_flow_ctrl\.u_reg_file\.u_slave\."
                       r"(shift|command|address_high|word_addr|driving|edge_count|nibble|"
                       r"req_toggle|req_write|req_addr|req_data|ack_meta|ack_sync)")

ctx.createRectangularRegion("qspi_sclk_side", *BOX)
count = 0
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and SCLK_SIDE.match(name):
        ctx.constrainCellToRegion(name, "qspi_sclk_side")
        count += 1

print(f"qspi_region: {count} SCLK-side flip-flops of the QSPI port in {BOX}")
if count < 120:
    raise RuntimeError(f"qspi_region: only {count} QSPI flip-flops matched, the netlist names have changed")
