#!/usr/bin/env python3
"""Arcs of named ports in a Liberty view"""

import argparse
import fnmatch
import re
import sys

SETUP = {"setup_rising", "setup_falling"}
HOLD = {"hold_rising", "hold_falling"}
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}


def read_pins(path):
    """{pin: {"direction", "clock", "arcs": [(timing_type, related_pin)]}} of every pin in the file"""
    pins = {}
    pin = None
    depth = 0
    pin_depth = None
    timing = None
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match and pin_depth is None:
                pin = match.group(1)
                pins[pin] = {"direction": None, "clock": False, "arcs": []}
                pin_depth = depth
            elif pin_depth is not None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                timing = {"type": "combinational", "related": None}
                pins[pin]["arcs"].append(timing)
            elif pin_depth is not None:
                field = re.match(r'\s*(\w+)\s*:\s*"?([^";]+)"?\s*;', line)
                if field:
                    name, value = field.groups()
                    if timing is not None and name == "timing_type":
                        timing["type"] = value.strip()
                    elif timing is not None and name == "related_pin":
                        timing["related"] = value.strip()
                    elif timing is None and name == "direction":
                        pins[pin]["direction"] = value.strip()
                    elif timing is None and name == "clock":
                        pins[pin]["clock"] = value.strip() == "true"
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and timing is not None and depth <= pin_depth + 1:
                timing = None
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("--ports", nargs="+", required=True, help="port names or patterns, such as scan_in[*]")
    args = parser.parse_args()

    try:
        pins = read_pins(args.lib)
    except OSError as error:
        print(f"FAIL  view_arcs: cannot read {args.lib}: {error}")
        return 1
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    print(f"view_arcs: {args.lib}, {len(pins)} pins, clocks {' '.join(clocks) or 'none'}")
    failures = 0
    if not clocks:
        print(f"FAIL  view_arcs: {args.lib} has no clock pin")
        failures += 1

    # Insertion of every clock
    for clock in clocks:
        types = {arc["type"] for arc in pins[clock]["arcs"]}
        missing = sorted(CLOCK_TREE - types)
        if missing:
            print(f"FAIL  view_arcs: clock {clock} has no {' or '.join(missing)} arc")
            failures += 1
        else:
            print(f"view_arcs: clock {clock} has its clock tree arcs")

    # Setup and hold at each input, clock to output at each output, all against a clock
    for pattern in args.ports:
        names = [name for name in pins if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
        if not names:
            print(f"FAIL  view_arcs: no pin matches {pattern}")
            failures += 1
            continue
        for name in names:
            timed = {arc["type"] for arc in pins[name]["arcs"] if arc["related"] in clocks}
            if pins[name]["direction"] == "output":
                wanted = {"clock to output": CLOCK_TO_OUTPUT}
            else:
                wanted = {"setup": SETUP, "hold": HOLD}
            missing = [kind for kind, types in wanted.items() if not timed & types]
            if missing:
                print(f"FAIL  view_arcs: {name} has no {' or '.join(missing)} arc to a clock")
                failures += 1
        print(f"view_arcs: {pattern} matches {len(names)} pins")

    print(f"view_arcs: {failures} missing" if failures else "view_arcs: every arc present")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
