#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

from check_netlist import instances, modules

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def count(path):
    found = modules(pathlib.Path(path).read_text())
    if not found:
        raise ValueError(f"{path} holds no module")
    name = list(found)[-1]
    flavours, blocks, physical = collections.Counter(), collections.Counter(), 0
    for master in instances(found[name]).values():
        match = FLAVOUR.search(master)
        if not match:
            blocks[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[NAMES[match.group(1)]] += 1
    return name, flavours, blocks, physical


def report(name, flavours, maximum, note=""):
    cells = sum(flavours.values())
    share = 100.0 * flavours["SLVT"] / cells if cells else 0.0
    ok = cells > 0 and share <= maximum
    mix = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("LVT", "RVT", "SLVT", "SRAM") if flavours[flavour])
    print(f"{name}: {flavours['SLVT']} of {cells} cells SLVT, {share:.2f}% (at most {maximum:g}); {mix}{note}"
          f" {'pass' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", type=pathlib.Path, required=True, help="final netlist of the partition")
    parser.add_argument("--top", type=pathlib.Path, help="final netlist of the top")
    parser.add_argument("--maximum", type=float, default=28.0)
    arguments = parser.parse_args()

    print("cells are the kit's logic cells; fill, decap and tap cells and the macros are left out")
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
        name, flavours, blocks, physical = levels[level]
        ok &= report(name, flavours, arguments.maximum, f"; {physical} physical cells, in {path}")

    if "partition" in levels and "top" in levels:
        partition, top = levels["partition"], levels["top"]
        copies = top[2].get(partition[0], 0)
        if not copies:
            print(f"whole block: FAIL, the top holds no instance of {partition[0]}")
            ok = False
        else:
            whole = top[1] + collections.Counter({flavour: copies * number for flavour, number in partition[1].items()})
            ok &= report("whole block", whole, arguments.maximum, f"; the top's own cells and {copies} copies of {partition[0]}")
    elif arguments.top is not None or "partition" not in levels:
        print("whole block: FAIL, it needs both levels")
        ok = False
    print(f"vt mix: {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
