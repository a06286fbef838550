#!/usr/bin/env python3
"""Check the hand-off views of a level against its final layout and its own timing.

usage: check_views.py pins --lef FILE --def FILE [--report FILE]
       check_views.py timing --lib FILE --reference FILE.. [--report FILE]
"""
import argparse
import re
import sys

# 2 ps on every arc covers the Liberty's rounding to 0.01 ps and the model's own delay
# calculation at a port. Between the table's points a linear lookup can miss a curved
# table by up to half the product of the distances to the two points times the second
# derivative, which the neighbouring points give, and that much is added to the arc's
# allowance.
TOLERANCE_PS = 2.0

CHECK_TYPES = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational")
UNCOMPARED_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
OTHER_TABLES = ("rise_transition", "fall_transition")
CHECK_AXES = {"related_pin_transition": "related", "constrained_pin_transition": "constrained"}
DELAY_AXES = {"input_net_transition": "related", "total_output_net_capacitance": "load"}


class Unparsed(Exception):
    pass


# pins

def read_lef(path):
    """The file's one macro: name, size, pins {name: direction and shapes} and obstructions, in microns."""
    with open(path) as source:
        lines = source.read().splitlines()
    macro = done = pin = section = layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        where = f"{path}:{number}: {line.strip()}"
        if macro is None:
            if key == "MACRO" and done is None:
                macro = {"name": words[1], "size": None, "pins": {}, "obs": []}
            elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") and \
                    words[:2] not in (["END", "UNITS"], ["END", "LIBRARY"]):
                raise Unparsed(where)
        elif pin is None and section is None and key in ("SIZE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            if key in ("FOREIGN", "ORIGIN") and any(float(value) for value in words[1:]
                                                    if re.fullmatch(r"-?[\d.]+", value)):
                raise Unparsed(f"{where} (an offset origin)")
        elif pin is None and section is None and key == "PIN":
            name = words[1]
            pin = macro["pins"].setdefault(name, {"direction": None, "shapes": set()})
        elif pin is None and section is None and key == "OBS":
            section = "obs"
        elif pin is not None and section is None and key in ("DIRECTION", "USE", "SHAPE", "PORT"):
            if key == "DIRECTION":
                pin["direction"] = words[1]
            if key == "PORT":
                section = "port"
        elif pin is not None and section is None and key.startswith("ANTENNA"):
            pass
        elif section == "port" and key == "CLASS":
            pass
        elif section is not None and key == "LAYER":
            layer = words[1]
        elif section is not None and key == "RECT" and layer is not None and len(words) == 6:
            rect = (layer, *(float(value) for value in words[1:5]))
            if section == "port":
                pin["shapes"].add(rect)
            else:
                macro["obs"].append(rect)
        elif section is not None and words == ["END"]:
            section = layer = None
        elif pin is not None and words == ["END", name]:
            pin = None
        elif pin is None and section is None and words == ["END", macro["name"]]:
            done, macro = macro, None
        else:
            raise Unparsed(where)
    if done is None or macro is not None:
        raise Unparsed(f"{path}: no whole MACRO")
    return done


def def_statements(text):
    """DEF statements of the header and the PINS section, without comments."""
    text = re.sub(r"#[^\n]*", "", text)
    header, _, rest = text.partition("\nPINS ")
    if not rest:
        raise Unparsed("the DEF has no PINS section")
    pins, _, _ = rest.partition("END PINS")
    return header, pins


