#!/usr/bin/env python3
"""Cells that no timing need may hold"""

import argparse
import collections
import sys

from cell_kinds import CLOCK_TREE, HOLD, ORIGINS, kind_of, leaf, read_def, read_lefs

DESIGNED = ("wrap_lane",)


def output_pins(layout, masters):
    """Net on each cell's output pin, and the loads of every net"""
    driven = {}
    loads = collections.defaultdict(list)
    for name, net in layout["nets"].items():
        for inst, pin in net["pins"]:
            cell = layout["cells"].get(inst)
            if inst == "PIN" or cell is None:
                loads[name].append((inst, pin))
            elif pin in masters.get(cell[0], {}).get("outputs", ()):
                driven[inst] = name
            else:
                loads[name].append((inst, pin))
    return driven, loads


def series(layout, driven, loads, member):
    """Runs of cells, each the only load of the one before, for the cells that member accepts"""
    after = {}
    for name in layout["cells"]:
        if not member(name) or name not in driven:
            continue
        sinks = loads[driven[name]]
        if len(sinks) == 1 and sinks[0][0] != "PIN" and member(sinks[0][0]):
            after[name] = sinks[0][0]
    heads = set(after) - set(after.values())
    runs = []
    for head in sorted(heads):
        run = [head]
        while run[-1] in after:
            run.append(after[run[-1]])
        runs.append(run)
    return runs


def hops(layout, run):
    """Longest distance from one cell of a run to the next, in um"""
    places = [layout["cells"][name][1] for name in run]
    if any(place is None for place in places):
        return 0.0
    return max(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(places, places[1:])) / layout["units"]


