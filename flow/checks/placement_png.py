"""Draws a placement from dump_placement.tcl's CSV: macros, cells coloured by unit and the clock tree."""
import argparse
import csv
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


def unit_of(name):
    clean = name.replace("\\", "")
    for prefix, label, color in UNITS:
        if clean.startswith(prefix):
            return label, color
    return "other", "#c7c7c7"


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
    figure, axes = plt.subplots(figsize=(5.0, 5.6), dpi=120)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, linewidth=0.8))

    # CELLS AND MACROS
    seen = {}
    clock_edges = []
    for row in rows[1:]:
        if len(row) != 6:
            sys.exit(f"placement_png: bad line {row}")
        name, master = row[0], row[1]
        if name == "clock":
            clock_edges.append([float(value) for value in row[2:6]])
            continue
        x0, y0, x1, y1 = (float(value) for value in row[2:6])
        if any(word in master for word in SKIPPED):
            continue
        if master.startswith("fakeram"):
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="#444444", edgecolor="black", linewidth=0.4))
            continue
        label, color = unit_of(name)
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=color, edgecolor="none"))
        seen[label] = color

    # CLOCK TREE
    for x0, y0, x1, y1 in clock_edges:
        axes.plot([x0, x1], [y0, y1], color="black", linewidth=0.3, alpha=0.7)

    handles = [Rectangle((0, 0), 1, 1, facecolor=color) for color in seen.values()]
    handles.append(Rectangle((0, 0), 1, 1, facecolor="#444444"))
    labels = list(seen) + ["SRAM macros"]
    if clock_edges:
        handles.append(plt.Line2D([0], [0], color="black", linewidth=0.6))
        labels.append("clock tree, driver to buffer")
    axes.legend(handles, labels, fontsize=5, loc="upper left", bbox_to_anchor=(1.01, 1.0))
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=7)
    axes.set_ylabel("y (um)", fontsize=7)
    axes.tick_params(labelsize=6)
    axes.set_title(args.title, fontsize=7)
    figure.tight_layout()
    figure.savefig(args.png_file)
    print(f"placement_png: wrote {args.png_file}")


if __name__ == "__main__":
    main()
