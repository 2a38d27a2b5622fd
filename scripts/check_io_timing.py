#!/usr/bin/env python3
"""Checks the external interfaces' timing budgets against a routed run."""
import argparse
import csv
import json
import math
import os
import re
import shutil
import sys

# Assumed figures (A) of the specification's "I/O timing" and of the SRAM
# unit's "SRAM I/O timing budget", in ns
ASSUMED = {
    "rgmii_rx_setup": 1.2,
    "rgmii_rx_hold": 1.2,
    "rgmii_board_skew": 0.1,
    "clock_insertion": 3.0,
    "pll_skew": 0.2,
    "qspi_master_setup": 2.0,
    "qspi_board": 0.5,
    # the QSPI master's own limits, as the interface states them
    "qspi_master_tco_max": 4.0,
    "qspi_master_tco_min": 0.0,
    "qspi_cs_setup": 10.0,
    "qspi_cs_hold": 10.0,
    "sram_tco": 2.6,
    "sram_tdoh": 1.0,
    "sram_tclz": 1.0,
    "sram_tchz": 2.6,
    "sram_ts": 1.2,
    "sram_th": 0.3,
    "trace_min": 0.45,
    "trace_max": 0.55,
    # centred DDR input with a PCLK clock pin and the DELAYG in SCLK_CENTERED
    # mode, setup and hold at the pins (ECP5 and ECP5-5G Family Data Sheet,
    # generic DDR input timing, GDDRX1 centred); to be confirmed
    "centered_setup": 0.52,
    "centered_hold": 0.52,
}

# DELAYG in SCLK_CENTERED mode as nextpnr-ecp5 packs it: 39 steps of about
# 25 ps (ECP5 and ECP5-5G High-Speed I/O Interface, "DELAYG")
CENTERED_TAPS = 39
DELAY_STEP = 0.025

# design figures: io_clk period, TXC phase, capture phase, QSPI half period
IO_PERIOD = 8.0
TXC_PHASE = 2.0
CAPTURE_PHASE = 4.0
QSPI_HALF = 10.0
RGMII_RECEIVER = 1.0


def trellis_cells(path):
    if path is None:
        tool = shutil.which("ecppack") or "/usr/local/bin/ecppack"
        path = os.path.join(os.path.dirname(os.path.dirname(tool)),
                            "share/trellis/database/ECP5/timing/speed_8/cells.json")
    with open(path) as handle:
        return json.load(handle)


