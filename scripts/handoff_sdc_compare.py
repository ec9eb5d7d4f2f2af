#!/usr/bin/env python3
"""Port groups timed with the hand-off's constraints against the flow's final timing"""

import argparse
import csv
import sys

KEY = ("level", "mode", "corner", "group", "check")


def read(paths):
    table = {}
    for path in paths:
        with open(path) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                table[tuple(row[name] for name in KEY)] = row["slack_ps"]
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", nargs="+", required=True, help="the flow's slacks, as it times them")
    parser.add_argument("--flow-no-crpr", nargs="+", required=True, help="the same without credit for the reference register's clock path")
    parser.add_argument("--handoff", nargs="+", required=True, help="slacks in a plain timer with the hand-off's files")
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        flow, plain, handoff = read(args.flow), read(args.flow_no_crpr), read(args.handoff)
    except (OSError, KeyError, csv.Error) as error:
        print(f"FAIL  sdc_compare: {error}")
        return 1
    if not handoff:
        print("FAIL  sdc_compare: no slack from the hand-off's constraints")
        return 1

    failures = 0
    rows = []
    for key in sorted(handoff):
        name = "/".join((key[0], "handoff_sdc") + key[1:])
        if key not in plain or key not in flow:
            print(f"FAIL  {name}  the flow's timing has no figure for this group")
            failures += 1
            continue
        ours, reference, credited = handoff[key], plain[key], flow[key]
        if "none" in (ours, reference):
            ok = ours == reference
            figure = f"hand-off {ours}, flow {reference}"
            difference = ""
        else:
            gap = float(ours) - float(reference)
            ok = abs(gap) <= args.tolerance
            figure = f"hand-off {float(ours):.2f} ps, flow {float(reference):.2f} ps, difference {gap:+.2f} ps"
            difference = f"{gap:.2f}"
        credit = "" if "none" in (credited, reference) else f"{float(credited) - float(reference):.2f}"
        if credit and abs(float(credit)) > 0.005:
            figure += f" (the flow credits {float(credit):.2f} ps more for the reference register's clock path)"
        print(f"{'ok' if ok else 'FAIL':5} {name}  {figure}")
        failures += not ok
        rows.append(key + (ours, reference, credited, difference, credit))

    # Groups whose setup and hold are both untimed were not compared
    groups = {key[:4] for key in handoff}
    for group in sorted(groups):
        if all(handoff.get(group + (check,)) == "none" for check in ("setup", "hold")):
            print(f"FAIL  {'/'.join((group[0], 'handoff_sdc') + group[1:])}  neither setup nor hold is timed, so nothing was compared")
            failures += 1

    with open(args.output, "w") as file:
        file.write("\t".join(KEY + ("handoff_ps", "flow_no_crpr_ps", "flow_ps", "difference_ps", "crpr_credit_ps")) + "\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    print(f"sdc_compare: {len(rows)} checks of {len(groups)} groups compared within {args.tolerance} ps, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
