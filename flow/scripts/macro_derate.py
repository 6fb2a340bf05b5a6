#!/usr/bin/env python3
"""Derive the SRAM macros' corner factors from the kit's standard-cell Liberty.

The fakeram views are typical only. A flip-flop's clock-to-output and setup and a
buffer's delay at SS and FF, each divided by its TT value at the middle of its
table, give the factors by which the macros' typical delays are scaled at each
corner. The SDCs carry the result (prints the lines they hold).
"""
import argparse
import gzip
import os
import re
import sys

ARCS = [
    # label, file group, cell, pin, related pin, timing type, table
    ("flip-flop clock to QN, rise", "SEQ", "DFFHQNx1_ASAP7_75t_L", "QN", "CLK", "rising_edge", "cell_rise"),
    ("flip-flop clock to QN, fall", "SEQ", "DFFHQNx1_ASAP7_75t_L", "QN", "CLK", "rising_edge", "cell_fall"),
    ("flip-flop setup, D rise", "SEQ", "DFFHQNx1_ASAP7_75t_L", "D", "CLK", "setup_rising", "rise_constraint"),
    ("flip-flop setup, D fall", "SEQ", "DFFHQNx1_ASAP7_75t_L", "D", "CLK", "setup_rising", "fall_constraint"),
    ("buffer delay, rise", "INVBUF", "BUFx2_ASAP7_75t_L", "Y", "A", "combinational", "cell_rise"),
    ("buffer delay, fall", "INVBUF", "BUFx2_ASAP7_75t_L", "Y", "A", "combinational", "cell_fall"),
]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, header):
    """Body of the first group whose header matches, by brace counting."""
    match = re.search(header, text)
    if not match:
        raise SystemExit(f"macro_derate: no group matching {header!r}")
    start = text.index("{", match.end() - 1)
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise SystemExit(f"macro_derate: unbalanced group {header!r}")


def groups(text, name):
    for match in re.finditer(rf"\b{name}\s*\(\s*\)\s*{{", text):
        yield block(text[match.start():], rf"\b{name}\s*\(\s*\)\s*{{")


def middle(table_text):
    values = re.search(r"values\s*\(([^;]*)\)\s*;", table_text)
    if not values:
        raise SystemExit("macro_derate: table without values")
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
    row = rows[len(rows) // 2]
    return row[len(row) // 2]


def arc_value(text, cell, pin, related, timing_type, table):
    body = block(text, rf"cell\s*\(\s*{re.escape(cell)}\s*\)\s*{{")
    pin_body = block(body, rf"pin\s*\(\s*{re.escape(pin)}\s*\)\s*{{")
    for timing in groups(pin_body, "timing"):
        if re.search(rf'related_pin\s*:\s*"?{related}"?\s*;', timing) and \
                re.search(rf'timing_type\s*:\s*"?{timing_type}"?\s*;', timing):
            return middle(block(timing, rf"\b{table}\s*\([^)]*\)\s*{{"))
    raise SystemExit(f"macro_derate: no {timing_type} arc {related} to {pin} on {cell}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--typical-derate", type=float, default=0.10)
    args = parser.parse_args()

    files = {}
    for group in ("SEQ", "INVBUF"):
        for corner in ("SS", "TT", "FF"):
            names = [n for n in os.listdir(args.lib_dir)
                     if n.startswith(f"asap7sc7p5t_{group}_LVT_{corner}_nldm") and ".lib" in n]
            if len(names) != 1:
                raise SystemExit(f"macro_derate: expected one {group} LVT {corner} file, found {names}")
            files[group, corner] = read(os.path.join(args.lib_dir, names[0]))

    ratios = {(kind, corner): [] for kind in ("delay", "check") for corner in ("SS", "FF")}
    print(f"{'arc':32s} {'SS':>8s} {'TT':>8s} {'FF':>8s} {'SS/TT':>7s} {'FF/TT':>7s}")
    for label, group, cell, pin, related, timing_type, table in ARCS:
        values = {corner: arc_value(files[group, corner], cell, pin, related, timing_type, table)
                  for corner in ("SS", "TT", "FF")}
        kind = "check" if "constraint" in table else "delay"
        if values["TT"] <= 1.0:
            # A constraint near zero or negative gives no meaningful ratio.
            print(f"{label:32s} {values['SS']:8.2f} {values['TT']:8.2f} {values['FF']:8.2f}  (no ratio: TT under 1 ps)")
            continue
        ratios[kind, "SS"].append(values["SS"] / values["TT"])
        ratios[kind, "FF"].append(values["FF"] / values["TT"])
        print(f"{label:32s} {values['SS']:8.2f} {values['TT']:8.2f} {values['FF']:8.2f} "
              f"{ratios[kind, 'SS'][-1]:7.3f} {ratios[kind, 'FF'][-1]:7.3f}")

    # The slowest ratio scales the late values at SS and the fastest the early values at FF,
    # each on top of the typical-only derate. Delays and timing checks get their own factors.
    margin = args.typical_derate
    for kind, option in (("delay", "-cell_delay"), ("check", "-cell_check")):
        if not ratios[kind, "SS"] or not ratios[kind, "FF"]:
            raise SystemExit(f"macro_derate: no {kind} arc gave a ratio")
        slow = max(ratios[kind, "SS"])
        fast = min(ratios[kind, "FF"])
        print(f"macro_derate: {option} SS late {slow * (1 + margin):.2f} early {1 - margin:.2f} "
              f"(worst SS/TT {slow:.3f})")
        print(f"macro_derate: {option} TT late {1 + margin:.2f} early {1 - margin:.2f}")
        print(f"macro_derate: {option} FF late {1 + margin:.2f} early {fast * (1 - margin):.2f} "
              f"(fastest FF/TT {fast:.3f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
