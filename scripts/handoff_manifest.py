#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import argparse
import hashlib
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--sources", required=True, help="file and source pairs, one a line")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Commit of the checkout, and whether it differs from that commit
    try:
        commit = git("rev-parse", "HEAD")
        changed = [line for line in git("status", "--porcelain").splitlines() if line]
        with open(args.sources) as text:
            sources = dict(line.rstrip("\n").split("\t", 1) for line in text if line.strip())
    except (OSError, subprocess.CalledProcessError, ValueError) as error:
        print(f"FAIL  manifest: {error}")
        return 1
    tree = f"dirty ({len(changed)} paths differ from the commit)" if changed else "clean"
    print(f"manifest: commit {commit}, tree {tree}")

    # Every file of the folder, each with the level, corner or mode and source it belongs to
    rows = []
    failures = 0
    for root, _, names in sorted(os.walk(args.folder)):
        for name in sorted(names):
            path = os.path.join(root, name)
            if os.path.abspath(path) == os.path.abspath(args.output):
                continue
            level = os.path.basename(root)
            stem = os.path.splitext(name)[0]
            tags = [word for word in re.split(r"_", stem) if word in args.corners + args.modes]
            if level not in args.levels or not stem.startswith(level) or path not in sources:
                print(f"FAIL  manifest: {path} belongs to no level or has no source")
                failures += 1
                continue
            missing = [source for source in sources[path].split() if not os.path.exists(source)]
            if missing:
                print(f"FAIL  manifest: source {missing[0]} of {path} is gone")
                failures += 1
            rows.append((path, level, " ".join(tags) if tags else "all", sha256(path), sources[path], commit, tree))
    for path in sources:
        if not os.path.exists(path):
            print(f"FAIL  manifest: {path} was written but is missing")
            failures += 1

    # Each level must have every kind of view at every corner and mode
    for level in args.levels:
        wanted = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_clocks.tsv"]
        wanted += [f"{level}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
        wanted += [f"{level}_{mode}_{corner}.sdc" for mode in args.modes for corner in args.corners]
        wanted += [f"{level}_{mode}_{corner}.lib" for mode in args.modes if mode != "func" for corner in args.corners]
        present = {os.path.basename(row[0]) for row in rows if row[1] == level}
        for name in wanted:
            if name not in present:
                print(f"FAIL  manifest: {level} has no {name}")
                failures += 1
    if failures:
        return 1

    with open(args.output, "w") as text:
        text.write("file\tlevel\tcorner_or_mode\tsha256\tsource\tcommit\ttree\n")
        for row in rows:
            text.write("\t".join(row) + "\n")
    print(f"manifest: {len(rows)} files in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
