#!/usr/bin/env python3
"""Global-route overflow of a level: the full route's final congestion report and any later reroute's report"""

import argparse
import os
import re
import sys

# A row of the final congestion report: layer, resource, demand, usage, then max H / max V / total
LAYER_ROW = re.compile(r"^(M\d+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")
TOTAL_ROW = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")
# An entry of a congestion report file
CONGESTION = re.compile(r"comment:\s*capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)")


def read_final_report(path):
    """Overflow by layer and in total from the last final congestion report in a log, or None if there is none."""
    reports = []
    current = None
    with open(path, errors="replace") as text:
        for line in text:
            if "Final congestion report" in line:
                current = {"layers": {}, "total": None}
                continue
            if current is None:
                continue
            found = LAYER_ROW.match(line.strip())
            if found:
                current["layers"][found.group(1)] = int(found.group(2))
                continue
            found = TOTAL_ROW.match(line.strip())
            if found:
                current["total"] = int(found.group(1))
                reports.append(current)
                current = None
    return reports[-1] if reports else None


def read_congestion_file(path):
    """Entries over capacity and the tracks by which they are over, from a congestion report file."""
    entries = 0
    tracks = 0
    with open(path, errors="replace") as text:
        for line in text:
            found = CONGESTION.search(line)
            if found:
                entries += 1
                tracks += int(found.group(3))
            elif "violation type" in line or "bbox" in line or "srcs" in line or not line.strip():
                continue
            else:
                raise ValueError(f"unread line: {line.strip()[:80]}")
    return entries, tracks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the level's global route stage")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", action="append", default=[],
                        help="congestion report file of a later reroute in the same stage")
    parser.add_argument("--since", required=True,
                        help="input database of the stage; a report file older than it is from an earlier run")
    args = parser.parse_args()

    item = f"{args.level}/route/overflow"
    try:
        final = read_final_report(args.log)
    except OSError as error:
        print(f"FAIL  {item}  cannot read {args.log}: {error}")
        return 1
    if final is None:
        print(f"FAIL  {item}  no final congestion report in {args.log}")
        return 1
    layers = ", ".join(f"{layer} {tracks}" for layer, tracks in final["layers"].items() if tracks)
    print(f"overflow: {args.level} global route {final['total']} tracks"
          f"{' (' + layers + ')' if layers else ''}, from {args.log}")
    figures = [f"{final['total']} tracks at global route"]
    over = final["total"] > 0

    for path in args.report:
        if not os.path.exists(path):
            print(f"overflow: {path} not written, so no reroute left overflow")
            continue
        if os.path.getmtime(path) < os.path.getmtime(args.since):
            print(f"FAIL  {item}  {path} is older than {args.since}, from an earlier run")
            return 1
        try:
            entries, tracks = read_congestion_file(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {item}  cannot read {path}: {error}")
            return 1
        print(f"overflow: {entries} gcells over capacity by {tracks} tracks in {path}")
        figures.append(f"{tracks} tracks in {entries} gcells in {os.path.basename(path)}")
        over = over or tracks > 0

    print(f"{'FAIL' if over else 'ok':5} {item}  {', '.join(figures)} (limit 0)")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
