#!/usr/bin/env python3
import argparse
import os
import re
import sys
from dataclasses import dataclass, field

# DEF orientations as applied to a pin's shapes about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
SUPPLY_USES = {"POWER", "GROUND"}
LAYER_OPTIONS = {"MASK", "SPACING", "DESIGNRULEWIDTH"}
TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class DefError(Exception):
    pass


@dataclass
class Port:
    shapes: list = field(default_factory=list)
    place: tuple = None


@dataclass
class Pin:
    name: str
    net: str = None
    direction: str = None
    use: str = "SIGNAL"
    special: bool = False
    ports: list = field(default_factory=list)


@dataclass
class Edge:
    name: str
    start: tuple
    end: tuple
    facing: str
    line: int
    low: int
    high: int


@dataclass
class Shape:
    pin: Pin
    layer: str
    box: tuple
    edge: Edge = None

    @property
    def size(self):
        return (self.box[2] - self.box[0], self.box[3] - self.box[1])

    # doubled, so that a centre on half a database unit stays an integer
    @property
    def centre2(self):
        return (self.box[0] + self.box[2], self.box[1] + self.box[3])


# reading

def read_def(path):
    units = None
    die = None
    declared = None
    statements = []
    tokens = []
    section = "head"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = TOKEN.findall(line)
            if not words or words[0] == "#":
                continue
            if section == "head":
                if words[0] == "UNITS":
                    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 5 or words[4] != ";":
                        raise DefError(f"{path}:{number}: unreadable UNITS line")
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    tokens = words[1:]
                    if words[-1] == ";":
                        die = read_points(tokens[:-1], path, number)
                    else:
                        section = "die"
                elif words[0] == "PINS":
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise DefError(f"{path}:{number}: unreadable PINS line")
                    declared = int(words[1])
                    section = "pins"
                    tokens = []
                elif words[:2] == ["END", "DESIGN"]:
                    break
            elif section == "die":
                tokens += words
                if words[-1] == ";":
                    die = read_points(tokens[:-1], path, number)
                    section = "head"
            elif section == "pins":
                if words[:2] == ["END", "PINS"]:
                    if tokens:
                        raise DefError(f"{path}:{number}: pin statement without its ';'")
                    section = "done"
                    break
                for word in words:
                    if word == ";":
                        statements.append((number, tokens))
                        tokens = []
                    else:
                        tokens.append(word)
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError(f"{path}: no DIEAREA")
    if declared is None:
        raise DefError(f"{path}: no PINS section")
    if section != "done":
        raise DefError(f"{path}: the PINS section has no END PINS")
    pins = [read_pin(statement, path, number) for number, statement in statements]
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins and lists {len(pins)}")
    return units, die, pins


def read_points(tokens, path, number):
    points = []
    index = 0
    while index < len(tokens):
        point, index = read_point(tokens, index, f"{path}:{number}: DIEAREA")
        points.append(point)
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 4:
        raise DefError(f"{path}:{number}: DIEAREA has {len(points)} points")
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (x1 != x2) == (y1 != y2):
            raise DefError(f"{path}:{number}: DIEAREA is not rectilinear at ({x1} {y1}) ({x2} {y2})")
    return points


