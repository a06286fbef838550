#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACROS = 76
TOP = "idle_macros_tb"


def macro_name(number):
    if number < 12:
        return f"line buffer macro {number}"
    if number < 28:
        return f"output bank {number - 12}"
    partition, rest = divmod(number - 28, 12)
    lane, word = divmod(rest, 3)
    return f"P{partition} lane {lane} word {word}"


def simulate(files, folder, period, threads):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(threads), "--top-module", TOP, "-Mdir", str(folder), "-o", TOP, *map(str, files)]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode:
            return None
    log_path = folder / "sim.log"
    with open(log_path, "w") as log:
        subprocess.run([str(folder / TOP), "+test=idle", f"+period_ns={period}"], stdout=log,
                       stderr=subprocess.STDOUT, cwd=ROOT)
    return log_path


def judge(text, period):
    failures = []
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    watched = re.search(r"^MACROS (\d+) watched$", text, re.M)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "%", "MACRO ", "FIGURE "))]

    if "BENCH FAIL" in text or not lines or lines[-1] != "BENCH PASS":
        failures.append("the run test=idle did not end in BENCH PASS")
    if not watched or int(watched.group(1)) != MACROS:
        failures.append(f"the harness must watch all {MACROS} macros, not {watched.group(1) if watched else 'none'}")
    missing = [name for name in ("idle_window_start_ns", "idle_window_end_ns") if name not in figures]
    if missing:
        failures.append(f"the run printed no FIGURE {' or '.join(missing)}")
        return failures
    start, end = float(figures["idle_window_start_ns"]), float(figures["idle_window_end_ns"])
    print(f"idle window: {start:.3f} to {end:.3f} ns of the run test=idle, {(end - start) / period:.0f} cycles")

    # enabled from the edge that sees it high up to the one that sees it low again
    opened, spans = {}, {number: [] for number in range(MACROS)}
    for number, level, time in re.findall(r"^MACRO (\d+) ([01]) (\S+)$", text, re.M):
        number, time = int(number), float(time)
        if level == "1":
            opened[number] = time
        elif number in opened:
            spans[number].append((opened.pop(number), time))
    for number, time in opened.items():
        spans[number].append((time, float("inf")))

    if not any(spans.values()):
        failures.append("no macro was ever enabled in the run, so the harness sees no chip enable")
    enabled = 0
    for number, intervals in spans.items():
        cycles = sum(max(0, round((min(stop, end) - max(begin, start)) / period)) for begin, stop in intervals)
        if cycles > 0:
            enabled += 1
            failures.append(f"macro {number} ({macro_name(number)}) is enabled for {cycles} cycles in the idle window")
    print(f"macros enabled in the idle window: {enabled} of {len(spans)}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--period", type=float, default=0.709)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    log = simulate(arguments.files, arguments.out, arguments.period, arguments.threads)
    if log is None:
        print(f"idle macros: FAIL, the harness does not build; see {arguments.out / 'build.log'}")
        return 1
    failures = judge(log.read_text(errors="replace"), arguments.period)
    for failure in failures:
        print(f"  {failure}")
    print(f"idle macros: {'FAIL' if failures else 'pass'} (log in {log})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
