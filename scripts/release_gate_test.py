#!/usr/bin/env python3
"""Release gate and QSPI input budget on small inputs, with planted faults.

usage: release_gate_test.py [--keep]
       release_gate_test.py place|pack ...   (stand-ins for nextpnr and ecppack)

The release cases build two seeds of both SKUs in a temporary build folder
through scripts/run_stage.py, make hold-check and make compare-shell, with
stand-ins for nextpnr and ecppack that copy the run files of
tests/cases/release_gate and tests/cases/io_qspi. Those files are cut from a
place-and-route run of the QSPI slave alone on the device, with the
project's pins. Every faulty case must fail the release with its message.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GATE = os.path.join(ROOT, "tests", "cases", "release_gate")
QSPI = os.path.join(ROOT, "tests", "cases", "io_qspi")
SELF = os.path.abspath(__file__)
STAGE = [sys.executable, os.path.join(ROOT, "scripts", "run_stage.py")]
SEEDS = ("1", "2")


# stand-in for nextpnr: the run files of the fixtures, spoiled as asked
def place(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed")
    parser.add_argument("--report")
    parser.add_argument("--sdf")
    parser.add_argument("--textcfg")
    parser.add_argument("--log")
    parser.add_argument("--timing-allow-fail", action="store_true")
    parser.add_argument("--exit", type=int, default=0)
    parser.add_argument("--fault", default="")
    args = parser.parse_args(argv)
    run = os.path.dirname(args.report)
    os.makedirs(run, exist_ok=True)
    for name in ("report.json", "crossings.tsv", "placement.tsv"):
        shutil.copy(os.path.join(GATE, name), os.path.join(run, name))
    for name in ("io.tsv", "clocks.tsv"):
        shutil.copy(os.path.join(QSPI, name), os.path.join(run, name))
    with open(os.path.join(GATE, "pnr.log")) as handle:
        log = handle.read()
    if args.fault == "log":
        log = log.replace("Info: Program finished normally.",
                          "ERROR: Failed to legalise the placement.\nInfo: Program finished normally.")
    with open(args.log, "w") as handle:
        handle.write(log)
    with open(args.textcfg, "w") as handle:
        handle.write(f".device LFE5U-85F\n.comment seed {args.seed}\n")
    if args.sdf:
        with open(os.path.join(QSPI, "tlsr.sdf")) as handle:
            sdf = handle.read()
        if args.fault == "hold":
            sdf = sdf.replace("(SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))",
                              "(SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:3000))")
        if args.fault == "cs_n":
            sdf = re.sub(r"(INTERCONNECT QSPI_CS_N\\\$tr_io/O \S+/LSR) \(\d+:\d+:\d+\)",
                         r"\1 (12000:12000:12000)", sdf, count=1)
        with open(args.sdf, "w") as handle:
            handle.write(sdf)
    if args.fault == "shell":
        with open(os.path.join(run, "placement.tsv")) as handle:
            rows = handle.read().replace("\t2\t", "\t3\t", 1)
        with open(os.path.join(run, "placement.tsv"), "w") as handle:
            handle.write(rows)
    sys.exit(args.exit)


# stand-in for ecppack
def pack(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("bit")
    parser.add_argument("--exit", type=int, default=0)
    args = parser.parse_args(argv)
    if args.exit == 0:
        shutil.copy(args.config, args.bit)
    sys.exit(args.exit)


def call(command):
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


class Build:
    """One release's run folders in a temporary build folder."""

    def __init__(self, top):
        self.top = top
        self.flow = os.path.join(top, "flow")
        self.source = os.path.join(top, "design.v")
        os.makedirs(top)
        with open(self.source, "w") as handle:
            handle.write("module tlsr_top; endmodule\n")

    def netlist(self, sku, flows):
        folder = os.path.join(self.flow, f"{sku}-{flows}")
        os.makedirs(folder, exist_ok=True)
        target = os.path.join(folder, "tlsr_pnr.json")
        call(STAGE + [os.path.join(folder, "tlsr_pnr.stamp"), "--in", self.source, "--out", target, "--",
                      "cp", self.source, target])
        return target

    def run(self, sku, seed, flows=512, name=None, sdf=True, fault="", place_exit=0, pack_exit=0,
            allow_fail=False, hold=True, fences="1", shell_from=None):
        name = name or f"seed{seed}-parsers"
        folder = os.path.join(self.flow, f"{sku}-{flows}", name)
        os.makedirs(folder, exist_ok=True)
        outputs = [os.path.join(folder, item) for item in
                   ("tlsr.config", "crossings.tsv", "report.json", "placement.tsv", "io.tsv", "clocks.tsv", "pnr.log")]
        command = [sys.executable, SELF, "place", "--seed", seed, "--report", os.path.join(folder, "report.json"),
                   "--textcfg", os.path.join(folder, "tlsr.config"), "--log", os.path.join(folder, "pnr.log")]
        if sdf:
            command += ["--sdf", os.path.join(folder, "tlsr.sdf")]
            outputs.append(os.path.join(folder, "tlsr.sdf"))
        if allow_fail:
            command.append("--timing-allow-fail")
        command += ["--exit", str(place_exit), "--fault", fault]
        inputs = [self.netlist(sku, flows)]
        if shell_from:
            inputs.append(os.path.join(self.flow, f"B-{flows}", f"seed{seed}-parsers", "placement.tsv"))
        status, _ = call(STAGE + [os.path.join(folder, "pnr.stamp"), "--in"] + inputs
                         + ["--out"] + outputs + ["--"] + command)
        if status == 0:
            call(STAGE + [os.path.join(folder, "pack.stamp"), "--in", os.path.join(folder, "tlsr.config"),
                          "--out", os.path.join(folder, "tlsr.bit"), "--", sys.executable, SELF, "pack",
                          os.path.join(folder, "tlsr.config"), os.path.join(folder, "tlsr.bit"),
                          "--exit", str(pack_exit)])
        variables = [f"BUILD={self.top}", f"SKU={sku}", f"SEED={seed}", f"FLOWS={flows}", f"FENCES={fences}"]
        if hold:
            call(["make", "-s", "hold-check", "HOLD_CLOCKS=QSPI_SCLK"] + variables)
        inputs = [os.path.join(folder, item) for item in ("io.tsv", "report.json", "crossings.tsv", "tlsr.sdf", "clocks.tsv")]
        call(STAGE + [os.path.join(folder, "io.stamp"), "--in"] + inputs
             + [os.path.join(ROOT, "scripts", "check_io_timing.py"), "--out", os.path.join(folder, "io_check.txt"), "--",
                sys.executable, os.path.join(ROOT, "scripts", "check_io_timing.py"), folder, "--only", "QSPI",
                "--output", os.path.join(folder, "io_check.txt")])
        return folder

    def compare(self, seed, flows=512):
        return call(["make", "-s", "compare-shell", f"BUILD={self.top}", f"SEED={seed}", f"FLOWS={flows}"])[0]

    def judge(self, runs, flows=512):
        return call([sys.executable, os.path.join(ROOT, "scripts", "report_runs.py"), "--release",
                     "--flows", str(flows), "--seeds", *SEEDS, "--runs", *runs])


