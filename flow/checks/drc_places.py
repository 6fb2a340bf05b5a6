"""Sorts a detailed-route violation report by place: macro edges, the clock tree's root, the
power grid, or cell pins in the rows. Macro boxes and clock-root net names come from
dump_placement.tcl's CSV."""
import argparse
import collections
import csv
import re
import sys

VIOLATION = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s*srcs:(.*)$")
BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
ROOT_NETS = ("clk_trunk", "clk_htree", "clk_tap_", "clk_gates_")


def read_report(path):
    violations = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if match := VIOLATION.match(line):
                current = {"type": match.group(1), "sources": []}
            elif (match := SOURCES.match(line)) and current is not None:
                current["sources"] = match.group(1).split()
            elif (match := BOX.match(line)) and current is not None:
                current["box"] = [float(value) for value in match.group(1, 2, 3, 4)]
                current["layer"] = match.group(5)
                violations.append(current)
                current = None
            else:
                sys.exit(f"drc_places: {path}:{number}: unparsed line: {line}")
    if current is not None:
        sys.exit(f"drc_places: {path}: a violation without a box at the end")
    return violations


def read_macros(path):
    macros = []
    with open(path, newline="") as handle:
        for row in csv.reader(handle):
            if len(row) == 6 and row[1].startswith("fakeram"):
                macros.append([float(value) for value in row[2:6]])
    if not macros:
        sys.exit(f"drc_places: {path} lists no macro")
    return macros


def near(box, macro, margin):
    return (box[2] > macro[0] - margin and box[0] < macro[2] + margin and
            box[3] > macro[1] - margin and box[1] < macro[3] + margin)


def place_of(violation, macros, margin):
    nets = [source[4:] for source in violation["sources"] if source.startswith("net:")]
    if any(net.startswith(ROOT_NETS) for net in nets):
        return "clock-tree root"
    if any(net in ("VDD", "VSS") for net in nets):
        return "power grid"
    if any(near(violation["box"], macro, margin) for macro in macros):
        return f"within {margin:g} um of a macro"
    return "rows"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("placement_csv")
    parser.add_argument("--margin", type=float, default=3.0)
    args = parser.parse_args()

    violations = read_report(args.report)
    macros = read_macros(args.placement_csv)
    table = collections.Counter()
    for violation in violations:
        table[place_of(violation, macros, args.margin), violation["type"], violation["layer"]] += 1
    places = collections.Counter()
    for (place, _, _), count in table.items():
        places[place] += count
    print(f"drc_places: {len(violations)} violations in {args.report}")
    for place, count in places.most_common():
        print(f"drc_places: {place:28s} {count:7d}")
    for (place, kind, layer), count in table.most_common(20):
        print(f"drc_places:   {place:26s} {kind:16s} {layer:4s} {count:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
