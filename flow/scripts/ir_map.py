#!/usr/bin/env python3
import argparse
import csv
import math
import sys
import tomllib
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np

COLUMNS = ("Instance", "X location", "Y location", "Voltage")


def read_voltages(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        sys.exit(f"ir_map: cannot read {path}: {error}")
    if not rows or any(column not in rows[0] for column in COLUMNS):
        sys.exit(f"ir_map: {path} has no rows with the columns {', '.join(COLUMNS)}")
    points = []
    for number, row in enumerate(rows, 2):
        try:
            values = [float(row[column]) for column in COLUMNS[1:]]
        except (TypeError, ValueError):
            sys.exit(f"ir_map: {path} line {number} is not a voltage row: {row}")
        if not all(math.isfinite(value) for value in values):
            sys.exit(f"ir_map: {path} line {number} holds a value that is not finite")
        points.append((row["Instance"], *values))
    return points


def read_sources(path):
    try:
        sources = tomllib.loads(Path(path).read_text())["power"]["sources"]
        return {net: [(float(x), float(y)) for _, x, y in points] for net, points in sources.items()}
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"ir_map: cannot read the feed points in {path}: {error}")


def draw(net, points, supply, sources, title, step, output):
    names, x, y, volts = zip(*points)
    x, y, volts = np.array(x), np.array(y), np.array(volts)

    # Ground nets rise from 0 V, power nets fall from the supply
    ground = np.median(volts) < supply / 2
    drop = 1e3 * (volts if ground else supply - volts)
    worst = int(np.argmax(drop))

    # MAP
    columns = int(math.ceil(x.max() / step)) + 1
    rows = int(math.ceil(y.max() / step)) + 1
    image = np.full((rows, columns), np.nan)
    for column, row, value in zip((x / step).astype(int), (y / step).astype(int), drop):
        if not value <= image[row, column]:
            image[row, column] = value

    figure, axes = plt.subplots(figsize=(6.4, 7.2), dpi=120)
    shown = axes.imshow(image, origin="lower", extent=(0, columns * step, 0, rows * step), cmap="inferno_r",
                        vmin=0, vmax=max(drop.max(), 1e-3), interpolation="nearest")
    figure.colorbar(shown, ax=axes, label="static drop (mV)", shrink=0.8)
    for other, marker, colour in (("VDD", "+", "tab:blue"), ("VSS", "x", "tab:green")):
        if other in sources:
            feed_x, feed_y = zip(*sources[other])
            axes.scatter(feed_x, feed_y, marker=marker, s=28, color=colour, label=f"{other} feed points")
    axes.plot(x[worst], y[worst], "o", markersize=9, markerfacecolor="none", markeredgecolor="cyan", label="worst")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{title}{net}: worst {drop[worst]:.2f} mV ({100 * drop[worst] / (1e3 * supply):.2f}% of {supply:g} V)\n"
                   f"at ({x[worst]:.1f}, {y[worst]:.1f}) {names[worst]}", fontsize=9)
    axes.legend(loc="upper right", fontsize=7, framealpha=0.8)
    figure.tight_layout()
    figure.savefig(output)
    plt.close(figure)
    return drop[worst]


def main():
    parser = argparse.ArgumentParser(description="Draw static IR-drop maps from analyze_power_grid voltage files.")
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv files")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--bumps", help="TOML file with [power.sources]")
    parser.add_argument("--title", default="", help="text ahead of the net name in each title")
    parser.add_argument("--step", type=float, default=2.0, help="map cell size (um); each cell shows its worst point")
    parser.add_argument("--output", required=True, help="folder for NET.ir.png")
    arguments = parser.parse_args()

    sources = read_sources(arguments.bumps) if arguments.bumps else {}
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for path in arguments.voltages:
        net = Path(path).name.split(".")[0]
        worst = draw(net, read_voltages(path), arguments.supply, sources, arguments.title, arguments.step,
                     output / f"{net}.ir.png")
        print(f"{net}: worst drop {worst:.2f} mV, map in {output / f'{net}.ir.png'}")


if __name__ == "__main__":
    main()