def release(build, faults=None, compare=True):
    """Both SKUs on both seeds; faults maps (sku, seed) to run() options."""
    faults = faults or {}
    runs = []
    for seed in SEEDS:
        for sku in ("B", "A"):
            runs.append(build.run(sku, seed, **faults.get((sku, seed), {})))
        if compare:
            build.compare(seed)
    return runs


def spoil_report(build, runs):
    path = os.path.join(runs[1], "report.json")
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text.replace("215.79", "215.78"))
    return runs


def spoil_source(build, runs):
    with open(build.source, "a") as handle:
        handle.write("// changed\n")
    return runs


def drop_sku(build, runs):
    return [run for run in runs if "/B-512/seed2" not in run]


def other_flows(build, runs):
    return [run for run in runs if "/B-512/seed2" not in run] + [build.run("B", "2", flows=560)]


def duplicate(build, runs):
    return runs + [build.run("A", "1", name="seed1-nofence-parsers", fences="0")]


RELEASE_CASES = [
    ("good release", {}, None, None),
    ("planted ERROR line in a log, exit status 0", {("B", "1"): {"fault": "log"}}, None, "pnr.log: ERROR"),
    ("nextpnr fails timing", {("A", "2"): {"place_exit": 1}}, None, "nextpnr exited with 1"),
    ("ecppack fails", {("A", "1"): {"pack_exit": 1}}, None, "bitstream (make pack): failed"),
    ("allow-fail option", {("B", "2"): {"allow_fail": True}}, None, "placed and routed with --timing-allow-fail"),
    ("no SDF written", {("A", "1"): {"sdf": False}}, None, "tlsr.sdf is not an output"),
    ("failed hold check", {("B", "1"): {"fault": "hold"}}, None, "make hold-check: failed"),
    ("hold check not run", {("A", "2"): {"hold": False}}, None, "make hold-check: not run"),
    ("failed I/O check", {("A", "1"): {"fault": "cs_n"}}, None, "make io-check: failed"),
    ("shell placed differently", {("A", "2"): {"fault": "shell"}}, None, "seed 2: shell comparison failed"),
    ("SKU B misses timing on seed 2, SKU A locked from its placement",
     {("B", "2"): {"place_exit": 1}, ("A", "2"): {"shell_from": True}}, None,
     "seed 2: fresh reports 1 of SKU A, 1 of SKU B, FAILED"),
    ("SKU B missing on seed 2", {}, drop_sku, "0 of SKU B"),
    ("SKU B of seed 2 at 560 flows", {}, other_flows, "not a run at 512 flows"),
    ("two SKU A runs on seed 1", {}, duplicate, "2 of SKU A"),
    ("report changed after its run", {}, spoil_report, "report.json is not the file its run wrote"),
    ("design changed after the runs", {}, spoil_source, "design.v changed since"),
]


