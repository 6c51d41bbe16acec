#!/usr/bin/env python3
# ------------------------------------------------------------------
# idle_power.py : idle power ratio from the two power reports
# ------------------------------------------------------------------

import argparse
import re
import sys

CLOCKS = {"clk": 12.475, "reg_clk": 50.0}
MIN_ANNOTATED = 0.95
RUNS = ("idle", "workload")


class CheckError(Exception):
    pass


# ==================================================================
# Readers
# ==================================================================

def read_saif_clocks(path):
    """Window length and clock periods of the design's top scope, in ns."""
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    duration = None
    scale = None
    toggles = {}
    depth = 0
    with open(path) as handle:
        for line in handle:
            if scale is None:
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
                if match:
                    scale = int(match.group(1)) * units[match.group(2)]
            if duration is None:
                match = re.match(r"\(DURATION\s+(\d+)\)", line)
                if match:
                    duration = int(match.group(1))
            if line.lstrip().startswith("(INSTANCE"):
                depth += 1
                if depth > 2:
                    break
            match = re.match(r"\s*\((\w+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)", line)
            if depth == 2 and match and match.group(1) in CLOCKS:
                toggles[match.group(1)] = int(match.group(2))
    if duration is None or scale is None:
        raise CheckError(f"{path} has no duration or time scale")
    window = duration * scale
    periods = {}
    for clock in CLOCKS:
        if not toggles.get(clock):
            raise CheckError(f"{path} shows no activity on {clock}")
        periods[clock] = 2.0 * window / toggles[clock]
    return window, periods


def read_annotation(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    if not counts:
        raise CheckError(f"{path} holds no annotation counts")
    missing = counts.pop("unannotated", 0)
    annotated = sum(counts.values())
    return annotated, annotated + missing


def read_power(path):
    groups = {}
    macros = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["group"] and len(fields) == 6:
                groups[fields[1]] = [float(value) for value in fields[2:]]
            elif fields[:1] == ["macros"] and len(fields) == 3:
                macros = (int(fields[1]), float(fields[2]))
    if "total" not in groups or macros is None:
        raise CheckError(f"{path} is incomplete")
    return groups, macros


# ==================================================================
# Window
# ==================================================================

NET_LINE = re.compile(r"^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\) (\(TZ 0\) \(TX 0\) \(TB 0\)) \(TC (\d+)\)\)$")


def cut_window(lead_path, full_path, window_path):
    """Activity between the ends of two traces of one run from time 0."""
    with open(lead_path) as lead, open(full_path) as full, open(window_path, "w") as window:
        for number, (early, late) in enumerate(zip(lead, full), start=1):
            early = early.rstrip("\n")
            late = late.rstrip("\n")
            early_net = NET_LINE.match(early)
            late_net = NET_LINE.match(late)
            if early_net and late_net and early_net.group(1) == late_net.group(1):
                t0, t1, toggles = (int(late_net.group(index)) - int(early_net.group(index)) for index in (2, 3, 5))
                window.write(f"{late_net.group(1)} (T0 {t0}) (T1 {t1}) {late_net.group(4)} (TC {toggles}))\n")
            elif early.startswith("(DURATION ") and late.startswith("(DURATION "):
                window.write(f"(DURATION {int(late[10:-1]) - int(early[10:-1])})\n")
            elif early == late:
                window.write(late + "\n")
            else:
                raise CheckError(f"{lead_path} and {full_path} differ in structure at line {number}")
        if lead.readline() or full.readline():
            raise CheckError(f"{lead_path} and {full_path} differ in length")


# ==================================================================
# Check
# ==================================================================

def check(arguments):
    results = {}
    for run, saif, report in zip(RUNS, arguments.saif, arguments.report):
        window, periods = read_saif_clocks(saif)
        for clock, period in periods.items():
            if abs(period - CLOCKS[clock]) > 0.01 * CLOCKS[clock]:
                raise CheckError(f"{run}: {clock} ran at {period:.3f} ns, not {CLOCKS[clock]} ns")
        annotated, pins = read_annotation(report + ".annotation")
        if annotated < MIN_ANNOTATED * pins:
            raise CheckError(f"{run}: activity on {annotated} of {pins} pins, "
                             f"below {MIN_ANNOTATED:.0%} (see {report}.unannotated)")
        groups, (macros, macro_watts) = read_power(report)
        if macros == 0:
            raise CheckError(f"{run}: no SRAM macro found")
        total_watts = groups["total"][3]
        results[run] = {
            "window": window,
            "periods": periods,
            "annotated": annotated,
            "pins": pins,
            "macros": macros,
            "macro_mw": macro_watts * 1e3,
            "cells_mw": (total_watts - macro_watts) * 1e3,
            "clock_mw": groups["clock"][3] * 1e3,
        }

    if results["idle"]["macros"] != results["workload"]["macros"]:
        raise CheckError("the two runs saw different macro counts")
    if results["workload"]["cells_mw"] <= 0.0:
        raise CheckError("the workload shows no standard-cell power")

    print()
    print(f"{'run':<9} {'window ns':>10} {'clk ns':>7} {'reg_clk ns':>10} {'pins annotated':>22} "
          f"{'cells mW':>9} {'clock mW':>9} {'SRAM mW':>8}")
    for run in RUNS:
        result = results[run]
        share = result["annotated"] / result["pins"]
        print(f"{run:<9} {result['window']:>10.1f} {result['periods']['clk']:>7.3f} "
              f"{result['periods']['reg_clk']:>10.2f} "
              f"{result['annotated']:>8} of {result['pins']:<6} {share:>6.1%} "
              f"{result['cells_mw']:>9.3f} {result['clock_mw']:>9.3f} {result['macro_mw']:>8.3f}")
    print()
    print("cells: every instance but the SRAM macros, clock tree and clock gates included")
    print("clock: OpenSTA's clock network group, part of cells")

    ratio = results["idle"]["cells_mw"] / results["workload"]["cells_mw"]
    print(f"idle / workload standard-cell power: {ratio:.1%} (limit {arguments.limit:.0%})")
    print()
    if ratio > arguments.limit:
        print(f"IDLE POWER FAIL: ratio {ratio:.1%} over {arguments.limit:.0%}")
        return 1
    print("IDLE POWER PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window")
    window.add_argument("lead")
    window.add_argument("full")
    window.add_argument("output")
    judge = commands.add_parser("check")
    judge.add_argument("--limit", type=float, required=True)
    judge.add_argument("--saif", nargs=2, required=True, metavar=RUNS)
    judge.add_argument("--report", nargs=2, required=True, metavar=RUNS)
    arguments = parser.parse_args()

    if arguments.command == "window":
        cut_window(arguments.lead, arguments.full, arguments.output)
        return 0
    return check(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"IDLE POWER FAIL: {error}")
        sys.exit(1)