class Figures:
    """Cell delays from the Trellis database, smallest and largest corner."""

    def __init__(self, cells):
        self.cells = cells

    def path(self, cell, source, sink):
        for entry in self.cells[cell]:
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000, max(values) / 1000
        raise KeyError(f"{cell} {source}->{sink}")

    def check(self, cell, pin):
        for entry in self.cells[cell]:
            if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"][0] == "posedge":
                return max(entry["setup"]) / 1000, max(entry["hold"]) / 1000
        raise KeyError(f"{cell} {pin}")


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.rows, self.missing = {}, []
        table = os.path.join(folder, "io.tsv")
        if not os.path.exists(table):
            self.missing.append(f"{table} does not exist")
        else:
            with open(table) as handle:
                lines = list(csv.DictReader(handle, delimiter="\t"))
            if not lines or "role" not in lines[0]:
                self.missing.append(f"{table} holds no I/O arcs")
            for line in lines:
                if "role" in line:
                    self.rows.setdefault((line["port"], line["role"]), []).append(line)
        self._paths = None
        self._sdf = None

    @property
    def paths(self):
        if self._paths is None:
            report = os.path.join(self.folder, "report.json")
            self._paths = []
            if os.path.exists(report):
                with open(report) as handle:
                    self._paths = json.load(handle).get("critical_paths", [])
            else:
                self.missing.append(f"{report} does not exist")
        return self._paths

    @property
    def sdf(self):
        if self._sdf is None:
            path = os.path.join(self.folder, "tlsr.sdf")
            if not os.path.exists(path):
                self.missing.append(f"{path} does not exist (place and route with SDF=1)")
                self._sdf = False
            else:
                self._sdf = Timing(path, os.path.join(self.folder, "clocks.tsv"))
                self.missing.extend(self._sdf.problems)
        return self._sdf

    # the arc of one pin, with the cell type and clock it must have
    def arc(self, port, role, cell_type, clock=None, io_type=None):
        if not self.rows:
            return None
        lines = self.rows.get((port, role), [])
        if cell_type is not None:
            lines = [line for line in lines if line["cell_type"] == cell_type]
        if not lines:
            self.missing.append(f"{port}: no {role} arc to a {cell_type}")
            return None
        line = max(lines, key=lambda item: float(item["route_ns"]))
        problems = []
        if io_type and line["io_type"] != io_type:
            problems.append(f"I/O type {line['io_type']}, not {io_type}")
        if clock and not clocked_by(line["clock_source"], clock):
            problems.append(f"clocked by {line['clock_source'] or 'nothing'}, not {clock}")
        numbers = [line["route_ns"]] + ([line["clock_feed_ns"], line["clock_branch_ns"]] if clock else [])
        if any(not value or math.isnan(float(value)) for value in numbers):
            problems.append("a routed delay is missing")
        if problems:
            self.missing.append(f"{port} {role}: " + ", ".join(problems))
            return None
        return line

    def arcs(self, ports, role, cell_type, clock, io_type):
        found = [self.arc(port, role, cell_type, clock, io_type) for port in ports]
        return found if all(found) else None

    # worst reported path between two clocks, without nextpnr's own setup
    def transfer(self, source, sink, edge="posedge", required=True):
        for path in self.paths:
            if path["from"] == f"{edge} $glbnet${source}" and path["to"].endswith(f"$glbnet${sink}"):
                return sum(step["delay"] for step in path["path"] if step["type"] != "setup")
        if required:
            self.missing.append(f"no reported path from {edge} {source} to {sink}")
        return None

    # shortest routed arc between flip-flops of two clocks, from crossings.tsv
    def shortest_crossing(self, source, sink):
        table = os.path.join(self.folder, "crossings.tsv")
        if not os.path.exists(table):
            self.missing.append(f"{table} does not exist")
            return None
        with open(table) as handle:
            delays = [float(row["route_ns"]) for row in csv.DictReader(handle, delimiter="\t")
                      if row["kind"] == "direct" and row["source_clock"].endswith(source)
                      and row["sink_clock"].endswith(sink)]
        if not delays:
            self.missing.append(f"no crossing arc from {source} to {sink}")
            return None
        return min(delays)


INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \((-?\d+):-?\d+:(-?\d+)\)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \((-?\d+):-?\d+:(-?\d+)\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((?:pos|neg)edge (\S+)\) \((pos|neg)edge (\S+)\) "
                       r"\(-?\d+:-?\d+:(-?\d+)\) \(-?\d+:-?\d+:(-?\d+)\)\)")
INSTANCE = re.compile(r"\(INSTANCE ?([^)]*)\)")
CLOCK_PINS = {"CLK", "CLKI", "CLKO", "WCK", "CLKA", "CLKB", "ECLK", "SCLK"}


class Timing:
    """Routed delays of a run from the SDF that nextpnr writes, for the
    paths from an input pad through logic to the flip-flops it reaches."""

    def __init__(self, path, clocks):
        self.problems = []
        self.arcs = {}
        self.cell_arcs = {}
        self.checks = {}
        instance = ""
        with open(path) as handle:
            for line in handle:
                if "INTERCONNECT" in line:
                    match = INTERCONNECT.search(line)
                    if match:
                        # no input pad reaches a flip-flop output or a clock buffer
                        source = match.group(1).replace("\\", "")
                        if not source.endswith(("/Q", "/CLKO")):
                            self.arcs.setdefault(source, []).append(
                                (match.group(2).replace("\\", ""), int(match.group(3)) / 1000,
                                 int(match.group(4)) / 1000))
                        continue
                elif "INSTANCE" in line:
                    match = INSTANCE.search(line)
                    if match:
                        instance = match.group(1).replace("\\", "")
                        continue
                elif "IOPATH" in line:
                    match = IOPATH.search(line)
                    if match and match.group(1) not in CLOCK_PINS:
                        self.cell_arcs.setdefault(f"{instance}/{match.group(1)}", []).append(
                            (f"{instance}/{match.group(2)}", int(match.group(3)) / 1000, int(match.group(4)) / 1000))
                    if match or "edge" in line:
                        continue
                elif "SETUPHOLD" in line:
                    match = SETUPHOLD.search(line)
                    if match:
                        key = f"{instance}/{match.group(1)}"
                        setup, hold = int(match.group(4)) / 1000, int(match.group(5)) / 1000
                        edge = "rise" if match.group(2) == "pos" else "fall"
                        old = self.checks.get(key, (edge, 0.0, 0.0))
                        self.checks[key] = (edge, max(old[1], setup), max(old[2], hold))
                        continue
                if "(INTERCONNECT" in line or "(IOPATH" in line or "(SETUPHOLD" in line:
                    self.problems.append(f"{path}: line not understood: {line.strip()[:120]}")
        if not self.arcs or not self.checks:
            self.problems.append(f"{path}: no interconnect or no timing checks")
        self.clock_of = {}
        if not os.path.exists(clocks):
            self.problems.append(f"{clocks} does not exist")
        else:
            with open(clocks) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) == 2:
                        self.clock_of[fields[0]] = fields[1]

    def cone(self, source):
        """Latest and earliest arrival after source at every clocked pin it
        reaches through logic, as {pin: (latest, earliest)}."""
        latest, earliest = {source: 0.0}, {source: 0.0}
        work, ends = [source], {}
        while work:
            pin = work.pop()
            if pin in self.checks and pin != source:
                ends[pin] = (latest[pin], earliest[pin])
                continue
            for sink, low, high in self.arcs.get(pin, []) + self.cell_arcs.get(pin, []):
                changed = False
                if latest[pin] + high > latest.get(sink, -1.0):
                    latest[sink] = latest[pin] + high
                    changed = True
                if earliest[pin] + low < earliest.get(sink, math.inf):
                    earliest[sink] = earliest[pin] + low
                    changed = True
                if changed:
                    work.append(sink)
        return ends