def qspi_cases(top):
    """The QSPI input checks of check_io_timing.py on the fixture run."""
    cases = []

    def variant(name, edit=None):
        folder = os.path.join(top, "qspi", name)
        shutil.copytree(QSPI, folder)
        if edit:
            edit(folder)
        return folder

    def spoil(folder, file, old, new):
        path = os.path.join(folder, file)
        with open(path) as handle:
            text = handle.read()
        changed = re.sub(old, new, text, count=1)
        assert changed != text, f"{file}: {old} not found"
        with open(path, "w") as handle:
            handle.write(changed)

    cases.append(("fixture as it is", variant("good"), 0, "6 checks, 0 over budget, 0 figures missing"))
    cases.append(("CS_N routed 12 ns to a flip-flop", variant(
        "cs_n", lambda f: spoil(f, "tlsr.sdf", r"(INTERCONNECT QSPI_CS_N\\\$tr_io/O u_qspi\S+/LSR) \(\d+:\d+:\d+\)",
                                r"\1 (12000:12000:12000)")), 1, "over budget: QSPI, CS_N set-up to the first edge"))
    cases.append(("QSPI_IO[2] routed 8 ns to a flip-flop", variant(
        "io", lambda f: spoil(f, "tlsr.sdf", r"(INTERCONNECT QSPI_IO\\\[2\\\]\\\$tr_io/O u_qspi\S+/M) \(\d+:\d+:\d+\)",
                              r"\1 (8000:8000:8000)")), 1, "over budget: QSPI, input setup at the rising edge"))
    cases.append(("a QSPI_IO flip-flop on core_clk", variant(
        "clock", lambda f: spoil(f, "clocks.tsv", r"(u_qspi\.command_TRELLIS_FF_Q\t)\S+", r"\1$glbnet$core_clk")),
        1, "not QSPI_SCLK"))
    cases.append(("a QSPI_IO flip-flop on the falling edge", variant(
        "edge", lambda f: spoil(f, "io.tsv", r"(QSPI_IO\[1\]\t[^\n]*u_qspi\.command_TRELLIS_FF_Q_1\t[^\n]*\t)rise\t",
                                r"\1fall\t")), 1, "on the falling edge"))
    cases.append(("no SDF", variant("nosdf", lambda f: os.remove(os.path.join(f, "tlsr.sdf"))), 1,
                  "tlsr.sdf does not exist"))
    return cases


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "place":
        place(sys.argv[2:])
    if len(sys.argv) > 1 and sys.argv[1] == "pack":
        pack(sys.argv[2:])
    keep = "--keep" in sys.argv
    top = tempfile.mkdtemp(prefix="release_gate_")
    failures = 0

    qspi = qspi_cases(top)
    for label, folder, want_status, want_text in qspi:
        status, text = call([sys.executable, os.path.join(ROOT, "scripts", "check_io_timing.py"), folder, "--only", "QSPI"])
        ok = status == want_status and want_text in text
        failures += not ok
        summary = [line for line in text.splitlines() if want_text in line][:1] or text.splitlines()[-1:]
        print(f"{'pass' if ok else 'FAIL'}  io-check, {label}: exit {status}, {summary[0] if summary else ''}")
        if not ok:
            print(text)

    def release_case(number):
        label, faults, after, want_text = RELEASE_CASES[number]
        build = Build(os.path.join(top, f"release{number}"))
        runs = release(build, faults)
        if after:
            runs = after(build, runs)
        status, text = build.judge(runs)
        if want_text is None:
            ok = status == 0 and "release: passed" in text
            summary = "release: passed" if ok else text.splitlines()[-1]
        else:
            ok = status != 0 and want_text in text and "release: FAILED" in text
            summary = next((line for line in text.splitlines() if want_text in line), text.splitlines()[-1])
        return ok, f"{'pass' if ok else 'FAIL'}  release, {label}: exit {status}, {summary.strip()}", text

    # The cases are independent, and most of their time is interpreter start-up.
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for ok, line, text in pool.map(release_case, range(len(RELEASE_CASES))):
            failures += not ok
            print(line)
            if not ok:
                print(text)

    if keep:
        print(f"release_gate_test: folders kept in {top}")
    else:
        shutil.rmtree(top)
    total = len(RELEASE_CASES) + len(qspi)
    print(f"release_gate_test: {total - failures} of {total} cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
