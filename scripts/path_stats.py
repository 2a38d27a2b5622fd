#!/usr/bin/env python3
"""Setup paths of a routed nextpnr run, counted by unit, from its SDF.

usage: path_stats.py SDF [--clocks TSV] [--clock NAME] [--period NS] [--top N] [--skip REGEX]
                    [--trace REGEX] [--placement TSV] [--hold]

nextpnr reports one critical path per clock. This reads the SDF that
nextpnr writes with --sdf (maximum delays), propagates arrival times from
every clocked output through the combinational cells, and lists each
endpoint whose slack against the period is negative, grouped by the unit
of its start and end point. With --clocks (the clocks.tsv that
flow/post_route.py writes) only paths that start and end on the clock
named by --clock are counted; without it every cell is taken to run on
one clock. --skip drops endpoints whose cell name matches (synchronizers,
for example). --trace prints the worst path into each of the first --top
failing endpoints whose pin matches, pin by pin, with the cell sites from
the placement.tsv of flow/post_route.py when --placement names it.

--hold checks hold instead: the earliest arrival at each data pin, from the
minimum delays, against the pin's hold time, for paths that start and end
on exactly the clock named by --clock. --clock may be given more than once
there, --output writes the result to a file as well, and the exit status
is non-zero when any endpoint fails. nextpnr's SDF gives the global
clock network no delay, so both edges are taken as ideal and a path
launched on the falling edge is checked as if launched on the rising one,
which can only understate its slack.
"""
import argparse
import collections
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')


def tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from TOKEN.findall(line)


def parse(path):
    """Returns the SDF as nested lists."""
    stack = [[]]
    for tok in tokens(path):
        if tok == "(":
            stack.append([])
        elif tok == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(tok)
    if len(stack) != 1 or not stack[0]:
        sys.exit(f"path_stats: {path}: unbalanced or empty SDF")
    return stack[0][0]


def unescape(name):
    return name.replace("\\", "")


def worst(triple):
    """'(a:b:c)' parsed as ['a:b:c'] -> c in ns"""
    value = triple[0] if triple else "0:0:0"
    return float(value.split(":")[-1]) / 1000.0


def best(triple):
    """'(a:b:c)' parsed as ['a:b:c'] -> a in ns"""
    value = triple[0] if triple else "0:0:0"
    return float(value.split(":")[0]) / 1000.0


