#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\d+:\d+\]|[(){},.;=]|\S")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.drivers = {}


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


def net_name(token):
    return token[1:] if token.startswith("\\") else token


# Split a netlist into statements of tokens
def statements(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token == ";" or token in ("endmodule",):
            yield statement
            statement = []


def parse_connection(tokens, widths):
    if tokens and tokens[0] == "{":
        nets = []
        for token in tokens[1:-1]:
            if token != ",":
                nets.extend(expand(token, widths))
        return nets
    if not tokens:
        return []
    return expand(tokens[0], widths)


def expand(token, widths):
    name = net_name(token)
    if "'" in name:
        return [f"const:{name}"]
    return bits(name, widths.get(name)) if name in widths else [name]


# Read every module of a netlist
def read_netlist(path, modules):
    module = None
    widths = {}
    for statement in statements(path):
        head = statement[0]
        if head == "module":
            module = Module(net_name(statement[1]))
            modules[module.name] = module
            widths = {}
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            width = None
            names = statement[1:-1]
            if names and RANGE.fullmatch(names[0]):
                high, low = RANGE.fullmatch(names[0]).groups()
                width = (int(high), int(low))
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                name = net_name(name)
                if width is not None:
                    widths[name] = width
                for bit in bits(name, width):
                    if head == "input":
                        module.inputs.add(bit)
                    elif head == "output":
                        module.outputs.add(bit)
        elif head == "assign":
            target = expand(statement[1], widths)
            source = expand(statement[3], widths)
            for left, right in zip(target, source):
                module.drivers[left] = ("assign", left, right)
        else:
            master = net_name(statement[0])
            inst = net_name(statement[1])
            pins = {}
            index = 3
            while index < len(statement) and statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = parse_connection(statement[index + 3:end], widths)
                index = end + 2 if statement[end + 1] == "," else end + 1
            module.cells[inst] = (master, pins)


# Map each net to the pin that drives it
def index_drivers(modules):
    for module in modules.values():
        for inst, (master, pins) in module.cells.items():
            submodule = modules.get(master)
            for pin, nets in pins.items():
                if submodule is not None:
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        bit = f"{pin}[{width - 1 - offset}]" if width > 1 or f"{pin}[0]" in submodule.outputs else pin
                        if bit in submodule.outputs:
                            module.drivers[net] = (inst, bit, None)
                elif pin in OUTPUT_PINS:
                    for net in nets:
                        module.drivers[net] = (inst, pin, None)


def pin_net(module, inst, pin):
    master, pins = module.cells[inst]
    if "[" in pin:
        name, index = pin[:-1].split("[")
        nets = pins.get(name, [])
        position = len(nets) - 1 - int(index)
        return nets[position] if 0 <= position < len(nets) else None
    nets = pins.get(pin, [])
    return nets[0] if nets else None


class ChainError(Exception):
    pass


# Walk a chain back from an output to the input that feeds it
# Elements come back in shift order, as (kind, path, inversions after it).
def trace(modules, module, output, prefix):
    net = output
    elements = []
    inversions = 0
    seen = set()
    while True:
        if net in module.inputs:
            elements.reverse()
            return net, elements, inversions
        if net in seen:
            raise ChainError(f"{module.name}: the chain to {output} loops at net {net}")
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            raise ChainError(f"{module.name}: the chain to {output} stops at net {net}, which has no driver")
        inst, pin, source = driver
        if inst == "assign":
            net = source
            continue
        master = module.cells[inst][0]
        path = prefix + [inst]
        if master in modules:
            start, inner, inner_inversions = trace(modules, modules[master], pin, path)
            for kind, element_path, after in reversed(inner):
                elements.append((kind, element_path, after + inversions))
            inversions += inner_inversions
            net = pin_net(module, inst, start)
        elif master.startswith(("BUF", "HB")) and pin == "Y":
            net = pin_net(module, inst, "A")
        elif master.startswith(("INV", "CKINVDC")) and pin == "Y":
            inversions += 1
            net = pin_net(module, inst, "A")
        elif master.startswith("SDF") and pin == "QN":
            elements.append(("flop", path, inversions))
            inversions += 1
            net = pin_net(module, inst, "SI")
        elif master.startswith(("DLL", "DHL")) and pin == "Q":
            elements.append(("latch", path, inversions))
            net = pin_net(module, inst, "D")
        else:
            raise ChainError(f"{module.name}: the chain to {output} reaches {inst}/{pin} ({master}), which is no scan element")
        if net is None or net.startswith("const:"):
            raise ChainError(f"{module.name}: the chain to {output} is cut at {'/'.join(path)}")


# Read the flop count of each chain from a stitch log
def stitched(path):
    counts = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"chain (\d+): (\d+) (?:top )?flops", line)
            if match:
                counts[int(match.group(1))] = int(match.group(2))
    if not counts:
        raise SystemExit(f"chains: no chain lengths in {path}")
    return counts


