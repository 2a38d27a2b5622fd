#!/usr/bin/env python3
"""Summarises place-and-route runs: per-clock Fmax against its target,
utilization and the clock-domain crossing check.

usage: report_runs.py FLOW_DIR [--check]
       report_runs.py --release --flows N --seeds SEED... --runs RUN...

FLOW_DIR holds SKU-FLOWS/seedN folders written by mk/flow.mk. With --check
the exit status is non-zero when a clock misses its target, a crossing
passes through logic or exceeds its bound, or a report is missing.

--release judges the run folders that make fullsize names. Each seed needs
exactly one fresh run of each SKU at N flows. A run is fresh when the
record that scripts/run_stage.py left for its place-and-route stage wrote
its report, SDF and log, and every input of that stage, followed back
through the records of the stages that made it, still has the content it
had then. A seed passes when both runs meet every clock and crossing bound
with nextpnr's exit status 0, no ERROR line and no allow-fail option, their
bitstreams pack, make hold-check and make io-check pass on their own SDF
and reports, and the shell compares alike. The release passes when every
seed is reported, the first seed passes and at least one other does.
"""
import argparse
import csv
import glob
import hashlib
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


class Records:
    """The stage records of scripts/run_stage.py under one build folder."""

    def __init__(self, roots):
        self.hashes = {}
        self.fresh_memo = {}
        self.producer = {}
        for root in roots:
            for path in glob.glob(os.path.join(root, "**", "*.stamp.json"), recursive=True):
                record = self.load(path)
                if record is not None:
                    for output in record["outputs"]:
                        self.producer[output] = path

    def load(self, path):
        try:
            with open(path) as handle:
                record = json.load(handle)
        except (OSError, ValueError):
            return None
        cwd = record.get("cwd", ".")
        where = lambda item: os.path.realpath(os.path.join(cwd, item))
        record["inputs"] = {where(key): value for key, value in record.get("inputs", {}).items()}
        record["outputs"] = {where(key): value for key, value in record.get("outputs", {}).items()}
        record["path"] = path
        return record

    def content(self, path):
        if path not in self.hashes:
            digest = hashlib.sha256()
            try:
                with open(path, "rb") as handle:
                    for block in iter(lambda: handle.read(1 << 20), b""):
                        digest.update(block)
                self.hashes[path] = digest.hexdigest()
            except OSError:
                self.hashes[path] = None
        return self.hashes[path]

    def stale(self, record):
        """What keeps a record's results from standing for the present
        inputs, following the inputs back through their own records."""
        key = record["path"]
        if key in self.fresh_memo:
            return self.fresh_memo[key]
        self.fresh_memo[key] = []
        problems = []
        if record.get("exit") is None:
            problems.append(f"{key}: the run did not finish")
        for path, want in sorted(record["outputs"].items()):
            have = self.content(path)
            if want is None:
                problems.append(f"{path} was not written by its run")
            elif have != want:
                problems.append(f"{path} is not the file its run wrote" if have else f"{path} is gone")
        for path, want in sorted(record["inputs"].items()):
            if self.content(path) != want:
                problems.append(f"{path} changed since {os.path.basename(key)} ran")
            elif path in self.producer and self.producer[path] != key:
                upstream = self.load(self.producer[path])
                if upstream is not None:
                    # A SKU B run that missed timing still hands its
                    # placement to SKU A, and fails its own seed.
                    if upstream.get("exit") != 0 and os.path.basename(self.producer[path]) != "pnr.stamp.json":
                        problems.append(f"{path} comes from a run that failed ({self.producer[path]})")
                    problems.extend(self.stale(upstream))
        self.fresh_memo[key] = problems
        return problems


def option(command, name):
    for index, item in enumerate(command):
        if item == name and index + 1 < len(command):
            return command[index + 1]
        if item.startswith(name + "="):
            return item.split("=", 1)[1]
    return None


