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


def read_layout(folder, block_cell):
    """Return the die area in um, or None, and the names of the block copies from the DEF."""
    path = Path(folder) / "layout" / "final.def"
    if not path.exists():
        return None, []
    units = 1000.0
    outline = None
    copies = []
    components = False
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) / units for word in words[1:] if word != ";"]
                xs = numbers[0::2]
                ys = numbers[1::2]
                outline = min(xs), min(ys), max(xs), max(ys)
            elif words[:1] == ["COMPONENTS"]:
                components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif components and words[:1] == ["-"] and len(words) > 2 and words[2] == block_cell:
                copies.append(words[1].replace("\\", ""))
    return outline, copies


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


def landing_drops(xs, ys, drops, names, copies):
    """Return the worst drop at each block copy's pins and where the voltage file puts it."""
    found = {}
    for index, name in enumerate(names):
        if name in copies and (name not in found or drops[index] > found[name][0]):
            found[name] = (drops[index], xs[index], ys[index])
    missing = [copy for copy in copies if copy not in found]
    if missing:
        raise RuntimeError(f"the voltage file has no row for {', '.join(missing)}")
    return found


def draw(level, folder, net, supply, limit, step, output, scale=1.0, block_cell="brotli_engine", worst_count=20):
    xs, ys, drops, names = read_rail(folder, net, supply)
    drops = drops * scale
    limit = limit * scale
    outline, copies = read_layout(folder, block_cell)
    x0, y0, x1, y1 = outline or (xs.min(), ys.min(), xs.max(), ys.max())
    landings = landing_drops(xs, ys, drops, names, copies)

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
    power = "the virus power" if scale == 1.0 else f"{scale:g} times the virus power"
    width = 7.0
    height = max(3.0, min(10.0, width * (y1 - y0) / (x1 - x0) + 1.2))
    figure, axes = pyplot.subplots(figsize=(width, height), dpi=150)
    image = axes.imshow(raster, origin="lower", extent=(x0, x0 + columns * step, y0, y0 + rows * step),
                        cmap="inferno_r", vmin=0.0, vmax=limit, interpolation="nearest")
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, linewidth=0.6))

    # Ring the worst points, since a macro is a single point of the raster
    order = numpy.argsort(drops)[::-1]
    hottest = order[:worst_count]
    axes.scatter(xs[hottest], ys[hottest], c=drops[hottest], cmap="inferno_r", vmin=0.0, vmax=limit,
                 s=22, edgecolors="tab:blue", linewidths=0.8)
    axes.plot(xs[worst], ys[worst], marker="x", color="tab:blue", markersize=9)

    # Label the drop where each block copy is fed
    for copy, (drop, x, y) in sorted(landings.items()):
        axes.plot(x, y, marker="s", markersize=6, fillstyle="none", color="tab:green")
        axes.annotate(f"{copy} {drop:.3f}%", (x, y), xytext=(4, 4), textcoords="offset points",
                      fontsize=6, color="tab:green")
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{level.capitalize()} {rail} at {power}, worst {drops[worst]:.3f}% ({drops[worst] * supply * 10:.2f} mV)\n"
                   f"at {names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f})", fontsize=8)
    bar = figure.colorbar(image, ax=axes, shrink=0.8)
    bar.set_label(f"% of {supply} V, scale ends at the {limit:.3g}% limit")
    figure.tight_layout()
    figure.savefig(output)
    pyplot.close(figure)
    print(f"ir maps: wrote {output}, worst {drops[worst]:.3f}% at {names[worst]}")

    # List the worst points and the landings
    lines = []
    for rank, index in enumerate(hottest, 1):
        lines.append(f"{level}\t{net}\t{scale:g}\tworst {rank}\t{names[index]}\t{xs[index]:.2f}\t{ys[index]:.2f}\t"
                     f"{drops[index]:.4f}\t{drops[index] * supply * 10:.3f}\t{limit:.3f}")
    for copy, (drop, x, y) in sorted(landings.items()):
        lines.append(f"{level}\t{net}\t{scale:g}\tlanding\t{copy}\t{x:.2f}\t{y:.2f}\t"
                     f"{drop:.4f}\t{drop * supply * 10:.3f}\t{limit:.3f}")
        print(f"ir maps: {level} {net} at {power}, {drop:.3f}% where {copy} is fed")
    return drops[worst] > limit, lines


def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of each rail as a PNG map.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER:LIMIT",
                        help="a level's sign-off output folder and its drop limit in percent, such as engine=build/signoff/brotli_engine:0.80")
    parser.add_argument("--out", required=True, help="folder for ir_NAME_vdd.png and ir_NAME_vss.png")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--step", type=float, default=1.0, help="raster square in um")
    parser.add_argument("--scale", type=float, action="append",
                        help="power as a multiple of the virus power, once for each set of maps (default 1); "
                             "maps at other multiples than 1 end in _SCALEx.png")
    parser.add_argument("--block-cell", default="brotli_engine", help="master of the hardened blocks whose feed is labelled")
    parser.add_argument("--points", help="file for the worst points and the drop at each block copy")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    over = []
    lines = ["level\trail\tscale\tpoint\tinstance\tx_um\ty_um\tdrop_pct\tdrop_mv\tlimit_pct"]
    for scale in arguments.scale or [1.0]:
        suffix = "" if scale == 1.0 else f"_{scale:g}x"
        for level in arguments.level:
            name, rest = level.split("=", 1)
            folder, limit = rest.rsplit(":", 1)
            for net in ("VDD", "VSS"):
                missed, rows = draw(name, folder, net, arguments.supply, float(limit), arguments.step,
                                    out / f"ir_{name}_{net.lower()}{suffix}.png", scale, arguments.block_cell)
                lines.extend(rows)
                if missed:
                    over.append(f"{name} {net} at {scale:g} times")
    if arguments.points:
        Path(arguments.points).write_text("\n".join(lines) + "\n")
        print(f"ir maps: wrote {arguments.points}")
    for item in over:
        print(f"ir maps: note, {item} the virus power is over the level's limit")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"ir maps: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
