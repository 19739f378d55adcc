#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

# testbench parameter for each clock port of the functional constraints
PERIODS = {
    "core_clk": "CORE_PERIOD_PS",
    "rx_clk0": "RX_PERIOD_PS",
    "tx_clk": "TX_PERIOD_PS",
    "ring_clk": "RING_PERIOD_PS",
}


class CheckError(Exception):
    pass


def read_periods(sdc):
    periods = {}
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"create_clock\s.*-period\s+([\d.]+)\s+\[get_ports\s+\{?(\w+)\}?\]", line)
            if match:
                periods[match.group(2)] = float(match.group(1))
    missing = [port for port in PERIODS if port not in periods]
    if missing:
        raise CheckError(f"{sdc}: no create_clock for {' '.join(missing)}")
    others = {periods[f"rx_clk{lane}"] for lane in range(4) if f"rx_clk{lane}" in periods}
    if len(others) != 1:
        raise CheckError(f"{sdc}: the four rx clocks must share one period")
    return periods


def run(command, log, seconds):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {seconds} s")
    if result.returncode != 0:
        errors = []
        with open(log) as handle:
            for line in handle:
                place = line.split(" error:")[0]
                if " error:" in line and place not in [error.split(" error:")[0] for error in errors]:
                    errors.append(line.strip())
        raise CheckError(f"{command[0]} exited with {result.returncode}: " + " | ".join(errors[:6]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--reset-ns", type=float, required=True)
    parser.add_argument("--run-ns", type=float, required=True)
    parser.add_argument("--replace", action="append", default=[], help="rtl file=its stand-in")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        files = list(design["files"])
        top = design["top"]
        for item in args.replace:
            original, stand_in = item.split("=", 1)
            if original not in files:
                raise CheckError(f"{original} is not a design file")
            files[files.index(original)] = stand_in
        for path in files + args.model + [args.sdc, args.bench]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        periods = read_periods(args.sdc)
        os.makedirs(args.out, exist_ok=True)

        defines = [f"-Pfour_state_tb.{name}={periods[port]}" for port, name in PERIODS.items()]
        defines += [f"-Pfour_state_tb.RESET_MINIMUM_NS={args.reset_ns}", f"-Pfour_state_tb.RUN_NS={args.run_ns}"]
        compiled = os.path.join(args.out, "four_state.vvp")
        run(["iverilog", "-g2012", "-o", compiled, "-s", "four_state_tb"] + defines + [args.bench] + files + args.model,
            os.path.join(args.out, "compile.log"), args.timeout)
        log = os.path.join(args.out, "sim.log")
        run(["vvp", "-n", compiled], log, args.timeout)
        with open(log) as handle:
            lines = handle.read().splitlines()
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"four-state {args.design}: cannot run, {error}")
        print("four-state: FAIL")
        return 1

    for line in lines:
        if line.startswith("four-state ") or line.startswith("first unknown"):
            print(line)
    verdict = [line for line in lines if line.startswith("four-state:")]
    print(f"four-state {top}: reset held {args.reset_ns:g} ns, judged for {args.run_ns:g} ns after release")
    if verdict != ["four-state: PASS"]:
        if not verdict:
            print("four-state: no verdict from the testbench")
        print("four-state: FAIL")
        return 1
    print("four-state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
