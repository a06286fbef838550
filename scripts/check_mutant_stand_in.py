#!/usr/bin/env python3
"""Apply a mutant by hand to a copy of the RTL and require the bench to fail on it.

usage: check_mutant_stand_in.py --out DIR [--mutant NAME] [--unmutated]

Stands in where the sign-off mutation check drew a mutant that its mutated netlist does
not carry: the mutant is applied to the text, and the bench must catch it. --unmutated
runs the same copy without the change, on which the check must fail.
"""
import argparse
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# name: (file, text, replacement, what the change does)
MUTANTS = {
    "staging_bit": (
        "input_transform.sv",
        "          staging[0][i][w] <= fill;\n",
        "          staging[0][i][w] <= (i == 2 && w == 2) ? (fill | 64'h2000_0000) : fill;\n",
        "bit 29 of word 2 of staging row 2 stuck at 1 on its write",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--mutant", default="staging_bit", choices=sorted(MUTANTS))
    parser.add_argument("--unmutated", action="store_true", help="leave the copy unchanged")
    arguments = parser.parse_args()

    name, text, replacement, meaning = MUTANTS[arguments.mutant]
    rtl = arguments.out / "rtl"
    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    rtl.mkdir(parents=True)
    for source in sorted((ROOT / "rtl").glob("*.sv")):
        shutil.copy(source, rtl / source.name)
    target = rtl / name
    body = target.read_text()
    if body.count(text) != 1:
        print(f"mutant {arguments.mutant}: FAIL, the text to change occurs {body.count(text)} times in rtl/{name}")
        return 1
    if not arguments.unmutated:
        target.write_text(body.replace(text, replacement))

    models = sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.sv"))
    design = " ".join([str(path) for path in sorted(rtl.glob("*.sv"))] + models)
    environment = dict(os.environ, BUILD_DIR=str(arguments.out / "bench"), DESIGN_FILES=design)
    result = subprocess.run(["bash", str(ROOT / "tests" / "run_bench.sh")], env=environment,
                            capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    (arguments.out / "bench.log").write_text(output)
    built = "passed," in output and "BENCH" in output
    caught = result.returncode != 0 and "BENCH FAIL" in output
    failing = [line.split()[0] for line in output.splitlines() if "BENCH FAIL" in line]
    state = "unmutated copy" if arguments.unmutated else meaning
    if not built:
        print(f"mutant {arguments.mutant}: FAIL, the bench did not build or run ({state}); see {arguments.out}/bench.log")
        return 1
    if caught:
        print(f"mutant {arguments.mutant}: caught by {', '.join(failing)} ({state}) pass")
        return 0
    print(f"mutant {arguments.mutant}: FAIL, the bench passed ({state})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
