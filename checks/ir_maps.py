#!/usr/bin/env python3
# IR drop maps of each rail

import argparse
import csv
import sys
from pathlib import Path

import matplotlib
import numpy

matplotlib.use("Agg")
from matplotlib import pyplot
from matplotlib.patches import Rectangle


def read_outline(folder):
    """Return the die area from the DEF header, in um, or None."""
    path = Path(folder) / "layout" / "final.def"
    if not path.exists():
        return None
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) / units for word in words[1:] if word != ";"]
                xs = numbers[0::2]
                ys = numbers[1::2]
                return min(xs), min(ys), max(xs), max(ys)
            elif words[:1] == ["COMPONENTS"]:
                break
    return None


def read_rail(folder, net, supply):
    """Return the position, drop in percent and name of every cell on one rail."""
    path = Path(folder) / "ir" / f"{net}.voltage.csv"
    xs, ys, drops, names = [], [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(100.0 * ((supply - volts) if net == "VDD" else volts) / supply)
            names.append(row["Instance"].replace("\\", ""))
    if not drops:
        raise RuntimeError(f"{path} holds no instance")
    print(f"ir maps: read {len(drops)} points from {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops), names


def draw(level, folder, net, supply, limit, step, output):
    xs, ys, drops, names = read_rail(folder, net, supply)
    outline = read_outline(folder) or (xs.min(), ys.min(), xs.max(), ys.max())
    x0, y0, x1, y1 = outline

    # Keep the worst drop in each square of the raster
    columns = int(numpy.ceil((x1 - x0) / step)) + 1
    rows = int(numpy.ceil((y1 - y0) / step)) + 1
    raster = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip(((xs - x0) / step).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - y0) / step).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row * columns + column, drops)
    filled = numpy.isfinite(flat)
    raster.flat[filled] = flat[filled]

    # Draw the raster
    worst = int(numpy.argmax(drops))
    rail = "VDD drop" if net == "VDD" else "VSS bounce"
    width = 7.0
    height = max(3.0, min(10.0, width * (y1 - y0) / (x1 - x0) + 1.2))
    figure, axes = pyplot.subplots(figsize=(width, height), dpi=150)
    image = axes.imshow(raster, origin="lower", extent=(x0, x0 + columns * step, y0, y0 + rows * step),
                        cmap="inferno_r", vmin=0.0, vmax=limit, interpolation="nearest")
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, linewidth=0.6))

    # Ring the worst points, since a macro is a single point of the raster
    hottest = numpy.argsort(drops)[-20:]
    axes.scatter(xs[hottest], ys[hottest], c=drops[hottest], cmap="inferno_r", vmin=0.0, vmax=limit,
                 s=22, edgecolors="tab:blue", linewidths=0.8)
    axes.plot(xs[worst], ys[worst], marker="x", color="tab:blue", markersize=9)
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{level.capitalize()} {rail} at the virus power, worst {drops[worst]:.3f}% ({drops[worst] * supply * 10:.2f} mV)\n"
                   f"at {names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f})", fontsize=8)
    bar = figure.colorbar(image, ax=axes, shrink=0.8)
    bar.set_label(f"% of {supply} V, scale ends at the {limit}% limit")
    figure.tight_layout()
    figure.savefig(output)
    pyplot.close(figure)
    print(f"ir maps: wrote {output}, worst {drops[worst]:.3f}% at {names[worst]}")


def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of each rail as a PNG map.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER:LIMIT",
                        help="a level's sign-off output folder and its drop limit in percent, such as engine=build/signoff/brotli_engine:0.80")
    parser.add_argument("--out", required=True, help="folder for ir_NAME_vdd.png and ir_NAME_vss.png")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--step", type=float, default=1.0, help="raster square in um")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for level in arguments.level:
        name, rest = level.split("=", 1)
        folder, limit = rest.rsplit(":", 1)
        for net in ("VDD", "VSS"):
            draw(name, folder, net, arguments.supply, float(limit), arguments.step,
                 out / f"ir_{name}_{net.lower()}.png")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"ir maps: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
