#!/usr/bin/env python3
"""Stand-alone constraints of one mode and corner for the hand-off"""

import argparse
import csv
import re
import sys

REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
BUDGET = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (-?[0-9.]+)")
SIGNOFF_ONLY = re.compile(r"^if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\s*$")
FLOW_ONLY = re.compile(r"^if \{!\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\s*$")
SHIFT_ENABLE = re.compile(r"^set_case_analysis 1 \[get_ports scan_en\]\s*$")

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, and so leaves the registers
# behind the gate untimed. Hold the scan flops' enable instead, which is all that the port's case analysis selects.
SHIFT_PINS = """# Hold scan_en high at the scan flops while the chains shift. The clock gates' test enable is left out, because
# OpenSTA passes no clock edge through a clock gate whose enable is held at 1.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -quiet [lmap flop $scan_flops { string cat [get_full_name $flop] /SE }]]
# Leave scan_en's own paths untimed, as they are under the port's case analysis, since it does not switch while shifting.
set_false_path -from [get_ports scan_en]""".splitlines()


def arrivals(path, level, mode, corner):
    """{clock: (late, early, pin)} of the reference session"""
    found = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if (row["level"], row["mode"], row["corner"]) == (level, mode, corner):
                found[row["clock"]] = (float(row["late_ps"]), float(row["early_ps"]), row["reference_pin"])
    return found


def resolve(lines, clocks, source, corner):
    """The SDC's lines with every budget counted from numbers, and the sign-off branch of each mode switch"""
    out = []
    references = {}
    block = None
    pending_comments = []
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        stripped = text.strip()
        where = f"{source}:{number}"
        if block is not None:
            if stripped == "}":
                block = None
                continue
            if block == "keep":
                out.append(stripped)
            continue
        if stripped.startswith("#") or not stripped:
            pending_comments.append(text)
            continue
        if SIGNOFF_ONLY.match(stripped):
            block = "keep"
            out.extend(pending_comments)
            pending_comments = []
            continue
        if FLOW_ONLY.match(stripped):
            block = "drop"
            pending_comments = []
            continue
        out.extend(pending_comments)
        pending_comments = []
        if stripped.startswith("source "):
            continue
        match = REFERENCE.match(stripped)
        if match:
            name, clock = match.groups()
            if clock not in clocks:
                raise ValueError(f"{where}: no reference arrival of {clock} at {corner}")
            late, early, pin = clocks[clock]
            references[name] = clock
            out.append(f"# {clock} at its reference register ({pin}) at {corner}, late and early")
            out.append(f"set {name}_clock {clock}")
            out.append(f"set {name}_late {late:.2f}")
            out.append(f"set {name}_early {early:.2f}")
            continue

        def budget(match):
            command, name, side, value = match.groups()
            if name not in references:
                raise ValueError(f"{where}: ${name} is not a reference set by at_mean_arrival")
            # An input launches from the reference register's clock, an output is captured by it
            if command == "set_input_delay":
                edge, sign = ("late" if side == "max" else "early"), "+"
            else:
                edge, sign = ("early" if side == "max" else "late"), "-"
            return f"{command} -clock ${name}_clock -{side} [expr {{{value} {sign} ${name}_{edge}}}]"

        text = BUDGET.sub(budget, text)
        if SHIFT_ENABLE.match(stripped):
            if out and out[-1].startswith("#"):
                out.pop()
            out.extend(SHIFT_PINS)
            continue
        if "{*}$" in text or "::env" in text or "at_mean_arrival" in text or "mean_clock_arrival" in text:
            raise ValueError(f"{where}: cannot resolve: {stripped}")
        out.append(text)
    if block is not None:
        raise ValueError(f"{source}: an if block is not closed")
    out.extend(pending_comments)
    return out, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--clocks", required=True, help="reference arrivals written by the reference session")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    clocks = arrivals(args.clocks, args.level, args.mode, args.corner)
    with open(args.sdc) as file:
        lines = file.readlines()
    try:
        body, references = resolve(lines, clocks, args.sdc, args.corner)
    except ValueError as error:
        print(f"FAIL  handoff_sdc: {error}")
        return 1
    if not references:
        print(f"FAIL  handoff_sdc: {args.sdc} sets no budget reference")
        return 1

    title = body[0] if body and body[0].startswith("#") else f"# {args.level}, {args.mode} mode"
    header = [
        f"{title}, {args.corner}",
        "",
        f"# Written by scripts/handoff_sdc.py from {args.sdc} and the routed layout's clock arrival at {args.corner}.",
        "# The port budgets count from a register near the mean clock arrival. Here that arrival is a number,",
        "# so that the file reads in a plain timer with nothing but the hand-off's netlist, parasitics and Liberty.",
    ]
    with open(args.output, "w") as file:
        file.write("\n".join(header + body[1:]) + "\n")
    print(f"handoff_sdc: wrote {args.output} ({', '.join(f'{name} from {clock}' for name, clock in references.items())})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
