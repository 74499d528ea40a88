#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths traced through a netlist
# ============================================================================

import argparse
import re
import sys

# Pins that drive their net, for the kit's cells and the register files
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}        # port name to (direction, msb, lsb)
        self.instances = {}     # instance name to (cell, {pin: [bit nets]})
        self.drivers = {}       # bit net to (instance, pin bit)
        self.assigns = {}       # bit net to bit net


def read_range(stream):
    msb = int(next(stream))
    if next(stream) != ":":
        raise ValueError("range")
    lsb = int(next(stream))
    if next(stream) != "]":
        raise ValueError("range")
    return msb, lsb


def read_expression(stream, token):
    """Bit nets of one connection, most significant first."""
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token != ",":
                more, token = read_expression(stream, token)
                bits.extend(more)
                continue
            token = next(stream)
        return bits, next(stream)
    if token == ")":
        return [], token
    if "'" in token:
        return [f"constant {token}"], next(stream)
    name = token
    token = next(stream)
    if token == "[":
        index = int(next(stream))
        token = next(stream)
        if token == ":":
            low = int(next(stream))
            next(stream)
            step = -1 if index >= low else 1
            return [f"{name}[{bit}]" for bit in range(index, low + step, step)], next(stream)
        return [f"{name}[{index}]"], next(stream)
    return [name], token


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"netlist missing: {path} ({error.strerror})")
    try:
        return parse_modules(path, tokens(text))
    except (ValueError, StopIteration):
        fail(f"{path}: unparsed text or early end")


def parse_modules(path, stream):
    modules = {}
    for token in stream:
        if token != "module":
            continue
        module = Module(next(stream))
        modules[module.name] = module
        while next(stream) != ";":
            pass
        for token in stream:
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                msb = lsb = None
                names = []
                for item in stream:
                    if item == ";":
                        break
                    if item == "[":
                        msb, lsb = read_range(stream)
                    elif item != ",":
                        names.append(item)
                if token != "wire":
                    for name in names:
                        module.widths[name] = (token, msb, lsb)
            elif token == "assign":
                target, equal = read_expression(stream, next(stream))
                source, end = read_expression(stream, next(stream))
                if equal != "=" or end != ";" or len(target) != len(source):
                    fail(f"{path}: unparsed assign to {target}")
                module.assigns.update(zip(target, source))
            else:
                cell = token
                name = next(stream)
                if next(stream) != "(":
                    fail(f"{path}: unparsed statement at {cell} {name}")
                pins = {}
                token = next(stream)
                while token != ")":
                    if token == ",":
                        token = next(stream)
                        continue
                    if token != ".":
                        fail(f"{path}: unparsed connection in {name} at {token}")
                    pin = next(stream)
                    next(stream)
                    bits, token = read_expression(stream, next(stream))
                    pins[pin] = bits
                    token = next(stream)
                if next(stream) != ";":
                    fail(f"{path}: unparsed end of {name}")
                module.instances[name] = (cell, pins)
        else:
            raise ValueError(f"{module.name} has no endmodule")
    return modules


def bit_names(module, port):
    direction, msb, lsb = module.widths[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def index_drivers(module, modules):
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            if cell in modules:
                if pin not in modules[cell].widths:
                    fail(f"{name} connects {pin}, which {cell} lacks")
                if modules[cell].widths[pin][0] != "output":
                    continue
                for net, pin_bit in zip(bits, bit_names(modules[cell], pin)):
                    module.drivers[net] = (name, pin_bit)
            elif pin in OUTPUT_PINS:
                for net in bits:
                    module.drivers[net] = (name, pin)


def trace(modules, module, out_bit, cache):
    """Start bit, flop count and inversion of the chain that ends at out_bit."""
    key = (module.name, out_bit)
    if key in cache:
        return cache[key]
    net = out_bit
    flops = 0
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            fail(f"{module.name}: chain to {out_bit} loops at {net}")
        seen.add(net)
        base = net.split("[")[0]
        if base in module.widths and module.widths[base][0] == "input":
            cache[key] = (net, flops, inverted)
            return cache[key]
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net not in module.drivers:
            fail(f"{module.name}: chain to {out_bit} has no driver at {net}")
        instance, pin = module.drivers[net]
        cell, pins = module.instances[instance]

        def single(name):
            if len(pins.get(name, [])) != 1:
                fail(f"{module.name}: {instance} ({cell}) has no {name} on the chain to {out_bit}")
            return pins[name][0]

        if cell in modules:
            inner = modules[cell]
            start, length, flip = trace(modules, inner, pin, cache)
            flops += length
            inverted ^= flip
            port = start.split("[")[0]
            position = bit_names(inner, port).index(start)
            connection = pins.get(port, [])
            if len(connection) != len(bit_names(inner, port)):
                fail(f"{module.name}: {instance}.{port} is not fully connected")
            net = connection[position]
        elif re.match(r"SDF[HL]x", cell) and pin == "QN":
            flops += 1
            inverted ^= 1
            net = single("SI")
        elif re.match(r"(BUF|HB)", cell):
            net = single("A")
        elif re.match(r"INV", cell):
            inverted ^= 1
            net = single("A")
        elif re.match(r"DLL|DHL", cell):
            net = single("D")
        else:
            fail(f"{module.name}: chain to {out_bit} passes {cell} {instance}.{pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module whose scan_out ports are traced")
    parser.add_argument("--chains", type=int, required=True, help="scan_out ports expected")
    parser.add_argument("--table", required=True, help="chain table written for the testbench")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        modules.update(parse(path))
    if arguments.top not in modules:
        fail(f"module {arguments.top} is in none of the netlists")
    for module in modules.values():
        index_drivers(module, modules)

    top = modules[arguments.top]
    if "scan_out" not in top.widths or "scan_in" not in top.widths:
        fail(f"{arguments.top} has no scan_in or scan_out port")
    outputs = bit_names(top, "scan_out")
    if len(outputs) != arguments.chains:
        fail(f"{arguments.top} has {len(outputs)} scan outputs, not {arguments.chains}")

    cache = {}
    rows = []
    for out_bit in outputs:
        start, length, inverted = trace(modules, top, out_bit, cache)
        chain = int(re.search(r"\[(\d+)\]", out_bit).group(1))
        begin = re.search(r"scan_in\[(\d+)\]", start)
        if not begin or int(begin.group(1)) != chain:
            fail(f"{out_bit} starts at {start}, not scan_in[{chain}]")
        if length == 0:
            fail(f"{out_bit} passes no scan flop")
        rows.append((chain, length, inverted))

    with open(arguments.table, "w") as table:
        for chain, length, inverted in sorted(rows):
            table.write(f"{chain} {length} {inverted}\n")
    for chain, length, inverted in sorted(rows):
        print(f"chain {chain:2d}  {length:6d} flops  {'inverting' if inverted else 'upright'}")
    print(f"PASS  {len(rows)} chains traced in {arguments.top}, {sum(row[1] for row in rows)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
