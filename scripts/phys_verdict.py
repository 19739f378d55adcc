#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path


class Check:
    def __init__(self, name):
        self.name = name
        self.failed = False
        self.items = 0
        self.notes = 0

    def item(self, ok, text):
        self.items += 1
        if ok is None:
            verdict = "info"
        elif ok:
            verdict = "pass"
        else:
            verdict = "FAIL"
            self.failed = True
        print(f"  {verdict:4}  {text}")

    def fail(self, text):
        self.item(False, text)

    def note(self, text):
        self.notes += 1
        print(f"  note  {text}")

    def finish(self):
        if self.items == 0 and self.notes == 0:
            self.fail("nothing was measured")
        print(f"{self.name}: {'FAIL' if self.failed else 'PASS'}")
        return 1 if self.failed else 0


class Incomplete(Exception):
    pass


def read_raw(path):
    path = Path(path)
    if not path.is_file():
        raise Incomplete(f"{path} is missing")
    rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise Incomplete(f"{path} is incomplete (the session stopped early)")
    return rows[:-1]


def corner_limit(text):
    corner, _, value = text.partition("=")
    return corner, float(value)


def session_name(directory):
    return Path(directory).name.replace("_", "/")


def unclocked_pins(check, directory, session):
    try:
        _, _, _, unreached = read_clocks(directory)
    except Incomplete as error:
        check.fail(f"{session}: {error}")
        return []
    counts = {}
    for clock, pin in unreached:
        counts.setdefault(clock, []).append(pin)
    for clock, pins in sorted(counts.items()):
        check.fail(f"{session} {clock}: {len(pins)} clock pins of the tree get no clock, "
                   f"so nothing they clock is timed (first {pins[0]})")
    return unreached


def flat_timing(check, args):
    for directory in args.sessions:
        session = session_name(directory)
        try:
            rows = read_raw(Path(directory) / "timing.tsv")
        except Incomplete as error:
            check.fail(f"{session}: {error}")
            continue
        if not rows:
            check.fail(f"{session}: no endpoint was timed")
        for kind, clock, endpoints, failing, worst, total in rows:
            check.item(float(worst) >= 0,
                       f"{kind} {session} {clock}: WNS {float(worst):.1f} ps, TNS {float(total):.1f} ps, "
                       f"{failing} of {endpoints} endpoints negative (limit: no negative slack)")
        unclocked_pins(check, directory, session)


def clock_targets(words):
    targets = []
    for index in range(0, len(words), 3):
        targets.append((words[index], float(words[index + 1]), float(words[index + 2])))
    return targets


def read_clocks(directory):
    sinks = {}
    gates = {}
    data = []
    unreached = []
    for row in read_raw(Path(directory) / "clocks.tsv"):
        if row[0] in ("sink", "gate") and row[-2] == "unreached":
            unreached.append((row[1], row[-1]))
        elif row[0] == "sink":
            _, clock, level, region, latency, pin = row
            sinks.setdefault(clock, []).append((level, region, float(latency), pin))
        elif row[0] == "gate":
            _, clock, gate, latency, pin = row
            gates[gate] = float(latency)
        elif row[0] == "data":
            data.append((row[1], row[2]))
        else:
            raise Incomplete(f"{directory}/clocks.tsv: unknown row {row}")
    return sinks, gates, data, unreached


def spread(latencies):
    if not latencies:
        return None
    return min(latencies), max(latencies), max(latencies) - min(latencies)


