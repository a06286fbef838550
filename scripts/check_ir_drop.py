#!/usr/bin/env python3
import argparse
import pathlib
import sys

from power_reports import Refused, read_ir_run

MACRO = "fakeram_256x64"


def read_run(folder):
    """Drop per rail, power and macro count of a full-load run with the ir check."""
    run = read_ir_run(folder)
    run["drops"] = {rail: figures["pct"] for rail, figures in run["rails"].items()}
    table = run["folder"] / "power" / "instances.tsv"
    run["macros"] = sum(1 for line in table.read_text().splitlines() if line.split("\t")[1:2] == [MACRO]) if table.is_file() else 0
    return run


def macro_share(run, own_blocks_mw):
    if not run["macros"]:
        raise Refused(f"no {MACRO} is listed in {run['folder'] / 'power' / 'instances.tsv'}")
    return (run["macro_power"] - own_blocks_mw) / run["macros"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", type=pathlib.Path, required=True, help="sign-off output folder of the partition's full-load run")
    parser.add_argument("--top", type=pathlib.Path, help="the same for the top")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--maximum", type=float, default=3.0)
    parser.add_argument("--macro-mw", type=float, default=2.5)
    arguments = parser.parse_args()

    print(f"estimates: the {MACRO} Liberty is typical only, and the sign-off command counts every macro at its"
          f" Liberty power and power.macro_mw, enabled or not; the 0.1 mW of a disabled macro is not modelled")
    ok, runs = True, {}
    for level, folder in (("partition", arguments.partition), ("top", arguments.top)):
        if folder is None:
            continue
        try:
            runs[level] = read_run(folder)
        except Refused as error:
            print(f"{level}: FAIL, {error}")
            ok = False
            continue
        run = runs[level]
        drops = ", ".join(f"{rail} {share:.3f}%" for rail, share in sorted(run["drops"].items()))
        print(f"{run['top']}: {drops} at {run['power']:.2f} mW, from {folder}")
        print(f"  {run['sources']}")

    if "partition" in runs:
        partition = runs["partition"]
        try:
            each = macro_share(partition, 0.0)
            passed = each >= arguments.macro_mw
            print(f"{partition['top']}: {partition['macros']} macros at {each:.2f} mW each on average (at least {arguments.macro_mw:g})"
                  f" {'pass' if passed else 'FAIL'}")
            ok &= passed
        except Refused as error:
            print(f"{partition['top']}: FAIL, {error}")
            ok = False

    if "partition" in runs and "top" in runs:
        partition, top = runs["partition"], runs["top"]
        counted = top["blocks"].get(partition["top"])
        if counted is None:
            print(f"{top['top']}: FAIL, it does not count {partition['top']} at the power of a run of its own,"
                  f" which needs a whole sign-off run of {partition['top']} on its present GDS")
            ok = False
        elif abs(counted - partition["power"]) > 0.01 * partition["power"]:
            print(f"{top['top']}: FAIL, it counts each {partition['top']} at {counted} mW, not at the {partition['power']:.4g} mW"
                  f" of {partition['folder']}")
            ok = False
        try:
            each = macro_share(top, arguments.copies * (counted or 0.0))
            passed = each >= arguments.macro_mw
            print(f"{top['top']}: {top['macros']} macros at {each:.2f} mW each on average (at least {arguments.macro_mw:g})"
                  f" {'pass' if passed else 'FAIL'}")
            ok &= passed
        except Refused as error:
            print(f"{top['top']}: FAIL, {error}")
            ok = False
        if unfed := [rail for rail in sorted(top["drops"]) if "power.sources" not in top["feeds"].get(rail, "")]:
            print(f"{top['top']}: FAIL, the drop on {', '.join(unfed)} is not fed from the bumps (power.sources)")
            ok = False
        for rail in sorted(set(partition["drops"]) | set(top["drops"])):
            if rail not in partition["drops"] or rail not in top["drops"]:
                print(f"{rail}: FAIL, the drop is known at one level only")
                ok = False
                continue
            total = arguments.scale * (partition["drops"][rail] + top["drops"][rail])
            passed = total <= arguments.maximum
            print(f"{rail}: {arguments.scale:g} x ({partition['drops'][rail]:.3f}% + {top['drops'][rail]:.3f}%) = {total:.3f}%"
                  f" (at most {arguments.maximum:g}%) {'pass' if passed else 'FAIL'}")
            ok &= passed
    elif "partition" in runs and arguments.top is None:
        for rail, share in sorted(runs["partition"]["drops"].items()):
            print(f"{rail}: {arguments.scale:g} x {share:.3f}% = {arguments.scale * share:.3f}% inside the partition alone")
        print("whole block: not judged, since no run of the top was given")
    else:
        print("whole block: FAIL, it needs the runs of both levels")
        ok = False
    print(f"ir drop: {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
