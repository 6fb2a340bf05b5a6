#!/usr/bin/env python3
"""Next states of dispatch's small-product operands in a gate netlist, against the RTL.

Signoff's rtl check reports differences in u_dispatch.operand_re in the first cycle of
its random runs, while the same report proves bits 2 to 11 of that register equal to the
RTL. This script stands in for that item on these registers: it evaluates the netlist's
next-state cones of u_dispatch.operand_re and u_dispatch.operand_im from random values of
the registers that the RTL reads there (small_x, small_y and small_square), with the cells'
Liberty functions, and compares them with the RTL's expressions (rtl/prse_dispatch.sv,
SMALL PRODUCTS). scan_en and test_mode are held at 0.

A cone that reads any other register or input fails, as does a register of the RTL that
the netlist lacks, unless the RTL's bit equals another bit of the same register in every
trial (synthesis merges such registers). --mutate inverts one gate of the first cone, and
the check must then fail: it is run so in 'make dispatch-products'.
"""
import argparse
import glob
import gzip
import random
import re
import sys

STATE = ["small_x", "small_y", "small_square"]
HELD = {"scan_en": 0, "test_mode": 0}
# Before f454bc5 the RTL read the parts through the signed aliases xr, xi, yr and yi, and
# synthesis named the registers after them: xr[b] is small_x[b], xi[b] small_x[6 + b].
ALIASES = {"xr": ("small_x", 0), "xi": ("small_x", 6), "yr": ("small_y", 0), "yi": ("small_y", 6)}


def liberty_functions(pattern):
    """Output pin functions by cell name, from every Liberty file that matches."""
    functions = {}
    files = sorted(glob.glob(pattern))
    if not files:
        sys.exit(f"dispatch_products: FAIL: no Liberty file matches {pattern}")
    for name in files:
        text = (gzip.open(name, "rt") if name.endswith(".gz") else open(name)).read()
        cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():stop])
                if found:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = found.group(1)
    return functions


def compile_function(text):
    """A Liberty function as a Python expression over the dict v. Python's ~ binds as tightly
    as Liberty's !; an XOR beside an AND or OR without parentheses, or an AND by juxtaposition,
    would bind differently, and is refused."""
    rest = text
    while True:
        groups = re.findall(r"\([^()]*\)", rest) or [rest]
        if re.search(r"[\w)]\s+[\w(!]", rest) or any("^" in g and re.search(r"[*+&|]", g) for g in groups):
            raise ValueError(f"Liberty function '{text}' is outside the forms this check reads")
        if "(" not in rest:
            break
        rest = re.sub(r"\([^()]*\)", "X", rest)
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)
    return compile(expression, text, "eval")


