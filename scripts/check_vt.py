#!/usr/bin/env python3
"""Threshold voltage share of a level's cells"""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def read_masters(path):
    """Masters of every instance, from the COMPONENTS of a DEF or the instances of a netlist."""
    masters = []
    with open(path) as text:
        if path.endswith(".def"):
            inside = False
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    found = COMPONENT.match(line)
                    if found:
                        masters.append(found.group(1))
        else:
            for line in text:
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    masters.append(found.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF or netlist of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"vt_share: {args.level} from {args.layout}")
    try:
        masters = read_masters(args.layout)
    except OSError as error:
        print(f"FAIL  cannot read {args.layout}: {error}")
        return 1

    # Count standard cells by flavor, leaving out fill, decap and taps, which carry no logic
    counts = collections.Counter()
    for master in masters:
        found = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if found and not master.startswith(PHYSICAL):
            counts[FLAVORS.get(found.group(1), found.group(1))] += 1
    cells = sum(counts.values())
    if not cells:
        print(f"FAIL  {args.level}/vt_share/slvt  no standard cells in {args.layout} (limit {args.limit:g}%)")
        return 1
    for flavor, count in sorted(counts.items()):
        print(f"vt_share: {flavor:5} {count:7} cells, {100 * count / cells:5.1f}%")

    share = 100 * counts["SLVT"] / cells
    ok = share <= args.limit
    print(f"{'ok' if ok else 'FAIL':5} {args.level}/vt_share/slvt  {share:.1f}% of {cells} cells "
          f"(limit {args.limit:g}%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
