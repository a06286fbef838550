import hashlib
import json
import math
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOAD_RUNS = {"full": "test=workload", "half": "test=half", "idle": "test=idle"}
CELL_GROUPS = ("clock", "sequential", "combinational")
SPLIT = ("internal", "switching", "leakage")


class Refused(Exception):
    pass


def changed_inputs(report):
    """Inputs of the run that differ from the files in the work tree now."""
    changed = []
    for name, digest in report.get("inputs", {}).items():
        path = ROOT / name
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            changed.append(name)
    return changed


def bench_figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Refused(f"no report at {path}")
    report = json.loads(path.read_text())
    if changed := changed_inputs(report):
        raise Refused(f"{folder} is out of date: {', '.join(changed[:3])} changed since the run")
    return report


def power_check(folder, report):
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise Refused(f"the power check of {folder} did not pass ({power.get('status') if power else 'not run'})")
    return power


def read_power_run(folder, load):
    """Power figures, window and bench figures of one load's sign-off run."""
    folder = pathlib.Path(folder)
    report = read_report(folder)
    power = power_check(folder, report)
    items = {item["name"]: item["text"] for item in power["items"]}
    total = re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", items.get("total", ""))
    if not total or total.group(1) != LOAD_RUNS[load]:
        raise Refused(f"{folder} ran {total.group(1) if total else 'no workload'}, not {LOAD_RUNS[load]}")
    window = next((re.match(r"activity is counted from (\S+) to (\S+) ns", note) for note in power["notes"]
                   if note.startswith("activity is counted from")), None)
    if not window:
        raise Refused(f"{folder} counted its activity over the whole run, not the {load}-load window")
    start, end = float(window.group(1)), float(window.group(2))
    log = folder / "activity" / "run.log"
    if not log.is_file():
        raise Refused(f"no bench log at {log}")
    bench = bench_figures(log.read_text(errors="replace"))
    for edge, time in (("start", start), ("end", end)):
        expected = bench.get(f"{load}_window_{edge}_ns")
        if expected is None or abs(expected - time) > 1e-5 * expected:
            raise Refused(f"the window of {folder} has its {edge} at {time} ns, not at the FIGURE {load}_window_{edge}_ns ({expected})")
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    missing = [f"{part}_power_mw" for part in CELL_GROUPS + ("macro",) if f"{part}_power_mw" not in figures]
    if missing:
        raise Refused(f"{folder} gives no {', '.join(missing)}")
    period = re.search(r"runs clk at (\S+) ns", items.get("period/clk", ""))
    blocks = {match.group(1): float(match.group(2)) for note in power["notes"]
              if (match := re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note))}
    return {"folder": folder, "top": report.get("top"), "run": total.group(1), "mode": total.group(2),
            "corner": total.group(3), "start": start, "end": end, "bench": bench,
            "start_figure": bench[f"{load}_window_start_ns"], "end_figure": bench[f"{load}_window_end_ns"],
            "period": float(period.group(1)) if period else None, "figures": figures, "blocks": blocks,
            "cells": sum(figures[f"{part}_power_mw"] for part in CELL_GROUPS), "macros": figures["macro_power_mw"],
            "busy": bench.get("busy_fraction"), "inputs": report.get("inputs", {})}


