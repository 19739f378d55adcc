#!/usr/bin/env python3

import argparse
import sys


def read_report(path):
    report = {"power": {}, "annotated": {}, "gates": [], "hits": [], "parasitics": None, "clock_nets": None, "gated": None, "held": {}}
    try:
        stream = open(path)
    except OSError:
        sys.exit(f"power_checks: cannot read {path}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("parasitics", "clock_nets") and len(words) == 2:
                report[words[0]] = words[1]
            elif words[0] == "held" and len(words) == 4:
                report["held"][(words[1], words[2])] = int(words[3])
            elif words[0] == "gated" and len(words) == 3:
                report["gated"] = (int(words[1]), int(words[2]))
            elif words[0] == "power" and len(words) == 9:
                groups = dict(zip(words[3::2], (float(value) for value in words[4::2])))
                report["power"][(words[1], words[2])] = groups
            elif words[0] == "annotated" and len(words) == 5:
                report["annotated"][(words[1], words[2])] = (int(words[3]), int(words[4]))
            elif words[0] == "gate" and len(words) == 5:
                report["gates"].append((words[1], words[2], words[3], float(words[4])))
            elif words[0] == "hits" and len(words) == 6:
                report["hits"].append(words[1:])
            else:
                sys.exit(f"power_checks: {path}: cannot parse '{line.strip()}'")
    if report["parasitics"] is None or report["clock_nets"] is None or report["gated"] is None \
            or not report["power"]:
        sys.exit(f"power_checks: {path} holds no power figures")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--ratio-max-pct", type=float, required=True)
    parser.add_argument("--annotated-min-pct", type=float, required=True)
    parser.add_argument("--gated-min-pct", type=float, required=True)
    args = parser.parse_args()

    top = read_report(args.top)
    lane = read_report(args.lane)

    totals = {}
    annotated = {}
    for mode in ("idle", "workload"):
        scopes = [(top, key) for key in top["power"] if key[1] == mode]
        scopes += [(lane, key) for key in lane["power"] if key[1] == mode]
        lane_scopes = [key for key in lane["power"] if key[1] == mode]
        if len(lane_scopes) != args.lanes or not any(key[1] == mode for key in top["power"]):
            sys.exit(f"power_checks: {mode} figures are missing for the top or a partition")
        groups = {"tree": 0.0, "flops": 0.0, "logic": 0.0}
        hit = 0
        total = 0
        for report, key in scopes:
            for group, value in report["power"][key].items():
                groups[group] += value
            hit += report["annotated"][key][0]
            total += report["annotated"][key][1]
        totals[mode] = groups
        annotated[mode] = 100.0 * hit / total if total else 0.0

    idle = sum(totals["idle"].values())
    full = sum(totals["workload"].values())
    if full <= 0.0:
        sys.exit("power_checks: full-load power is zero")
    ratio = 100.0 * idle / full

    reasons = []
    if "placement" in (top["parasitics"], lane["parasitics"]):
        reasons.append("placement parasitics")
    if "ideal" in (top["clock_nets"], lane["clock_nets"]):
        reasons.append("core_clk tree not built")
    estimate = f" (estimate: {', '.join(reasons)})" if reasons else ""

    print(f"{'item':<34} {'clock tree':>11} {'flops':>11} {'logic':>11} {'total':>11}")
    for mode, title in (("workload", "full x4 load, mW"), ("idle", "idle at x4, mW")):
        groups = totals[mode]
        print(f"{'core_clk power ' + title:<34} {groups['tree'] * 1e3:>11.4f} {groups['flops'] * 1e3:>11.4f} "
              f"{groups['logic'] * 1e3:>11.4f} {sum(groups.values()) * 1e3:>11.4f}")
    for scope, mode, gate, fraction in top["gates"]:
        print(f"gate {gate} passes {fraction * 100:.2f} % of core_clk edges in the {mode} window")
    for scope, mode, gate, fraction in lane["gates"]:
        print(f"partition {scope} core_clk passes {fraction * 100:.2f} % of core_clk edges in the {mode} window")

    for mode in ("idle", "workload"):
        held = sum(count for key, count in top["held"].items() if key[1] == mode)
        held += sum(count for key, count in lane["held"].items() if key[1] == mode)
        print(f"logic outputs held to one toggle a cycle, {mode} run: {held}")

    # every partition flop is behind its gate_laneN, which sits in the top
    failed = False
    behind = top["gated"][0] + args.lanes * lane["gated"][0]
    flops = top["gated"][1] + args.lanes * lane["gated"][1]
    share = 100.0 * behind / flops if flops else 0.0
    verdict = "ok" if share >= args.gated_min_pct else "FAIL"
    failed |= verdict == "FAIL"
    print(f"core_clk flops behind a regional gate: {share:.2f} % ({behind} of {flops}) (limit >= {args.gated_min_pct:g} %) {verdict}")
    for mode in ("idle", "workload"):
        share = annotated[mode]
        verdict = "ok" if share >= args.annotated_min_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"core_clk flops with bench activity, {mode} run: {share:.2f} % (limit >= {args.annotated_min_pct:g} %) {verdict}")
    verdict = "ok" if ratio <= args.ratio_max_pct else "FAIL"
    failed |= verdict == "FAIL"
    print(f"idle-ratio: {ratio:.2f} % of full x4 load (limit <= {args.ratio_max_pct:g} %) {verdict}{estimate}")
    print(f"power_checks: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
