"""Draws a placement from dump_placement.tcl's CSV: macros, cells coloured by unit, the clock tree and the pins."""
import argparse
import csv
import re
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

UNITS = [
    ("u_front/u_reference", "reference", "#1f77b4"),
    ("u_front/u_correlator", "correlator", "#17becf"),
    ("u_front", "ingress, grid, reader", "#2ca02c"),
    ("u_dispatch", "dispatch", "#9467bd"),
    ("g_lane[0]", "lane 0", "#d62728"),
    ("g_lane[1]", "lane 1", "#ff7f0e"),
    ("g_lane[2]", "lane 2", "#e377c2"),
    ("g_lane[3]", "lane 3", "#8c564b"),
    ("u_collect", "collect", "#bcbd22"),
    ("u_back", "store, egress, profile", "#7f7f7f"),
    ("u_core_control", "core control", "#393b79"),
    ("u_apb", "APB", "#637939"),
]
SKIPPED = ("TAPCELL", "FILLER", "DECAP")
MACRO_COLOR = "#444444"

PIN_GROUPS = [
    (r"re_", "ingress stream (re_)", "#00a651"),
    (r"est_", "estimate stream (est_)", "#e41a1c"),
    (r"tap_", "tap stream (tap_)", "#ff9900"),
    (r"apb_", "APB (apb_)", "#7b2fa8"),
    (r"scan_", "scan (scan_)", "#1f5fbf"),
    (r"(clk|pclk|rst_n|presetn|irq|test_mode)$", "clocks, resets, irq, test_mode", "#000000"),
]


def unit_of(name):
    clean = name.replace("\\", "")
    for prefix, label, color in UNITS:
        if clean.startswith(prefix):
            return label, color
    return "other", "#c7c7c7"


def pin_group(name):
    for pattern, label, color in PIN_GROUPS:
        if re.match(pattern, name):
            return label, color
    sys.exit(f"placement_png: pin {name} is in no pin group")


def pin_tick(box, die, length):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    ticks = [
        (x - die[0], [die[0], die[0] - length], [y, y]),
        (die[2] - x, [die[2], die[2] + length], [y, y]),
        (y - die[1], [x, x], [die[1], die[1] - length]),
        (die[3] - y, [x, x], [die[3], die[3] + length]),
    ]
    return min(ticks)[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv_file")
    parser.add_argument("png_file")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    with open(args.csv_file, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0][0] != "die" or len(rows) < 2:
        sys.exit(f"placement_png: {args.csv_file} has no die line or no instance")

    die = [float(value) for value in rows[0][2:6]]
    figure, axes = plt.subplots(figsize=(6.4, 5.6), dpi=120)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, linewidth=0.8))

    # CELLS AND MACROS
    seen = {}
    clock_edges = []
    pins = []
    for row in rows[1:]:
        if len(row) != 6:
            sys.exit(f"placement_png: bad line {row}")
        name, master = row[0], row[1]
        if name == "clock":
            clock_edges.append([float(value) for value in row[2:6]])
            continue
        if name == "pin":
            if not all(row[2:6]):
                sys.exit(f"placement_png: pin {master} has no shape")
            pins.append((master, [float(value) for value in row[2:6]]))
            continue
        x0, y0, x1, y1 = (float(value) for value in row[2:6])
        if any(word in master for word in SKIPPED):
            continue
        if master.startswith("fakeram"):
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=MACRO_COLOR, edgecolor="black", linewidth=0.4))
            size = re.search(r"\d+x\d+", master)
            if size:
                axes.text((x0 + x1) / 2, (y0 + y1) / 2, size.group(0), color="white", fontsize=6,
                          rotation=90, ha="center", va="center")
            continue
        label, color = unit_of(name)
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=color, edgecolor="none"))
        seen[label] = color

    # CLOCK TREE
    for x0, y0, x1, y1 in clock_edges:
        axes.plot([x0, x1], [y0, y1], color="black", linewidth=0.3, alpha=0.7)

    # PINS
    # Each pin is a tick outward from the die edge that it lies on, so that the cells stay clear.
    length = 0.03 * max(die[2] - die[0], die[3] - die[1])
    groups = {}
    for name, box in pins:
        label, color = pin_group(name)
        xs, ys = pin_tick(box, die, length)
        axes.plot(xs, ys, color=color, linewidth=1.2, solid_capstyle="butt")
        groups[label] = color

    # LEGENDS
    handles = [Rectangle((0, 0), 1, 1, facecolor=color) for color in seen.values()]
    handles.append(Rectangle((0, 0), 1, 1, facecolor=MACRO_COLOR))
    labels = list(seen) + ["SRAM macros"]
    if clock_edges:
        handles.append(plt.Line2D([0], [0], color="black", linewidth=0.6))
        labels.append("clock tree, driver to buffer")
    cells = axes.legend(handles, labels, fontsize=6, loc="upper left", bbox_to_anchor=(1.02, 1.0), title="cells",
                        title_fontsize=6.5, alignment="left")
    axes.add_artist(cells)
    if groups:
        labels = [label for _, label, _ in PIN_GROUPS if label in groups]
        handles = [plt.Line2D([0], [0], color=groups[label], linewidth=3) for label in labels]
        axes.legend(handles, labels, fontsize=6, loc="lower left", bbox_to_anchor=(1.02, 0.0), title="pins",
                    title_fontsize=6.5, alignment="left")

    margin = 1.5 * length
    axes.set_xlim(die[0] - margin, die[2] + margin)
    axes.set_ylim(die[1] - margin, die[3] + margin)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=7)
    axes.set_ylabel("y (um)", fontsize=7)
    axes.tick_params(labelsize=6)
    axes.set_title(args.title, fontsize=7)
    figure.tight_layout()
    figure.savefig(args.png_file)
    print(f"placement_png: wrote {args.png_file}: {len(pins)} pin shapes in {len(groups)} groups")


if __name__ == "__main__":
    main()
