#!/usr/bin/env python3
import argparse
import csv
import json
import math
import pathlib
import sys
import tomllib

from power_reports import (LOAD_RUNS, SPLIT, Refused, group_enables, read_activity, read_instances, read_ir_run,
                           read_power_run, supply_drops, window_activity)

ROOT = pathlib.Path(__file__).resolve().parent.parent
INPUT = {
    "workload": "input always valid, output always ready",
    "half": "taller frame, input paced by the bench after the first band, output always ready",
    "idle": "configured and started, no input offered",
}


def case_layer(cases, test):
    path = cases / test / "setup.hex"
    if not path.is_file():
        raise Refused(f"no case setup at {path}")
    words = [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]
    if len(words) < 3:
        raise Refused(f"{path} holds fewer than three words")
    return f"C = {words[0]}, K = {words[1]}, {words[2]} rows"


def measured_instance(designs, folder):
    level = json.loads((folder / "report.json").read_text()).get("top") if (folder / "report.json").is_file() else None
    path = designs / f"{level}.json"
    try:
        instance = json.loads(path.read_text())["bench"]["instance"]
    except (OSError, KeyError, TypeError, ValueError):
        raise Refused(f"{path} names no bench instance of {level}") from None
    return instance.rsplit(".", 1)[-1]


def macro_mw(enabled, count, on_mw, off_mw):
    return on_mw * enabled + off_mw * (count - enabled)


def read_load(load, partition_folder, top_folder, activity_path, arguments):
    partition = read_power_run(partition_folder, load)
    top = read_power_run(top_folder, load)
    for run in (partition, top):
        if (run["mode"], run["corner"]) != (arguments.mode, arguments.corner):
            raise Refused(f"{run['folder']} is at mode {run['mode']}, corner {run['corner']}, not at mode"
                          f" {arguments.mode}, corner {arguments.corner}")
        if run["period"] is None or run["period"] != top["period"]:
            raise Refused(f"{run['folder']} names no period of clk, or another than the other level's")
    # Both levels run the same bench test, and the window runs between the same output bands.
    # The top's run simulates its netlist around the partitions' RTL, the partition's run the
    # RTL top around the partitions' netlists; a band may land one core cycle apart between
    # them, but no more.
    shift = max(abs(partition["start_figure"] - top["start_figure"]), abs(partition["end_figure"] - top["end_figure"]))
    if shift > top["period"] + 0.5e-3:
        raise Refused(f"the {load}-load runs of the two levels count different windows"
                      f" ({partition['start_figure']:.3f} to {partition['end_figure']:.3f} ns and"
                      f" {top['start_figure']:.3f} to {top['end_figure']:.3f} ns, more than one core cycle apart)")
    partition["parts"], partition["counts"] = read_instances(partition, arguments.macro)
    top["parts"], top["counts"] = read_instances(top, arguments.macro)

    activity = read_activity(activity_path)
    if f"test={activity['test']}" != LOAD_RUNS[load]:
        raise Refused(f"{activity_path} is the run test={activity['test']}, not {LOAD_RUNS[load]}")
    if abs(activity["period"] - top["period"]) > 1e-6:
        raise Refused(f"{activity_path} runs the core clock at {activity['period']} ns, the power runs at {top['period']} ns")
    # the macros are counted in the RTL run's own window, which must be one of the two levels'
    printed = [activity["figures"].get(f"{load}_window_{edge}_ns") for edge in ("start", "end")]
    matches = [run for run in (partition, top) if None not in printed
               and abs(printed[0] - run["start_figure"]) <= 0.5e-3 and abs(printed[1] - run["end_figure"]) <= 0.5e-3]
    if not matches:
        raise Refused(f"{activity_path} has the {load}-load window at {printed[0]} to {printed[1]} ns, the power runs at"
                      f" {partition['start_figure']} to {partition['end_figure']} ns and {top['start_figure']} to"
                      f" {top['end_figure']} ns")
    window = window_activity(activity, printed[0], printed[1])
    return {"partition": partition, "top": top, "activity": activity, "window": window, "shift": shift}


