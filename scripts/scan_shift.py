#!/usr/bin/env python3
"""Scan chains of a layout netlist"""

import argparse
import collections
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")

Pin = collections.namedtuple("Pin", "instance pin")


class Netlist:
    def __init__(self, top):
        self.top = top
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}


def tokens_of(path):
    with open(path) as text:
        for line in text:
            line = line.split("//", 1)[0]
            yield from TOKEN.findall(line)


def net_name(words):
    return "".join(word.lstrip("\\") for word in words)


def read_netlist(path, top):
    netlist = Netlist(top)
    words = list(tokens_of(path))
    index = 0
    inside = False
    while index < len(words):
        word = words[index]

        # Find the top module
        if not inside:
            if word == "module" and words[index + 1].lstrip("\\") == top:
                inside = True
                index = words.index(";", index) + 1
            else:
                index += 1
            continue
        if word == "endmodule":
            break
        end = words.index(";", index)
        statement = words[index:end]
        index = end + 1

        # Declarations carry no connections
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue

        # Plain assignments act as buffers
        if word == "assign":
            equals = statement.index("=")
            name = f"assign{len(netlist.cells)}"
            netlist.cells[name] = "assign"
            netlist.pins[name] = {"Y": net_name(statement[1:equals]), "A": net_name(statement[equals + 1:])}
            continue

        # Instances with named connections
        cell = word
        name = statement[1].lstrip("\\")
        netlist.cells[name] = cell
        connections = {}
        position = 3
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                position = start
                while statement[position] != ")" or depth:
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    position += 1
                connections[pin] = net_name(statement[start:position])
            position += 1
        netlist.pins[name] = connections

    if not inside:
        sys.exit(f"scan: no module {top} in {path}")
    return netlist


def connect(netlist):
    for name, connections in netlist.pins.items():
        cell = netlist.cells[name]
        for pin, net in connections.items():
            if not net:
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                netlist.driver[net] = Pin(name, pin)
            else:
                netlist.loads[net].append(Pin(name, pin))
        if cell == "assign":
            netlist.driver[connections["Y"]] = Pin(name, "Y")


def passes_through(cell):
    return cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell)


def next_stops(netlist, net, outputs):
    """Scan inputs and output ports that a net reaches through buffers and inverters alone"""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            stops.append(("port", net, inversions))
        for load in netlist.loads.get(net, []):
            cell = netlist.cells[load.instance]
            if SCAN_FLOP.match(cell) and load.pin == "SI":
                stops.append(("flop", load.instance, inversions))
            elif passes_through(cell) and load.pin == "A":
                step = 1 if INVERTER.match(cell) else 0
                pending.append((netlist.pins[load.instance]["Y"], inversions + step))
    return stops


def trace_chain(netlist, chain, outputs):
    """Follow one chain from its scan input, returning flops, inverters and the problem if any"""
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    visited = set()
    net = start
    where = start
    while True:
        stops = next_stops(netlist, net, outputs)
        if len(stops) != 1:
            if not stops:
                return flops, inverters, f"breaks after {where}: it reaches no scan input"
            names = ", ".join(stop[1] for stop in stops[:4])
            return flops, inverters, f"forks after {where} into {names}"
        kind, name, inversions = stops[0]
        inverters += inversions
        if kind == "port":
            if name != end:
                return flops, inverters, f"ends at {name}, not {end}"
            return flops, inverters, None
        if name in visited:
            return flops, inverters, f"loops back to {name}"
        visited.add(name)
        flops.append(name)
        net = netlist.pins[name].get("QN") or netlist.pins[name].get("Q")
        where = name
        if not net:
            return flops, inverters, f"breaks at {name}: its output is open"


def chain_count(netlist):
    found = [int(m.group(1)) for net in netlist.loads for m in [re.fullmatch(r"scan_in\[(\d+)\]", net)] if m]
    return max(found) + 1 if found else 0


