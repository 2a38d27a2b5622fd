#!/usr/bin/env python3
"""Summarises place-and-route runs: per-clock Fmax against its target,
utilization and the clock-domain crossing check.

usage: report_runs.py FLOW_DIR [--check | --release SEED...]

FLOW_DIR holds SKU-FLOWS/seedN folders written by mk/flow.mk. With --check
the exit status is non-zero when a clock misses its target, a crossing
passes through logic or exceeds its bound, or a report is missing. With
--release only the listed seeds are reported, and the exit status is
non-zero unless every SKU passes on the first of them and on at least one
other.
"""
import csv
import glob
import json
import os
import sys

# targets in MHz, by clock net name (specification, "Clocks")
TARGETS = [("core_clk", 156.25), ("io_clk_90", 125.0), ("sram_cap_clk", 125.0), ("io_clk", 125.0),
           ("RGMII_RXC", 125.0125), ("QSPI_SCLK", 50.0), ("OSC_25M", 25.0)]


def target_of(clock):
    for key, mhz in TARGETS:
        if key in clock:
            return mhz
    return None


WAIVERS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "crossings_waived.tsv")


def waivers():
    out = []
    for line in open(WAIVERS):
        if line.strip() and not line.startswith("#"):
            pattern, reason = line.rstrip("\n").split("\t", 1)
            out.append((pattern, reason))
    return out


def crossings(path):
    bad, total = [], 0
    waived = waivers()
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            total += 1
            bound = min(p for p in (float(row["source_period"]), float(row["sink_period"])) if p > 0) \
                if float(row["source_period"]) > 0 or float(row["sink_period"]) > 0 else None
            if any(row["sink"].startswith(pattern) for pattern, _ in waived):
                continue
            if row["kind"] != "direct":
                bad.append(f"{row['sink']} from {row['source_clock']} through logic")
            elif bound is None:
                bad.append(f"{row['sink']}: clock of unknown period")
            elif float(row["route_ns"]) > bound:
                bad.append(f"{row['sink']}: {row['route_ns']} ns routed, bound {bound} ns")
    return total, bad


def report(run, name):
    """Prints one run's figures and returns True when it misses anything."""
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        print(f"{name}: no report.json")
        return True
    data = json.load(open(path))
    fmax = data.get("fmax", {})
    failed = not fmax
    if not fmax:
        print(f"{name}: report has no fmax section")
    for clock, value in sorted(fmax.items()):
        target = target_of(clock)
        achieved = value.get("achieved", 0.0)
        verdict = "unknown clock" if target is None else ("met" if achieved >= target else "MISSED")
        failed |= verdict != "met"
        print(f"{name}: {clock}: {achieved:.2f} MHz, target {target} MHz, {verdict}")
    util = data.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
        if cell in util:
            print(f"{name}: {cell} {util[cell]['used']}/{util[cell]['available']}")
    path = os.path.join(run, "crossings.tsv")
    if not os.path.exists(path):
        print(f"{name}: no crossings.tsv")
        return True
    total, bad = crossings(path)
    print(f"{name}: {total} crossing arcs, {len(bad)} outside their bound")
    for line in bad[:10]:
        print(f"{name}:   {line}")
    return failed or bool(bad)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    check = "--check" in sys.argv
    seeds = sys.argv[sys.argv.index("--release") + 1:] if "--release" in sys.argv else []
    runs = sorted(glob.glob(os.path.join(sys.argv[1], "*", "seed*")))
    if seeds:
        runs = [run for run in runs if os.path.basename(run) in {f"seed{seed}" for seed in seeds}]
    if not runs:
        sys.exit("report_runs: no runs found")

    failed = False
    seed_failed = {seed: False for seed in seeds}
    for run in runs:
        missed = report(run, os.path.relpath(run, sys.argv[1]))
        failed |= missed
        if seeds:
            seed_failed[os.path.basename(run)[4:]] |= missed

    # release rule: the committed seed and at least one other
    if seeds:
        for seed in seeds:
            runs_of_seed = [run for run in runs if os.path.basename(run) == f"seed{seed}"]
            if len(runs_of_seed) < 2:
                seed_failed[seed] = True
            print(f"seed {seed}: {len(runs_of_seed)} SKUs reported, {'FAILED' if seed_failed[seed] else 'passed'}")
        released = not seed_failed[seeds[0]] and any(not seed_failed[seed] for seed in seeds[1:])
        sys.exit(0 if released else 1)
    sys.exit(1 if check and failed else 0)


if __name__ == "__main__":
    main()