def level_rows(loads, arguments):
    """Rows of each load's table: one partition, all partitions, the top's own cells and macros, the whole block."""
    rows = {}
    for load, data in loads.items():
        partition, top, activity, window = data["partition"], data["top"], data["activity"], data["window"]
        copies = top["counts"]["blocks"]
        instance = arguments.instance
        blocks = sorted(name for name in activity["groups"] if name != "top")
        if instance not in blocks or len(blocks) != copies or "top" not in activity["groups"]:
            raise Refused(f"the harness groups {', '.join(activity['groups'])} do not match the top's {copies} partitions"
                          f" and its own macros, with {instance} among them")
        if any(len(activity["groups"][name]) != partition["counts"]["macros"] for name in blocks) \
                or len(activity["groups"]["top"]) != top["counts"]["macros"]:
            raise Refused(f"the harness watches other macros than the {partition['counts']['macros']} of each partition"
                          f" and the {top['counts']['macros']} of the top")

        def row(name, cells, scale, groups):
            count = sum(len(activity["groups"][group]) for group in groups)
            mean = sum(group_enables(window, activity["groups"][group]) for group in groups)
            split = {part: scale * cells[part] for part in SPLIT + ("total",)}
            macros = macro_mw(mean, count, arguments.macro_on_mw, arguments.macro_off_mw)
            return {"name": name, **split, "macros": count, "enabled": mean, "macro_mw": macros, "sum": split["total"] + macros}

        one = row(f"{partition['top']}, {instance} (one partition)", partition["parts"]["cells"], 1, [instance])
        every = row(f"{copies} partitions ({instance} cells x {copies})", partition["parts"]["cells"], copies, blocks)
        own = row(f"{top['top']}, own cells and macros", top["parts"]["cells"], 1, ["top"])
        whole = {"name": "whole block"}
        for key in SPLIT + ("total", "macros", "enabled", "macro_mw", "sum"):
            whole[key] = every[key] + own[key]
        rows[load] = [one, every, own, whole]
    return rows


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def power_text(loads, rows, ratios, arguments):
    full = loads["full"]
    partition, top = full["partition"], full["top"]
    lines = [".. generated by scripts/power_tables.py from the sign-off power runs and the bench activity; do not edit", ""]
    lines += heading("Power by load", "=")
    lines += [f"Standard cells of the final netlists at mode {partition['mode']}, corner {partition['corner']}, with extracted"
              f" parasitics and the activity of the sign-off power run of each load (glitches left out).",
              f"Macros count {arguments.macro_on_mw:g} mW for each enabled {arguments.macro} and {arguments.macro_off_mw:g} mW"
              f" for each disabled one, where the number enabled is the mean number of macros whose chip enable is asserted"
              f" at a clock edge of the window, from an RTL simulation of the same bench run and window.",
              f"The partitions' cells are {top['counts']['blocks']} times those of {arguments.instance}, the copy whose activity"
              f" the partition's runs count; each partition's macros are counted from its own chip enables.",
              "Every figure is an estimate, since the macro's Liberty view, which gives the load of its pins, is typical only.", ""]

    names = {"full": "Full load", "half": "Half load", "idle": "Idle"}
    for load, data in loads.items():
        window = data["window"]
        title = (f"{names[load]}, {LOAD_RUNS[load]} from {data['top']['start']:.1f} to {data['top']['end']:.1f} ns"
                 f" ({window['cycles']} cycles), busy fraction {window['busy']:.3f}")
        body = [[row["name"], f"{row['internal']:.2f}", f"{row['switching']:.2f}", f"{row['leakage']:.3f}",
                 f"{row['total']:.2f}", f"{row['enabled']:.2f} of {row['macros']}", f"{row['macro_mw']:.2f}",
                 f"{row['sum']:.2f}"] for row in rows[load]]
        lines += list_table(title, ["Part", "Internal, mW", "Switching, mW", "Leakage, mW", "Cells, mW",
                                    "Macros enabled", "Macros, mW", "Total, mW"], body, [30, 10, 10, 10, 10, 10, 10, 10])

    lines += heading("Standard-cell power against full load", "-")
    body = []
    for name, values in ratios["levels"].items():
        body.append([name] + [f"{100 * values[load]:.1f}%" for load in ("idle", "half")])
    body.append(["budget (specification, standard-cell power)", f"at most {100 * arguments.idle_max:g}%",
                 f"at most {100 * arguments.half_max:g}%"])
    body.append(["whole block against the budget"] + [ratios["verdict"][load] for load in ("idle", "half")])
    lines += list_table("Standard cells at idle and half load, as a share of full load", ["Level", "Idle", "Half load"], body)
    lines += [f"The half-load figure stands only with a busy fraction of {arguments.busy[0]:g} to {arguments.busy[1]:g}:"
              f" the bench prints {ratios['bench_busy']:.4f} and the window holds {ratios['window_busy']:.4f}"
              f" ({ratios['busy_verdict']}).", ""]

    lines += heading("Activity", "-")
    body = []
    for load, data in loads.items():
        window, test = data["window"], LOAD_RUNS[load].removeprefix("test=")
        totals = {kind: sum(1 for beat, _ in data["activity"]["beats"] if beat == kind) for kind in ("in", "out")}
        body.append([load, f"``{LOAD_RUNS[load]}``", f"{data['top']['start_figure']:.3f} to {data['top']['end_figure']:.3f}",
                     f"{window['cycles']}", f"{window['busy']:.4f}", f"{window['beats']['in']} of {totals['in']}",
                     f"{window['beats']['out']} of {totals['out']}", f"{data['layer']}, {INPUT.get(test, 'see the bench')}"])
    lines += list_table("Bench runs and windows behind the power figures",
                        ["Load", "Run", "Window, ns", "Cycles", "Busy fraction", "Input beats, window of run",
                         "Output beats, window of run", "Layer and input"], body)
    lines += ["Each window runs between the times that the bench prints as ``LOAD_window_start_ns`` and ``LOAD_window_end_ns``,"
              f" from the clock edge at its start up to the edge at its end, at a core clock of {full['activity']['period']:g} ns.",
              *[f"At {load} load the partition's run counts {data['partition']['start_figure']:.3f} to"
                f" {data['partition']['end_figure']:.3f} ns and the top's {data['top']['start_figure']:.3f} to"
                f" {data['top']['end_figure']:.3f} ns, {data['shift']:.3f} ns apart (the guard allows one core cycle);"
                f" the macros are counted in the RTL run's window." for load, data in loads.items() if data["shift"] > 0.5e-3],
              "The busy fraction is the share of those edges at which a pass is active (the count behind ``PERF_ACTIVE``),"
              " and the beats are those taken at the input and output streams in the window and in the whole run.", ""]

    lines += heading("Runs", "-")
    body = []
    for load, data in loads.items():
        for level in ("partition", "top"):
            run = data[level]
            body.append([load, run["top"], f"``{run['folder']}``", f"{run['figures']['power_mw']:.2f}"])
        body.append([load, "macro activity", f"``{data['activity']['path']}``", ""])
    lines += list_table("Sign-off power runs and RTL runs", ["Load", "Level", "Folder", "Sign-off total, mW"], body)
    lines += ["The sign-off totals count every macro at its Liberty power, whether enabled or not, and the top's counts each"
              " partition at the total of the partition's full-load run at every load; they are shown for reference and are estimates.",
              ""]
    digests = [f"``{name}`` sha256 {digest[:12]}" for run in (partition, top) for name, digest in sorted(run["inputs"].items())
               if name.endswith(".def")]
    if digests:
        lines[-1:] = [f"Layouts: {', '.join(digests)}.", ""]
    return lines


