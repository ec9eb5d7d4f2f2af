#!/usr/bin/env python3
"""Clock arrival of the routed block with the trunk's halves matched and the groups balanced to the tiles."""

import os
import re
import sys

CORNERS = ("SS", "TT", "FF")


def read_log(path):
    pins = {}
    tiles = {}
    groups = {}
    ports = []
    for line in open(path):
        match = re.match(r"\s+tile(\d)\s+g_tile\[\d\]\.u_tile/clk\s+\S+\s+(\S+)", line)
        if match:
            pins[int(match.group(1))] = float(match.group(2))
        match = re.match(r"\s+flops g_tile\[(\d)\]\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            tiles[int(match.group(1))] = [float(value) for value in match.groups()[1:]]
        match = re.match(r"\s+(clock_root_\w+|u_\S+_icg/u_cell)\s+(\d+)\s+\S+\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)",
                         line)
        if match:
            name = match.group(1)
            groups[name] = {"cells": int(match.group(2)), "per_cell": float(match.group(4)),
                            "flops": int(match.group(5)),
                            "times": [float(value) for value in match.groups()[5:]]}
        match = re.match(r"\s+port (\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            ports.append((match.group(2), float(match.group(3))))
    return pins, tiles, groups, ports


def owner(name):
    """Tile index that a band group or a tile's register follows, or None"""
    match = re.match(r"clock_root_band(\d)$|g_tile\[(\d)\]", name)
    if not match:
        return None
    return int(match.group(1) or match.group(2))


def evaluate(data, match_halves, removed):
    """Latest and earliest flop, block skew and port-register skew at each corner"""
    results = {}
    for corner, (pins, tiles, groups, ports) in data.items():
        shift = {}
        for index in range(8):
            mirror = index + 4
            shift[index] = pins[index] - pins[mirror] if match_halves and index < 4 else 0.0
        group_shift = {}
        for name, group in groups.items():
            index = owner(name)
            group_shift[name] = (shift[index] if index is not None else 0.0) + removed.get(name, 0) * group["per_cell"]
        times = []
        for index, (first, mean, last) in tiles.items():
            times += [first - shift[index], last - shift[index]]
        for name, group in groups.items():
            first, mean, last = group["times"]
            times += [first - group_shift[name], last - group_shift[name]]
        moved = []
        for name, time in ports:
            index = owner(name)
            if name in group_shift:
                moved.append(time - group_shift[name])
            elif index is not None:
                moved.append(time - shift[index])
            else:
                moved.append(time)
        port_mean = sum(moved) / len(moved)
        results[corner] = (max(times), max(times) - min(times), max(abs(time - port_mean) for time in moved))
    return results


def balance(data, match_halves):
    """Delay cells each group gives up (negative: takes on) to bring its mean to the tiles' mean at SS"""
    pins, tiles, groups, _ = data["SS"]
    shift = {index: pins[index] - pins[index + 4] if match_halves and index < 4 else 0.0 for index in range(8)}
    tile_mean = sum(mean - shift[index] for index, (_, mean, _) in tiles.items()) / len(tiles)
    removed = {}
    for name, group in groups.items():
        index = owner(name)
        mean = group["times"][1] - (shift[index] if index is not None else 0.0)
        removed[name] = round((mean - tile_mean) / group["per_cell"])
    return tile_mean, removed


def main():
    folder = os.environ.get("PROBE_DIR", ".")
    data = {corner: read_log(os.path.join(folder, f"trunk_{corner}.log")) for corner in CORNERS}
    print(f"estimate: logs from {folder}")

    # List the cells each group gives up, with and without matched halves
    for match_halves in (False, True):
        tile_mean, removed = balance(data, match_halves)
        label = "halves matched" if match_halves else "as routed"
        print(f"estimate: groups to the tiles' mean of {tile_mean:.1f} ps at SS, {label}")
        for name, count in removed.items():
            print(f"  {name:34} {data['SS'][2][name]['cells']:4d} cells, gives up {count:3d}")

    # Compare the four cases at every corner
    cases = [("version 1.1", False, {}), ("halves matched", True, {}),
             ("groups balanced", False, balance(data, False)[1]), ("both", True, balance(data, True)[1])]
    print(f"  {'case':18} {'corner':6} {'latest':>8} {'skew':>8} {'port':>8}")
    for label, match_halves, removed in cases:
        for corner, (latest, skew, port) in evaluate(data, match_halves, removed).items():
            print(f"  {label:18} {corner:6} {latest:8.1f} {skew:8.1f} {port:8.1f}")
    print("estimate: done")


if __name__ == "__main__":
    sys.exit(main())
