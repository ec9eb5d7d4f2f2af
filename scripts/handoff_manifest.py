#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def empty_cells(path):
    """Cells of a GDS with no shape anywhere under them"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    names = []
    for cell in layout.each_cell():
        cells = [cell.cell_index()] + list(cell.called_cells())
        if not any(layout.cell(index).shapes(layer).size() for index in cells for layer in layout.layer_indexes()):
            names.append(cell.name)
    return sorted(names)


def signoff_gds(config):
    """The GDS that sign-off's DRC and LVS read, from a level's sign-off configuration"""
    with open(config, "rb") as text:
        return tomllib.load(text)["files"]["gds"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--sources", required=True, help="file and source pairs, one a line")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("LEVEL", "CONFIG"),
                        help="a level's sign-off configuration, whose GDS the hand-off's must equal")
    parser.add_argument("--build", default="build", help="the build folder that the views were made from")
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
            rows.append([path, level, " ".join(tags) if tags else "all", sha256(path), sources[path], commit, tree, ""])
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
    # The GDS of each level is the file that sign-off's DRC and LVS read, byte for byte
    for level, config in args.signoff:
        try:
            gds = re.sub(r"^build/", args.build.rstrip("/") + "/", signoff_gds(config))
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL  manifest: no GDS in {config}: {error}")
            failures += 1
            continue
        row = next((row for row in rows if row[0].endswith(f"/{level}/{level}.gds")), None)
        if row is None or not os.path.exists(gds) or sha256(gds) != row[3]:
            print(f"FAIL  manifest: the hand-off's GDS of {level} is not {gds}, which sign-off reads")
            failures += 1
            continue
        empty = empty_cells(row[0])
        row[7] = f"equal to {gds}, which sign-off's DRC and LVS read"
        if empty:
            row[7] += f"; empty cells {', '.join(empty)}, which the platform gives as abstracts only"
        print(f"manifest: {row[0]} {row[7]}")
    if failures:
        return 1

    with open(args.output, "w") as text:
        text.write("file\tlevel\tcorner_or_mode\tsha256\tsource\tcommit\ttree\tnote\n")
        for row in rows:
            text.write("\t".join(row) + "\n")
    print(f"manifest: {len(rows)} files in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