def read_instances(run, macro):
    """Internal, switching and leakage power in mW of the standard cells, the macros and the blocks."""
    path = run["folder"] / "power" / "instances.tsv"
    if not path.is_file():
        raise Refused(f"no instance table at {path}")
    lines = path.read_text().splitlines()
    header = ["instance", "cell"] + [f"{part}_w" for part in SPLIT] + ["total_w"]
    if not lines or lines[0].split("\t") != header:
        raise Refused(f"{path} does not start with the columns {' '.join(header)}")
    parts = {kind: dict.fromkeys(SPLIT + ("total",), 0.0) for kind in ("cells", "macros", "blocks")}
    counts = {"cells": 0, "macros": 0, "blocks": 0}
    blocks_mw = 0.0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != len(header) or len(values) != 4 or not all(math.isfinite(value) for value in values):
            raise Refused(f"line {number} of {path} is not an instance with four power figures: {line[:80]}")
        kind = "macros" if fields[1] == macro else "blocks" if fields[1] in run["blocks"] else "cells"
        counts[kind] += 1
        blocks_mw += run["blocks"].get(fields[1], 0.0)
        for part, value in zip(SPLIT + ("total",), values):
            parts[kind][part] += 1e3 * value

    # the table must add up to the report's figures
    if abs(parts["cells"]["total"] - run["cells"]) > max(0.01, 0.005 * run["cells"]):
        raise Refused(f"the standard cells of {path} add up to {parts['cells']['total']:.3f} mW, not to the"
                      f" {run['cells']:.3f} mW of clock, sequential and combinational power in the report")
    if abs(parts["macros"]["total"] + blocks_mw - run["macros"]) > max(0.01, 0.005 * run["macros"]):
        raise Refused(f"the macros of {path} add up to {parts['macros']['total'] + blocks_mw:.3f} mW with the blocks,"
                      f" not to the {run['macros']:.3f} mW of macro power in the report")
    return parts, counts


# macro activity from the bench run with the harness of tests/power

EVENTS = {
    "MACROS": r"MACROS \d+ watched",
    "GROUP": r"GROUP \S+ \d+ \d+",
    "MACRO": r"MACRO \d+ [01xzXZ] [\d.]+",
    "ACTIVE": r"ACTIVE [01xzXZ] [\d.]+",
    "BEAT": r"BEAT (in|out) [\d.]+",
}

def read_activity(path):
    """Chip-enable, pass and beat events of a harness run, with its bench figures and verdict."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise Refused(f"no simulation log at {path}")
    text = path.read_text(errors="replace")
    for line in text.splitlines():
        kind = line.split(" ", 1)[0]
        if kind in EVENTS and not re.fullmatch(EVENTS[kind], line):
            raise Refused(f"{path} has a line that does not read as a harness event: {line[:80]}")
    lines = [line for line in text.splitlines()
             if line.strip() and not line.startswith(("- ", "%", "FIGURE ")) and line.split(" ", 1)[0] not in EVENTS]
    if "BENCH FAIL" in text or not lines or lines[-1] != "BENCH PASS":
        raise Refused(f"the bench run in {path} did not end in BENCH PASS")
    watched = re.search(r"^MACROS (\d+) watched$", text, re.M)
    clock = re.search(r"^test (\w+), core clock (\S+) ns$", text, re.M)
    if not watched or not clock:
        raise Refused(f"{path} names no {'watched macros' if not watched else 'test and core clock'}")
    groups = {name: range(int(first), int(last) + 1) for name, first, last in re.findall(r"^GROUP (\S+) (\d+) (\d+)$", text, re.M)}
    count = int(watched.group(1))
    if sorted(number for numbers in groups.values() for number in numbers) != list(range(count)):
        raise Refused(f"the groups of {path} do not share out the {count} watched macros")
    return {"path": path, "test": clock.group(1), "period": float(clock.group(2)), "macros": count, "groups": groups,
            "figures": bench_figures(text),
            "enables": re.findall(r"^MACRO (\d+) ([01xzXZ]) (\S+)$", text, re.M),
            "active": re.findall(r"^ACTIVE ([01xzXZ]) (\S+)$", text, re.M),
            "beats": re.findall(r"^BEAT (in|out) (\S+)$", text, re.M)}


def spans(events):
    """Intervals of each level of a signal, from the edge that sees it first up to the one that sees another."""
    levels, found = {}, {}
    for key, level, time in events:
        time = float(time)
        if key in levels:
            before, since = levels[key]
            found.setdefault(key, {}).setdefault(before, []).append((since, time))
        levels[key] = (level.lower(), time)
    for key, (level, since) in levels.items():
        found.setdefault(key, {}).setdefault(level, []).append((since, math.inf))
    return found


def edges_within(intervals, start, end, period):
    return sum(max(0, round((min(stop, end) - max(begin, start)) / period)) for begin, stop in intervals)


def window_activity(activity, start, end):
    """Enabled cycles of each macro, busy fraction and beats over the clock edges from start up to end."""
    period = activity["period"]
    cycles = round((end - start) / period)
    if cycles <= 0:
        raise Refused(f"the window {start} to {end} ns holds no clock edge")
    enabled = spans((int(number), level, time) for number, level, time in activity["enables"])
    active = spans(("pass", level, time) for level, time in activity["active"]).get("pass", {})
    for name, levels in [(f"the chip enable of macro {number}", enabled.get(number, {})) for number in range(activity["macros"])] \
            + [("the pass", active)]:
        unknown = [interval for level, intervals in levels.items() if level not in "01" for interval in intervals]
        if edges_within(unknown, start, end, period):
            raise Refused(f"{name} is unknown at a clock edge of the window {start} to {end} ns in {activity['path']}")
    cycles_on = [edges_within(enabled.get(number, {}).get("1", []), start, end, period) for number in range(activity["macros"])]
    beats = {"in": 0, "out": 0}
    for kind, time in activity["beats"]:
        if start - period / 2 <= float(time) < end - period / 2:
            beats[kind] += 1
    return {"cycles": cycles, "enabled": cycles_on, "busy": edges_within(active.get("1", []), start, end, period) / cycles,
            "beats": beats}


def group_enables(window, numbers):
    """Mean number of macros with chip enable asserted per cycle."""
    return sum(window["enabled"][number] for number in numbers) / window["cycles"]


# static drop of a full-load run with the ir check

def supply_drops(volts, pct, millivolts, where):
    """Supply and drop in % at each node of a voltage file, from the worst drop that the report gives.

    A ground rail sits near 0 V and its drop is the rise above it, so the worst node of a
    ground rail is the report's mV itself. The supply follows from the worst node and the
    report's percentage, which has more digits than its mV."""
    lowest, highest = min(volts), max(volts)
    close = 0.01 + 0.01 * millivolts
    if abs(1e3 * highest - millivolts) <= close:
        supply = 100 * highest / pct
        return supply, [100 * volt / supply for volt in volts]
    supply = lowest / (1 - pct / 100)
    if abs(1e3 * (supply - lowest) - millivolts) > close:
        raise Refused(f"the worst drop in {where}, {1e3 * (supply - lowest):.3f} mV, is not the {millivolts:g} mV of the report")
    return supply, [100 * (supply - volt) / supply for volt in volts]


