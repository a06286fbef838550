#!/usr/bin/env python3
"""Liberty minus routed for the csr_rst_n to csr_ack arc at every table point.

usage: compare.py ROUTED.txt MODEL.lib..
"""
import re
import sys

COLUMNS = {("late", "cell_rise"): 0, ("late", "cell_fall"): 1, ("early", "cell_rise"): 2, ("early", "cell_fall"): 3}


def tables(path):
    text = open(path).read()
    start = text.index('pin("csr_ack")')
    body = text[start:text.index('pin("', start + 1)]
    groups = [group for group in body.split("timing()")[1:] if 'related_pin : "csr_rst_n"' in group]
    if len(groups) != 2:
        sys.exit(f"{path}: {len(groups)} timing groups from csr_rst_n, not an early and a late one")
    # the model writes the early group first
    for time, group in zip(("early", "late"), groups):
        for kind in ("cell_rise", "cell_fall"):
            match = re.search(kind + r"\((\w+)\)\s*\{\s*values\(([^;]*)\);", group)
            if not match:
                sys.exit(f"{path}: no {kind} in the {time} group")
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(2))]
            template = re.search(r"lu_table_template\(" + match.group(1)
                                 + r'\)\s*\{[^}]*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\)', text)
            slews = [float(value) for value in template.group(1).split(",")]
            loads = [float(value) for value in template.group(2).split(",")]
            yield time, kind, slews, loads, rows


routed = {}
for line in open(sys.argv[1]).read().splitlines()[1:]:
    values = [float(value) for value in line.split()]
    routed[(values[0], values[1])] = values[2:]

for path in sys.argv[2:]:
    print(path)
    for time, kind, slews, loads, rows in tables(path):
        differences = []
        for slew, row in zip(slews, rows):
            for load, value in zip(loads, row):
                if (slew, load) not in routed:
                    sys.exit(f"{path}: no routed figure at {slew} ps and {load} fF")
                differences.append(value - routed[(slew, load)][COLUMNS[(time, kind)]])
        print(f"  {time} {kind}: {len(slews)} x {len(loads)} points, Liberty minus routed "
              f"{min(differences):+.2f} to {max(differences):+.2f} ps")
