#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys
import tomllib

import numpy
from matplotlib import pyplot
from matplotlib.patches import Polygon, Rectangle

from power_reports import Refused, read_ir_run, supply_drops

ORIENTATIONS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_voltages(path):
    """Places in um and voltages of the supply nodes in a voltage file."""
    if not path.is_file():
        raise Refused(f"no voltage file at {path}")
    places, volts = [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_COLUMNS:
            raise Refused(f"{path} does not start with the columns {', '.join(VOLTAGE_COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                raise Refused(f"line {number} of {path} is not a node with a place and a voltage") from None
            places.append((x, y))
            volts.append(voltage)
    if not volts:
        raise Refused(f"{path} holds no node")
    return numpy.array(places), numpy.array(volts)


def read_def(path, rails, block):
    """Die outline, supply pin shapes of each rail by layer and placed block instances, in um."""
    if not path.is_file():
        raise Refused(f"no DEF at {path}")
    units, outline, pins, blocks = None, None, {rail: [] for rail in rails}, []
    section, statement = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(points[0::2], points[1::2]))
            elif words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and block and len(words) > 2 and words[0] == "-" and words[2] == block:
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not place:
                    raise Refused(f"{path}: the block {words[1]} has no place")
                blocks.append((words[1], float(place.group(1)), float(place.group(2)), place.group(3)))
            elif section == "PINS":
                statement += words
                if statement[-1] == ";":
                    net = statement[statement.index("NET") + 1] if "NET" in statement else None
                    if net in pins:
                        pins[net] += pin_shapes(statement)
                    statement = []
    if units is None or not outline:
        raise Refused(f"{path} gives no units or die area")
    scale = 1.0 / units
    outline = [(x * scale, y * scale) for x, y in (outline if len(outline) > 2 else
               [outline[0], (outline[1][0], outline[0][1]), outline[1], (outline[0][0], outline[1][1])])]
    pins = {rail: [(layer, tuple(value * scale for value in box)) for layer, box in boxes] for rail, boxes in pins.items()}
    blocks = [(name, x * scale, y * scale, orientation) for name, x, y, orientation in blocks]
    return outline, pins, blocks


def pin_shapes(words):
    """Boxes of a DEF pin statement, each port's shapes moved to its place."""
    shapes, pending = [], []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PORT":
            pending = []
        elif word == "LAYER":
            numbers = [float(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            if len(numbers) != 4:
                raise Refused(f"a supply pin shape reads {' '.join(words[index:index + 10])}, not a layer and a box")
            pending.append((words[index + 1], numbers))
            index += 9
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            if orientation not in ORIENTATIONS:
                raise Refused(f"a supply pin placed in orientation {orientation}, which the map does not turn")
            sx, sy = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in pending:
                shapes.append((layer, (x + min(sx * x1, sx * x2), y + min(sy * y1, sy * y2),
                                       x + max(sx * x1, sx * x2), y + max(sy * y1, sy * y2))))
            pending = []
            index += 5
        index += 1
    return shapes


def lef_size(path, block):
    if not path.is_file():
        raise Refused(f"no LEF at {path}")
    text = path.read_text()
    start = text.find(f"MACRO {block}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text[start:]) if start >= 0 else None
    if not size:
        raise Refused(f"{path} gives no size of {block}")
    return float(size.group(1)), float(size.group(2))


def feed_pins(run, rail, pins):
    """The pin shapes that sign-off fed the rail over, on the layer and in the number that its note gives."""
    how = re.search(r"over its (\d+) pin shapes on (\S+)", run["feeds"].get(rail, ""))
    if not how:
        raise Refused(f"the ir check of {run['folder']} does not feed {rail} over its pins ({run['feeds'].get(rail, 'no note')})")
    shapes = [box for layer, box in pins[rail] if layer == how.group(2)]
    if len(shapes) != int(how.group(1)):
        raise Refused(f"the DEF has {len(shapes)} {rail} pin shapes on {how.group(2)}, sign-off fed {how.group(1)}")
    return shapes


def feed_points(run, rail, sources):
    if "power.sources" not in run["feeds"].get(rail, ""):
        raise Refused(f"the ir check of {run['folder']} does not feed {rail} from power.sources ({run['feeds'].get(rail, 'no note')})")
    points = [(float(x), float(y)) for _, x, y in sources.get(rail, [])]
    count = re.search(r"at the (\d+) points", run["feeds"][rail])
    if not points or (count and int(count.group(1)) != len(points)):
        raise Refused(f"the configuration has {len(points)} feed points of {rail}, sign-off fed"
                      f" {count.group(1) if count else 'an unknown number'}")
    return points


def drop_grid(places, drops, outline, step):
    xs, ys = [x for x, _ in outline], [y for _, y in outline]
    columns, rows = int(numpy.ceil((max(xs) - min(xs)) / step)) + 1, int(numpy.ceil((max(ys) - min(ys)) / step)) + 1
    grid = numpy.full((rows, columns), -numpy.inf)
    column = numpy.clip(((places[:, 0] - min(xs)) / step).astype(int), 0, columns - 1)
    row = numpy.clip(((places[:, 1] - min(ys)) / step).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), drops)
    grid[numpy.isinf(grid)] = numpy.nan
    return grid, (min(xs), min(xs) + columns * step, min(ys), min(ys) + rows * step)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=pathlib.Path, required=True, help="sign-off output folder of a full-load run with the ir check")
    parser.add_argument("--def", dest="layout", type=pathlib.Path, required=True)
    parser.add_argument("--feeds", required=True, help="'pins' for a level fed over its supply pins, or the configuration with power.sources")
    parser.add_argument("--blocks", type=pathlib.Path, help="LEF of the hardened block, to outline its instances")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--bin", type=float, default=1.0, help="side of a map square in um")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        run = read_ir_run(arguments.run)
        rails = sorted(run["rails"])
        block, size = None, None
        if arguments.blocks:
            block = next(iter(run["blocks"]), None)
            if block is None:
                raise Refused(f"{arguments.run} counts no hardened block, so --blocks has nothing to outline")
            size = lef_size(arguments.blocks, block)
        outline, pins, blocks = read_def(arguments.layout, rails, block)
        if arguments.feeds == "pins":
            feeds = {rail: ("pins", feed_pins(run, rail, pins)) for rail in rails}
        else:
            sources = tomllib.loads(pathlib.Path(arguments.feeds).read_text()).get("power", {}).get("sources", {})
            feeds = {rail: ("points", feed_points(run, rail, sources)) for rail in rails}
        maps = {}
        for rail in rails:
            figures = run["rails"][rail]
            path = arguments.run / "ir" / f"{rail}.voltage.csv"
            places, volts = read_voltages(path)
            _, drops = supply_drops(volts.tolist(), figures["pct"], figures["mv"], path)
            maps[rail] = (places, numpy.array(drops), figures)
    except (Refused, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ir map: FAIL, {error}")
        return 1

    xs, ys = [x for x, _ in outline], [y for _, y in outline]
    aspect = (max(ys) - min(ys)) / (max(xs) - min(xs))
    figure, axes = pyplot.subplots(1, len(rails), figsize=(6.5 * len(rails), 6.5 * aspect + 1.4), squeeze=False)
    top = max(drops.max() for _, drops, _ in maps.values())
    for axis, rail in zip(axes[0], rails):
        places, drops, figures = maps[rail]
        grid, extent = drop_grid(places, drops, outline, arguments.bin)
        image = axis.imshow(grid, origin="lower", extent=extent, cmap="inferno_r", vmin=0, vmax=top, interpolation="nearest")
        axis.add_patch(Polygon(outline, closed=True, fill=False, edgecolor="black", linewidth=0.8))
        for name, left, bottom, _ in blocks:
            width, height = size
            axis.add_patch(Rectangle((left, bottom), width, height, fill=False, edgecolor="tab:blue", linewidth=0.8))
            axis.text(left + width / 2, bottom + height / 2, name, ha="center", va="center", fontsize=8, color="tab:blue")
        kind, shapes = feeds[rail]
        if kind == "pins":
            for x1, y1, x2, y2 in shapes:
                axis.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, fill=False, edgecolor="tab:green", linewidth=0.3, alpha=0.4))
            feed_label = f"{len(shapes)} supply pin shapes"
        else:
            axis.plot([x for x, _ in shapes], [y for _, y in shapes], ".", color="tab:green", markersize=1.5)
            feed_label = f"{len(shapes)} bump feed points"
        x, y = figures["place"]
        axis.plot([x], [y], "x", color="tab:cyan", markersize=9, markeredgewidth=2)
        axis.annotate(f"{figures['instance']}\n{figures['pct']:.3f}%", (x, y), xytext=(8, -24), textcoords="offset points",
                      fontsize=7, bbox={"boxstyle": "round", "facecolor": "white", "alpha": 0.85, "linewidth": 0.5})
        axis.set_title(f"{run['top']} {rail}: {figures['pct']:.3f}% at full load, {arguments.scale * figures['pct']:.3f}%"
                       f" at {arguments.scale:g} x\nfed from {feed_label} (green), worst at x", fontsize=9)
        axis.set_xlabel("x, um")
        axis.set_ylabel("y, um")
        axis.set_xlim(min(xs), max(xs))
        axis.set_ylim(min(ys), max(ys))
        axis.set_aspect("equal")
        figure.colorbar(image, ax=axis, shrink=0.8, label="static drop at full load, % of supply (estimate)")
    figure.suptitle(f"{run['folder']}, {run['power']:.1f} mW", fontsize=9)
    figure.tight_layout()
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(arguments.out, dpi=150, bbox_inches="tight")
    worst = ", ".join(f"{rail} worst {maps[rail][2]['pct']:.3f}%" for rail in rails)
    print(f"ir map: {worst}, drawn to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
