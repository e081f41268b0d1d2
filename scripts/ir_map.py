#!/usr/bin/env python3
"""IR drop maps"""

import argparse
import csv
import pathlib
import sys

import numpy
import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as pyplot

RAILS = ("VDD", "VSS")
BIN_UM = 2.0


def read_drops(path, level):
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            points.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - level)))
    if not points:
        raise SystemExit(f"ir-map: {path} holds no voltages")
    return numpy.array(points)


def binned(points, width, height):
    # Keep the worst drop of each bin
    columns = int(numpy.ceil(width / BIN_UM)) + 1
    rows = int(numpy.ceil(height / BIN_UM)) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    x = numpy.clip((points[:, 0] / BIN_UM).astype(int), 0, columns - 1)
    y = numpy.clip((points[:, 1] / BIN_UM).astype(int), 0, rows - 1)
    for column, row, drop in zip(x, y, points[:, 2]):
        if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop
    return grid


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of both rails from a sign-off run")
    parser.add_argument("--run", required=True, help="sign-off output folder with ir/NET.voltage.csv")
    parser.add_argument("--title", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.run) / "ir"
    drops = {rail: read_drops(folder / f"{rail}.voltage.csv", args.supply if rail == "VDD" else 0.0) for rail in RAILS}
    width = max(points[:, 0].max() for points in drops.values())
    height = max(points[:, 1].max() for points in drops.values())
    top_mv = 1e3 * max(points[:, 2].max() for points in drops.values())

    # Draw both rails on one scale
    # A square-root scale keeps the grid's own pattern visible beside a single hot spot.
    figure, axes = pyplot.subplots(1, 2, figsize=(6.4, 3.6), dpi=80, constrained_layout=True)
    for axis, rail in zip(axes, RAILS):
        grid = 1e3 * binned(drops[rail], width, height)
        image = axis.imshow(grid, origin="lower", extent=(0, width, 0, height), cmap="inferno",
                            norm=matplotlib.colors.PowerNorm(0.5, vmin=0, vmax=top_mv), interpolation="nearest")
        worst = 1e3 * drops[rail][:, 2].max()
        axis.set_title(f"{rail}: {worst:.2f} mV, {100 * worst / 1e3 / args.supply:.2f}%", fontsize=9)
        axis.set_xlabel("x (um)", fontsize=8)
        axis.tick_params(labelsize=7)
    axes[0].set_ylabel("y (um)", fontsize=8)
    bar = figure.colorbar(image, ax=axes, shrink=0.8)
    bar.set_label("static drop (mV)", fontsize=8)
    bar.ax.tick_params(labelsize=7)
    figure.suptitle(args.title, fontsize=10)
    figure.savefig(args.out)
    print(f"ir-map: {args.out} from {folder}, worst {top_mv:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
