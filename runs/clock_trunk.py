#!/usr/bin/env python3
"""Clock trunk geometry on the routed top: cells, legs and their routed wire."""

import gzip
import os
import re
import sys

NET_TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WATCHED = re.compile(r"^(clk|clock_trunk_\S+_output)$")


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_def(path):
    units = 1000
    cells = {}
    nets = {}
    section = None
    net = None
    with opener(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
            elif section == "NETS":
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    net = None
                    if WATCHED.match(name):
                        net = {"pins": [], "layers": {}, "vias": 0}
                        nets[name] = net
                if net is None:
                    continue
                body = stripped.split("+ ROUTED", 1)
                for inst, pin in NET_TOKEN.findall(body[0]):
                    if not inst.lstrip("-").isdigit() and inst != "*":
                        net["pins"].append((inst.replace("\\", ""), pin))
                if len(body) > 1 or stripped.startswith("NEW"):
                    route = body[-1].replace("NEW", "", 1).strip()
                    layer = route.split()[0] if route else ""
                    if "RECT" in route:
                        continue
                    if re.search(r"\bVIA\S*|\bV\d\S*", route.split(")")[-1]):
                        net["vias"] += 1
                    points = POINT.findall(route)
                    if len(points) == 2:
                        (x1, y1), (x2, y2) = points
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        length = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
                        net["layers"][layer] = net["layers"].get(layer, 0.0) + length
                if stripped.endswith(";"):
                    net = None
    return cells, nets


def read_caps(path, names):
    """Ground and coupling capacitance of each named net (fF), and its largest coupled neighbours."""
    wanted = set(names)
    index = {}
    caps = {}
    section = None
    net = None
    with opener(path) as text:
        for line in text:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith(("*PORTS", "*D_NET")) and section == "map":
                section = None
            if section == "map":
                parts = line.split()
                if len(parts) == 2:
                    index[parts[0]] = parts[1].replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = index.get(key, key.replace("\\", ""))
                net = {"ground": 0.0, "coupling": 0.0, "neighbours": {}} if name in wanted else None
                if net is not None:
                    caps[name] = net
                section = None
            elif net is None:
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*END")):
                section = None
            elif section == "cap":
                parts = line.split()
                value = float(parts[-1]) * 1000.0
                if len(parts) == 3:
                    net["ground"] += value
                else:
                    net["coupling"] += value
                    other = index.get(parts[2].split(":")[0], parts[2].split(":")[0])
                    net["neighbours"][other] = net["neighbours"].get(other, 0.0) + value
    return caps


def tile_pin_offset(lefs):
    for lef in lefs:
        text = open(lef).read()
        macro = re.search(r"MACRO rxeq_tile\b(.*?)END rxeq_tile", text, re.S)
        if not macro:
            continue
        pin = re.search(r"PIN clk\b.*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", macro.group(1), re.S)
        x0, y0, x1, y1 = (float(value) for value in pin.groups())
        return (x0 + x1) / 2, (y0 + y1) / 2
    return 0.0, 0.0


def main():
    def_path = os.environ["CHECK_DEF"]
    spef = os.environ.get("CHECK_SPEF", "")
    offset = tile_pin_offset(os.environ.get("CHECK_LEFS", "").split())
    print(f"trunk: reading {def_path}", flush=True)
    cells, nets = read_def(def_path)
    caps = read_caps(spef, nets) if spef else {}
    print(f"trunk: {len(nets)} clock nets, {len(caps)} with parasitics", flush=True)

    def where(inst, pin):
        if inst == "PIN":
            return "port", None, None
        master, x, y, _ = cells[inst]
        if master == "rxeq_tile":
            return "tile pin", x + offset[0], y + offset[1]
        return master.split("_")[0], x, y

    # List each net with its loads, routed wire by layer, vias and capacitance
    print(f"{'net':34} {'load':32} {'cell':9} {'x':>8} {'y':>8} {'dx':>7}")
    for name in sorted(nets, key=lambda n: (len(n), n)):
        net = nets[name]
        driver = name[: -len("_output")] if name != "clk" else "PIN"
        if driver == "PIN":
            dx0, dy0 = None, None
        else:
            _, dx0, dy0 = where(driver, "Y")
        for inst, pin in net["pins"]:
            if inst == driver or inst == "PIN":
                continue
            kind, x, y = where(inst, pin)
            distance = "" if dx0 is None or x is None else f"{abs(x - dx0) + abs(y - dy0):7.1f}"
            print(f"{name:34} {inst + '/' + pin:32} {kind:9} {x:8.2f} {y:8.2f} {distance:>7}")
        layers = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(net["layers"].items()))
        total = sum(net["layers"].values())
        cap = caps.get(name)
        cap_text = ""
        if cap:
            cap_text = f", ground {cap['ground']:.1f} fF, coupling {cap['coupling']:.1f} fF"
        print(f"{name:34} wire {total:.1f} um ({layers}), {net['vias']} vias{cap_text}")
        if cap:
            largest = sorted(cap["neighbours"].items(), key=lambda item: -item[1])[:4]
            print(f"{name:34} coupled to " + ", ".join(f"{other} {value:.2f}" for other, value in largest))
    print("trunk: done")


if __name__ == "__main__":
    sys.exit(main())