def read_netlist(path):
    text = open(path).read()
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M)
    cells, driver = {}, {}
    for master, name, body in instances:
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN"):
                driver[net.lstrip("\\").strip()] = (name.lstrip("\\"), pin)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, re.M):
        assigns[left.lstrip("\\").strip()] = right.lstrip("\\").strip()
    return cells, driver, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="glob of the Liberty files")
    parser.add_argument("--trials", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutate", action="store_true")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    cells, driver, assigns = read_netlist(args.netlist)

    # Registers: flip-flop instances named REGISTER[BIT]$..., with the stored value on QN inverted.
    registers = {}
    for name, (master, pins) in cells.items():
        found = re.match(r"u_dispatch/(\w+)\[(\d+)\]\$", name)
        if found and "QN" in pins:
            register, bit = found.group(1), int(found.group(2))
            if register in ALIASES:
                register, bit = ALIASES[register][0], ALIASES[register][1] + bit
            registers[(register, bit)] = name
        elif re.match(r"u_dispatch/small_square\$", name) and "QN" in pins:
            registers[("small_square", 0)] = name
    stored_by_qn = {cells[name][1]["QN"].lstrip("\\").strip(): key for key, name in registers.items()}

    compiled = {}
    mutated = []

    def evaluate(net, state, memo, trail):
        net = net.lstrip("\\").strip()
        if net in memo:
            return memo[net]
        if net in ("1'h0", "1'b0"):
            return 0
        if net in ("1'h1", "1'b1"):
            return 1
        if net in HELD:
            return HELD[net]
        if net in stored_by_qn:
            key = stored_by_qn[net]
            if key[0] not in STATE:
                raise LookupError(f"the cone reads register {key[0]}[{key[1]}], which the RTL does not read here")
            value = 1 - state[key]
        elif net in assigns:
            value = evaluate(assigns[net], state, memo, trail)
        elif net in driver:
            name, pin = driver[net]
            master, pins = cells[name]
            if master not in functions or pin not in functions[master]:
                raise LookupError(f"no Liberty function for {master} pin {pin} ({name})")
            if "DFF" in master or master.startswith("SDF"):
                raise LookupError(f"the cone reads flip-flop {name}, which the RTL does not read here")
            code = compiled.setdefault((master, pin), compile_function(functions[master][pin]))
            inputs = {p: evaluate(n, state, memo, trail) for p, n in pins.items() if p not in ("Y", "QN", "Q", "CON", "SN")}
            value = eval(code, {}, {"v": inputs}) & 1
            if args.mutate and not mutated:
                mutated.append(name)
            if mutated and mutated[0] == name:
                value ^= 1
        else:
            raise LookupError(f"net {net} has no driver in the netlist and is no held input")
        memo[net] = value
        return value

    def signed6(value):
        return value - 64 if value & 32 else value

    def expected(x, y, square):
        # rtl/prse_dispatch.sv, SMALL PRODUCTS: 11-bit products of 6-bit signed parts.
        small_re = ((signed6(x[0]) * signed6(y[0])) + (signed6(x[1]) * signed6(y[1]))) & 0x7FF
        small_im = ((signed6(x[1]) * signed6(y[0])) - (signed6(x[0]) * signed6(y[1]))) & 0x7FF
        operand_re = small_re if square else small_re | ((small_re >> 10) & 1) << 11
        operand_im = small_im | ((small_im >> 10) & 1) << 11
        return {"operand_re": operand_re, "operand_im": operand_im}

    for key in [(name, bit) for name in ("small_x", "small_y") for bit in range(12)] + [("small_square", 0)]:
        if key not in registers:
            sys.exit(f"dispatch_products: FAIL: register u_dispatch.{key[0]}[{key[1]}] not found in {args.netlist}")

    random.seed(args.seed)
    failures, merged, compared = [], {}, 0
    for trial in range(args.trials):
        x = [random.randrange(64) for _ in range(2)]
        y = [random.randrange(64) for _ in range(2)]
        square = random.randrange(2)
        state = {("small_square", 0): square}
        for part in range(2):
            for bit in range(6):
                state[("small_x", 6 * part + bit)] = (x[part] >> bit) & 1
                state[("small_y", 6 * part + bit)] = (y[part] >> bit) & 1
        want = expected(x, y, square)
        memo = {}
        for name in ("operand_re", "operand_im"):
            for bit in range(12):
                rtl_bit = (want[name] >> bit) & 1
                if (name, bit) not in registers:
                    twins = merged.setdefault((name, bit), {b for b in range(12) if (name, b) in registers})
                    twins &= {b for b in twins if (want[name] >> b) & 1 == rtl_bit}
                    continue
                try:
                    got = evaluate(cells[registers[(name, bit)]][1]["D"], state, memo, [])
                except LookupError as error:
                    sys.exit(f"dispatch_products: FAIL: u_dispatch.{name}[{bit}]: {error}")
                compared += 1
                if got != rtl_bit and len(failures) < 10:
                    failures.append(f"u_dispatch.{name}[{bit}] is {got}, the RTL {rtl_bit}, for small_x {x}, small_y {y}, small_square {square}")
                elif got != rtl_bit:
                    failures.append("")

    for (name, bit), twins in sorted(merged.items()):
        if not twins:
            failures.append(f"u_dispatch.{name}[{bit}] has no register and equals no other bit of {name}")
        else:
            print(f"dispatch_products: u_dispatch.{name}[{bit}] has no register; the RTL's bit equals "
                  f"{name}[{min(twins)}] in every trial, so synthesis merged them")
    if args.mutate:
        print(f"dispatch_products: mutated gate {mutated[0] if mutated else 'none'}")
    if failures:
        print(f"dispatch_products: FAIL: {len(failures)} of {compared} next-state bits differ from the RTL")
        for line in [f for f in failures if f]:
            print(f"  {line}")
        sys.exit(1)
    print(f"dispatch_products: PASS: {compared} next-state bits in {args.trials} random states equal the RTL")


if __name__ == "__main__":
    main()