def read_point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise DefError(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except ValueError:
        raise DefError(f"{where}: unreadable point ( {tokens[index + 1]} {tokens[index + 2]} )") from None


def read_pin(tokens, path, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}:{number}: unparsed statement '{' '.join(tokens[:6])}' in PINS")
    pin = Pin(tokens[1])
    where = f"{path}:{number}: pin {pin.name}"
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{where}: unparsed '{' '.join(tokens[index:index + 4])}'")
        key = tokens[index + 1]
        index += 2
        if key == "NET":
            pin.net = tokens[index]
            index += 1
        elif key == "SPECIAL":
            pin.special = True
        elif key == "DIRECTION":
            if tokens[index] not in DIRECTIONS:
                raise DefError(f"{where}: unknown direction {tokens[index]}")
            pin.direction = DIRECTIONS[tokens[index]]
            index += 1
        elif key == "USE":
            pin.use = tokens[index]
            index += 1
        elif key == "PORT":
            port = Port()
            pin.ports.append(port)
        elif key == "LAYER":
            if port is None:
                port = Port()
                pin.ports.append(port)
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in LAYER_OPTIONS:
                index += 2
            low, index = read_point(tokens, index, where)
            high, index = read_point(tokens, index, where)
            port.shapes.append((layer, low, high))
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = Port()
                pin.ports.append(port)
            if port.place is not None:
                raise DefError(f"{where}: a port placed twice")
            point, index = read_point(tokens, index, where)
            if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                raise DefError(f"{where}: no orientation after its place")
            port.place = (point, tokens[index])
            index += 1
        else:
            raise DefError(f"{where}: unsupported keyword {key}")
    if pin.direction is None:
        raise DefError(f"{where}: no direction")
    if not pin.ports:
        raise DefError(f"{where}: no layer")
    for port in pin.ports:
        if not port.shapes:
            raise DefError(f"{where}: a port without a layer")
        if port.place is None:
            raise DefError(f"{where}: not placed")
    return pin


def shapes_of(pin):
    shapes = []
    for port in pin.ports:
        (origin_x, origin_y), orientation = port.place
        turn = ORIENTATIONS[orientation]
        for layer, low, high in port.shapes:
            corners = [turn(*low), turn(*high)]
            xs = sorted(origin_x + x for x, _ in corners)
            ys = sorted(origin_y + y for _, y in corners)
            shapes.append(Shape(pin, layer, (xs[0], ys[0], xs[1], ys[1])))
    return shapes


# edges of the die

def die_edges(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    bounds = (min(xs), min(ys), max(xs), max(ys))
    twice_area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    outward = 1 if twice_area > 0 else -1
    edges = []
    for start, end in zip(points, points[1:] + points[:1]):
        if start[0] == end[0]:
            facing = "east" if (end[1] - start[1]) * outward > 0 else "west"
            line, low, high = start[0], min(start[1], end[1]), max(start[1], end[1])
            outer = line == (bounds[2] if facing == "east" else bounds[0])
        else:
            facing = "north" if (start[0] - end[0]) * outward > 0 else "south"
            line, low, high = start[1], min(start[0], end[0]), max(start[0], end[0])
            outer = line == (bounds[3] if facing == "north" else bounds[1])
        edges.append(Edge(facing if outer else f"inner {facing}", start, end, facing, line, low, high))
    for name in {edge.name for edge in edges}:
        same = [edge for edge in edges if edge.name == name]
        if len(same) > 1:
            for number, edge in enumerate(same, 1):
                edge.name = f"{name} {number}"
    return bounds, edges


def cut_out(points, bounds):
    """The rectangle that an L leaves out of its bounding box, with the box corner it holds."""
    corners = {(bounds[0], bounds[1]): "lower-left", (bounds[0], bounds[3]): "upper-left",
               (bounds[2], bounds[3]): "upper-right", (bounds[2], bounds[1]): "lower-right"}
    missing = [corner for corner in corners if corner not in points]
    if len(points) != 6 or len(missing) != 1:
        return None
    corner = missing[0]
    inner = [point for point in points if point not in corners]
    reflex = [point for point in inner if point[0] != corner[0] and point[1] != corner[1]]
    if len(reflex) != 1:
        return None
    (x1, y1), (x2, y2) = reflex[0], corner
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), corners[corner]


def inside(point, points):
    x, y = point
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
            return True
        if x1 == x2 and x < x1 and min(y1, y2) <= y < max(y1, y2):
            crossings += 1
    return crossings % 2 == 1


def place_on_edge(shape, die, edges, tolerance, units):
    x1, y1, x2, y2 = shape.box
    centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
    where = f"pin {shape.pin.name}: its {shape.layer} shape at {box_text(shape.box, units)}"
    if not inside((centre_x, centre_y), die):
        raise DefError(f"{where} lies outside the die")
    candidates = []
    for edge in edges:
        # measured inwards from the edge, so that the shape's near side is near[0]
        if edge.facing in ("east", "west"):
            position = centre_y
            near = (x1, x2) if edge.facing == "west" else (-x2, -x1)
        else:
            position = centre_x
            near = (y1, y2) if edge.facing == "south" else (-y2, -y1)
        line = edge.line if edge.facing in ("west", "south") else -edge.line
        if not edge.low <= position <= edge.high or near[1] < line:
            continue
        gap = max(near[0] - line, 0)
        candidates.append((gap, -min(position - edge.low, edge.high - position), edge))
    if not candidates:
        raise DefError(f"{where} faces no edge of the die")
    gap, _, edge = min(candidates, key=lambda candidate: candidate[:2])
    if gap > tolerance * units:
        raise DefError(f"{where} stands {gap / units:.3f} um inside the {edge.name} edge, "
                       f"more than {tolerance} um")
    shape.edge = edge


def box_text(box, units):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(*(value / units for value in box))


# tables

class Writer:
    def __init__(self, units):
        self.units = units

    def length(self, value, doubled=False):
        scale = self.units * (2 if doubled else 1)
        places = 3
        while places < 6 and value * 10 ** places % scale:
            places += 1
        return f"{value / scale:.{places}f}"

    def point(self, point, doubled=False):
        return f"{self.length(point[0], doubled)}, {self.length(point[1], doubled)}"

    def step(self, step, vertical):
        return f"{self.length(step, True)} in {'y' if vertical else 'x'}"


def runs(items, position, same):
    """Split items, in order, where a neighbour differs or the step from the run's first pair changes."""
    groups = []
    for item in items:
        if groups:
            group = groups[-1]
            step = position(item) - position(group[-1])
            if same(group[-1], item) and (len(group) == 1 or step == position(group[1]) - position(group[0])):
                group.append(item)
                continue
        groups.append([item])
    return groups


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def along(shape):
    return shape.centre2[1] if shape.edge.facing in ("east", "west") else shape.centre2[0]


def signal_rows(shapes, writer):
    buses = {}
    singles = []
    for shape in shapes:
        bit = BUS_BIT.match(shape.pin.name)
        if bit and len(shape.pin.ports) == 1 and len(shape.pin.ports[0].shapes) == 1:
            buses.setdefault(bit.group(1), []).append((int(bit.group(2)), shape))
        else:
            singles.append([(None, shape)])
    groups = []
    for bits in buses.values():
        bits.sort(key=lambda bit: bit[0])

        def same(left, right):
            return (right[0] == left[0] + 1 and right[1].edge is left[1].edge
                    and (right[1].layer, right[1].size, right[1].pin.direction)
                    == (left[1].layer, left[1].size, left[1].pin.direction))

        groups += runs(bits, lambda bit: along(bit[1]), same)
    groups += singles
    rows = []
    for group in groups:
        first, last = group[0][1], group[-1][1]
        vertical = first.edge.facing in ("east", "west")
        if len(group) == 1:
            name, last_text, step_text = f"``{first.pin.name}``", "", ""
        else:
            base = BUS_BIT.match(first.pin.name).group(1)
            name = f"``{base}[{group[0][0]}:{group[-1][0]}]``"
            last_text = writer.point(last.centre2, True)
            step_text = writer.step(along(group[1][1]) - along(first), vertical)
        rows.append((first.edge, min(along(first), along(last)),
                     [name, first.pin.direction, first.layer, writer.point(first.centre2, True), last_text, step_text]))
    return rows


def supply_rows(shapes, writer):
    sets = {}
    for shape in shapes:
        key = (shape.pin.name, shape.layer, shape.edge.name, shape.size)
        sets.setdefault(key, []).append(shape)
    rows = []
    for (name, layer, edge_name, _), members in sets.items():
        members.sort(key=along)
        for group in runs(members, along, lambda left, right: True):
            first, last = group[0], group[-1]
            vertical = first.edge.facing in ("east", "west")
            step_text = writer.step(along(group[1]) - along(first), vertical) if len(group) > 1 else ""
            rows.append(((name, first.edge.name, layer, along(first)),
                         [f"``{name}``", first.pin.use.lower(), layer, first.edge.name, str(len(group)),
                          writer.point(first.centre2, True), writer.point(last.centre2, True) if len(group) > 1 else "",
                          step_text]))
    return [row for _, row in sorted(rows, key=lambda row: row[0])]


def write_table(source_name, units, die, pins, tolerance):
    bounds, edges = die_edges(die)
    shapes = [shape for pin in pins for shape in shapes_of(pin)]
    for shape in shapes:
        place_on_edge(shape, die, edges, tolerance, units)
    writer = Writer(units)
    width, height = bounds[2] - bounds[0], bounds[3] - bounds[1]

    lines = [f".. Generated by scripts/pin_table.py from {source_name} (make pin-table); edit neither by hand.", ""]
    vertices = ", ".join(f"({writer.point(point)})" for point in die)
    lines.append(f"The die is the polygon {vertices} um, in a bounding box of "
                 f"{writer.length(width)} x {writer.length(height)} um.")
    missing = cut_out(die, bounds)
    if missing:
        box, corner = missing
        lines.append(f"Its {corner} quarter, from ({writer.point(box[:2])}) to ({writer.point(box[2:])}) um, "
                     f"{writer.length(box[2] - box[0])} x {writer.length(box[3] - box[1])} um, lies outside the die.")
    lines.append("Centres are those of the pin shapes, in um from the die's origin, and rows run from south "
                 "to north along a vertical edge and from west to east along a horizontal one.")
    lines.append("A range ``name[a:b]`` stands for bits ``a`` to ``b`` in that order: bit ``k`` lies at the first "
                 "centre plus ``k - a`` steps, and the last centre is that of bit ``b``.")
    lines.append("")

    signals = [shape for shape in shapes if shape.pin.use not in SUPPLY_USES]
    supplies = [shape for shape in shapes if shape.pin.use in SUPPLY_USES]
    counts = {edge.name: 0 for edge in edges}
    for shape in signals:
        counts[shape.edge.name] += 1
    edge_rows = [[edge.name, writer.point(edge.start), writer.point(edge.end), str(counts[edge.name])]
                 for edge in edges]
    lines += list_table("Edges of the die", ["Edge", "From (um)", "To (um)", "Signal pins"], edge_rows)

    sizes = {}
    for shape in signals:
        sizes.setdefault((shape.layer, shape.size), 0)
        sizes[(shape.layer, shape.size)] += 1
    size_rows = [[layer, f"{writer.length(size[0])} x {writer.length(size[1])}", str(count)]
                 for (layer, size), count in sorted(sizes.items())]
    lines += list_table("Signal pin shapes", ["Layer", "Width x height (um)", "Pins"], size_rows)

    rows = signal_rows(signals, writer)
    for edge in edges:
        edge_rows = [row for _, _, row in sorted((row for row in rows if row[0] is edge), key=lambda row: row[1])]
        if not edge_rows:
            continue
        lines += list_table(f"Signal pins on the {edge.name} edge",
                            ["Pins", "Direction", "Layer", "First centre (um)", "Last centre (um)", "Step (um)"],
                            edge_rows, [22, 10, 8, 20, 20, 20])

    if supplies:
        lines += list_table("Supply pin shapes",
                            ["Net", "Use", "Layer", "Edge", "Shapes", "First centre (um)", "Last centre (um)",
                             "Step (um)"],
                            supply_rows(supplies, writer), [8, 8, 8, 12, 8, 18, 18, 18])
    return "\n".join(lines).rstrip("\n") + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="reStructuredText pin table of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", help="the DEF's name in the generated file's comment; default its path")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="largest distance in um of a pin shape from its edge")
    args = parser.parse_args(argv)
    try:
        units, die, pins = read_def(args.def_file)
        if not pins:
            raise DefError(f"{args.def_file}: no pins")
        text = write_table(args.name or args.def_file, units, die, pins, args.tolerance)
    except (DefError, OSError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    temporary = f"{args.out}.tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.out)
    print(f"pin_table: {len(pins)} pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