def read_ir_run(folder):
    folder = pathlib.Path(folder)
    report = read_report(folder)
    checks = report.get("checks", {})
    power, ir = power_check(folder, report), checks.get("ir")
    if not ir or ir.get("status") not in ("pass", "fail", "open"):
        raise Refused(f"the ir check of {folder} gave no drop ({ir.get('status') if ir else 'not run'})")
    run = re.search(r" on the run (\S+), mode", next((item["text"] for item in power["items"] if item["name"] == "total"), ""))
    if not run or run.group(1) != LOAD_RUNS["full"]:
        raise Refused(f"{folder} ran {run.group(1) if run else 'no workload'}, not the full load {LOAD_RUNS['full']}")
    rails = {}
    for item in ir["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$", item["text"])
        if not match:
            raise Refused(f"the ir item {item['name']} of {folder} reads '{item['text']}', which names no drop and place")
        share, limit, millivolts, instance, x, y = match.groups()
        rails[item["name"].removeprefix("drop/")] = {
            "pct": float(share), "limit": float(limit), "mv": float(millivolts), "instance": instance.replace("\\", ""),
            "place": (float(x), float(y)), "status": item["status"]}
    if not rails:
        raise Refused(f"the ir check of {folder} names no rail")
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    blocks = {match.group(1): float(match.group(2)) for note in power["notes"]
              if (match := re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note))}
    sources = next((note for note in ir["notes"] if note.startswith("static")), "")
    feeds = {}
    for part in sources.split(": ", 1)[-1].split("; "):
        if " " in part:
            rail, how = part.split(" ", 1)
            feeds[rail] = how
    return {"folder": folder, "top": report.get("top"), "rails": rails, "power": figures.get("power_mw"),
            "macro_power": figures.get("macro_power_mw"), "blocks": blocks, "sources": sources, "feeds": feeds,
            "inputs": report.get("inputs", {})}
