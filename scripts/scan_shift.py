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
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1"}

Chain = collections.namedtuple("Chain", "members inverters inversions problem")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.chains = []

    def bits(self, name):
        """Bit names of a declared vector, MSB first, or the name itself"""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def outputs(self):
        return {bit for port, direction in self.ports.items() if direction == "output" for bit in self.bits(port)}


def tokens_of(path):
    with open(path) as text:
        for line in text:
            line = line.split("//", 1)[0]
            yield from TOKEN.findall(line)


def name_of(word):
    return word.lstrip("\\")


def expression_bits(module, words):
    """Nets of a connection, MSB first, with constants kept as they are"""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        depth = 0
        start = 1
        for position in range(1, len(words)):
            word = words[position]
            depth += {"{": 1, "}": -1}.get(word, 0)
            if (word == "," and depth == 0) or depth < 0:
                bits.extend(expression_bits(module, words[start:position]))
                start = position + 1
        return bits
    if "'" in words[0]:
        return ["".join(words)]
    name = name_of(words[0])
    if len(words) == 1:
        return module.bits(name)
    if words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    msb, lsb = int(words[2]), int(words[4])
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_modules(paths):
    """Every module in the files, with each instance's connections kept as bit lists"""
    modules = {}
    for path in paths:
        words = list(tokens_of(path))
        index = 0
        module = None
        while index < len(words):
            word = words[index]

            # Module header
            if module is None:
                if word == "module":
                    module = Module(name_of(words[index + 1]))
                    modules[module.name] = module
                    index = words.index(";", index) + 1
                else:
                    index += 1
                continue
            if word == "endmodule":
                module = None
                index += 1
                continue
            end = words.index(";", index)
            statement = words[index:end]
            index = end + 1

            # Declarations, with the ranges of vectors
            if word in DECLARATIONS:
                body = statement[1:]
                bounds = None
                if body and body[0] == "[":
                    bounds = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in (name_of(item) for item in body if item != ","):
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    if bounds:
                        module.ranges[name] = bounds
                continue

            # Plain assignments act as buffers
            if word == "assign":
                equals = statement.index("=")
                name = f"assign{len(module.cells)}"
                module.cells[name] = "assign"
                module.pins[name] = {"Y": statement[1:equals], "A": statement[equals + 1:]}
                continue

            # Instances with named connections
            name = name_of(statement[1])
            module.cells[name] = word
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
                    connections[pin] = statement[start:position]
                position += 1
            module.pins[name] = connections

    for module in modules.values():
        connect(module, modules)
    return modules


def connect(module, modules):
    """Resolve connections to single bits and note each net's driver and loads"""
    for name, connections in module.pins.items():
        cell = modules.get(module.cells[name])
        pins = {}
        for pin, words in connections.items():
            bits = expression_bits(module, words)
            if cell and pin in cell.ports:
                names = cell.bits(pin)
            elif len(bits) > 1:
                names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            else:
                names = [pin]
            for pin_bit, net in zip(names, bits):
                pins[pin_bit] = net
                if "'" in net:
                    continue
                output = cell.ports.get(pin) == "output" if cell else pin in CELL_OUTPUTS
                if output:
                    module.driver[net] = (name, pin_bit)
                else:
                    module.loads[net].append((name, pin_bit))
        module.pins[name] = pins


def passes_through(cell):
    return cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell)


def next_stops(module, modules, net, outputs):
    """Scan inputs, chain inputs of blocks and output ports that a net reaches through buffers and inverters"""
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
        for instance, pin in module.loads.get(net, []):
            cell = module.cells[instance]
            block = modules.get(cell)
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif block and block.chains and re.fullmatch(r"scan_in\[\d+\]", pin):
                stops.append(("block", (instance, pin), inversions))
            elif passes_through(cell) and pin == "A":
                step = 1 if INVERTER.match(cell) else 0
                pending.append((module.pins[instance]["Y"], inversions + step))
    return stops


