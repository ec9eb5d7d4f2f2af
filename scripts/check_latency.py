#!/usr/bin/env python3
"""Register stages from the delay buffer's read address to the soft-value port"""

import argparse
import collections
import json
import re
import sys

CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


class Design:
    """A flattened netlist: leaf cells with their input and output bits."""

    def __init__(self, files):
        self.files = files
        self.leaves = []
        self.next_bit = 2
        self.constant = {"0", "1", "x", "z"}

    def module(self, name, first):
        """The definition of a module, from its own file or from another that holds its netlist."""
        order = [first] + [index for index in range(len(self.files)) if index != first]
        for index in order:
            found = self.files[index]["modules"].get(name)
            if found and (found.get("cells") or not is_library(found)):
                return index, found
        for index in order:
            found = self.files[index]["modules"].get(name)
            if found:
                return index, found
        raise KeyError(f"no module {name} in any netlist")

    def fresh(self):
        self.next_bit += 1
        return self.next_bit

    def build(self, index, module, bits, path):
        """Add the leaves of a module whose local bits map to global ones through bits."""
        def bit(local):
            if isinstance(local, str) and local in self.constant:
                return None
            if local not in bits:
                bits[local] = self.fresh()
            return bits[local]

        for name, cell in module["cells"].items():
            where, definition = self.module(cell["type"], index)
            here = f"{path}/{name}" if path else name
            if not is_library(definition):
                inner = {}
                for port, local_bits in cell["connections"].items():
                    for local, inner_bit in zip(local_bits, definition["ports"][port]["bits"]):
                        global_bit = bit(local)
                        if global_bit is not None:
                            inner[inner_bit] = global_bit
                self.build(where, definition, inner, here)
                continue
            ports = definition.get("ports", {})
            if not ports:
                raise KeyError(f"no pins known for {cell['type']} at {here}")
            inputs, outputs = {}, {}
            for port, local_bits in cell["connections"].items():
                side = inputs if ports[port]["direction"] == "input" else outputs
                side[port] = [bit(local) for local in local_bits]
            self.leaves.append((here, cell["type"], inputs, outputs))