def read_slacks(path):
    slacks = {}
    with open(path) as text:
        for line in text:
            words = line.split("\t")
            if words[0] == "cell" or len(words) < 5:
                continue
            slacks[words[0]] = tuple(float(word) if word.strip() not in ("", "INF") else float("inf")
                                     for word in words[1:5])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF of the level")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--names", help="write the cells to time here, one a line, and stop")
    parser.add_argument("--slacks", help="slacks of those cells from the timing session")
    parser.add_argument("--hold-margin", type=float, default=5.0, help="hold slack kept in hand, ps")
    parser.add_argument("--setup-margin", type=float, default=20.0, help="setup slack kept in hand, ps")
    parser.add_argument("--reach", type=float, default=10.0, help="longest hop between buffers merged into one, um")
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    print(f"cell_candidates: reading {args.layout}", file=sys.stderr)
    layout = read_def(args.layout)
    if not layout["nets"]:
        sys.exit(f"cell_candidates: no nets in {args.layout}")
    missing = sorted({cell[0] for cell in layout["cells"].values() if cell[0] not in masters})
    if missing:
        sys.exit(f"cell_candidates: no LEF for {', '.join(missing[:5])}")
    driven, loads = output_pins(layout, masters)
    master = {name: cell[0] for name, cell in layout["cells"].items()}
    area = {name: masters.get(cell[0], {}).get("area", 0.0) for name, cell in layout["cells"].items()}

    # Hold buffers in series, a single one counting as a run of one
    def is_hold(name):
        return bool(HOLD.match(leaf(name))) or master.get(name, "").startswith(("HB", "DLY"))
    hold_runs = series(layout, driven, loads, is_hold)
    in_runs = {name for run in hold_runs for name in run}
    hold_runs += [[name] for name in layout["cells"] if is_hold(name) and name not in in_runs]

    # Data buffers in series, the designed lanes and the tree left out
    def is_buffer(name):
        base = leaf(name)
        return (master.get(name, "").startswith("BUF") and not CLOCK_TREE.match(base)
                and not base.startswith(DESIGNED) and not is_hold(name)
                and kind_of(name, master[name], masters, False) in ("buffers", "port buffers"))
    buffer_runs = [run for run in series(layout, driven, loads, is_buffer) if len(run) > 1]

    # Inverter pairs, each the only load of the other
    def is_inverter(name):
        return master.get(name, "").startswith(("INV", "CKINV")) and not CLOCK_TREE.match(leaf(name))
    inverter_runs = [run for run in series(layout, driven, loads, is_inverter) if len(run) > 1]

    # Clock group delays in series at each group's root
    def is_delay(name):
        return leaf(name).startswith("clock_delay_")
    delay_runs = series(layout, driven, loads, is_delay)
    in_delays = {name for run in delay_runs for name in run}
    delay_runs += [[name] for name in layout["cells"] if is_delay(name) and name not in in_delays]

    runs = {"hold": hold_runs, "buffer": buffer_runs, "inverter": inverter_runs, "delay": delay_runs}
    print("cell_candidates: " + ", ".join(f"{len(value)} {key} runs of {sum(map(len, value))} cells"
                                          for key, value in runs.items()), file=sys.stderr)
    if args.names:
        with open(args.names, "w") as out:
            for value in runs.values():
                for run in value:
                    out.write("".join(f"{name}\n" for name in run))
        return
    if not args.slacks:
        sys.exit("cell_candidates: give --names to list the cells or --slacks to judge them")
    slacks = read_slacks(args.slacks)
    untimed = sorted({name for value in runs.values() for run in value for name in run} - set(slacks))
    if untimed:
        sys.exit(f"cell_candidates: {len(untimed)} cells without slacks, first {untimed[0]}")

    # Each slack entry: setup slack, hold slack at the output, fast and slow delay through the cell
    lines = [f"{'class':<58}{'runs':>7}{'cells':>8}{'um2':>9}"]
    lines.append("-" * len(lines[0]))

    def row(label, chosen):
        cells = [name for run in chosen for name in run]
        lines.append(f"{label:<58}{len(chosen):>7,}{len(cells):>8,}{sum(area[name] for name in cells):>9.1f}")

    # Hold buffers that the path's hold slack could spare, the fastest first
    row("hold buffers, all", hold_runs)
    spare = []
    for run in hold_runs:
        hold = min(slacks[name][1] for name in run)
        room = hold - args.hold_margin
        taken = []
        for name in sorted(run, key=lambda name: slacks[name][2]):
            if slacks[name][2] > room:
                break
            room -= slacks[name][2]
            taken.append(name)
        if taken:
            spare.append(taken)
    row(f"  removable, hold slack kept over {args.hold_margin:g} ps", spare)
    for floor in (20, 50, 100):
        row(f"  runs whose hold slack is over {floor} ps",
            [run for run in hold_runs if min(slacks[name][1] for name in run) > floor])

    # Buffer runs with short hops and setup to spare: one buffer of each could stay
    row("data buffers in series, fanout 1 between", buffer_runs)
    merged = []
    for run in buffer_runs:
        setup = min(slacks[name][0] for name in run)
        hold = min(slacks[name][1] for name in run)
        dropped = run[1:]
        if (hops(layout, run) <= args.reach and setup > args.setup_margin
                and hold - sum(slacks[name][2] for name in dropped) > args.hold_margin):
            merged.append(dropped)
    row(f"  runs with every hop within {args.reach:g} um", [run for run in buffer_runs if hops(layout, run) <= args.reach])
    row(f"  all but one, hops within {args.reach:g} um, setup over {args.setup_margin:g} ps", merged)
    row("inverter pairs, fanout 1 between", inverter_runs)
    row("  both cells named by synthesis", [run for run in inverter_runs if not any(
        pattern.match(leaf(name)) for name in run for _, pattern in ORIGINS)])
    pairs = [run[:2 * (len(run) // 2)] for run in inverter_runs
             if hops(layout, run) <= args.reach and min(slacks[name][0] for name in run) > args.setup_margin
             and min(slacks[name][1] for name in run) - sum(slacks[name][2] for name in run) > args.hold_margin]
    row(f"  removable in pairs, hops within {args.reach:g} um, setup over {args.setup_margin:g} ps", pairs)

    # Clock group delays: the late clock delay of each run at the slow corner
    row("clock group delays", delay_runs)
    total = sum(slacks[name][3] for run in delay_runs for name in run)
    cells = sum(map(len, delay_runs))
    lines.append("")
    lines.append(f"clock group delays: {cells} cells in {len(delay_runs)} runs, {total / max(1, cells):.1f} ps "
                 f"each at SS on average")
    for run in sorted(delay_runs, key=len, reverse=True):
        sinks = loads[driven[run[-1]]] if run[-1] in driven else []
        lines.append(f"  {len(run):>3} cells, {sum(slacks[name][3] for name in run):6.1f} ps, "
                     f"before {' '.join(sorted(inst for inst, _ in sinks))}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