def trace_chain(module, modules, chain, outputs):
    """Follow one chain from its scan input, through the blocks' own chains where it enters one"""
    end = f"scan_out[{chain}]"
    members = []
    inverters = 0
    inversions = 0
    visited = set()
    net = f"scan_in[{chain}]"
    where = net
    while True:
        stops = next_stops(module, modules, net, outputs)
        if len(stops) != 1:
            if not stops:
                return Chain(members, inverters, inversions, f"breaks after {where}: it reaches no scan input")
            names = ", ".join(str(stop[1]) for stop in stops[:4])
            return Chain(members, inverters, inversions, f"forks after {where} into {names}")
        kind, name, passed = stops[0]
        inverters += passed
        inversions += passed
        if kind == "port":
            if name != end:
                return Chain(members, inverters, inversions, f"ends at {name}, not {end}")
            return Chain(members, inverters, inversions, None)
        if name in visited:
            return Chain(members, inverters, inversions, f"loops back to {name}")
        visited.add(name)

        # Step over a block along its own chain
        if kind == "block":
            instance, pin = name
            number = int(re.search(r"\d+", pin).group())
            inner = modules[module.cells[instance]].chains[number]
            members.extend((instance, *member) for member in inner.members)
            inverters += inner.inverters
            inversions += inner.inversions
            if inner.problem:
                return Chain(members, inverters, inversions, f"inside {instance}: {inner.problem}")
            net = module.pins[instance].get(f"scan_out[{number}]")
            where = f"{instance}/scan_out[{number}]"
            if not net:
                return Chain(members, inverters, inversions, f"breaks at {where}: the pin is open")
            continue

        members.append((name,))
        net = module.pins[name].get("QN")
        if net:
            inversions += 1
        else:
            net = module.pins[name].get("Q")
        where = name
        if not net:
            return Chain(members, inverters, inversions, f"breaks at {name}: its output is open")


def chain_count(module):
    found = [int(match.group(1)) for bit in module.bits("scan_in") for match in [re.fullmatch(r"scan_in\[(\d+)\]", bit)]
             if match]
    return max(found) + 1 if found else 0


def trace_module(module, modules, chains=0):
    outputs = {bit for bit in module.outputs() if re.fullmatch(r"scan_out\[\d+\]", bit)}
    module.chains = [trace_chain(module, modules, chain, outputs) for chain in range(chains or chain_count(module))]


def blocks_below(top, modules):
    """Modules instantiated under the top, deepest first"""
    order = []

    def visit(name):
        for cell in set(modules[name].cells.values()):
            if cell in modules and cell not in order:
                visit(cell)
                order.append(cell)

    visit(top)
    return order


def load(args):
    modules = read_modules(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in {', '.join(args.netlists)}")
    for name in blocks_below(args.top, modules):
        if chain_count(modules[name]):
            trace_module(modules[name], modules)
    return modules


def path_of(member):
    return "/".join(member)


def trace(args):
    modules = load(args)
    top = modules[args.top]
    trace_module(top, modules, args.chains)
    if not top.chains:
        sys.exit("scan: FAIL, the netlist has no scan_in port")
    excluded_names = set()
    for path in args.exclude_list:
        with open(path) as listing:
            excluded_names.update(line.strip() for line in listing if line.strip())

    # Count the flops of each level apart, since a block's flops lie on its own chains
    problems = []
    for module in [modules[name] for name in blocks_below(args.top, modules) if modules[name].chains] + [top]:
        flops = {name for name, cell in module.cells.items() if FLOP.match(cell)}
        on_chain = {member[0] for chain in module.chains for member in chain.members if len(member) == 1}
        excluded = {name for name in flops if name in excluded_names or
                    any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exclude)}
        missing = sorted(flops - on_chain - excluded)
        print(f"scan: {module.name}: {len(module.cells)} cells, {len(flops)} flops, {len(on_chain)} on its "
              f"{len(module.chains)} chains, {len(excluded)} excluded")
        if missing:
            problems.append(f"{module.name} has {len(missing)} flops on no chain, such as {missing[0]}")
            print(f"scan: {module.name}: {len(missing)} flops on no chain, such as {', '.join(missing[:3])}")

    # Report each chain of the top and note its polarity at the output
    lines = [f"+chains={len(top.chains)}"]
    for number, chain in enumerate(top.chains):
        inside = collections.Counter(member[0] for member in chain.members if len(member) > 1)
        where = f", {len(chain.members) - sum(inside.values())} in {top.name} and " \
            f"{sum(inside.values())} in {len(inside)} blocks" if inside else ""
        if chain.problem:
            problems.append(f"chain {number} {chain.problem} ({len(chain.members)} flops traced)")
            print(f"scan: chain {number} FAILED: {chain.problem}, after {len(chain.members)} flops")
            continue
        flip = chain.inversions % 2
        polarity = "inverted" if flip else "true"
        print(f"scan: chain {number}: {len(chain.members)} flops{where}, {chain.inverters} inverters, "
              f"arrives {polarity}")
        lines.append(f"+length{number}={len(chain.members)} +flip{number}={flip}")

    if args.args:
        with open(args.args, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"scan: wrote {args.args}")
    if problems:
        print("scan: FAIL")
        return 1
    print("scan: chains traced")
    return 0


