#!/usr/bin/env python3

import argparse
import re
import sys

NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(\w+ \d+\))* \(TC (\d+)\)")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def rtl_register(instance):
    # yosys keeps the register's bit name and appends the cell type ($_SDFFE_PN0P_)
    name = unescape(instance)
    if name.startswith("$"):
        return None
    return name.split("$", 1)[0]


def read_window(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    for key in ("start_ns", "end_ns"):
        if key not in figures:
            sys.exit(f"power_activity: {path} has no {key}")
    return figures["start_ns"], figures["end_ns"]


def read_saif(path, prefix, wanted):
    found = {}
    stack = []
    lines = 0
    with open(path) as stream:
        for line in stream:
            lines += 1
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(unescape(text.split(None, 1)[1]))
                continue
            if text == "(NET":
                stack.append(None)
                continue
            if text == ")":
                if stack:
                    stack.pop()
                continue
            match = NET_LINE.match(line)
            if not match:
                continue
            scope = ".".join(part for part in stack if part is not None)
            if not scope.startswith(prefix):
                continue
            key = scope[len(prefix):].lstrip(".")
            key = (key + "." if key else "") + unescape(match.group(1))
            if key in wanted:
                found[key] = (int(match.group(4)), int(match.group(3)))
    if lines == 0:
        sys.exit(f"power_activity: {path} is empty")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--prefix", required=True, help="SAIF path of the bench's design instance")
    parser.add_argument("--names", required=True)
    parser.add_argument("--scope", action="append", required=True, help="instance path below the design, or . for it")
    parser.add_argument("--root", required=True, help="SAIF net of the ungated core clock, below the design")
    parser.add_argument("--out", action="append", required=True)
    args = parser.parse_args()

    start_ns, end_ns = read_window(args.window)
    window_s = (end_ns - start_ns) * 1e-9
    window_ps = (end_ns - start_ns) * 1e3
    if window_s <= 0:
        sys.exit(f"power_activity: empty window in {args.window}")

    # one object a line from power_level.tcl: index, kind (reg, cell, port,
    # gate), then the instance and pin or the port
    entries = []
    with open(args.names) as stream:
        for line in stream:
            words = line.split()
            if words:
                entries.append(words)
    if not entries:
        sys.exit(f"power_activity: {args.names} lists nothing")

    def key_of(entry, scope):
        kind = entry[1]
        base = "" if scope == "." else scope + "."
        if kind == "reg":
            register = rtl_register(entry[2])
            return None if register is None else base + register
        if kind in ("cell", "gate"):
            if entry[2] == "-":
                return base + unescape(entry[3])
            return base + unescape(entry[2]) + "." + unescape(entry[3])
        if kind == "port":
            return base + unescape(entry[2])
        sys.exit(f"power_activity: unknown entry {' '.join(entry)}")

    wanted = {args.root}
    for scope in args.scope:
        for entry in entries:
            key = key_of(entry, scope)
            if key:
                wanted.add(key)
                if key.endswith("[0]"):
                    wanted.add(key[:-3])
    toggles = read_saif(args.saif, args.prefix, wanted)
    if args.root not in toggles:
        sys.exit(f"power_activity: {args.saif} has no {args.prefix}.{args.root}")
    root_count = toggles[args.root][0]
    if root_count == 0:
        sys.exit(f"power_activity: {args.root} never toggles in {args.saif}")

    # a one-bit vector is written without its index in the SAIF
    def lookup(key):
        if key in toggles:
            return toggles[key]
        if key.endswith("[0]"):
            return toggles.get(key[:-3])
        return None

    for scope, out in zip(args.scope, args.out):
        hits = {}
        totals = {}
        missing = []
        with open(out, "w") as stream:
            for entry in entries:
                kind = entry[1]
                totals[kind] = totals.get(kind, 0) + 1
                found = lookup(key_of(entry, scope)) if key_of(entry, scope) else None
                if found is None:
                    missing.append(" ".join(entry[1:]))
                    continue
                hits[kind] = hits.get(kind, 0) + 1
                count, high = found
                duty = min(1.0, high / window_ps)
                # the scan flops drive only QN, which is low while the register holds one
                if kind == "reg" and entry[3].startswith("QN"):
                    duty = 1.0 - duty
                stream.write(f"{entry[0]} {count / window_s:.6e} {duty:.4f}\n")
                if kind == "gate":
                    stream.write(f"fraction {entry[0]} {count / root_count:.5f}\n")
            for kind in sorted(totals):
                stream.write(f"hits {kind} {hits.get(kind, 0)} {totals[kind]}\n")
            stream.write(f"window_ns {end_ns - start_ns:.1f}\n")
            stream.write(f"root_toggles {root_count}\n")
        with open(out + ".missing", "w") as stream:
            stream.write("\n".join(missing) + ("\n" if missing else ""))


if __name__ == "__main__":
    main()