def clock_report(check, args):
    targets = clock_targets(args.targets)
    corners = [session_name(directory).split("/")[1] for directory in args.sessions]
    measured = []
    for directory in args.sessions:
        try:
            measured.append(read_clocks(directory))
        except Incomplete as error:
            check.fail(str(error))
            return
    judged_sinks, judged_gates, judged_data, unreached = measured[0]
    if not judged_sinks:
        check.fail(f"no clock sink reached at the {corners[0]} corner")

    def columns(values):
        return ", ".join(f"{corner} {value}" for corner, value in zip(corners, values))

    for clock in sorted(judged_sinks):
        target = next((t for t in targets if fnmatch.fnmatch(clock, t[0])), None)
        if target is None:
            check.fail(f"{clock}: no insertion or skew target")
            continue
        _, insertion_limit, skew_limit = target

        groups = {"every sink": lambda sink: True}
        for level in sorted({sink[0] for sink in judged_sinks[clock]}):
            groups[f"region {level}"] = lambda sink, level=level: sink[0] == level
        regions = sorted({sink[1] for sink in judged_sinks[clock]})
        if regions != ["ungated"]:
            for region in regions:
                groups[f"region {region}"] = lambda sink, region=region: sink[1] == region

        for label, member in groups.items():
            figures = [spread([sink[2] for sink in sinks.get(clock, []) if member(sink)])
                       for sinks, _, _, _ in measured]
            if figures[0] is None:
                continue
            count = sum(1 for sink in judged_sinks[clock] if member(sink))
            insertion = columns(f"{figure[1]:.1f}" if figure else "-" for figure in figures)
            skew = columns(f"{figure[2]:.1f}" if figure else "-" for figure in figures)
            check.item(figures[0][1] <= insertion_limit,
                       f"{clock} {label} ({count} sinks): insertion {insertion} ps (limit {insertion_limit:g})")
            check.item(figures[0][2] <= skew_limit,
                       f"{clock} {label} ({count} sinks): skew {skew} ps (limit {skew_limit:g})")

    for gate in args.gates:
        if gate not in judged_gates:
            check.fail(f"{gate}: clock pin not found on any clock tree")
            continue
        values = columns(f"{gates[gate]:.1f}" if gate in gates else "-" for _, gates, _, _ in measured)
        check.item(judged_gates[gate] <= args.gate_limit,
                   f"{gate} clock pin from the root: {values} ps (limit {args.gate_limit:g})")
    for clock, pin in judged_data:
        check.note(f"{clock} reaches {pin}, which has no arc from it")
    for clock, pin in unreached[:args.list]:
        check.fail(f"{clock} has no arrival at {pin}")
    if len(unreached) > args.list:
        check.fail(f"{len(unreached) - args.list} more clock pins have no arrival")


def clock_slew(check, args):
    for directory in args.sessions:
        session = session_name(directory)
        try:
            rows = read_raw(Path(directory) / "slew.tsv")
        except Incomplete as error:
            check.fail(f"{session}: {error}")
            continue
        limits = {}
        pins = {}
        for row in rows:
            if row[0] == "limit":
                _, clock, edge, value = row
                limits[(clock, edge)] = float(value)
            else:
                _, clock, edge, kind, pin, value = row
                pins.setdefault(clock, []).append((float(value), edge, kind, pin))
        if not limits:
            check.fail(f"{session}: the SDC of this mode sets no clock-path slew limit, so nothing was measured")
            continue
        corner = session.split("/")[-1]
        if corner in args.bar:
            limits = {key: min(value, args.bar[corner]) for key, value in limits.items()}
        unclocked_pins(check, directory, session)
        for clock in sorted(pins):
            if not any(key[0] == clock for key in limits):
                check.fail(f"{session} {clock}: the SDC sets no clock-path slew limit for this clock")
                continue
            judged = [(value, edge, kind, pin, limits[(clock, edge)])
                      for value, edge, kind, pin in pins[clock] if (clock, edge) in limits]
            over = sorted((entry for entry in judged if entry[0] > entry[4]), reverse=True)
            value, edge, kind, pin, limit = max(judged)
            check.item(not over,
                       f"{session} {clock}: worst clock-path slew {value:.1f} ps ({edge}) at {pin}, "
                       f"{len(over)} of {len(judged)} pin edges over (limit {limit:g} ps)")
            for value, edge, kind, pin, limit in over[:args.list]:
                print(f"          {value:8.1f} ps  {edge:4}  {kind:6}  {pin}")
        for clock, edge in sorted(limits):
            if clock not in pins:
                check.fail(f"{session} {clock}: a slew limit is set, but no tree pin was reached")


def count_rows(rows, kind):
    return {row[1]: row[2] for row in rows if row[0] == kind}


def gated_share(check, args):
    try:
        partition_rows = read_raw(args.partition)
        top_rows = read_raw(args.top)
    except Incomplete as error:
        check.fail(str(error))
        return
    partition_flops = sum(int(row[2]) for row in partition_rows if row[0] == "flops")
    top_flops = {row[1]: int(row[2]) for row in top_rows if row[0] == "flops"}
    instances = [(row[1], row[2]) for row in top_rows if row[0] == "partition"]
    if partition_flops == 0:
        check.fail(f"{args.clock}: no flop reached in the partition")
    if not instances:
        check.fail(f"{args.clock}: no partition instance reached in the top")

    for region, count in sorted(top_flops.items()):
        check.item(None, f"top flops on {args.clock}, {region}: {count}")
    for instance, region in instances:
        check.item(None, f"{instance}: {partition_flops} flops on {args.clock}, behind {region}")
    memories = {}
    for row in top_rows + partition_rows:
        if row[0] == "memory":
            memories[row[1]] = memories.get(row[1], 0) + 1
        elif row[0] == "data":
            check.note(f"{args.clock} reaches {row[1]}, which has no arc from it")
    for region, count in sorted(memories.items()):
        check.note(f"{count} memories on {args.clock}, {region}, are not flops and not counted")

    total = sum(top_flops.values()) + partition_flops * len(instances)
    gated = sum(count for region, count in top_flops.items() if region != "ungated")
    gated += partition_flops * sum(1 for _, region in instances if region != "ungated")
    if total:
        share = 100.0 * gated / total
        check.item(share >= args.limit,
                   f"{args.clock} flops behind a regional gate: {gated} of {total}, {share:.1f}% (limit at least {args.limit:g}%)")


