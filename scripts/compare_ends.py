#!/usr/bin/env python3
"""Slack of every end from two timers, compared end by end."""

import argparse
import collections


def load(path):
    slacks = {}
    for line in open(path):
        side, pin, slack = line.rstrip("\n").split("\t")
        key = (side, pin)
        slacks[key] = min(slacks.get(key, float("inf")), float(slack))
    return slacks


def group(pin):
    if "/" not in pin:
        return "ports"
    if pin.startswith("g_tile"):
        return "tile pins"
    return pin.split("/")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="ends of the sign-off style session")
    parser.add_argument("router", help="ends of the router's timer")
    parser.add_argument("--label", default="", help="name of the run in the table")
    parser.add_argument("--within", type=float, default=1.0, help="agreement, ps")
    arguments = parser.parse_args()

    reference, router = load(arguments.reference), load(arguments.router)
    for side, check in (("max", "setup"), ("min", "hold")):
        keys = [key for key in reference if key[0] == side and key in router]
        apart = [key for key in keys if abs(router[key] - reference[key]) > arguments.within]
        groups = collections.Counter(group(key[1]) for key in apart)
        widest = max((abs(router[key] - reference[key]) for key in apart), default=0.0)
        print(f"| {arguments.label} | {check} | {len(keys)} | {len(apart)} | {widest:.1f} | "
              f"{min(router[key] for key in keys):.1f} / {min(reference[key] for key in keys):.1f} | "
              f"{sum(router[key] < 0 for key in keys)} / {sum(reference[key] < 0 for key in keys)} | "
              + ", ".join(f"{name} {count}" for name, count in groups.most_common(4)) + " |")


if __name__ == "__main__":
    main()