def unit_of(cell):
    """the first two levels of the hierarchy, without flip-flop suffixes"""
    name = cell.split("$")[0]
    parts = [part for part in name.split(".") if part]
    if not parts:
        return "(top)"
    if len(parts) == 1:
        return "(top)"
    head = parts[0]
    if head.startswith("g_") and len(parts) > 2:
        return f"{head}.{parts[1]}"
    return head if len(parts) <= 2 else f"{head}.{parts[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--period", type=float, default=6.4)
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--skip", default=r"_sync|sync_|\.sync|cdc|_meta|gray")
    parser.add_argument("--clocks")
    parser.add_argument("--clock", action="append")
    parser.add_argument("--output")
    parser.add_argument("--trace")
    parser.add_argument("--placement")
    parser.add_argument("--hold", action="store_true")
    args = parser.parse_args()
    clocks = args.clock or ["core_clk"]
    if not args.hold and len(clocks) > 1:
        sys.exit("path_stats: more than one --clock only with --hold")
    args.clock = clocks[0]

    root = parse(args.sdf)
    interconnect = collections.defaultdict(list)
    iopath = collections.defaultdict(list)
    clock_out = {}
    clock_early = {}
    setup = {}
    hold = {}
    cell_type = {}
    for item in root:
        if not isinstance(item, list) or not item or item[0] != "CELL":
            continue
        fields = {entry[0]: entry for entry in item[1:] if isinstance(entry, list) and entry}
        ctype = fields["CELLTYPE"][1].strip('"')
        instance = unescape(fields["INSTANCE"][1]) if len(fields["INSTANCE"]) > 1 else ""
        cell_type[instance] = ctype
        for block in fields.get("DELAY", [])[1:]:
            for entry in block[1:]:
                if entry[0] == "INTERCONNECT":
                    src, dst = unescape(entry[1]), unescape(entry[2])
                    interconnect[src].append((dst, worst(entry[3]), best(entry[3])))
                elif entry[0] == "IOPATH":
                    src, dst = entry[1], entry[2]
                    if isinstance(src, list):
                        src = src[1]
                    delay = worst(entry[3])
                    early = best(entry[3])
                    if src in ("CLK", "WCK", "CLKA", "CLKB", "CLKR", "CLKW"):
                        key = f"{instance}/{dst}"
                        clock_out[key] = max(clock_out.get(key, 0.0), delay)
                        clock_early[key] = min(clock_early.get(key, early), early)
                    else:
                        iopath[f"{instance}/{src}"].append((f"{instance}/{dst}", delay, early))
        for check in fields.get("TIMINGCHECK", [])[1:]:
            if check[0] in ("SETUPHOLD", "SETUP"):
                pin = check[1][1] if isinstance(check[1], list) else check[1]
                key = f"{instance}/{pin}"
                setup[key] = max(setup.get(key, 0.0), worst(check[3]))
                if check[0] == "SETUPHOLD" and len(check) > 4:
                    hold[key] = max(hold.get(key, 0.0), worst(check[4]))
    if not interconnect or not clock_out:
        sys.exit("path_stats: no interconnect or no clocked outputs in the SDF")

    # arrival by relaxation in topological order of the pin graph
    successors = collections.defaultdict(list)
    indegree = collections.Counter()
    for src, arcs in list(interconnect.items()) + list(iopath.items()):
        for dst, delay, early in arcs:
            successors[src].append((dst, delay, early))
            indegree[dst] += 1
    arrival = {}
    origin = {}
    previous = {}
    soonest = {}
    soonest_origin = {}
    ready = collections.deque()
    for pin, delay in clock_out.items():
        arrival[pin] = delay
        origin[pin] = pin.rsplit("/", 1)[0]
        soonest[pin] = clock_early[pin]
        soonest_origin[pin] = origin[pin]
    nodes = set(successors) | set(indegree)
    for pin in nodes:
        if indegree[pin] == 0:
            ready.append(pin)
    seen = 0
    while ready:
        pin = ready.popleft()
        seen += 1
        for dst, delay, early in successors.get(pin, ()):
            if pin in arrival:
                value = arrival[pin] + delay
                if value > arrival.get(dst, -1.0):
                    arrival[dst] = value
                    origin[dst] = origin[pin]
                    previous[dst] = pin
                value = soonest[pin] + early
                if dst not in soonest or value < soonest[dst]:
                    soonest[dst] = value
                    soonest_origin[dst] = soonest_origin[pin]
            indegree[dst] -= 1
            if indegree[dst] == 0:
                ready.append(dst)
    if seen < len(nodes):
        print(f"path_stats: {len(nodes) - seen} pins on combinational loops left out", file=sys.stderr)

    clock_of = None
    if args.clocks:
        clock_of = {}
        with open(args.clocks) as handle:
            for line in handle:
                cell, net = line.rstrip("\n").split("\t")
                clock_of[cell] = net
        for clock in clocks:
            if not any(clock in net for net in clock_of.values()):
                sys.exit(f"path_stats: no cell on a clock named {clock} in {args.clocks}")

    # cells split by the SDF writer (carry and RAM halves) are not in the
    # map and count as on the clock
    def on_clock(cell):
        return clock_of is None or cell not in clock_of or args.clock in clock_of[cell]

    if args.hold:
        if clock_of is None:
            sys.exit("path_stats: --hold needs --clocks")
        lines, failed = [], False
        for clock in clocks:
            def exactly_on(cell):
                net = clock_of.get(cell)
                return net == f"$glbnet${clock}" or (net or "").startswith(f"$glbnet${clock}$")

            checked, short = 0, []
            for pin, required in hold.items():
                cell = pin.rsplit("/", 1)[0]
                if pin not in soonest or not (exactly_on(cell) and exactly_on(soonest_origin[pin])):
                    continue
                checked += 1
                slack = soonest[pin] - required
                short.append((slack, soonest_origin[pin], pin))
            if not checked:
                lines.append(f"hold on {clock}: no hold check on a path of this clock")
                failed = True
                continue
            short.sort()
            failing = [entry for entry in short if entry[0] < 0]
            failed |= bool(failing)
            lines.append(f"hold on {clock}: {checked} endpoints checked, {len(failing)} failing, "
                         f"worst hold slack {short[0][0]:.3f} ns")
            for slack, start, end in short[:args.top]:
                lines.append(f"{slack:8.3f}  {start} -> {end}")
        print("\n".join(lines))
        if args.output:
            with open(args.output, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        sys.exit(1 if failed else 0)

    skip = re.compile(args.skip) if args.skip else None
    failing = []
    for pin, required in setup.items():
        if pin not in arrival:
            continue
        cell = pin.rsplit("/", 1)[0]
        if skip and (skip.search(cell) or skip.search(origin[pin])):
            continue
        if not (on_clock(cell) and on_clock(origin[pin])):
            continue
        slack = args.period - arrival[pin] - required
        if slack < 0:
            failing.append((slack, origin[pin], pin))
    if not setup:
        sys.exit("path_stats: no setup checks in the SDF")

    failing.sort()
    print(f"endpoints checked: {len(setup)}, failing at {args.period} ns: {len(failing)}")
    if failing:
        print(f"worst slack {failing[0][0]:.3f} ns, total negative slack {sum(s for s, _, _ in failing):.1f} ns")
    groups = collections.defaultdict(list)
    for slack, start, end in failing:
        groups[(unit_of(start), unit_of(end.rsplit('/', 1)[0]))].append(slack)
    print("\nfailing endpoints by start unit -> end unit:")
    print(f"{'count':>6} {'worst':>8}  start -> end")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: -len(item[1]))[:args.top]:
        print(f"{len(slacks):6d} {min(slacks):8.3f}  {start} -> {end}")
    print(f"\nworst {args.top} endpoints:")
    for slack, start, end in failing[:args.top]:
        print(f"{slack:8.3f}  {start} -> {end}")

    if args.trace:
        site = {}
        if args.placement:
            with open(args.placement) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) >= 4:
                        site[fields[0]] = f"({fields[2]},{fields[3]})"
        pattern = re.compile(args.trace)
        traced = [entry for entry in failing if pattern.search(entry[2])][:args.top]
        if not traced:
            sys.exit(f"path_stats: no failing endpoint matches {args.trace}")
        for slack, start, end in traced:
            print(f"\npath into {end}, slack {slack:.3f} ns:")
            chain = [end]
            while chain[-1] in previous:
                chain.append(previous[chain[-1]])
            before = 0.0
            for pin in reversed(chain):
                cell = pin.rsplit("/", 1)[0]
                print(f"  {arrival[pin]:7.3f} {arrival[pin] - before:+7.3f}  {site.get(cell, ''):>10}  {pin}")
                before = arrival[pin]


if __name__ == "__main__":
    main()
