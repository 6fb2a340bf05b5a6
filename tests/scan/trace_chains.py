#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
CHAIN_CLOCK = ["clk"] * 15 + ["pclk"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"trace_chains: {message}", file=sys.stderr)
    sys.exit(1)


def clean(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


# NETLIST PARSING
def parse(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = [index for index, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        fail(f"expected one module in the netlist, found {len(modules)}")

    ports = {}
    instances = {}
    position = modules[0] + 1
    end = len(tokens)
    while position < end and tokens[position] != ";":
        position += 1
    position += 1

    while position < end:
        token = tokens[position]
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            start = position
            while tokens[position] != ";":
                position += 1
            declaration = tokens[start + 1:position]
            position += 1
            if token == "wire":
                continue
            width = None
            if declaration and declaration[0] == "[":
                width = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for name in declaration:
                if name == ",":
                    continue
                name = clean(name)
                if width is None:
                    ports[name] = token
                else:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = token
            continue
        if token == "assign":
            # A plain net alias is traced as a buffer.
            statement = []
            position += 1
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            if len(statement) != 3 or statement[1] != "=":
                fail(f"cannot read assign {' '.join(statement)}")
            instances[f"assign {len(instances)}"] = ("BUF", {"A": clean(statement[2]), "Y": clean(statement[0])})
            continue

        master = token
        name = clean(tokens[position + 1])
        if tokens[position + 2] != "(":
            fail(f"cannot read the instance after {master} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"cannot read the connections of {name}")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"cannot read pin {pin} of {name}")
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            if tokens[position] == "{":
                bits = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] != ",":
                        bits.append(clean(tokens[position]))
                    position += 1
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                position += 1
            else:
                pins[pin] = clean(tokens[position])
                position += 1
            if tokens[position] != ")":
                fail(f"cannot read pin {pin} of {name}")
            position += 1
        position += 1
        if tokens[position] != ";":
            fail(f"missing semicolon after {name}")
        position += 1
        instances[name] = (re.sub(r"_ASAP7_75t_[A-Z]+$", "", master), pins)
    else:
        fail("netlist ends without endmodule")
    return ports, instances


# CONNECTIVITY
def connectivity(instances):
    loads = defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return loads, driver


def next_stop(net, instances, loads, ports):
    # Follow buffers and inverters from a net to the scan inputs and scan outputs that it reaches.
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if ports.get(current) == "output" and current.startswith("scan_out["):
            stops.append(("port", current, inversions))
        for name, pin in loads[current]:
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", name, inversions))
            elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + 1))
    return stops


def root_of(net, instances, driver, ports, cache):
    # Trace a clock or enable pin back through buffers, inverters and clock gates to its port.
    if net in cache:
        return cache[net]
    path = []
    inversions = 0
    current = net
    result = None
    while True:
        if current in cache:
            root, more = cache[current]
            result = (root, inversions + more)
            break
        if ports.get(current) == "input":
            result = (current, inversions)
            break
        if current not in driver or len(path) > 200:
            result = (None, inversions)
            break
        path.append((current, inversions))
        name, pin = driver[current]
        cell, pins = instances[name]
        if BUFFER.match(cell):
            current = pins.get("A")
        elif INVERTER.match(cell):
            current = pins.get("A")
            inversions += 1
        elif CLOCK_GATE.match(cell) and pin == "GCLK":
            current = pins.get("CLK")
        else:
            result = (f"{cell} {name}", inversions)
            break
    for visited, before in path:
        cache[visited] = (result[0], result[1] - before)
    return cache[net] if net in cache else result


# CHAINS
def trace(ports, instances):
    loads, driver = connectivity(instances)
    errors = []
    chains = []
    on_chain = set()
    clock_cache = {}
    enable_cache = {}

    for index in range(CHAINS):
        scan_in = f"scan_in[{index}]"
        if ports.get(scan_in) != "input":
            errors.append(f"port {scan_in} is missing")
            chains.append((0, 0))
            continue
        net = scan_in
        length = 0
        inversions = 0
        wrong_clock = {}
        wrong_enable = []
        while True:
            stops = next_stop(net, instances, loads, ports)
            if len(stops) != 1:
                where = "scan_in" if length == 0 else f"flop {length}"
                errors.append(f"chain {index}: {len(stops)} scan inputs or outputs follow {where} ({net})")
                break
            kind, name, more = stops[0]
            inversions += more
            if kind == "port":
                if name != f"scan_out[{index}]":
                    errors.append(f"chain {index} ends at {name}")
                break
            if name in on_chain:
                errors.append(f"chain {index}: flop {name} is reached twice")
                break
            on_chain.add(name)
            length += 1
            inversions += 1
            cell, pins = instances[name]

            clock, clock_inversions = root_of(pins.get("CLK"), instances, driver, ports, clock_cache)
            if clock != CHAIN_CLOCK[index] or clock_inversions % 2:
                polarity = "inverted " if clock_inversions % 2 else ""
                wrong_clock.setdefault(f"{polarity}{clock}", []).append(name)
            enable, enable_inversions = root_of(pins.get("SE"), instances, driver, ports, enable_cache)
            if enable != "scan_en" or enable_inversions % 2:
                wrong_enable.append(name)
            net = pins.get("QN")
            if net is None:
                errors.append(f"chain {index}: QN of {name} is open")
                break
        if length == 0:
            errors.append(f"chain {index} holds no flops")
        for clock, names in wrong_clock.items():
            errors.append(f"chain {index}: {len(names)} flops are clocked by {clock}, not {CHAIN_CLOCK[index]}, first {names[0]}")
        if wrong_enable:
            errors.append(f"chain {index}: SE of {len(wrong_enable)} flops is not scan_en, first {wrong_enable[0]}")
        chains.append((length, inversions % 2))

    scan_flops = [name for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell)]
    stray = [name for name in scan_flops if name not in on_chain]
    if stray:
        errors.append(f"{len(stray)} scan flops are on no chain, for example {stray[0]}")
    plain = defaultdict(int)
    for name, (cell, pins) in instances.items():
        if PLAIN_FLOP.match(cell):
            plain[cell] += 1
    return chains, errors, len(scan_flops), dict(plain)


# SIMULATION COPY
# The kit's models exist for RVT only, so LVT and SLVT cells are mapped to their RVT
# twins. Physical-only cells have no model and are dropped.
def simulation_copy(text):
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
    text = re.sub(r"^(\s*)(\w+)_ASAP7_75t_(L|SL)(\s)", r"\1\2_ASAP7_75t_R\4", text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain table for the testbench")
    parser.add_argument("--copy", required=True, help="netlist for simulation")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(str(error))

    ports, instances = parse(text)
    physical = sum(1 for cell, pins in instances.values() if PHYSICAL.match(cell))
    chains, errors, scan_flops, plain = trace(ports, instances)

    print(f"{len(instances)} instances, {physical} physical-only, {scan_flops} scan flops")
    for cell, count in sorted(plain.items()):
        print(f"{count} {cell} flops without scan")
    for index, (length, inverted) in enumerate(chains):
        polarity = "inverted" if inverted else "true"
        print(f"chain {index:2d}  {CHAIN_CLOCK[index]:4s}  {length:5d} flops  {polarity}")
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        sys.exit(1)

    with open(arguments.chains, "w") as table:
        for index, (length, inverted) in enumerate(chains):
            table.write(f"{index} {length} {inverted}\n")
    with open(arguments.copy, "w") as copy:
        copy.write(simulation_copy(text))


if __name__ == "__main__":
    main()