def read_def(path):
    """Die outline and pins {name: (direction, shapes)} in database units."""
    with open(path) as source:
        header, pins_text = def_statements(source.read())
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", header, re.M)
    design = re.search(r"^DESIGN (\S+) ;", header, re.M)
    if not (units and die and design):
        raise Unparsed(f"{path}: no DESIGN, UNITS or DIEAREA line")
    points = [tuple(int(value) for value in pair) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    count, _, body = pins_text.partition(";")
    pins = {}
    statements = [statement.replace("(", " ( ").replace(")", " ) ").split() for statement in body.split(";")]
    statements = [words for words in statements if words]
    if not count.strip().isdigit() or int(count) != len(statements):
        raise Unparsed(f"{path}: PINS {count.strip()} against {len(statements)} pin statements")
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise Unparsed(f"{path}: pin statement {' '.join(words[:6])}")
        name = words[1]
        pin = pins.setdefault(name, {"direction": None, "shapes": set()})
        ports = [{"shapes": [], "place": None}]
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unparsed(f"{path}: pin {name}: {' '.join(words[index:index + 6])}")
            clause = words[index + 1]
            index += 2
            if clause in ("NET", "DIRECTION", "USE"):
                if clause == "DIRECTION":
                    pin["direction"] = words[index]
                index += 1
            elif clause == "SPECIAL":
                pass
            elif clause == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
            elif clause == "LAYER":
                layer = words[index]
                values = words[index + 1:index + 9]
                if values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                    raise Unparsed(f"{path}: pin {name}: LAYER {' '.join(values)}")
                ports[-1]["shapes"].append((layer, int(values[1]), int(values[2]), int(values[5]), int(values[6])))
                index += 9
            elif clause in ("PLACED", "FIXED", "COVER"):
                values = words[index:index + 5]
                if values[0] != "(" or values[3] != ")":
                    raise Unparsed(f"{path}: pin {name}: {clause} {' '.join(values)}")
                ports[-1]["place"] = (int(values[1]), int(values[2]), values[4])
                index += 5
            else:
                raise Unparsed(f"{path}: pin {name}: + {clause}")
        for port in ports:
            if port["shapes"] and port["place"] is None:
                raise Unparsed(f"{path}: pin {name} has shapes but no place")
            for layer, *rect in port["shapes"]:
                pin["shapes"].add((layer, *place_rect(rect, port["place"])))
    return {"design": design.group(1), "units": int(units.group(1)), "outline": points, "pins": pins}


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def place_rect(rect, place):
    x, y, orientation = place
    if orientation not in ORIENTATIONS:
        raise Unparsed(f"pin orientation {orientation}")
    turn = ORIENTATIONS[orientation]
    (ax, ay), (bx, by) = turn(rect[0], rect[1]), turn(rect[2], rect[3])
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def outside_outline(points):
    """Rectangles of the bounding box that lie outside a rectilinear outline."""
    xs = [x for x, _ in points]
    ys = sorted({y for _, y in points})
    holes = []
    for y0, y1 in zip(ys, ys[1:]):
        middle = (y0 + y1) / 2
        crossings = sorted(a[0] for a, b in zip(points, points[1:] + points[:1])
                           if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        edges = [min(xs)] + crossings + [max(xs)]
        holes += [(x0, y0, x1, y1) for x0, x1 in zip(edges[::2], edges[1::2]) if x1 > x0]
    return holes


def check_pins(lef_path, def_path, report):
    lef = read_lef(lef_path)
    layout = read_def(def_path)
    units = layout["units"]
    origin_x = min(x for x, _ in layout["outline"])
    origin_y = min(y for _, y in layout["outline"])
    width = max(x for x, _ in layout["outline"]) - origin_x
    height = max(y for _, y in layout["outline"]) - origin_y

    def to_units(rect):
        layer, *values = rect
        return (layer, *(round(value * units) for value in values))

    misses = []
    report.check(lef["name"] == layout["design"], f"macro {lef['name']} is design {layout['design']}")
    size = lef["size"] and (round(lef["size"][0] * units), round(lef["size"][1] * units))
    report.check(size == (width, height), f"size {lef['size']} against the die's {width / units} x {height / units}")

    for name in sorted(set(lef["pins"]) | set(layout["pins"])):
        if name not in lef["pins"]:
            misses.append(f"pin {name}: in the DEF, missing from the LEF")
            continue
        if name not in layout["pins"]:
            misses.append(f"pin {name}: in the LEF, missing from the DEF")
            continue
        lef_pin = lef["pins"][name]
        lef_shapes = {to_units(rect) for rect in lef_pin["shapes"]}
        def_shapes = {(layer, x0 - origin_x, y0 - origin_y, x1 - origin_x, y1 - origin_y)
                      for layer, x0, y0, x1, y1 in layout["pins"][name]["shapes"]}
        if lef_pin["direction"] != layout["pins"][name]["direction"]:
            misses.append(f"pin {name}: direction {lef_pin['direction']} in the LEF, "
                          f"{layout['pins'][name]['direction']} in the DEF")
        if not def_shapes:
            misses.append(f"pin {name}: no shape in the DEF")
        if lef_shapes != def_shapes:
            only_lef = sorted(lef_shapes - def_shapes)
            only_def = sorted(def_shapes - lef_shapes)
            example = (only_lef or only_def)[0]
            misses.append(f"pin {name}: {len(only_lef)} shapes only in the LEF, {len(only_def)} only in the DEF, "
                          f"such as {example[0]} {[value / units for value in example[1:]]}")
        report.line(f"pin {name} {len(def_shapes)} shapes on {' '.join(sorted({s[0] for s in def_shapes}))}")
    pins = len(set(lef["pins"]) | set(layout["pins"]))
    for miss in misses:
        report.line("MISS " + miss)
    report.check(not misses, f"{pins} pins: name, direction, layer and shapes agree", misses)

    holes = [(x0 - origin_x, y0 - origin_y, x1 - origin_x, y1 - origin_y)
             for x0, y0, x1, y1 in outside_outline(layout["outline"])]
    inside = []
    for rect in lef["obs"]:
        layer, x0, y0, x1, y1 = to_units(rect)
        for hx0, hy0, hx1, hy1 in holes:
            if min(x1, hx1) > max(x0, hx0) and min(y1, hy1) > max(y0, hy0):
                inside.append(f"{layer} {[value / units for value in (x0, y0, x1, y1)]}")
    report.check(not inside, f"{len(lef['obs'])} obstructions, none outside the die's outline", inside)


# timing

TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " \n", text)
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"{path}:{line}: {text[position:position + 40]!r}")
        token = match.group(0)
        if not token.isspace():
            yield token, line
        line += token.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as source:
        tokens = list(liberty_tokens(source.read(), path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends inside a group")
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise Unparsed(f"{path}:{line}: {token!r} where {expected!r} belongs")
        position += 1
        return token, line

    def statement(parent):
        name, line = take()
        if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
            raise Unparsed(f"{path}:{line}: {name!r}")
        token, _ = take()
        if token == ":":
            words = []
            while tokens[position][0] != ";":
                word, line = take()
                if word in ("(", ")", "{", "}", ":", ","):
                    raise Unparsed(f"{path}:{line}: {name} : ... {word!r}")
                words.append(word.strip('"'))
            take(";")
            parent.attributes.setdefault(name, []).append(" ".join(words))
            return
        if token != "(":
            raise Unparsed(f"{path}:{line}: {name} {token!r}")
        args = []
        while tokens[position][0] != ")":
            value, where = take()
            if value in ("(", "{", "}", ":", ";"):
                raise Unparsed(f"{path}:{where}: {name}(... {value!r}")
            if value != ",":
                args.append(value.strip('"'))
        take(")")
        token, _ = take()
        if token == ";":
            parent.attributes.setdefault(name, []).append(args)
        elif token == "{":
            group = Group(name, args, line)
            while tokens[position][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            raise Unparsed(f"{path}:{line}: {name}(...) {token!r}")

    root = Group("file", [], 0)
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise Unparsed(f"{path}: ends inside a statement")
    libraries = root.find("library")
    if len(libraries) != 1 or root.attributes or len(root.groups) != 1:
        raise Unparsed(f"{path}: not one library group")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise Unparsed(f"{where}: {text!r}")


class Table:
    def __init__(self, group, templates, path):
        where = f"{path}:{group.line}"
        template = templates.get(group.args[0]) if group.args else None
        if group.args != ["scalar"] and template is None:
            raise Unparsed(f"{where}: table of unknown template {group.args}")
        self.axes = []
        for number in (1, 2):
            variable = (template or {}).get(f"variable_{number}")
            index = group.attributes.get(f"index_{number}") or (template or {}).get(f"index_{number}")
            if variable is None:
                continue
            if not index:
                raise Unparsed(f"{where}: no index_{number}")
            self.axes.append((variable, numbers(index[0][0], where)))
        rows = group.attributes.get("values")
        if not rows or len(rows) != 1:
            raise Unparsed(f"{where}: no values")
        self.values = [numbers(row, where) for row in rows[0]]
        shape = [len(index) for _, index in self.axes]
        if not self.axes:
            shape = [1]
        if len(shape) == 1:
            shape = [1, shape[0]] if len(self.values) == 1 else [shape[0], 1]
        if len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values):
            raise Unparsed(f"{where}: values do not fit the index")
        self.where = where

    def lookup(self, point):
        """Value at point {variable: value} and the allowance for the linear lookup."""
        if not self.axes:
            return self.values[0][0], 0.0
        for variable, _ in self.axes:
            if variable not in point:
                raise Unparsed(f"{self.where}: a table over {variable}")
        first, firsts = self.axes[0]
        if len(self.axes) == 1:
            column = [row[0] for row in self.values] if len(self.values) > 1 else self.values[0]
            return interpolate(firsts, column, point[first]), curvature_allowance(firsts, column, point[first])
        second, seconds = self.axes[1]
        rows = [interpolate(seconds, row, point[second]) for row in self.values]
        value = interpolate(firsts, rows, point[first])
        low, high = bracket(firsts, point[first])
        across = max(curvature_allowance(seconds, self.values[index], point[second]) for index in (low, high))
        low, high = bracket(seconds, point[second])
        along = max(curvature_allowance(firsts, [row[index] for row in self.values], point[first])
                    for index in (low, high))
        return value, across + along


def bracket(index, x):
    if len(index) == 1:
        return 0, 0
    for low in range(len(index) - 1):
        if x <= index[low + 1]:
            return low, low + 1
    return len(index) - 2, len(index) - 1


def interpolate(index, values, x):
    low, high = bracket(index, x)
    if low == high:
        return values[low]
    share = (x - index[low]) / (index[high] - index[low])
    return values[low] + share * (values[high] - values[low])


def curvature_allowance(index, values, x):
    if len(index) < 3 or any(abs(x - point) < 1e-9 for point in index):
        return 0.0
    low, high = bracket(index, x)
    second = 0.0
    for start in (low - 1, low):
        if start < 0 or start + 2 >= len(index):
            continue
        a, b, c = index[start:start + 3]
        fa, fb, fc = values[start:start + 3]
        second = max(second, abs(2 * ((fc - fb) / (c - b) - (fb - fa) / (b - a)) / (c - a)))
    return 0.5 * abs((x - index[low]) * (index[high] - x)) * second


def liberty_arcs(path):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != ["1ps"]:
        raise Unparsed(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != [["1", "fF"]]:
        raise Unparsed(f"{path}: load unit {library.attributes.get('capacitive_load_unit')}, not 1 fF")
    templates = {}
    for group in library.find("lu_table_template"):
        templates[group.args[0]] = {name: values[0] for name, values in group.attributes.items()}
        for name in ("index_1", "index_2"):
            if name in group.attributes:
                templates[group.args[0]][name] = group.attributes[name]
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells, not one")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")

    arcs = {}
    uncompared = 0
    for pin in pins:
        name = pin.args[0]
        delays = {}
        for timing in pin.find("timing"):
            where = f"{path}:{timing.line}"
            kind = timing.attributes.get("timing_type", ["combinational"])[0]
            related = timing.attributes.get("related_pin", [""])[0].split()
            if kind in UNCOMPARED_TYPES:
                uncompared += 1
                continue
            if not related:
                raise Unparsed(f"{where}: {kind} without a related pin")
            tables = {}
            for table in timing.groups:
                if table.kind in OTHER_TABLES:
                    continue
                if table.kind not in CHECK_TABLES and table.kind not in DELAY_TABLES:
                    raise Unparsed(f"{path}:{table.line}: table {table.kind}")
                tables[table.kind] = Table(table, templates, path)
            role, _, clock_edge = kind.rpartition("_")
            if role in CHECK_TYPES and clock_edge in ("rising", "falling"):
                for kind_name, edge in CHECK_TABLES.items():
                    if kind_name not in tables:
                        continue
                    for clock in related:
                        key = ("check", name, clock, f"{CHECK_TYPES[role]}_{clock_edge}", edge)
                        if key in arcs:
                            raise Unparsed(f"{where}: a second arc for {' '.join(key[1:])}")
                        arcs[key] = (tables[kind_name], CHECK_AXES)
            elif kind in DELAY_TYPES:
                early = "sdf_cond" in timing.attributes
                for clock in related:
                    delays.setdefault((clock, kind), []).append((early, tables, where))
            else:
                raise Unparsed(f"{where}: timing type {kind}")
        # two groups of one arc hold its early and late times, the early in the one with
        # an sdf_cond; a single group serves both
        for (clock, kind), groups in delays.items():
            if len(groups) == 1:
                times = {"early": groups[0][1], "late": groups[0][1]}
            elif len(groups) == 2 and {early for early, _, _ in groups} == {True, False}:
                times = {("early" if early else "late"): tables for early, tables, _ in groups}
            else:
                raise Unparsed(f"{groups[0][2]}: {len(groups)} groups for {name} {clock} {kind}")
            for time, tables in times.items():
                for kind_name, edge in DELAY_TABLES.items():
                    if kind_name in tables:
                        arcs[("delay", name, clock, kind, time, edge)] = (tables[kind_name], DELAY_AXES)
    return arcs, uncompared


def tcl_words(line, where):
    """Words of a line written by Tcl's list, braces nested."""
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if "\\" in line:
            raise Unparsed(where)
        if line[position] != "{":
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            word = line[position:end]
            if "{" in word or "}" in word:
                raise Unparsed(where)
            words.append(word)
            position = end
            continue
        depth = 0
        for end in range(position, len(line)):
            depth += {"{": 1, "}": -1}.get(line[end], 0)
            if depth == 0:
                break
        if depth or (end + 1 < len(line) and not line[end + 1].isspace()):
            raise Unparsed(where)
        words.append(line[position + 1:end])
        position = end + 1
    return words


def read_reference(paths):
    reference = {}
    notes = []
    for path in paths:
        with open(path) as source:
            lines = source.read().splitlines()
        if not lines or lines[0] != "units ps fF" or lines[-1] != "end":
            raise Unparsed(f"{path}: not a whole reference (units line and end)")
        for number, line in enumerate(lines[1:-1], 2):
            where = f"{path}:{number}: {line}"
            words = tcl_words(line, where)
            if words[0] == "dropped" and len(words) == 3:
                notes.append(f"the {words[1]} are timed without {words[2]}")
                continue
            try:
                if words[0] == "check" and len(words) == 9:
                    _, port, clock, kind, edge, value, related, constrained, endpoint = words
                    key = ("check", port, clock, kind, edge)
                    point = {"related": float(related), "constrained": float(constrained)}
                elif words[0] == "delay" and len(words) == 9:
                    _, port, clock, kind, time, edge, value, related, load = words
                    key = ("delay", port, clock, kind, time, edge)
                    point = {"related": float(related), "load": float(load)}
                    endpoint = port
                else:
                    raise Unparsed(where)
                value = float(value)
            except ValueError:
                raise Unparsed(where)
            if key in reference:
                raise Unparsed(f"{where}: a second line for {' '.join(key[1:])}")
            reference[key] = (value, point, endpoint)
    return reference, notes


def check_timing(lib_path, reference_paths, report):
    arcs, uncompared = liberty_arcs(lib_path)
    reference, notes = read_reference(reference_paths)
    for note in notes:
        report.note(note)
    misses = []
    worst = (0.0, None)
    for key in sorted(set(arcs) | set(reference)):
        label = " ".join(key[1:])
        if key not in reference:
            misses.append(f"{label}: in the Liberty, not in the routed design")
            report.line(f"MISS {label}: no path in the routed design")
            continue
        if key not in arcs:
            misses.append(f"{label}: in the routed design, not in the Liberty")
            report.line(f"MISS {label}: no arc in the Liberty")
            continue
        table, axes = arcs[key]
        value, point, endpoint = reference[key]
        lookup = {variable: point[name] for variable, name in axes.items()}
        model, allowance = table.lookup(lookup)
        tolerance = TOLERANCE_PS + allowance
        difference = model - value
        passed = abs(difference) <= tolerance
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        text = (f"{label}: Liberty {model:.2f} ps, routed {value:.2f} ps, difference {difference:+.2f} "
                f"within {tolerance:.2f} (to {endpoint})")
        report.line(("ok   " if passed else "MISS ") + text)
        if not passed:
            misses.append(text)
    compared = len(set(arcs) & set(reference))
    report.note(f"{uncompared} timing groups of the clock pins (pulse width, period, tree paths) not compared")
    report.check(not misses, f"{compared} arcs compared, {len(arcs)} in the Liberty, {len(reference)} in the "
                 f"routed design; largest difference {worst[0]:+.2f} ps ({worst[1]})", misses)


class Report:
    def __init__(self, path):
        self.file = open(path, "w") if path else None
        self.misses = 0

    def line(self, text):
        if self.file:
            self.file.write(text + "\n")

    def note(self, text):
        print(f"note {text}")
        self.line(f"note {text}")

    def check(self, passed, text, details=()):
        print(f"{'ok  ' if passed else 'FAIL'} {text}")
        self.line(f"{'ok  ' if passed else 'FAIL'} {text}")
        for detail in list(details)[:20]:
            print(f"     {detail}")
        if len(details) > 20:
            print(f"     and {len(details) - 20} more")
        self.misses += not passed


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parts = parser.add_subparsers(dest="part", required=True)
    pins = parts.add_parser("pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_path", required=True)
    pins.add_argument("--report")
    timing = parts.add_parser("timing")
    timing.add_argument("--lib", required=True)
    timing.add_argument("--reference", nargs="+", required=True)
    timing.add_argument("--report")
    args = parser.parse_args(argv)

    report = Report(args.report)
    try:
        if args.part == "pins":
            check_pins(args.lef, args.def_path, report)
        else:
            check_timing(args.lib, args.reference, report)
    except (Unparsed, OSError, ValueError) as error:
        report.check(False, f"cannot read: {error}")
    if report.file:
        report.file.close()
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