def judge_ratios(rows, arguments, loads):
    partition, top = loads["full"]["partition"]["top"], loads["full"]["top"]["top"]
    levels = {}
    for index, name in ((0, f"{partition} ({arguments.instance})"), (2, f"{top}, own cells"), (3, "whole block")):
        levels[name] = {load: rows[load][index]["total"] / rows["full"][index]["total"] for load in ("idle", "half")}
    whole = levels["whole block"]
    verdict = {"idle": "pass" if whole["idle"] <= arguments.idle_max else "FAIL",
               "half": "pass" if whole["half"] <= arguments.half_max else "FAIL"}
    bench_busy = loads["half"]["partition"]["busy"]
    if bench_busy is None:
        raise Refused(f"the half-load run in {loads['half']['partition']['folder']} printed no FIGURE busy_fraction")
    window_busy = loads["half"]["window"]["busy"]
    inside = all(arguments.busy[0] <= value <= arguments.busy[1] for value in (bench_busy, window_busy))
    if not inside:
        verdict["half"] = "FAIL, busy fraction outside its range"
    return {"levels": levels, "verdict": verdict, "bench_busy": bench_busy, "window_busy": window_busy,
            "busy_verdict": "pass" if inside else "FAIL"}


# static drop

def bumps(points, reach):
    """Feed points grouped into bumps: points closer than reach share one."""
    groups = []
    for x, y in points:
        near = [group for group in groups if any(math.hypot(x - u, y - v) <= reach for u, v in group)]
        merged = [(x, y)]
        for group in near:
            merged += group
            groups.remove(group)
        groups.append(merged)
    return groups


