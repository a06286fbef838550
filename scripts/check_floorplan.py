#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py --level phase|top --def FILE --lef FILE.. [--settings FILE..] [--limits FILE]

Prints each check and exits with 1 if any misses.
"""
import argparse
import re
import sys
import tomllib

UTILIZATION = 0.62
UTILIZATION_BAND = (0.55, 0.75)
KEEPOUT = 2.0
CHANNEL_MAX = 12.0
HUB_MIN = 50.0
PASSAGE_MIN = (18.0, 12.0)
APPROACH = 20.0
PIN_CHANNEL_MIN = 7.5
CHAINS = 8
CORNER_REACH = 10.0
TOLERANCE = 0.01
# pins on the inner edges stand back from the cut-out quarter by a spacing
EDGE_GAP = 0.1

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(f"{'ok  ' if passed else 'MISS'} {text}")
        if not passed:
            self.misses += 1


def read_lefs(paths):
    """Masters: name -> dict(size, kind, pins {name: [(layer, rect)]})."""
    masters = {}
    for path in paths:
        with open(path) as source:
            lines = source.read().splitlines()
        master = None
        pin = None
        layer = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "kind": "", "pins": {}, "obs": set()}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["kind"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = master["pins"].setdefault(words[1], [])
            elif words[0] == "OBS":
                pin = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
                if pin == "obs":
                    master["obs"].add(layer)
            elif words[0] == "RECT" and isinstance(pin, list):
                pin.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "USE" and isinstance(pin, list) and words[1] in ("POWER", "GROUND"):
                pin.append(("supply", None))
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                master = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as source:
        text = source.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / scale, int(y) / scale)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA([^;]*);", text).group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        components[name] = (master, place)

    pins = {}
    for words in statements(text, "PINS"):
        name = words[1]
        layer = rect = place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                numbers = [int(value) / scale for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                rect = numbers[:4]
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        supply = any(word == "USE" and words[index + 1] in ("POWER", "GROUND")
                     for index, word in enumerate(words[:-1]))
        if layer and place and not supply:
            x, y, orient = place
            xs = sorted(x + value for value in (rect[0], rect[2]))
            ys = sorted(y + value for value in (rect[1], rect[3]))
            if orient in ("S", "FS", "E", "W", "FE", "FW"):
                xs = sorted(x - value for value in (rect[0], rect[2]))
                ys = sorted(y - value for value in (rect[1], rect[3]))
            pins[name] = (layer, (xs[0], ys[0], xs[1], ys[1]))

    nets = {}
    wire_layers = set()
    for words in statements(text, "NETS"):
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
        nets[name] = [(inst, pin) for inst, pin in connections if not re.fullmatch(r"-?\d+|\*", inst)]
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words) and words[index + 1] in LAYERS:
                wire_layers.add(words[index + 1])

    supply_layers = set()
    for words in statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words) and words[index + 1] in LAYERS:
                supply_layers.add(words[index + 1])
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "supply_layers": supply_layers}


def read_settings(paths):
    """Every 'set NAME VALUE' and the highest layer of every set_routing_layers."""
    values = {}
    routing = []
    for path in paths:
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*set (\w+) (\{[^}]*\}|\S+)\s*$", line)
                if match and match.group(1) not in values:
                    values[match.group(1)] = match.group(2).strip("{}").split()
                match = re.search(r"set_routing_layers.*-signal\s+\S+-(M\d)", line)
                if match:
                    routing.append((path, match.group(1)))
    return values, routing


def box_of(component, masters):
    master, place = component
    width, height = masters[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def pin_side(master, orient):
    """Side of the placed macro that its signal pins are on."""
    width = master["size"][0]
    xs = [(rect[0] + rect[2]) / 2 for pin in master["pins"].values() for layer, rect in pin if rect]
    side = "west" if sum(xs) / len(xs) < width / 2 else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def edge_of(rect, die):
    xs = [x for x, y in die]
    ys = [y for x, y in die]
    sides = []
    if abs(rect[0] - min(xs)) < TOLERANCE:
        sides.append("left")
    if abs(rect[2] - max(xs)) < TOLERANCE:
        sides.append("right")
    if abs(rect[1] - min(ys)) < TOLERANCE:
        sides.append("bottom")
    if abs(rect[3] - max(ys)) < TOLERANCE:
        sides.append("top")
    return sides


def check_macros(report, design, masters, blocks, keepout):
    """Keep-outs and pin sides of the memories, and gaps between all blocks."""
    boxes = {name: box_of(design["components"][name], masters) for name in blocks}
    for name, box in boxes.items():
        report_name = name.replace("\\", "")
        for other, other_box in boxes.items():
            if other <= name:
                continue
            if overlap(grow(box, keepout), other_box) and overlap(box, grow(other_box, keepout)):
                gap = max(other_box[0] - box[2], box[0] - other_box[2], other_box[1] - box[3], box[1] - other_box[3])
                if gap < 2 * keepout - TOLERANCE and gap > TOLERANCE or gap < -TOLERANCE:
                    report.check(False, f"{report_name} and {other} stand {gap:.2f} um apart")
    cells = [(name, box_of(component, masters)) for name, component in design["components"].items()
             if component[1] and masters[component[0]]["kind"] == "CORE"]
    intruders = 0
    for name, box in boxes.items():
        halo = grow(box, keepout - TOLERANCE)
        intruders += sum(1 for cell, cell_box in cells if overlap(halo, cell_box))
    report.check(intruders == 0, f"keep-out {keepout} um around {len(boxes)} blocks: {intruders} cells inside")


def check_memories(report, design, masters, memories, die):
    boxes = {name: box_of(design["components"][name], masters) for name in memories}
    xs = [x for x, y in die]
    facing = 0
    for name, box in boxes.items():
        master, place = design["components"][name]
        side = pin_side(masters[master], place[2])
        edge = box[0] if side == "west" else box[2]
        room = edge - min(xs) if side == "west" else max(xs) - edge
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            if side == "west" and other_box[2] <= box[0] + TOLERANCE:
                room = min(room, box[0] - other_box[2])
            if side == "east" and other_box[0] >= box[2] - TOLERANCE:
                room = min(room, other_box[0] - box[2])
        if room >= PIN_CHANNEL_MIN:
            facing += 1
        else:
            report.check(False, f"{name.replace(chr(92), '')} ({place[2]}) has {room:.1f} um before its pins on the {side}")
    report.check(facing == len(boxes), f"macro orientation: {facing} of {len(boxes)} memories face {PIN_CHANNEL_MIN} um or more of room with their pins")


def check_layers(report, design, routing, limits, top_layer, supply_layer):
    limit = LAYERS.index(top_layer)
    for path, layer in routing:
        report.check(LAYERS.index(layer) <= limit, f"routing layers: {path} routes signals up to {layer} (limit {top_layer})")
    pin_layers = {layer for layer, rect in design["pins"].values()}
    report.check(all(LAYERS.index(layer) <= limit for layer in pin_layers | design["wire_layers"]),
                 f"routing layers: pins on {sorted(pin_layers)}, wires on {sorted(design['wire_layers']) or 'none yet'} (limit {top_layer})")
    report.check(all(LAYERS.index(layer) <= LAYERS.index(supply_layer) for layer in design["supply_layers"]),
                 f"supply layers: {sorted(design['supply_layers'])} (limit {supply_layer})")


def trace_chain(design, start_net, stop, masters):
    """Follow a chain from a net through SI/D to QN/Q until stop(inst, pin) or a dead end."""
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
    output_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin in ("QN", "Q", "Y"):
                output_of[inst] = net
    path = []
    seen = set()
    pending = [start_net] if start_net else []
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if stop(inst, pin):
                return path, (inst, pin)
            master = design["components"].get(inst, (None,))[0] or ""
            if (pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL")):
                path.append(inst)
                pending = [output_of.get(inst)]
                break
            if pin == "A" and re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master):
                pending.append(output_of.get(inst))
    return path, None


def net_of(design, inst, pin):
    for net, connections in design["nets"].items():
        if (inst, pin) in connections:
            return net
    return None


def clock_root(design, net):
    """The clock net ahead of clock gates and buffers."""
    inputs = {"GCLK": "CLK", "Y": "A"}
    for _ in range(64):
        driver = next(((inst, pin) for inst, pin in design["nets"].get(net, ())
                       if pin in inputs and design["components"].get(inst, ("",))[0].startswith(("ICG", "BUF"))), None)
        if driver is None:
            return net
        net = net_of(design, driver[0], inputs[driver[1]])
    return net


def check_phase(report, design, masters, settings, routing, limits):
    die = design["die"]
    xs = [x for x, y in die]
    core = polygon_area(die)
    memories = [name for name, (master, place) in design["components"].items() if masters[master]["kind"].startswith("BLOCK")]
    keepout = float(settings.get("keepout", [KEEPOUT])[0])
    report.check(keepout >= KEEPOUT, f"keep-out setting {keepout} um (at least {KEEPOUT})")
    blocked = sum((box[2] - box[0] + 2 * keepout) * (box[3] - box[1] + 2 * keepout)
                  for box in (box_of(design["components"][name], masters) for name in memories))
    cells = sum(masters[master]["size"][0] * masters[master]["size"][1]
                for master, place in design["components"].values() if masters[master]["kind"] == "CORE")
    utilization = cells / (core - blocked)
    target = float(settings.get("utilization", [0])[0])
    report.check(abs(target - UTILIZATION) < 1e-6, f"utilization setting {target:.2f} (target {UTILIZATION})")
    report.check(UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1],
                 f"utilization {utilization:.3f} of the area left after {len(memories)} macros and keep-outs "
                 f"(placed, band {UTILIZATION_BAND[0]} to {UTILIZATION_BAND[1]})")

    check_macros(report, design, masters, memories, keepout)
    check_memories(report, design, masters, memories, die)

    wrong = [name for name, (layer, rect) in design["pins"].items()
             if name not in ("VDD", "VSS") and edge_of(rect, die) != ["right"]]
    report.check(not wrong, f"pin sides: {len(design['pins']) - len(wrong)} pins on the east edge, {len(wrong)} elsewhere {wrong[:4]}")

    check_layers(report, design, routing, limits, limits["top_layer"], limits["top_supply_layer"])

    complete = 0
    for chain in range(CHAINS):
        path, end = trace_chain(design, net_of(design, "PIN", f"scan_in[{chain}]"),
                                lambda inst, pin: inst == "PIN" and pin == f"scan_out[{chain}]", masters)
        complete += end is not None and len(path) > 0
    report.check(complete == CHAINS, f"scan chains: {complete} of {CHAINS} run from scan_in to scan_out")


def check_top(report, design, masters, settings, routing, limits):
    die = design["die"]
    xs = sorted({x for x, y in die})
    ys = sorted({y for x, y in die})
    report.check(len(die) == 6, f"outline: an L of {len(die)} corners, bounding box {xs[-1]:.1f} x {ys[-1]:.1f} um "
                 f"(ratio {xs[-1] / ys[-1]:.3f})")
    notch = next(((x, y) for x, y in die if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])), None)
    if notch is None:
        report.check(False, "outline: no inner corner")
        return
    notch_x, notch_y = notch

    blocks = {name: box_of(component, masters) for name, component in design["components"].items()
              if masters[component[0]]["kind"].startswith("BLOCK")}
    phases = sorted(name for name, (master, place) in design["components"].items() if master == "deconv_phase")
    memories = [name for name in blocks if name not in phases]
    report.check(len(phases) == 4, f"partitions: {phases}")

    keepout = float(settings.get("keepout", [KEEPOUT])[0])
    channel = float(settings.get("channel", [CHANNEL_MAX])[0])
    passage = [float(value) for value in settings.get("passage", PASSAGE_MIN)]
    report.check(keepout >= KEEPOUT, f"keep-out setting {keepout} um (at least {KEEPOUT})")
    report.check(channel <= CHANNEL_MAX, f"channel setting {channel} um (at most {CHANNEL_MAX})")
    report.check(passage[0] >= PASSAGE_MIN[0] and passage[1] >= PASSAGE_MIN[1],
                 f"passage setting {passage[0]} x {passage[1]} um (at least {PASSAGE_MIN[0]} x {PASSAGE_MIN[1]})")

    # channels: gaps narrower than a hub, between partitions or to the outline
    for name in phases:
        box = blocks[name]
        gaps = {"west": box[0] - xs[0], "south": box[1] - ys[0],
                "east": (xs[-1] if box[3] <= notch_y + TOLERANCE else notch_x) - box[2],
                "north": (ys[-1] if box[2] <= notch_x + TOLERANCE else notch_y) - box[3]}
        for other in phases:
            other_box = blocks[other]
            if other_box[1] < box[3] and box[1] < other_box[3] and other_box[0] >= box[2]:
                gaps["east"] = min(gaps["east"], other_box[0] - box[2])
            if other_box[0] < box[2] and box[0] < other_box[2] and other_box[1] >= box[3]:
                gaps["north"] = min(gaps["north"], other_box[1] - box[3])
        channels = {side: gap for side, gap in gaps.items() if TOLERANCE < gap < HUB_MIN}
        report.check(all(gap <= CHANNEL_MAX + TOLERANCE for gap in channels.values()),
                     f"channels of {name}: " + ", ".join(f"{side} {gap:.2f}" for side, gap in channels.items()) +
                     f" um (at most {CHANNEL_MAX})")

    # the passage between P2's north-east corner and the notch corner
    corner = next(blocks[name] for name in phases
                  if blocks[name][2] <= notch_x + TOLERANCE and blocks[name][1] <= ys[0] + TOLERANCE
                  and blocks[name][0] > xs[0] + HUB_MIN)
    width, height = notch_x - corner[2], notch_y - corner[3]
    report.check(width >= PASSAGE_MIN[0] - TOLERANCE and height >= PASSAGE_MIN[1] - TOLERANCE,
                 f"passage: {width:.2f} x {height:.2f} um (at least {PASSAGE_MIN[0]} x {PASSAGE_MIN[1]})")
    area = (corner[2] - APPROACH, corner[3] - APPROACH, notch_x + APPROACH, notch_y + APPROACH)
    inside = [name for name in memories if overlap(grow(blocks[name], keepout), area)]
    report.check(not inside, f"passage and its {APPROACH} um approaches free of macros {inside[:4]}")

    check_macros(report, design, masters, list(blocks), keepout)
    check_memories(report, design, masters, memories, die)

    for name in phases:
        master, place = design["components"][name]
        side = pin_side(masters[master], place[2])
        box = blocks[name]
        facing = box[2] if side == "east" else box[0]
        report.check(side == ("west" if facing > notch_x else "east"),
                     f"{name} ({place[2]}) has its pins on the {side}, facing {'hub B' if facing > notch_x else 'a hub or channel'}")

    sides = {}
    for name, (layer, rect) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if abs(rect[2] - notch_x) < EDGE_GAP and rect[1] >= notch_y - TOLERANCE:
            side = "inner vertical"
        elif abs(rect[3] - notch_y) < EDGE_GAP and rect[0] >= notch_x - TOLERANCE:
            side = "inner horizontal"
        elif abs(rect[0] - xs[0]) < TOLERANCE:
            side = "left"
        else:
            side = "other"
        sides[name] = (side, rect)
    groups = [("input stream", r"in_", "inner vertical"), ("output stream", r"out_", "inner horizontal"),
              ("register port", r"csr_", "left"), ("test access", r"scan_|test_mode", "left")]
    for label, pattern, wanted in groups:
        names = [name for name in sides if re.match(pattern, name)]
        wrong = [name for name in names if sides[name][0] != wanted]
        report.check(names and not wrong, f"pin sides: {len(names) - len(wrong)} of {len(names)} {label} pins on the {wanted} edge {wrong[:4]}")
    for name in ("clk", "rst_n"):
        side, rect = sides.get(name, ("missing", (0, 0, 0, 0)))
        distance = abs((rect[0] + rect[2]) / 2 - notch_x) + abs((rect[1] + rect[3]) / 2 - notch_y)
        report.check(side.startswith("inner") and distance <= CORNER_REACH,
                     f"pin sides: {name} {distance:.1f} um from the notch corner (at most {CORNER_REACH})")

    check_layers(report, design, routing, limits, limits["top_layer"], limits["top_supply_layer"])

    # chains: scan_in, the four partitions in turn as the RTL joins them, top flops, scan_out
    complete = 0
    for chain in range(CHAINS):
        head, end = trace_chain(design, net_of(design, "PIN", f"scan_in[{chain}]"),
                                lambda inst, pin: inst in phases and pin == f"scan_in[{chain}]", masters)
        order = [end[0]] if end else []
        direct = not head
        while end and end[0] != phases[-1]:
            hop, end = trace_chain(design, net_of(design, end[0], f"scan_out[{chain}]"),
                                   lambda inst, pin: inst in phases and pin == f"scan_in[{chain}]", masters)
            direct = direct and not hop
            if end:
                order.append(end[0])
        tail, finish = trace_chain(design, net_of(design, phases[-1], f"scan_out[{chain}]"),
                                   lambda inst, pin: inst == "PIN" and pin == f"scan_out[{chain}]", masters)
        whole = order == phases and direct and finish is not None and tail
        if whole:
            clocks = [clock_root(design, net_of(design, inst, "CLK")) for inst in tail]
            port = [index for index, clock in enumerate(clocks) if clock == "csr_clk"]
            latch = next((index for index, inst in enumerate(tail)
                          if design["components"][inst][0].startswith("DLL")), None)
            if chain == CHAINS - 1:
                # register-port flops inside the segment, handed back through the lockup latch
                whole = (latch is not None and port == list(range(port[0], latch + 1)) and port[0] > 0
                         and latch < len(tail) - 1 and clocks[-1] != "csr_clk")
                report.check(whole, f"scan chain {chain}: {latch - port[0] if latch else 0} register-port flops and "
                             f"the lockup latch inside the top segment, which ends on a core flop")
            else:
                whole = not port and latch is None
        complete += bool(whole)
    report.check(complete == CHAINS, f"scan chains: {complete} of {CHAINS} run scan_in, "
                 f"{' to '.join(phases)} with no top flop between, top flops, scan_out")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("phase", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--limits", required=True)
    args = parser.parse_args(argv)

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    settings, routing = read_settings(args.settings)
    with open(args.limits, "rb") as source:
        limits = tomllib.load(source)["routing"]
    missing = sorted({master for master, place in design["components"].values() if master not in masters})
    if missing:
        sys.exit(f"check_floorplan: no LEF for {missing[:5]}")

    print(f"{args.level}: {args.def_file}")
    report = Report()
    (check_phase if args.level == "phase" else check_top)(report, design, masters, settings, routing, limits)
    print(f"{args.level}: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