def trace(args):
    netlist = read_netlist(args.netlist, args.top)
    connect(netlist)
    flops = {name for name, cell in netlist.cells.items() if FLOP.match(cell)}
    print(f"scan: {args.netlist}: {len(netlist.cells)} cells, {len(flops)} flops")

    # Collect the output ports the chains may end at
    outputs = {net for net in netlist.driver if re.fullmatch(r"scan_out\[\d+\]", net)}
    chains = args.chains or chain_count(netlist)
    if chains == 0:
        sys.exit("scan: FAIL, the netlist has no scan_in port")

    # Trace each chain and note its polarity at the output
    problems = []
    lines = [f"+chains={chains}"]
    on_chain = set()
    for chain in range(chains):
        members, inverters, problem = trace_chain(netlist, chain, outputs)
        on_chain.update(members)
        flip = (len(members) + inverters) % 2
        if problem:
            problems.append(f"chain {chain} {problem} ({len(members)} flops traced)")
            print(f"scan: chain {chain} FAILED: {problem}, after {len(members)} flops")
            continue
        polarity = "inverted" if flip else "true"
        print(f"scan: chain {chain}: {len(members)} flops, {inverters} inverters, arrives {polarity}")
        lines.append(f"+length{chain}={len(members)} +flip{chain}={flip}")

    # Every flop but the excluded ones must sit on a chain
    excluded = {name for name in flops if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exclude)}
    missing = sorted(flops - on_chain - excluded)
    if missing:
        problems.append(f"{len(missing)} flops on no chain, such as {missing[0]}")
        print(f"scan: {len(missing)} flops on no chain, such as {', '.join(missing[:3])}")
    print(f"scan: {len(on_chain)} flops on {chains} chains, {len(excluded)} excluded")

    if args.args:
        with open(args.args, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"scan: wrote {args.args}")
    if problems:
        print("scan: FAIL")
        return 1
    print("scan: chains traced")
    return 0


def cut(args):
    netlist = read_netlist(args.netlist, args.top)
    connect(netlist)
    outputs = {net for net in netlist.driver if re.fullmatch(r"scan_out\[\d+\]", net)}
    members, _, problem = trace_chain(netlist, args.chain, outputs)
    if problem or not members:
        sys.exit(f"scan: chain {args.chain} is not whole, nothing to cut")

    # Open the scan input of the flop in the middle of the chain
    victim = members[len(members) // 2]
    escaped = re.escape(victim)
    pattern = re.compile(rf"(\\?{escaped}\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    with open(args.netlist) as text:
        source = text.read()
    changed, count = pattern.subn(r"\1\3", source, count=1)
    if count != 1:
        sys.exit(f"scan: could not find the scan input of {victim}")
    with open(args.out, "w") as out:
        out.write(changed)
    print(f"scan: opened the scan input of {victim}, flop {len(members) // 2 + 1} of {len(members)} "
          f"on chain {args.chain}, in {args.out}")
    return 0


def models(args):
    """Copies of the cell models under the names of another threshold voltage"""
    with open(args.out, "w") as out:
        for path in args.models:
            with open(path) as text:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{args.suffix}", text.read()))
    print(f"scan: wrote {args.out} from {len(args.models)} model files")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="trace every chain and write the shift bench's plusargs")
    command.add_argument("netlist")
    command.add_argument("--top", default="rxeq_tile")
    command.add_argument("--chains", type=int, default=0, help="number of chains, else from the ports")
    command.add_argument("--exclude", action="append", default=[], help="flops allowed off the chains")
    command.add_argument("--args", help="plusargs file for the shift bench")
    command.set_defaults(run=trace)

    command = commands.add_parser("cut", help="copy the netlist with one chain connection opened")
    command.add_argument("netlist")
    command.add_argument("--top", default="rxeq_tile")
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=cut)

    command = commands.add_parser("models", help="rename the kit's cell models for another threshold voltage")
    command.add_argument("models", nargs="+")
    command.add_argument("--suffix", default="L")
    command.add_argument("--out", required=True)
    command.set_defaults(run=models)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
