#!/usr/bin/env python3
# Scan chain trace and shift check

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
LATCH = re.compile(r"^D[HL]Lx\d")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")


class TraceError(Exception):
    pass


class Level:
    """Connectivity of one module definition, used for all its instances."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        self.loads = {}
        self.connections = {}

        # Join the two sides of every assign
        for left, right, line in module.assigns:
            left_bits = netlist.expand(module, left)
            right_bits = netlist.expand(module, right)
            if len(left_bits) != len(right_bits):
                raise TraceError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)} at line {line}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)

        # Index the loads of every net bit
        for instance in module.instances:
            child = modules.get(instance.cell)
            pins = {}
            for pin, expression in instance.connections.items():
                if isinstance(pin, int):
                    raise TraceError(f"{module.name}: instance {instance.name} connects by position")
                bits = netlist.expand(module, expression)
                if child is None:
                    if len(bits) == 1:
                        pins[pin] = self.find(bits[0])
                    continue
                formal = child.bits(pin)
                if expression is not None and len(formal) != len(bits):
                    raise TraceError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits for {len(formal)}")
                for port_bit, bit in zip(formal, bits):
                    pins[port_bit] = self.find(bit)
            self.connections[instance.name] = pins
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((instance, pin))

        self.outputs = {}
        for bit in module.port_bits("output"):
            self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            bit, self.parent[bit] = self.parent[bit], root
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # Keep a constant as the root, so that a tied net is seen as one
        if netlist.is_constant(a):
            a, b = b, a
        self.parent[a] = b


class Tracer:
    def __init__(self, modules, top, scan_out):
        self.modules = modules
        self.levels = {}
        self.top = top
        self.scan_out = scan_out

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules)
        return self.levels[name]

    def step(self, stack, net):
        """Chain elements reached from a net through buffers, inverters and hierarchy."""
        found = []
        seen = set()
        pending = [(stack, net, 0, 0)]
        while pending:
            stack, net, inversions, buffers = pending.pop()
            key = (tuple(name for name, _ in stack), net)
            if key in seen:
                continue
            seen.add(key)
            level = self.level(stack[-1][1] if stack else self.top)
            if netlist.is_constant(net):
                continue

            # Loads inside this level
            for instance, pin in level.loads.get(net, []):
                if instance.cell in self.modules:
                    child = self.modules[instance.cell]
                    port = pin.split("[")[0]
                    if child.directions.get(port) == "input":
                        child_level = self.level(child.name)
                        pending.append((stack + ((instance.name, child.name),), child_level.find(pin),
                                        inversions, buffers))
                    continue
                pins = level.connections[instance.name]
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    output = "QN" if "QN" in pins else "Q"
                    found.append(("flop", stack, instance, pins.get(output), inversions + (output == "QN"), buffers))
                elif LATCH.match(instance.cell) and pin == "D":
                    found.append(("latch", stack, instance, pins.get("Q"), inversions, buffers))
                elif BUFFER.match(instance.cell) and pin == "A" and "Y" in pins:
                    pending.append((stack, pins["Y"], inversions, buffers + 1))
                elif INVERTER.match(instance.cell) and pin == "A" and "Y" in pins:
                    pending.append((stack, pins["Y"], inversions + 1, buffers + 1))

            # Leave this level through an output port
            for bit in level.outputs.get(net, []):
                if not stack:
                    if bit.split("[")[0] == self.scan_out:
                        found.append(("port", stack, bit, None, inversions, buffers))
                    continue
                instance_name, _ = stack[-1]
                parent_stack = stack[:-1]
                parent = self.level(parent_stack[-1][1] if parent_stack else self.top)
                outer = parent.connections[instance_name].get(bit)
                if outer is not None:
                    pending.append((parent_stack, outer, inversions, buffers))
        return found

    def chain(self, start):
        top = self.level(self.top)
        stack, net = (), top.find(start)
        flops, latches, buffers, inversions = [], [], 0, 0
        visited = set()
        while True:
            found = self.step(stack, net)
            if not found:
                where = "/".join(name for name, _ in stack) or self.top
                raise TraceError(f"{start}: ends after {len(flops)} flops at net {net} in {where}")
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                raise TraceError(f"{start}: forks after {len(flops)} flops into {names}")
            kind, stack, element, output, extra_inversions, extra_buffers = found[0]
            inversions += extra_inversions
            buffers += extra_buffers
            if kind == "port":
                return {"start": start, "end": element, "flops": flops, "latches": latches,
                        "buffers": buffers, "inverted": inversions % 2}
            name = "/".join([name for name, _ in stack] + [element.name])
            if name in visited:
                raise TraceError(f"{start}: loops back to {name}")
            visited.add(name)
            if output is None:
                raise TraceError(f"{start}: {name} has no output")
            (flops if kind == "flop" else latches).append(name)
            net = output


def describe(item):
    kind, stack, element, _, _, _ = item
    if kind == "port":
        return f"port {element}"
    return "/".join([name for name, _ in stack] + [element.name])


def bench_dut(module, clocks, held, scan_in, scan_out):
    lines = [f"{module.name} dut ("]
    ports = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if port in clocks:
            ports.append(f"  .{port}(shift_clock)")
        elif port == scan_in:
            ports.append(f"  .{port}(scan_in)")
        elif port == scan_out:
            ports.append(f"  .{port}(scan_out)")
        elif port in held:
            ports.append(f"  .{port}('1)")
        elif direction == "input":
            ports.append(f"  .{port}('0)")
        else:
            ports.append(f"  .{port}()")
    lines.append(",\n".join(ports))
    lines.append(");")
    return "\n".join(lines) + "\n"


def write_stubs(modules, names, path):
    widths = {name: {} for name in names}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell in widths:
                for pin, expression in instance.connections.items():
                    width = len(netlist.expand(module, expression)) or 1
                    widths[instance.cell][pin] = max(width, widths[instance.cell].get(pin, 1))
    with open(path, "w") as handle:
        for name, pins in widths.items():
            handle.write(f"module {name} ({', '.join(pins)});\n")
            for pin, width in pins.items():
                handle.write(f"  inout [{width - 1}:0] {pin};\n")
            handle.write("endmodule\n\n")


def command_models(args):
    flavors = args.flavor or ["R", "L"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    sources = sorted(path for path in os.listdir(args.kit) if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", path))
    if not sources:
        raise TraceError(f"no cell models in {args.kit}")
    count = 0
    with open(args.out, "w") as out:
        for flavor in flavors:
            for source in sources:
                with open(os.path.join(args.kit, source)) as handle:
                    text = handle.read()

                # Delay every storage output, so that a flop never sees its
                # neighbour's new value through a zero-delay clock tree.
                text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({args.delay}) (\1, \2);", text)
                if flavor != "R":
                    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
                    text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text)
                count += len(re.findall(r"^\s*module\s", text, re.M))
                out.write(f"// {source}, flavor {flavor}\n{text}\n")
    print(f"scan_shift: {count} cell models in {args.out}")


def command_trace(args):
    print(f"scan_shift: reading {', '.join(args.netlist)}")
    modules = netlist.read(args.netlist)
    if args.top not in modules:
        raise TraceError(f"no module {args.top} in the netlists")
    top = modules[args.top]

    # Check that every leaf cell has a model
    known = set(args.stub)
    for path in args.model:
        if not os.path.exists(path):
            raise TraceError(f"missing model file {path}")
        with open(path) as handle:
            known.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    missing = set()
    used = set()
    pending = [args.top]
    while pending:
        module = modules[pending.pop()]
        for instance in module.instances:
            if instance.cell in modules:
                if instance.cell not in used:
                    used.add(instance.cell)
                    pending.append(instance.cell)
            elif instance.cell not in known:
                missing.add(instance.cell)
    if missing:
        raise TraceError(f"no model for {', '.join(sorted(missing))}")

    for port in [args.scan_in, args.scan_out] + args.clock:
        if port not in top.directions:
            raise TraceError(f"{args.top} has no port {port}")
    held = [port for port in args.hold_high if port in top.directions]
    starts = top.bits(args.scan_in)
    ends = top.bits(args.scan_out)
    if len(starts) != len(ends):
        raise TraceError(f"{len(starts)} scan inputs against {len(ends)} scan outputs")

    # Trace every chain
    tracer = Tracer(modules, args.top, args.scan_out)
    chains = []
    failures = 0
    for start in sorted(starts, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0):
        index = int(re.search(r"\[(\d+)\]", start).group(1)) if "[" in start else 0
        try:
            chain = tracer.chain(start)
            expected = f"{args.scan_out}[{index}]" if "[" in start else args.scan_out
            if chain["end"] != expected:
                raise TraceError(f"{start}: reaches {chain['end']}, not {expected}")
            if not chain["flops"]:
                raise TraceError(f"{start}: holds no flop")
        except TraceError as error:
            print(f"scan_shift: chain {index} untraceable: {error}")
            failures += 1
            continue
        chain["index"] = index
        chains.append(chain)
        print(f"scan_shift: chain {index} traced, {len(chain['flops'])} flops, {len(chain['latches'])} latches, "
              f"{chain['buffers']} buffers, {'inverted' if chain['inverted'] else 'not inverted'}")
    if failures:
        raise TraceError(f"{failures} of {len(starts)} chains untraceable")

    # Write the chain list and the bench's generated parts
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(chains, handle, indent=1)
    lengths = [len(chain["flops"]) for chain in chains]
    cycles = max(lengths) + args.margin
    with open(os.path.join(args.out, "scan_shift_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(c['inverted']) for c in chains)}}};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        handle.write(f"localparam realtime PERIOD = {args.period_ns}ns;\n")
    with open(os.path.join(args.out, "scan_shift_dut.svh"), "w") as handle:
        handle.write(bench_dut(top, args.clock, held, args.scan_in, args.scan_out))
    stubs = []
    if args.stub:
        stubs.append(os.path.join(args.out, "stubs.v"))
        write_stubs(modules, args.stub, stubs[0])
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for path in args.model + stubs + args.netlist + [args.bench]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"scan_shift: {len(chains)} chains, {sum(lengths)} flops, "
          f"longest {max(lengths)}, {cycles} shift cycles")


def command_verdict(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        chains = json.load(handle)
    if not os.path.exists(args.log):
        raise TraceError(f"no simulation log {args.log}")
    results = {}
    total = None
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"^scan_shift: chain (\d+) length (\d+) .* (pass|FAIL)$", line.strip())
            if match:
                print(line.rstrip())
                results[int(match.group(1))] = (int(match.group(2)), match.group(3))
            elif line.startswith("scan_shift: total"):
                total = line.strip()
    failures = 0
    for chain in chains:
        result = results.get(chain["index"])
        if result is None:
            print(f"scan_shift: chain {chain['index']} has no result")
            failures += 1
        elif result[0] != len(chain["flops"]) or result[1] != "pass":
            failures += 1
    if total is None:
        print("scan_shift: the simulation printed no total")
        failures += 1
    else:
        print(total)
    if failures:
        print(f"scan_shift: FAIL, {failures} of {len(chains)} chains")
        return 1
    print(f"scan_shift: PASS, {len(chains)} chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and judge their shift")
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="cell models for a zero-delay shift")
    models.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    models.add_argument("--flavor", action="append", help="flavor suffix to write (R, L, SL)")
    models.add_argument("--delay", default="0.01", help="storage output delay in ns")
    models.add_argument("--out", required=True)

    trace = commands.add_parser("trace", help="trace the chains and write the bench's parts")
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--model", action="append", default=[], help="cell or macro model file")
    trace.add_argument("--stub", action="append", default=[], help="module left empty, its pins floating")
    trace.add_argument("--bench", required=True, help="bench template")
    trace.add_argument("--clock", action="append", default=[], help="clock port driven at the shift rate")
    trace.add_argument("--hold-high", action="append", default=[], help="port held at 1 if the level has it")
    trace.add_argument("--scan-in", default="scan_in")
    trace.add_argument("--scan-out", default="scan_out")
    trace.add_argument("--margin", type=int, default=128, help="cycles beyond the longest chain")
    trace.add_argument("--period-ns", type=float, default=10.0)
    trace.add_argument("--out", required=True)

    verdict = commands.add_parser("verdict", help="judge the simulation log")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)

    args = parser.parse_args()
    try:
        if args.command == "models":
            command_models(args)
            return 0
        if args.command == "trace":
            command_trace(args)
            return 0
        return command_verdict(args)
    except (TraceError, netlist.NetlistError, OSError) as error:
        print(f"scan_shift: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
