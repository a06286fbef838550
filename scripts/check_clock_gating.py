#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

from check_netlist import modules, plain

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PASSING = re.compile(r"^(BUF|INV|HB\d|CKINV)")
GATE = re.compile(r"^ICG")
KIT = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def connections(module_text):
    """(instances as (master, name, {pin: net}), {net: (driving instance or None, pin or source net)})."""
    body = module_text[module_text.find(";") + 1:]
    cells, drivers = [], {}
    for statement in body.split(";"):
        if match := ASSIGN.match(statement):
            drivers[plain(match.group(1))] = (None, plain(match.group(2)))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "module"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net and not net.startswith("{")}
        cells.append((match.group(1), plain(match.group(2)), pins))
    return cells, drivers


def source_of(net, cells_by_name, drivers):
    """The clock gate that feeds the net through buffers and inverters, or what stops the walk."""
    for _ in range(64):
        if net not in drivers:
            return None, f"port or undriven net {net}"
        instance, pin = drivers[net]
        if instance is None:
            net = pin
            continue
        master, pins = cells_by_name[instance]
        if GATE.match(master) and pin == "GCLK":
            return instance, None
        if PASSING.match(master) and "A" in pins:
            net = pins["A"]
            continue
        return None, master
    return None, "a loop of buffers"


def count(path):
    found = modules(pathlib.Path(path).read_text())
    if not found:
        raise ValueError(f"{path} holds no module")
    name = list(found)[-1]
    cells, drivers = connections(found[name])
    cells_by_name = {instance: (master, pins) for master, instance, pins in cells}
    outputs = {"GCLK", "Y", "QN", "Q", "CON", "SN", "H", "L", "rd_out"}
    for master, instance, pins in cells:
        for pin, net in pins.items():
            if pin in outputs:
                drivers.setdefault(net, (instance, pin))

    flops, gated, stops = 0, 0, collections.defaultdict(list)
    for master, instance, pins in cells:
        if not (KIT.search(master) and FLOP.match(master)):
            continue
        flops += 1
        if "CLK" not in pins:
            stops["no clock pin"].append(instance)
            continue
        gate, stop = source_of(pins["CLK"], cells_by_name, drivers)
        if gate:
            gated += 1
        else:
            stops[stop].append(instance)
    gates = sum(1 for master, _, _ in cells if GATE.match(master))
    blocks = collections.Counter(master for master, _, _ in cells if not KIT.search(master))
    return name, flops, gated, gates, stops, blocks


def report(name, flops, gated, minimum, note="", judged=True):
    share = 100.0 * gated / flops if flops else 0.0
    ok = flops > 0 and share >= minimum
    verdict = ('pass' if ok else 'FAIL') if judged else "(the bar holds for the whole block)"
    print(f"{name}: {gated} of {flops} flops behind a clock gate, {share:.2f}% (at least {minimum:g}){note}"
          f" {verdict}")
    return ok or not judged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", type=pathlib.Path, required=True, help="final netlist of the partition")
    parser.add_argument("--top", type=pathlib.Path, help="final netlist of the top")
    parser.add_argument("--minimum", type=float, default=95.0)
    arguments = parser.parse_args()

    ok, levels = True, {}
    for level, path in (("partition", arguments.partition), ("top", arguments.top)):
        if path is None:
            continue
        if not path.is_file():
            print(f"{level}: FAIL, no netlist at {path}")
            ok = False
            continue
        try:
            levels[level] = count(path)
        except ValueError as error:
            print(f"{level}: FAIL, {error}")
            ok = False
            continue
        # The requirement counts the whole block; the partition is a level of its own and
        # is held to it too, while the top's own flops count only within the whole.
        name, flops, gated, gates, stops, _ = levels[level]
        ok &= report(name, flops, gated, arguments.minimum, f", {gates} clock gate{'' if gates == 1 else 's'}, in {path}",
                     judged=level == "partition")
        for stop, names in sorted(stops.items(), key=lambda entry: -len(entry[1]))[:5]:
            print(f"  {len(names)} ungated flops stop at {stop}, e.g. {', '.join(names[:2])}")

    if "partition" in levels and "top" in levels:
        partition, top = levels["partition"], levels["top"]
        copies = top[5].get(partition[0], 0)
        if not copies:
            print(f"whole block: FAIL, the top holds no instance of {partition[0]}")
            ok = False
        else:
            ok &= report("whole block", top[1] + copies * partition[1], top[2] + copies * partition[2], arguments.minimum,
                         f", the top's own flops and {copies} copies of {partition[0]}")
    elif arguments.top is not None or "partition" not in levels:
        print("whole block: FAIL, it needs both levels")
        ok = False
    print(f"clock gating: {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