def feed_text(run, rail, sources):
    how = run["feeds"].get(rail)
    if not how:
        raise Refused(f"the ir check of {run['folder']} does not say how {rail} is fed")
    if "power.sources" in how:
        if not sources.get(rail):
            raise Refused(f"the ir check of {run['folder']} feeds {rail} from power.sources, which the configuration lacks")
        layers = sorted({point[0] for point in sources[rail]})
        count = len(bumps([(float(point[1]), float(point[2])) for point in sources[rail]], 6.0))
        return f"{how}, {count} bumps on {', '.join(layers)}"
    return how


def node_drops(run, rail, names):
    """Drop in % of the supply at the supply node of each named instance, from the run's voltage file."""
    path = run["folder"] / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Refused(f"no voltage file at {path}")
    nodes, volts = [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Refused(f"{path} does not start with the columns of a voltage file")
        for number, fields in enumerate(reader, 2):
            try:
                volts.append(float(fields[5]))
            except (IndexError, ValueError):
                raise Refused(f"line {number} of {path} is not a node with a voltage") from None
            nodes.append(fields[0])
    _, drops = supply_drops(volts, run["rails"][rail]["pct"], run["rails"][rail]["mv"], path)
    found = {name: drop for name, drop in zip(nodes, drops) if name in names}
    if missing := [name for name in names if name not in found]:
        raise Refused(f"{path} has no node of {', '.join(missing)}")
    return found


def ir_text(partition, top, sources, arguments):
    lines = [".. generated by scripts/power_tables.py from the sign-off full-load runs with the ir check; do not edit", ""]
    lines += heading("Static drop at 1.25 times full load", "=")
    macros = {}
    for run in (partition, top):
        parts, counts = run["parts"], run["counts"]
        macros[run["top"]] = parts["macros"]["total"] / counts["macros"] if counts["macros"] else math.nan
    lines += [f"Static drop with ideal supplies at the power of the full-load run ({LOAD_RUNS['full']}): {partition['top']}"
              f" at {partition['power']:.1f} mW and {top['top']} at {top['power']:.1f} mW, with each"
              f" {partition['top']} counted at {next(iter(top['blocks'].values()), math.nan):.1f} mW.",
              f"Each {arguments.macro} counts at its Liberty power, {macros[partition['top']]:.2f} mW on average in the partition and"
              f" {macros[top['top']]:.2f} mW in the top, above the {arguments.macro_on_mw:g} mW of an enabled macro.",
              "The drop of a resistive grid with fixed currents grows in proportion to the power, so the drop at"
              f" {arguments.scale:g} times full load is {arguments.scale:g} times the measured one.",
              "The figures are estimates, since the macro's Liberty view is typical only.", ""]

    body = []
    for run in (partition, top):
        for rail, figures in sorted(run["rails"].items()):
            x, y = figures["place"]
            body.append([run["top"], rail, f"{figures['pct']:.3f}% ({figures['mv']:.2f} mV)", f"{figures['limit']:g}%",
                         f"``{figures['instance']}``", f"({x:g}, {y:g})", feed_text(run, rail, sources)])
    lines += list_table("Drop at full load by level and rail", ["Level", "Rail", "Drop", "Level's limit at full load",
                                                                "Worst instance", "Place, um", "Fed from"], body)

    body, verdicts = [], {}
    for rail in sorted(set(partition["rails"]) | set(top["rails"])):
        if rail not in partition["rails"] or rail not in top["rails"]:
            raise Refused(f"the drop on {rail} is known at one level only")
        inner, outer = partition["rails"][rail]["pct"], top["rails"][rail]["pct"]
        total = arguments.scale * (inner + outer)
        verdicts[rail] = total <= arguments.maximum
        body.append([rail, f"{inner:.3f}% + {outer:.3f}% = {inner + outer:.3f}%", f"{total:.3f}%", f"{arguments.maximum:g}%",
                     f"{100 * inner / (inner + outer):.0f}% / {100 * outer / (inner + outer):.0f}%",
                     "pass" if verdicts[rail] else "FAIL"])
    lines += list_table(f"Drop across the hierarchy at {arguments.scale:g} times full load",
                        ["Rail", "Partition + top at full load", f"At {arguments.scale:g} x full load", "Limit",
                         "Share, partition / top", "Verdict"], body)
    lines += ["The sum takes the worst drop of each level, wherever it lies, so it bounds the drop at any cell.", ""]

    copies = sorted(top["block_instances"])
    drops = {rail: node_drops(top, rail, copies) for rail in sorted(top["rails"])}
    body = []
    for name in copies:
        cells = [name]
        for rail in sorted(top["rails"]):
            cells.append(f"{drops[rail][name]:.3f}%")
            cells.append(f"{arguments.scale * (drops[rail][name] + partition['rails'][rail]['pct']):.3f}%")
        body.append(cells)
    header = ["Partition"]
    for rail in sorted(top["rails"]):
        header += [f"{rail}, top at its node", f"{rail} with the partition's worst, x {arguments.scale:g}"]
    lines += list_table("Top's drop at each partition's supply node", header, body)
    lines += [f"The top's voltage file gives each partition one supply node; the partition's own drop is that of"
              f" {partition['folder']}.", ""]
    return lines, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", nargs=3, type=pathlib.Path, metavar=("FULL", "HALF", "IDLE"), required=True,
                        help="sign-off output folders of the partition's power runs")
    parser.add_argument("--top", nargs=3, type=pathlib.Path, metavar=("FULL", "HALF", "IDLE"), required=True)
    parser.add_argument("--activity", nargs=3, type=pathlib.Path, metavar=("FULL", "HALF", "IDLE"), required=True,
                        help="simulation logs of the macro activity harness on the same bench runs")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--cases", type=pathlib.Path, required=True)
    parser.add_argument("--sources", type=pathlib.Path, help="sign-off configuration of the top, for its feed points")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--designs", type=pathlib.Path, default=ROOT / "designs",
                        help="design descriptions, whose bench names the partition copy that the partition's runs count")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--macro-on-mw", type=float, default=2.5)
    parser.add_argument("--macro-off-mw", type=float, default=0.1)
    parser.add_argument("--idle-max", type=float, default=0.15)
    parser.add_argument("--half-max", type=float, default=0.60)
    parser.add_argument("--busy", nargs=2, type=float, default=(0.4, 0.6))
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--maximum", type=float, default=3.0)
    arguments = parser.parse_args()

    try:
        loads = {}
        arguments.instance = measured_instance(arguments.designs, arguments.partition[0])
        for index, load in enumerate(LOAD_RUNS):
            loads[load] = read_load(load, arguments.partition[index], arguments.top[index], arguments.activity[index], arguments)
            loads[load]["layer"] = case_layer(arguments.cases, LOAD_RUNS[load].removeprefix("test="))
        rows = level_rows(loads, arguments)
        ratios = judge_ratios(rows, arguments, loads)
        power_lines = power_text(loads, rows, ratios, arguments)

        partition, top = read_ir_run(arguments.partition[0]), read_ir_run(arguments.top[0])
        for run, folder in ((partition, arguments.partition[0]), (top, arguments.top[0])):
            run["parts"], run["counts"] = read_instances(read_power_run(folder, "full"), arguments.macro)
        top["block_instances"] = {}
        with open(top["folder"] / "power" / "instances.tsv") as handle:
            for line in handle:
                fields = line.split("\t")
                if fields[1:2] == [partition["top"]]:
                    top["block_instances"][fields[0]] = fields[1]
        sources = {}
        if arguments.sources:
            sources = tomllib.loads(arguments.sources.read_text()).get("power", {}).get("sources", {})
        ir_lines, node = ir_text(partition, top, sources, arguments)
    except (Refused, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power tables: FAIL, {error}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "power_tables.rst").write_text("\n".join(power_lines))
    (arguments.out / "ir_drop.rst").write_text("\n".join(ir_lines))
    summary = {
        "loads": {load: {"window_ns": [data["top"]["start_figure"], data["top"]["end_figure"]], "cycles": data["window"]["cycles"],
                         "busy": data["window"]["busy"], "beats": data["window"]["beats"],
                         "rows": rows[load]} for load, data in loads.items()},
        "ratios": ratios,
        "ir": {level: {rail: figures for rail, figures in run["rails"].items()} for level, run in
               (("partition", partition), ("top", top))},
        "ir_nodes": node,
    }
    (arguments.out / "power.json").write_text(json.dumps(summary, indent=1, default=str))
    print("\n".join(power_lines))
    print("\n".join(ir_lines))
    print(f"power tables: written to {arguments.out / 'power_tables.rst'} and {arguments.out / 'ir_drop.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