def slvt_share(check, args):
    try:
        partition = {row[1]: int(row[2]) for row in read_raw(args.partition) if row[0] == "cells"}
        top = {row[1]: int(row[2]) for row in read_raw(args.top) if row[0] == "cells"}
    except Incomplete as error:
        check.fail(str(error))
        return
    copies = top["partition"]
    if copies == 0:
        check.fail("no partition instance in the top")
    for level, cells in (("partition", partition), ("top", top)):
        check.item(None, f"{level}: {cells['slvt']} SLVT of {cells['standard']} standard cells "
                         f"({cells['fill_tap']} fill and tap cells left out)")
    slvt = top["slvt"] + copies * partition["slvt"]
    standard = top["standard"] + copies * partition["standard"]
    if standard == 0:
        check.fail("no standard cell counted")
        return
    share = 100.0 * slvt / standard
    check.item(share <= args.limit,
               f"SLVT share, top and {copies} partitions: {slvt} of {standard}, {share:.2f}% (limit at most {args.limit:g}%)")


def floorplan_figures(check, args):
    try:
        partition = read_raw(args.partition)
        top = read_raw(args.top)
    except Incomplete as error:
        check.fail(str(error))
        return
    area = {row[1]: float(row[2]) for row in partition if row[0] == "area"}
    free = area["core"] - area["macros"]
    if free <= 0:
        check.fail(f"partition core area less macros is {free:.2f} um2")
    else:
        utilization = 100.0 * area["cells"] / free
        check.item(abs(utilization - args.utilization) <= args.tolerance,
                   f"partition utilization: {area['cells']:.1f} um2 of cells in {free:.1f} um2, {utilization:.1f}% "
                   f"(target {args.utilization:g}%, fails beyond {args.tolerance:g} points either way)")

    outlines = [(row[1], *map(float, row[2:6])) for row in top if row[0] == "partition"]
    if len(outlines) < 2:
        check.fail(f"{len(outlines)} partition instances in the top, no channel between them")
    for west, east in zip(outlines, outlines[1:]):
        name, _, west_y0, west_x1, west_y1 = west
        east_name, east_x0, east_y0, _, east_y1 = east
        if min(west_y1, east_y1) <= max(west_y0, east_y0):
            check.fail(f"channel {name} to {east_name}: the two are not in one row")
            continue
        width = east_x0 - west_x1
        check.item(width <= args.channel + 1e-6,
                   f"channel {name} to {east_name}: {width:.3f} um (limit {args.channel:g} um)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="check", required=True)

    command = commands.add_parser("flat-timing")
    command.add_argument("sessions", nargs="+")
    command.set_defaults(run=flat_timing)

    command = commands.add_parser("clock-report")
    command.add_argument("--targets", nargs="+", required=True)
    command.add_argument("--gates", nargs="+", required=True)
    command.add_argument("--gate-limit", type=float, required=True)
    command.add_argument("--list", type=int, default=10)
    command.add_argument("sessions", nargs="+")
    command.set_defaults(run=clock_report)

    command = commands.add_parser("clock-slew")
    command.add_argument("--list", type=int, default=10)
    command.add_argument("--bar", action="append", default=[], type=corner_limit,
                         help="CORNER=PS, a tighter limit than the SDC's at one corner")
    command.add_argument("sessions", nargs="+")
    command.set_defaults(run=clock_slew)

    command = commands.add_parser("gated-share")
    command.add_argument("--clock", required=True)
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("partition")
    command.add_argument("top")
    command.set_defaults(run=gated_share)

    command = commands.add_parser("slvt-share")
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("partition")
    command.add_argument("top")
    command.set_defaults(run=slvt_share)

    command = commands.add_parser("floorplan-figures")
    command.add_argument("--utilization", type=float, required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--channel", type=float, required=True)
    command.add_argument("partition")
    command.add_argument("top")
    command.set_defaults(run=floorplan_figures)

    args = parser.parse_args()
    if hasattr(args, "bar"):
        args.bar = dict(args.bar)
    check = Check(args.check)
    try:
        args.run(check, args)
    except (KeyError, ValueError, IndexError) as error:
        check.fail(f"unreadable figures: {error!r}")
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
