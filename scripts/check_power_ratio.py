#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

from power_reports import LOAD_RUNS, Refused, read_power_run

ROOT = pathlib.Path(__file__).resolve().parent.parent


def read_level(folders):
    runs = {load: read_power_run(folder, load) for load, folder in zip(LOAD_RUNS, folders)}
    busy = runs["half"]["busy"]
    if busy is None:
        raise Refused(f"the half-load run in {runs['half']['folder']} printed no FIGURE busy_fraction")
    return runs


def show(title, runs):
    print(title)
    print(f"  {'load':<5} {'run':<14} {'window, ns':<22} {'cells, mW':>10} {'macros, mW':>11} {'of full':>8}")
    for load, run in runs.items():
        window = f"{run['start']:.1f} to {run['end']:.1f}" if "start" in run else "(each level's)"
        macros = f"{run['macros']:11.2f}" if "macros" in run else f"{'':11}"
        print(f"  {load:<5} {run['run']:<14} {window:<22} {run['cells']:10.2f} {macros} "
              f"{run['cells'] / runs['full']['cells']:8.3f}")


def judge_busy(name, runs, busy_range):
    busy = runs["half"]["busy"]
    passed = busy_range[0] <= busy <= busy_range[1]
    print(f"{name}: busy fraction of the half-load run {busy:.4f} (within {busy_range[0]:g} to {busy_range[1]:g})"
          f" {'pass' if passed else 'FAIL, so its half-load figure is refused'}")
    return passed


def judge_ratios(name, runs, limits):
    ok = True
    for load, limit in limits.items():
        ratio = runs[load]["cells"] / runs["full"]["cells"]
        passed = ratio <= limit
        print(f"{name}: {load} load at {100 * ratio:.1f}% of full load (at most {100 * limit:g}%) {'pass' if passed else 'FAIL'}")
        ok &= passed
    return ok


def measured_copy(level):
    """The partition copy whose activity the power check counts, as (label, instance)."""
    try:
        instance = json.loads((ROOT / "designs" / f"{level}.json").read_text())["bench"]["instance"]
    except (OSError, KeyError, TypeError, ValueError):
        return "the bench's copy", "not named"
    number = re.search(r"u_phase(\d+)$", instance)
    return (f"P{number.group(1)}" if number else instance), instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", nargs=3, metavar=("FULL", "HALF", "IDLE"), required=True,
                        help="sign-off output folders of the partition's power runs")
    parser.add_argument("--top", nargs=3, metavar=("FULL", "HALF", "IDLE"), help="the same for the top")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--idle-max", type=float, default=0.15)
    parser.add_argument("--half-max", type=float, default=0.60)
    parser.add_argument("--busy", nargs=2, type=float, default=(0.4, 0.6))
    arguments = parser.parse_args()
    limits = {"idle": arguments.idle_max, "half": arguments.half_max}

    print("standard cells only: clock, sequential and combinational power; the macros are left out")
    ok, levels, copy = True, {}, ("P0", "")
    for level, folders in (("partition", arguments.partition), ("top", arguments.top)):
        if folders is None:
            continue
        try:
            levels[level] = read_level(folders)
        except Refused as error:
            print(f"{level}: FAIL, {error}")
            ok = False
            continue
        runs = levels[level]
        name = runs["full"]["top"]
        note = ""
        if level == "partition":
            copy = measured_copy(name)
            note = f", the figures of {copy[0]} ({copy[1]})"
        show(f"{name}{note}:", runs)
        ok &= judge_busy(name, runs, arguments.busy)

    if "partition" in levels and "top" in levels:
        partition, top = levels["partition"], levels["top"]
        whole = {load: {"run": top[load]["run"], "cells": top[load]["cells"] + arguments.copies * partition[load]["cells"]}
                 for load in LOAD_RUNS}
        show(f"whole block, the top's own cells and {arguments.copies} times those of {copy[0]}:", whole)
        ok &= judge_ratios("whole block", whole, limits)
    elif arguments.top is None and "partition" in levels:
        # until the top is routed the partition's own ratios stand in
        ok &= judge_ratios(levels["partition"]["full"]["top"], levels["partition"], limits)
        print("whole block: not judged, since no runs of the top were given")
    else:
        print("whole block: FAIL, it needs the runs of both levels")
        ok = False
    print(f"power ratio: {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
