#!/usr/bin/env python3
import argparse
import pathlib
import sys

from power_reports import Refused, read_activity, window_activity


def macro_name(number):
    if number < 12:
        return f"line buffer macro {number}"
    if number < 28:
        return f"output bank {number - 12}"
    partition, rest = divmod(number - 28, 12)
    lane, word = divmod(rest, 3)
    return f"P{partition} lane {lane} word {word}"


def judge(activity):
    failures = []
    if activity["test"] != "idle":
        failures.append(f"the run is test={activity['test']}, not test=idle")
    missing = [name for name in ("idle_window_start_ns", "idle_window_end_ns") if name not in activity["figures"]]
    if missing:
        failures.append(f"the run printed no FIGURE {' or '.join(missing)}")
        return failures
    start, end = activity["figures"]["idle_window_start_ns"], activity["figures"]["idle_window_end_ns"]
    window = window_activity(activity, start, end)
    print(f"idle window: {start:.3f} to {end:.3f} ns of the run test=idle, {window['cycles']} cycles")

    if not any(level == "1" for _, level, _ in activity["enables"]):
        failures.append("no macro was ever enabled in the run, so the harness sees no chip enable")
    enabled = 0
    for number, cycles in enumerate(window["enabled"]):
        if cycles > 0:
            enabled += 1
            failures.append(f"macro {number} ({macro_name(number)}) is enabled for {cycles} cycles in the idle window")
    print(f"macros enabled in the idle window: {enabled} of {activity['macros']}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=pathlib.Path, required=True, help="simulation log of the harness on test=idle")
    parser.add_argument("--macros", type=int, default=76)
    arguments = parser.parse_args()

    try:
        activity = read_activity(arguments.log)
    except Refused as error:
        print(f"idle macros: FAIL, {error}")
        return 1
    try:
        failures = judge(activity)
    except Refused as error:
        failures = [str(error)]
    if activity["macros"] != arguments.macros:
        failures.append(f"the harness must watch all {arguments.macros} macros, not {activity['macros']}")
    for failure in failures:
        print(f"  {failure}")
    print(f"idle macros: {'FAIL' if failures else 'pass'} (log in {arguments.log})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