def clocked_by(source, clock):
    return source in (clock, clock + "$TRELLIS_IO_IN") or source.endswith("." + clock)


def spread(lines, key="route_ns"):
    values = [float(line[key]) for line in lines]
    return min(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="place-and-route folder with io.tsv and report.json")
    parser.add_argument("--trellis", help="Trellis cells.json of speed grade 8")
    parser.add_argument("--markdown", action="store_true", help="print the table in Markdown")
    parser.add_argument("--only", default="", help="check only the interfaces whose name starts with this")
    parser.add_argument("--output", help="write the table to this file as well")
    args = parser.parse_args()

    cell = Figures(trellis_cells(args.trellis))
    run = Run(args.run)
    results = []

    def result(interface, check, available, needed, sources):
        results.append((interface, check, available, needed, available - needed, sources))

    pad_in25 = cell.path("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI")
    pad_out25 = cell.path("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD")
    pad_tri25 = cell.path("PIO:IOTYPE=LVCMOS25", "PADDT", "PAD")
    pad_in33 = cell.path("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
    pad_out33 = cell.path("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    pad_tri33 = cell.path("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD")
    oddr = cell.path("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    oreg = cell.path("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    tsreg = cell.path("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
    iddr_setup, iddr_hold = cell.check("IOLOGIC:MODE=IDDRX1F", "DI")
    ireg_setup, ireg_hold = cell.check("IOLOGIC:MODE=IREG", "DI")
    tsreg_setup, _ = cell.check("IOLOGIC:MODE=TSREG", "TSDATA0")
    flop = cell.path("SLOGICB", "CLK", "Q0")
    _, flop_hold = cell.check("SLOGICB", "M0")
    lut = cell.path("SLOGICB", "A0", "F0")
    skew = ASSUMED["pll_skew"]

    # RGMII, per link
    for link in range(3):
        name = f"RGMII link {link}"
        if not name.startswith(args.only):
            continue
        rxc = f"RGMII_RXC[{link}]"
        data = [f"RGMII_RXD[{4 * link + bit}]" for bit in range(4)] + [f"RGMII_RX_CTL[{link}]"]
        rx = run.arcs(data, "in", "IDDRX1F", rxc, "LVCMOS25")
        clock = run.arc(rxc, "in", "DCCA", None, "LVCMOS25")
        if rx and clock:
            taps = {line.get("delay_taps") or "0" for line in rx}
            setup_window = ASSUMED["rgmii_rx_setup"] - ASSUMED["rgmii_board_skew"]
            hold_window = ASSUMED["rgmii_rx_hold"] - ASSUMED["rgmii_board_skew"]
            if taps == {str(CENTERED_TAPS)}:
                # The data sheet's centred figure holds for the delay and the
                # clock tree together, so the assumed insertion does not enter.
                result(name, "receive setup at the pins, centred", setup_window, ASSUMED["centered_setup"], "A, DS")
                result(name, "receive hold at the pins, centred", hold_window, ASSUMED["centered_hold"], "A, DS")
            elif taps == {"0"}:
                feed = float(clock["route_ns"])
                low, high = spread(rx)
                data_min, data_max = pad_in25[0] + low, pad_in25[1] + high
                clock_min = pad_in25[0] + feed
                clock_max = max(ASSUMED["clock_insertion"], pad_in25[1] + feed)
                result(name, "receive setup at IDDRX1F, no delay", setup_window - (data_max - clock_min), iddr_setup,
                       "A, routed, Trellis")
                result(name, "receive hold at IDDRX1F, no delay", hold_window - (clock_max - data_min), iddr_hold,
                       "A, routed, Trellis")
            else:
                run.missing.append(f"{name}: input delay of {', '.join(sorted(taps))} steps, "
                                   f"not {CENTERED_TAPS} (SCLK_CENTERED, about {CENTERED_TAPS * DELAY_STEP:.3f} ns)")

        data = [f"RGMII_TXD[{4 * link + bit}]" for bit in range(4)] + [f"RGMII_TX_CTL[{link}]"]
        tx = run.arcs(data, "out", "ODDRX1F", "io_clk", "LVCMOS25")
        txc = run.arc(f"RGMII_TXC[{link}]", "out", "ODDRX1F", "io_clk_90", "LVCMOS25")
        if tx and txc:
            low, high = spread(tx)
            feed = spread(tx, "clock_feed_ns")
            data_min = feed[0] + oddr[0] + low + pad_out25[0]
            data_max = feed[1] + oddr[1] + high + pad_out25[1]
            base = float(txc["clock_feed_ns"]) + float(txc["route_ns"])
            clock_min = TXC_PHASE + base + oddr[0] + pad_out25[0] - skew
            clock_max = TXC_PHASE + base + oddr[1] + pad_out25[1] + skew
            board = ASSUMED["rgmii_board_skew"]
            result(name, "transmit setup at the processor", clock_min - data_max - board, RGMII_RECEIVER, "A, routed, Trellis")
            result(name, "transmit hold at the processor", IO_PERIOD / 2 + data_min - clock_max - board,
                   RGMII_RECEIVER, "A, routed, Trellis")

    # SRAMs
    for sram in range(2):
        name = f"SRAM{sram}"
        if not name.startswith(args.only):
            continue
        clock = run.arc(f"SRAM{sram}_CLK", "out", "ODDRX1F", "io_clk", "LVCMOS33")
        control = [f"SRAM{sram}_A[{bit}]" for bit in range(21)] + [f"SRAM{sram}_BW_N[{bit}]" for bit in range(4)] \
            + [f"SRAM{sram}_CE_N", f"SRAM{sram}_WE_N"]
        pins = run.arcs(control, "out", "ODDRX1F", "io_clk", "LVCMOS33")
        dq = [f"SRAM{sram}_DQ[{bit}]" for bit in range(36)]
        write = run.arcs(dq, "out", "ODDRX1F", "sram_cap_clk", "LVCMOS33")
        enable = run.arcs(dq, "oe", "TSREG", "sram_cap_clk", "LVCMOS33")
        read = run.arcs(dq, "in", "IREG", "sram_cap_clk", "LVCMOS33")
        if not (clock and pins and write and enable and read):
            continue
        trace_min, trace_max = ASSUMED["trace_min"], ASSUMED["trace_max"]
        feed_io = float(clock["clock_feed_ns"])
        edge_min = feed_io + oddr[0] + float(clock["route_ns"]) + pad_out33[0] + trace_min
        edge_max = feed_io + oddr[1] + float(clock["route_ns"]) + pad_out33[1] + trace_max

        low, high = spread(pins)
        feed = spread(pins, "clock_feed_ns")
        pin_min = feed[0] + oddr[0] + low + pad_out33[0] + trace_min
        pin_max = feed[1] + oddr[1] + high + pad_out33[1] + trace_max
        result(name, "address and control setup", IO_PERIOD / 2 + edge_min - pin_max, ASSUMED["sram_ts"], "A, routed, Trellis")
        result(name, "address and control hold", IO_PERIOD / 2 + pin_min - edge_max, ASSUMED["sram_th"], "A, routed, Trellis")

        phase = CAPTURE_PHASE + spread(write, "clock_feed_ns")[0]
        low, high = spread(write)
        dq_min = oddr[0] + low + pad_out33[0] + trace_min - skew
        dq_max = oddr[1] + high + pad_out33[1] + trace_max + skew
        result(name, "write data setup", IO_PERIOD - phase + edge_min - dq_max, ASSUMED["sram_ts"], "A, routed, Trellis")
        result(name, "write data hold", phase + dq_min - edge_max, ASSUMED["sram_th"], "A, routed, Trellis")

        low, high = spread(read)
        valid_from = -IO_PERIOD + edge_max + ASSUMED["sram_tco"] + trace_max + pad_in33[1] + high
        valid_to = edge_min + ASSUMED["sram_tdoh"] + trace_min + pad_in33[0] + low
        phase = CAPTURE_PHASE + spread(read, "clock_feed_ns")[0]
        result(name, "read capture setup", phase - skew - valid_from, ireg_setup, "A, routed, Trellis")
        result(name, "read capture hold", valid_to - (phase + skew), ireg_hold, "A, routed, Trellis")

        low, high = spread(enable)
        phase = CAPTURE_PHASE + spread(enable, "clock_feed_ns")[0]
        drive_on = phase - skew + tsreg[0] + low + pad_tri33[0] + trace_min
        result(name, "SRAM release to our drive after a read", drive_on - (edge_max + ASSUMED["sram_tchz"]), 0.0,
               "A, routed, Trellis")
        drive_off = phase + skew + tsreg[1] + high + pad_tri33[1] + trace_max
        result(name, "our release to SRAM drive, write, idle, read",
               edge_min + IO_PERIOD + ASSUMED["sram_tclz"] - drive_off, 0.0, "A, routed, Trellis")

    to_dq = run.transfer("io_clk", "sram_cap_clk") if "SRAM, both".startswith(args.only) else None
    if to_dq is not None:
        result("SRAM, both", "io_clk flop to DQ cell", CAPTURE_PHASE - skew - tsreg_setup, to_dq, "A, routed")
    # Read data leaves the DQ cells for rd_hold on the falling edge of
    # sram_cap_clk, which nextpnr times, and reaches io_clk from there a whole
    # cycle later. A DQ cell that feeds an io_clk flop itself is an error.
    if "SRAM, both".startswith(args.only):
        direct = run.transfer("sram_cap_clk", "io_clk", "posedge", required=False)
        if direct is not None:
            run.missing.append(f"a DQ input register reaches io_clk directly ({direct:.3f} ns)")
        to_hold = run.transfer("sram_cap_clk", "sram_cap_clk", "posedge")
        if to_hold is not None:
            result("SRAM, both", "DQ input register to rd_hold", IO_PERIOD / 2, to_hold, "routed")
        from_hold = run.transfer("sram_cap_clk", "io_clk", "negedge")
        if from_hold is not None:
            result("SRAM, both", "rd_hold to io_clk flop, setup", IO_PERIOD - skew, from_hold, "A, routed")
        shortest = run.shortest_crossing("sram_cap_clk", "io_clk")
        if shortest is not None:
            result("SRAM, both", "rd_hold to io_clk flop, hold", flop[0] + shortest - skew, flop_hold,
                   "A, routed, Trellis")

    # QSPI output after the falling edge of SCLK
    sclk = run.arc("QSPI_SCLK", "in", "DCCA", None, "LVCMOS25") if "QSPI".startswith(args.only) else None
    if sclk:
        insertion = max(ASSUMED["clock_insertion"], pad_in25[1] + float(sclk["route_ns"]))
        # The enable turns on a whole SCLK period ahead of the first nibble.
        # The data registers sit in the pins' IOLOGIC, the enable register in the fabric.
        for role, kind, launch, buffer, what, halves in (("out", "OREG", oreg, pad_out25, "data", 1),
                                                           ("oe", "TRELLIS_FF", flop, pad_tri25, "enable", 3)):
            window = halves * QSPI_HALF - ASSUMED["qspi_master_setup"] - ASSUMED["qspi_board"]
            lines = run.arcs([f"QSPI_IO[{bit}]" for bit in range(4)], role, kind, "QSPI_SCLK", "LVCMOS25")
            if not lines:
                continue
            if any(line["clock_edge"] != "fall" for line in lines):
                run.missing.append(f"QSPI_IO {role}: launched on the rising edge")
                continue
            worst = max(float(line["route_ns"]) + int(line["luts"]) * lut[1] for line in lines)
            result("QSPI", f"falling edge to pad, {what}", window, insertion + launch[1] + worst + buffer[1],
                   "A, routed, Trellis")

    # QSPI input, sampled on the rising edge of SCLK
    if sclk and run.sdf:
        timing = run.sdf
        pin_delay = float(sclk["route_ns"])
        early_clock = pad_in25[0] + pin_delay
        late_clock = max(ASSUMED["clock_insertion"], pad_in25[1] + pin_delay)
        board = ASSUMED["qspi_board"]
        edges = {line["cell"]: line["clock_edge"] for lines in run.rows.values() for line in lines
                 if line["clock_edge"]}

        # Worst endpoint of each check over every pin that the pad reaches.
        # Flip-flops packed into the pin's IOLOGIC take their edge from
        # io.tsv, because nextpnr's SDF gives them the rising edge always.
        def endpoints(port):
            ends = timing.cone(f"{port}$tr_io/O")
            if not ends:
                run.missing.append(f"{port}: no clocked pin reached in the SDF")
            found = []
            for pin, (latest, earliest) in sorted(ends.items()):
                cell = pin.rsplit("/", 1)[0]
                edge, setup, hold = timing.checks[pin]
                edge = edges.get(cell, edge)
                clock = timing.clock_of.get(cell, "")
                if not clocked_by(clock.replace("$glbnet$", ""), "QSPI_SCLK"):
                    run.missing.append(f"{port} reaches {pin}, clocked by {clock or 'nothing'}, not QSPI_SCLK")
                    continue
                found.append((pin, edge, latest, earliest, setup, hold))
            return found

        def worst(interface, check, rows, sources):
            if rows:
                row = min(rows, key=lambda item: item[0] - item[1])
                result(interface, check, row[0], row[1], sources)

        setup_rows, hold_rows = [], []
        for bit in range(4):
            for pin, edge, latest, earliest, setup, hold in endpoints(f"QSPI_IO[{bit}]"):
                if edge != "rise":
                    run.missing.append(f"QSPI_IO[{bit}] reaches {pin} on the falling edge")
                    continue
                setup_rows.append((QSPI_HALF - board - ASSUMED["qspi_master_tco_max"] + early_clock,
                                   pad_in25[1] + latest + setup))
                hold_rows.append((QSPI_HALF + ASSUMED["qspi_master_tco_min"] - board - late_clock + pad_in25[0] + earliest,
                                  hold))
        worst("QSPI", "input setup at the rising edge", setup_rows, "A, SDF, Trellis")
        worst("QSPI", "input hold at the rising edge", hold_rows, "A, SDF, Trellis")

        # CS_N releases the reset of the SCLK flip-flops before the first
        # rising edge, and of the falling-edge ones half a period before
        # their first edge. Only the rising-edge ones count for the hold,
        # because a falling-edge flip-flop is reset again at once.
        setup_rows, hold_rows = [], []
        for pin, edge, latest, earliest, setup, hold in endpoints("QSPI_CS_N"):
            first = ASSUMED["qspi_cs_setup"] + (QSPI_HALF if edge == "fall" else 0.0)
            setup_rows.append((first - board + early_clock, pad_in25[1] + latest + setup))
            if edge == "rise":
                hold_rows.append((ASSUMED["qspi_cs_hold"] - board - late_clock + pad_in25[0] + earliest, hold))
        worst("QSPI", "CS_N set-up to the first edge", setup_rows, "A, SDF, Trellis")
        worst("QSPI", "CS_N hold after the last rising edge", hold_rows, "A, SDF, Trellis")

    # table
    over = [line for line in results if line[4] < 0]
    lines = []
    if args.markdown:
        lines.append("| Interface | Check | Available | Needed | Margin | Figures |")
        lines.append("|---|---|---|---|---|---|")
        for interface, check, available, needed, margin, sources in results:
            lines.append(f"| {interface} | {check} | {available:.3f} | {needed:.3f} | {margin:.3f} | {sources} |")
    else:
        for interface, check, available, needed, margin, sources in results:
            flag = "OVER" if margin < 0 else "ok"
            lines.append(f"{flag:4} {interface:14} {check:46} {available:8.3f} {needed:8.3f} {margin:8.3f}")
    for line in run.missing[:20]:
        lines.append(f"check_io_timing: missing: {line}")
    if len(run.missing) > 20:
        lines.append(f"check_io_timing: and {len(run.missing) - 20} more missing")
    for line in over:
        lines.append(f"check_io_timing: over budget: {line[0]}, {line[1]}, margin {line[4]:.3f} ns")
    lines.append(f"check_io_timing: {len(results)} checks, {len(over)} over budget, {len(run.missing)} figures missing")
    print("\n".join(lines))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if over or run.missing else 0)


if __name__ == "__main__":
    main()
