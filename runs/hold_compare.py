#!/usr/bin/env python3
"""Hold buffers of the clock tree stage against the final layout"""

import argparse
import collections
import csv
import math
import re
import statistics


def read_runs(path):
    with open(path) as text:
        return {row["head"]: row for row in csv.DictReader(text, delimiter="\t")}


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def end_kind(pin):
    if pin.endswith("/SI"):
        return "shift (SI)"
    if pin.startswith("g_tile"):
        return "tile input"
    if "u_ram/u_ram" in pin:
        return "SRAM input"
    if "/" not in pin:
        return "output port"
    return "register D"


def start_kind(pin):
    if "/" not in pin:
        return "input port"
    if pin.startswith("g_tile"):
        return "tile output"
    if "u_ram/u_ram" in pin:
        return "SRAM"
    return "register"


def spare(row, keep):
    """Buffers of a run that its path's slack could spare at both corners, keep ps held back"""
    count = row["ff_count"]
    best = int(count) if count not in ("-", "") else 0
    for corner in ("ff", "ss"):
        slack = number(row[corner + "_slack"])
        if slack is None or row[corner + "_count"] in ("-", "0"):
            continue
        each = number(row[corner + "_buffers"]) / int(row[corner + "_count"])
        best = min(best, max(0, math.floor((slack - keep) / each)))
    return best


def median(values):
    values = [value for value in values if value is not None]
    return round(statistics.median(values), 1) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cts", help="runs of the clock tree stage, from hold_paths.tcl")
    parser.add_argument("final", help="the same runs timed on the final layout")
    parser.add_argument("--placed", help="hold buffers that placement added, one a line, left out")
    parser.add_argument("--keep", type=float, default=5.0, help="hold slack kept in hand, ps")
    args = parser.parse_args()

    cts = read_runs(args.cts)
    final = read_runs(args.final)
    placed = set()
    if args.placed:
        placed = {line.strip() for line in open(args.placed) if line.strip()}

    # Sort each run by the corner that drove it and by its path's ends
    runs = []
    for head, row in cts.items():
        cells = [cell for cell in row["cells"].split(",") if cell not in placed]
        if not cells:
            continue
        ff, ss = number(row["ff_bare"]), number(row["ss_bare"])
        corner = "ff" if (ff if ff is not None else 1e9) <= (ss if ss is not None else 1e9) else "ss"
        runs.append({"buffers": len(cells), "corner": corner, "cts": row, "final": final.get(head, {}),
                     "kind": (start_kind(row[corner + "_start"]), end_kind(row[corner + "_end"]))})
    print(f"hold_compare: {len(runs)} runs, {sum(run['buffers'] for run in runs)} buffers of the clock tree stage")

    # Buffers by corner and by kind of path
    by_corner = collections.Counter()
    by_kind = collections.Counter()
    for run in runs:
        by_corner[run["corner"]] += run["buffers"]
        by_kind[run["kind"]] += run["buffers"]
    print("hold_compare: buffers by the corner that missed more, " +
          ", ".join(f"{corner.upper()} {count}" for corner, count in by_corner.most_common()))
    print(f"{'start':<12} {'end':<12} {'buffers':>7} {'bare FF':>8} {'bare SS':>8} {'cts FF':>7} "
          f"{'final bare FF':>13} {'final FF':>8} {'spare cts':>9} {'spare final':>11}")
    for kind, count in by_kind.most_common():
        group = [run for run in runs if run["kind"] == kind]
        weighted = lambda stage, field: median(
            [number(run[stage].get(field)) for run in group for _ in range(run["buffers"])])
        spare_cts = sum(min(run["buffers"], spare(run["cts"], args.keep)) for run in group)
        spare_final = sum(spare(run["final"], args.keep) for run in group if run["final"])
        print(f"{kind[0]:<12} {kind[1]:<12} {count:>7} {weighted('cts', 'ff_bare'):>8} {weighted('cts', 'ss_bare'):>8} "
              f"{weighted('cts', 'ff_slack'):>7} {weighted('final', 'ff_bare'):>13} {weighted('final', 'ff_slack'):>8} "
              f"{spare_cts:>9} {spare_final:>11}")

    # Change of each part of the FF path from the clock tree stage to the final layout
    parts = []
    for part in ("launch", "data", "capture", "check", "bare", "buffers", "count", "slack"):
        changes = [number(run["final"].get("ff_" + part)) - number(run["cts"]["ff_" + part]) for run in runs
                   if number(run["final"].get("ff_" + part)) is not None and number(run["cts"]["ff_" + part]) is not None]
        parts.append(f"{part} {median(changes):+.1f}")
    print("hold_compare: median change at FF, clock tree stage to final, " + ", ".join(parts))
    added = sum(int(run["final"]["ff_count"]) - int(run["cts"]["ff_count"]) for run in runs
                if run["final"] and run["final"]["ff_count"] != "-" and run["cts"]["ff_count"] != "-")
    print(f"hold_compare: {added} more hold buffers on these paths on the final layout")
    floor = min(number(run["cts"]["ff_slack"]) for run in runs if number(run["cts"]["ff_slack"]) is not None)
    print(f"hold_compare: least FF slack through a run on the clock tree stage's estimate {floor:.1f} ps")


if __name__ == "__main__":
    main()