def module_text(path, name):
    with open(path) as text:
        source = text.read()
    match = re.search(rf"^module\s+\\?{re.escape(name)}\b.*?^endmodule\b", source, re.S | re.M)
    return source, match


def open_pin(text, instance, pin):
    """Text with one pin of an instance left open"""
    pattern = re.compile(rf"(\\?{re.escape(instance)}\s*\([^;]*?\.{pin}\()([^)]*)(\))", re.S)
    changed, count = pattern.subn(r"\1\3", text, count=1)
    if count != 1:
        sys.exit(f"scan: could not find pin {pin} of {instance}")
    return changed


def cut(args):
    modules = load(args)
    top = modules[args.top]
    trace_module(top, modules)
    chain = top.chains[args.chain] if args.chain < len(top.chains) else None
    if not chain or chain.problem or not chain.members:
        sys.exit(f"scan: chain {args.chain} is not whole, nothing to cut")

    # Open the scan input of the flop in the middle of the chain
    victim = chain.members[len(chain.members) // 2]
    top_path = next(path for path in args.netlists if module_text(path, args.top)[1])
    source, match = module_text(top_path, args.top)
    text = match.group(0)
    extra = ""
    if len(victim) == 1:
        text = open_pin(text, victim[0], "SI")
    else:

        # A flop inside a block is opened in a renamed copy of the block, used by that one instance alone
        instance, flop = victim[0], victim[1]
        if len(victim) > 2:
            sys.exit(f"scan: {path_of(victim)} is more than one block deep")
        block = top.cells[instance]
        block_path = next(path for path in args.netlists if module_text(path, block)[1])
        copy = f"{block}_cut"
        block_text = module_text(block_path, block)[1].group(0)
        block_text = re.sub(rf"^module\s+\\?{re.escape(block)}\b", f"module {copy}", block_text, count=1,
                            flags=re.M)
        extra = "\n\n" + open_pin(block_text, flop, "SI") + "\n"
        pattern = re.compile(rf"^(\s*){re.escape(block)}(\s+\\?{re.escape(instance)}\s*\()", re.M)
        text, count = pattern.subn(rf"\g<1>{copy}\2", text, count=1)
        if count != 1:
            sys.exit(f"scan: could not find instance {instance}")

    with open(args.out, "w") as out:
        out.write(source[:match.start()] + text + source[match.end():] + extra)
    print(f"scan: opened the scan input of {path_of(victim)}, flop {len(chain.members) // 2 + 1} of "
          f"{len(chain.members)} on chain {args.chain}, in {args.out}")
    return 0


def open_data(args):
    """Copy of the netlist in which the flop behind an output port loses its data input"""
    modules = read_modules(args.netlists)
    top = modules[args.top]
    net = args.port
    while net in top.driver:
        instance, pin = top.driver[net]
        cell = top.cells[instance]
        if FLOP.match(cell):
            break
        if not passes_through(cell):
            sys.exit(f"scan: {args.port} comes from {instance} ({cell}), not straight from a flop")
        net = top.pins[instance]["A"]
    else:
        sys.exit(f"scan: no flop drives {args.port}")

    top_path = next(path for path in args.netlists if module_text(path, args.top)[1])
    source, match = module_text(top_path, args.top)
    text = open_pin(match.group(0), instance, "D")
    with open(args.out, "w") as out:
        out.write(source[:match.start()] + text + source[match.end():])
    print(f"scan: opened the data input of {instance} ({cell}), which drives {args.port}, in {args.out}")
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
    command.add_argument("netlists", nargs="+", help="the level's netlist and those of its blocks")
    command.add_argument("--top", default="rxeq_tile")
    command.add_argument("--chains", type=int, default=0, help="number of chains, else from the ports")
    command.add_argument("--exclude", action="append", default=[], help="flops allowed off the chains")
    command.add_argument("--exclude-list", action="append", default=[], help="file of flop names allowed off them")
    command.add_argument("--args", help="plusargs file for the shift bench")
    command.set_defaults(run=trace)

    command = commands.add_parser("cut", help="copy the netlist with one chain connection opened")
    command.add_argument("netlists", nargs="+")
    command.add_argument("--top", default="rxeq_tile")
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=cut)

    command = commands.add_parser("open", help="copy the netlist with the data input of an output's flop opened")
    command.add_argument("netlists", nargs="+")
    command.add_argument("--top", default="rxeq")
    command.add_argument("--port", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=open_data)

    command = commands.add_parser("models", help="rename the kit's cell models for another threshold voltage")
    command.add_argument("models", nargs="+")
    command.add_argument("--suffix", default="L")
    command.add_argument("--out", required=True)
    command.set_defaults(run=models)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