def reference(path):
    parts = []
    for name in path:
        parts.append(f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name)
    return "dut." + ".".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", action="append", default=[], help="MODULE=LOG of the scan stitch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the netlists
    modules = {}
    for path in args.netlist:
        print(f"chains: reading {path}", flush=True)
        read_netlist(path, modules)
    if args.top not in modules:
        raise SystemExit(f"chains: no module {args.top}")
    index_drivers(modules)
    top = modules[args.top]

    # Expected lengths from the stitch logs
    reports = {}
    for entry in args.report:
        name, path = entry.split("=", 1)
        reports[name] = stitched(path)

    def expected(module, chain):
        total = reports[module.name].get(chain, 0) if module.name in reports else 0
        for master, _ in module.cells.values():
            if master in modules:
                total += expected(modules[master], chain)
        return total

    # Trace every chain
    failures = 0
    chains = []
    for chain in range(args.chains):
        try:
            start, elements, inversions = trace(modules, top, f"scan_out[{chain}]", [])
        except ChainError as error:
            print(f"chains: FAIL chain {chain}: {error}")
            failures += 1
            continue
        flops = [element for element in elements if element[0] == "flop"]
        latches = len(elements) - len(flops)
        length = expected(top, chain) if reports else len(flops)
        note = "" if length == len(flops) else f", but {length} were stitched"
        if start != f"scan_in[{chain}]":
            print(f"chains: FAIL chain {chain} starts at {start}")
            failures += 1
        print(f"chains: chain {chain}: {len(flops)} flops, {latches} latches, {inversions} inversions{note}")
        chains.append((chain, length, flops, inversions))
    if failures:
        raise SystemExit(f"chains: {failures} chains could not be traced")

    # Write the chain table and the flop probes
    total = sum(len(flops) for _, _, flops, _ in chains)
    starts = []
    position = 0
    for _, _, flops, _ in chains:
        starts.append(position)
        position += len(flops)
    index = 0
    with open(args.out, "w") as out:
        out.write(f"localparam int FLOPS = {total};\n")
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(length) for _, length, _, _ in chains))
        out.write("localparam int TRACED [CHAINS] = '{%s};\n" % ", ".join(str(len(flops)) for _, _, flops, _ in chains))
        out.write("localparam int START [CHAINS] = '{%s};\n" % ", ".join(str(start) for start in starts))
        out.write("localparam bit PARITY [CHAINS] = '{%s};\n" % ", ".join(str(inversions % 2) for _, _, _, inversions in chains))
        parities = []
        for _, _, flops, _ in chains:
            parities.extend(after % 2 for _, _, after in flops)
        literal = "".join(str(bit) for bit in reversed(parities))
        out.write(f"localparam bit [FLOPS-1:0] AFTER = {total}'b{literal};\n")
        out.write("wire [FLOPS-1:0] probe_d, probe_qn, probe_clk;\n")
        for _, _, flops, _ in chains:
            for _, path, _ in flops:
                name = reference(path)
                out.write(f"assign probe_d[{index}] = {name}.D;\n")
                out.write(f"assign probe_qn[{index}] = {name}.QN;\n")
                out.write(f"assign probe_clk[{index}] = {name}.CLK;\n")
                index += 1
    names = args.out.rsplit(".", 1)[0] + ".txt"
    with open(names, "w") as out:
        for chain, _, flops, _ in chains:
            for position, (_, path, _) in enumerate(flops):
                out.write(f"{chain} {position} {'.'.join(path)}\n")
    print(f"chains: {total} flops written to {args.out}, their names to {names}")


if __name__ == "__main__":
    main()