def is_library(module):
    return "blackbox" in module.get("attributes", {}) or not module.get("cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlists as JSON, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="hardened block whose west_data width gives TAPS")
    parser.add_argument("--ram", default="fakeregfile_64x64", help="delay buffer memory")
    parser.add_argument("--address", default="raddr_in", help="its read address pin")
    parser.add_argument("--output", default="soft_data", help="the top's soft-value port")
    parser.add_argument("--package", help="package that sets TAPS")
    parser.add_argument("--limit", type=int, default=15)
    args = parser.parse_args()

    print(f"latency: {args.top} from {', '.join(args.netlists)}")
    files = []
    for path in args.netlists:
        try:
            with open(path) as text:
                files.append(json.load(text))
        except (OSError, ValueError) as error:
            print(f"FAIL  cannot read {path}: {error}")
            return 1

    # Take TAPS from the block's west lanes, 32 bits for each lane past the first tap
    design = Design(files)
    try:
        _, block = design.module(args.block, 0)
        _, top = design.module(args.top, 0)
        taps = len(block["ports"]["west_data"]["bits"]) // 32 + 1
    except KeyError as error:
        print(f"FAIL  {args.top}/latency/read_to_soft  {error} (limit {args.limit} cycles)")
        return 1
    # Take the block's instances at the block's own widths, and TAPS as the package sets it
    wanted = taps
    if args.package:
        try:
            with open(args.package) as text:
                found = re.search(r"TAPS\s*=\s*(\d+)", text.read())
        except OSError as error:
            print(f"FAIL  cannot read {args.package}: {error}")
            return 1
        wanted = int(found.group(1)) if found else None
    connections = [(port, len(bits)) for cell in top["cells"].values() if cell["type"] == args.block
                   for port, bits in cell["connections"].items()]
    astray = sum(width != len(block["ports"][port]["bits"]) for port, width in connections)
    ok = wanted == taps and connections and not astray
    print(f"{'ok' if ok else 'FAIL':5} {args.top}/latency/taps  {args.block} at TAPS {taps}, {astray} of "
          f"{len(connections)} connections of its instances at other widths (limit TAPS {wanted}, none)")
    if not ok:
        return 1

    # Flatten, then index the cells that read each bit
    ports = {port: [design.fresh() for _ in shape["bits"]] for port, shape in top["ports"].items()}
    bits = {}
    for port, shape in top["ports"].items():
        for local, global_bit in zip(shape["bits"], ports[port]):
            bits[local] = global_bit
    try:
        design.build(0, top, bits, "")
    except KeyError as error:
        print(f"FAIL  {args.top}/latency/read_to_soft  {error} (limit {args.limit} cycles)")
        return 1
    readers = collections.defaultdict(list)
    drivers = {}
    for number, (_, _, inputs, outputs) in enumerate(design.leaves):
        for port, port_bits in inputs.items():
            for global_bit in port_bits:
                if global_bit is not None:
                    readers[global_bit].append((number, port))
        for port_bits in outputs.values():
            for global_bit in port_bits:
                if global_bit is not None:
                    drivers[global_bit] = number
    sequential = [any(port in CLOCK_PINS for port in inputs) for _, _, inputs, _ in design.leaves]
    print(f"latency: {len(design.leaves)} cells flattened, {sum(sequential)} clocked")

    # Walk back from the memory's read address through logic to the registers that hold it
    start = set()
    queue = collections.deque(bit for _, kind, inputs, _ in design.leaves if kind == args.ram
                              for bit in inputs.get(args.address, []) if bit is not None)
    seen = set(queue)
    while queue:
        number = drivers.get(queue.popleft())
        if number is None:
            continue
        if sequential[number]:
            start.add(number)
            continue
        for port_bits in design.leaves[number][2].values():
            for global_bit in port_bits:
                if global_bit is not None and global_bit not in seen:
                    seen.add(global_bit)
                    queue.append(global_bit)
    if not start:
        print(f"FAIL  {args.top}/latency/read_to_soft  no register drives {args.ram}/{args.address} "
              f"(limit {args.limit} cycles)")
        return 1
    names = sorted({re.sub(r"\[\d+\].*$|\$.*$", "", design.leaves[number][0]) for number in start})
    print(f"latency: read address in {len(start)} flops: {', '.join(names)}")

    # Count clocked cells on the shortest path to each bit of the port: logic adds nothing, a flop or a memory read one
    distance = {}
    queue = collections.deque()
    for number in start:
        for port_bits in design.leaves[number][3].values():
            for global_bit in port_bits:
                if global_bit is not None:
                    distance[global_bit] = 0
                    queue.append(global_bit)
    while queue:
        here = queue.popleft()
        for number, port in readers[here]:
            if port in CLOCK_PINS:
                continue
            step = 1 if sequential[number] else 0
            for out_port, port_bits in design.leaves[number][3].items():
                if out_port == "GCLK":
                    continue
                for global_bit in port_bits:
                    if global_bit is None or distance.get(global_bit, 1 << 30) <= distance[here] + step:
                        continue
                    distance[global_bit] = distance[here] + step
                    if step:
                        queue.append(global_bit)
                    else:
                        queue.appendleft(global_bit)

    # Judge the slowest bit of the port, against the limit and the plan's 9 + TAPS
    stages = [distance.get(global_bit) for global_bit in ports[args.output]]
    reached = [count for count in stages if count is not None]
    if len(reached) < len(stages):
        print(f"FAIL  {args.top}/latency/read_to_soft  {len(stages) - len(reached)} of {len(stages)} bits "
              f"of {args.output} never reached (limit {args.limit} cycles)")
        return 1
    latency = max(reached)
    print(f"latency: {args.output} bits reached after {min(reached)} to {latency} cycles")
    ok = latency <= args.limit
    print(f"{'ok' if ok else 'FAIL':5} {args.top}/latency/read_to_soft  {latency} cycles (limit {args.limit} cycles)")
    failures = not ok
    ok = latency == 9 + taps and min(reached) == latency
    print(f"{'ok' if ok else 'FAIL':5} {args.top}/latency/read_to_soft_plan  {min(reached)} to {latency} cycles "
          f"(limit 9 + TAPS = {9 + taps} cycles on every bit)")
    failures += not ok
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