def release_run(records, run):
    """Checks one run folder of a release. Returns (sku, flows, seed,
    reported, problems): reported is True when the run has a fresh report."""
    run = os.path.realpath(run)
    name = os.path.basename(os.path.dirname(run))
    sku, _, flows = name.partition("-")
    problems = []
    record = records.load(os.path.join(run, "pnr.stamp.json"))
    if record is None:
        return sku, flows, None, False, [f"no record of a place-and-route run in {run}"]
    command = record["command"]
    seed = option(command, "--seed")
    report = os.path.join(run, "report.json")
    sdf = os.path.join(run, "tlsr.sdf")
    log = os.path.join(run, "pnr.log")
    config = os.path.join(run, "tlsr.config")

    # the report is this run's own
    stale = records.stale(record)
    reported = True
    for path in (report, log, sdf):
        if path not in record["outputs"]:
            problems.append(f"{os.path.basename(path)} is not an output of the recorded run")
            reported = False
    if option(command, "--report") is None or os.path.realpath(os.path.join(record["cwd"], option(command, "--report"))) != report:
        problems.append("the recorded run wrote its report elsewhere")
        reported = False
    if stale:
        problems.extend(stale)
        reported = False
    if seed is None:
        problems.append("the recorded command has no --seed")
        reported = False

    # the run itself
    for item in command:
        if item.startswith("--") and ("allow" in item or item in ("--ignore-loops", "--ignore-rel-clk", "--no-tmdriv")):
            problems.append(f"placed and routed with {item}")
    if record.get("exit") != 0:
        problems.append(f"nextpnr exited with {record.get('exit')}")
    if os.path.exists(log):
        with open(log, errors="replace") as handle:
            errors = [line.strip() for line in handle if line.startswith("ERROR")]
        if errors:
            problems.append(f"pnr.log: {errors[0][:160]}")
    else:
        problems.append("no pnr.log")

    # the stages after it
    checks = [("pack.stamp.json", "bitstream (make pack)", [config]),
              ("hold.stamp.json", "make hold-check", [sdf]),
              ("io.stamp.json", "make io-check", [sdf, os.path.join(run, "io.tsv"), report])]
    if "TLSR_FENCES=1" in command:
        checks.append(("locks.stamp.json", "make check-locks", [os.path.join(run, "placement.tsv")]))
    for stamp, what, needs in checks:
        after = records.load(os.path.join(run, stamp))
        if after is None:
            problems.append(f"{what}: not run")
            continue
        absent = [os.path.basename(path) for path in needs if path not in after["inputs"]]
        if absent:
            problems.append(f"{what}: not run on {', '.join(absent)} of this run")
        elif after.get("exit") != 0:
            problems.append(f"{what}: failed (exit {after.get('exit')})")
        else:
            problems.extend(f"{what}: {line}" for line in records.stale(after))
    return sku, flows, seed, reported, problems


def release(flows, seeds, runs):
    roots = {os.path.dirname(os.path.dirname(os.path.realpath(run))) for run in runs}
    records = Records(roots)
    table = {(seed, sku): [] for seed in seeds for sku in ("A", "B")}
    seed_failed = {seed: False for seed in seeds}
    stray = False
    for run in runs:
        sku, run_flows, seed, reported, problems = release_run(records, run)
        label = os.path.relpath(os.path.realpath(run), os.path.dirname(os.path.dirname(os.path.realpath(run))))
        if run_flows != str(flows):
            print(f"{label}: not a run at {flows} flows")
            stray = True
            continue
        if seed is None:
            for line in problems:
                print(f"{label}: {line}")
            continue
        if seed not in seeds or sku not in ("A", "B"):
            print(f"{label}: SKU {sku or '?'} seed {seed or '?'} is not a run of this release")
            for line in problems:
                print(f"{label}:   {line}")
            stray = True
            continue
        missed = report(run, label) if reported else True
        for line in problems:
            print(f"{label}: {line}")
        if reported:
            table[(seed, sku)].append(run)
        seed_failed[seed] |= missed or bool(problems)

    all_reported = True
    for seed in seeds:
        counts = []
        for sku in ("A", "B"):
            found = len(table[(seed, sku)])
            counts.append(f"{found} of SKU {sku}")
            if found != 1:
                seed_failed[seed] = True
                all_reported = False
        compare = records.load(os.path.join(table[(seed, "A")][0], "compare.stamp.json")) \
            if len(table[(seed, "A")]) == 1 and len(table[(seed, "B")]) == 1 else None
        if compare is None:
            seed_failed[seed] = True
            print(f"seed {seed}: no shell comparison (make compare-shell) of its two runs")
        else:
            placements = {os.path.join(os.path.realpath(table[(seed, sku)][0]), "placement.tsv") for sku in ("A", "B")}
            stale = records.stale(compare)
            if not placements <= set(compare["inputs"]) or compare.get("exit") != 0 or stale:
                seed_failed[seed] = True
                print(f"seed {seed}: shell comparison failed, stale or of other runs")
        print(f"seed {seed}: fresh reports {', '.join(counts)}, {'FAILED' if seed_failed[seed] else 'passed'}")
    released = all_reported and not stray and not seed_failed[seeds[0]] and any(not seed_failed[seed] for seed in seeds[1:])
    if not all_reported:
        print("release: a seed lacks exactly one fresh report of each SKU")
    print(f"release: {'passed' if released else 'FAILED'} (committed seed {seeds[0]} and at least one of the others)")
    return released


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("flow_dir", nargs="?")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--release", action="store_true")
    parser.add_argument("--flows", type=int)
    parser.add_argument("--seeds", nargs="+", default=[])
    parser.add_argument("--runs", nargs="+", default=[])
    args = parser.parse_args()

    if args.release:
        if args.flows is None or len(args.seeds) < 2 or not args.runs:
            sys.exit("report_runs: --release needs --flows, two seeds or more and the run folders")
        sys.exit(0 if release(args.flows, args.seeds, args.runs) else 1)

    if not args.flow_dir:
        sys.exit(__doc__)
    runs = sorted(glob.glob(os.path.join(args.flow_dir, "*", "seed*")))
    if not runs:
        sys.exit("report_runs: no runs found")
    failed = False
    for run in runs:
        failed |= report(run, os.path.relpath(run, args.flow_dir))
    sys.exit(1 if args.check and failed else 0)


if __name__ == "__main__":
    main()
