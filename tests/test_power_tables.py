import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOADS = {"full": "workload", "half": "half", "idle": "idle"}
WINDOWS = {"full": (100.0, 1100.0), "half": (2000.0, 4000.0), "idle": (100.0, 400.0)}
# standard cells (internal, switching, leakage) in mW, one partition and the top's own
CELLS = {
    "deconv_phase": {"full": (30.0, 20.0, 0.2), "half": (15.0, 10.0, 0.2), "idle": (0.5, 0.1, 0.2)},
    "gromwell_deconv": {"full": (16.0, 14.0, 0.2), "half": (12.0, 10.0, 0.2), "idle": (1.0, 0.5, 0.2)},
}
MACRO_MW = 4.0
BLOCK_MW = 100.0


def write_run(folder, level, load, corner="TT", cells=None, shift=0.0):
    start, end = (edge + shift for edge in WINDOWS[load])
    internal, switching, leakage = cells or CELLS[level][load]
    macros = 12 if level == "deconv_phase" else 28
    blocks = 0 if level == "deconv_phase" else 4
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
            f"cell_a\tDFFHQNx1_ASAP7_75t_L\t{internal / 2e3}\t{switching / 2e3}\t{leakage / 2e3}\t{(internal + switching + leakage) / 2e3}",
            f"cell_b\tNAND2x1_ASAP7_75t_L\t{internal / 2e3}\t{switching / 2e3}\t{leakage / 2e3}\t{(internal + switching + leakage) / 2e3}"]
    rows += [f"u_macro_{number}\tfakeram_256x64\t{MACRO_MW / 1e3}\t0.0\t0.0\t{MACRO_MW / 1e3}" for number in range(macros)]
    rows += [f"u_phase{number}\tdeconv_phase\t0.0\t0.0\t0.0\t0.0" for number in range(blocks)]
    cells_mw = internal + switching + leakage
    macro_mw = macros * MACRO_MW + blocks * BLOCK_MW
    notes = ["activity comes from a run without cell delays, so glitch power is left out",
             f"activity is counted from {start:g} to {end:g} ns of the run's 5000"]
    if blocks:
        notes.append(f"each deconv_phase counts with the {BLOCK_MW:g} mW of its own run")
    figures = {"power_mw": cells_mw + macro_mw, "clock_power_mw": 0.2 * cells_mw, "sequential_power_mw": 0.3 * cells_mw,
               "combinational_power_mw": 0.5 * cells_mw, "macro_power_mw": macro_mw, "pad_power_mw": 0.0}
    checks = {"power": {
        "status": "pass",
        "items": [{"name": "total", "status": "pass",
                   "text": f"{cells_mw + macro_mw:.1f} mW on the run test={LOADS[load]}, mode func, corner {corner}"},
                  {"name": "period/clk", "status": "pass",
                   "text": f"the workload test={LOADS[load]} runs clk at 1 ns, and the mode func signs it off at 1 ns"}],
        "figures": {name: {"value": value, "recorded": False, "scale": None} for name, value in figures.items()},
        "notes": notes}}
    if load == "full":
        drop = (0.4, 0.3) if level == "deconv_phase" else (1.2, 1.1)
        place = (20.0, 30.0)
        checks["ir"] = {"status": "pass", "items": [
            {"name": f"drop/{rail}", "status": "pass",
             "text": f"{share:.5f} % (at most {0.6 if blocks == 0 else 1.8}), {7 * share:.3g} mV at cell_a ({place[0]}, {place[1]})"}
            for rail, share in zip(("VDD", "VSS"), drop)],
            "notes": ["static, with ideal supplies: " + (
                "VDD over its 2 pin shapes on M6; VSS over its 2 pin shapes on M6" if blocks == 0 else
                "VDD at the 4 points of power.sources; VSS at the 4 points of power.sources")]}
        (folder / "ir").mkdir(parents=True)
        for rail, share in zip(("VDD", "VSS"), drop):
            worst = 0.7 * (1 - share / 100) if rail == "VDD" else 0.007 * share
            calm = 0.7 * (1 - share / 400) if rail == "VDD" else 0.007 * share / 4
            lines = ["Instance,Terminal,Layer,X location,Y location,Voltage",
                     f"cell_a,{rail},M1,{place[0]},{place[1]},{worst:.6f}",
                     f"cell_b,{rail},M1,60.0,80.0,{calm:.6f}"]
            lines += [f"u_phase{number},{rail},M1,{50 + number},{50 + number},{calm:.6f}" for number in range(blocks)]
            (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")
    (folder / "power").mkdir(parents=True, exist_ok=True)
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (folder / "activity").mkdir(parents=True, exist_ok=True)
    bench = [f"test {LOADS[load]}, core clock 1 ns"]
    if load == "half":
        bench.append("FIGURE busy_fraction 0.5000")
    bench += [f"FIGURE {load}_window_start_ns {start:.3f}", f"FIGURE {load}_window_end_ns {end:.3f}", "BENCH PASS"]
    (folder / "activity" / "run.log").write_text("\n".join(bench) + "\n")
    report = {"version": "1.6d", "name": level, "top": level, "verdict": "PARTIAL", "figures": {}, "checks": checks, "inputs": {}}
    (folder / "report.json").write_text(json.dumps(report, indent=1))


def write_activity(path, load, enabled=None, extra=()):
    """A harness log: every partition macro enabled over the first half of the window at full load."""
    start, end = WINDOWS[load]
    lines = ["MACROS 76 watched", "GROUP top 0 27"] + [f"GROUP u_phase{p} {28 + 12 * p} {39 + 12 * p}" for p in range(4)]
    lines.append(f"test {LOADS[load]}, core clock 1 ns")
    lines += [f"MACRO {number} x 0.500" for number in range(76)] + [f"MACRO {number} 0 2.500" for number in range(76)]
    if enabled is None:
        enabled = {"full": range(28, 76), "half": range(28, 52), "idle": []}[load]
    middle = start + (end - start) / 2
    for number in enabled:
        lines += [f"MACRO {number} 1 {start:.3f}", f"MACRO {number} 0 {middle:.3f}"]
    if load != "idle":
        lines += [f"ACTIVE 1 {start:.3f}", f"ACTIVE 0 {middle:.3f}", f"BEAT out {start + 5:.3f}"]
    lines += list(extra)
    lines += [f"FIGURE {load}_window_start_ns {start:.3f}", f"FIGURE {load}_window_end_ns {end:.3f}", "BENCH PASS"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def write_sources(path):
    points = "\n".join(f'    ["M9", {x}, {y}],' for x, y in ((10.0, 10.0), (13.0, 10.0), (110.0, 10.0), (113.0, 10.0)))
    path.write_text(f"[power]\nsources.VDD = [\n{points}\n]\nsources.VSS = [\n{points}\n]\n")


def make_case(base, changes=None):
    changes = changes or {}
    for load in LOADS:
        write_run(base / f"deconv_phase-{load}", "deconv_phase", load, **changes.get(("deconv_phase", load), {}))
        write_run(base / f"gromwell_deconv-{load}", "gromwell_deconv", load, **changes.get(("gromwell_deconv", load), {}))
        write_activity(base / f"activity-{load}" / "sim.log", load, **changes.get(("activity", load), {}))
    write_sources(base / "top.toml")
    return base


def tables(base):
    command = [sys.executable, str(ROOT / "scripts" / "power_tables.py"), "--cases", str(ROOT / "tests" / "cases"),
               "--sources", str(base / "top.toml"), "--out", str(base / "out")]
    for option, kind in (("--partition", "deconv_phase-"), ("--top", "gromwell_deconv-")):
        command += [option] + [str(base / f"{kind}{load}") for load in LOADS]
    command += ["--activity"] + [str(base / f"activity-{load}" / "sim.log") for load in LOADS]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_tables_of_a_sound_case(tmp_path):
    code, output = tables(make_case(tmp_path))
    assert code == 0, output
    text = (tmp_path / "out" / "power_tables.rst").read_text()
    # full load: each partition's 12 macros enabled for half the window, the top's none
    assert "     - 6.00 of 12\n     - 15.60\n" in text
    assert "     - 24.00 of 76\n" in text
    assert "whole block against the budget\n     - pass\n     - pass" in text
    assert "     - 0.5000\n" in text
    drop = (tmp_path / "out" / "ir_drop.rst").read_text()
    assert "0.400% + 1.200% = 1.600%\n     - 2.000%" in drop
    assert "2 bumps on M9" in drop


def test_idle_over_budget_is_marked(tmp_path):
    case = make_case(tmp_path, {("gromwell_deconv", "idle"): {"cells": (30.0, 10.0, 0.2)}})
    code, output = tables(case)
    assert code == 0, output
    assert "whole block against the budget\n     - FAIL\n     - pass" in (tmp_path / "out" / "power_tables.rst").read_text()


def test_activity_of_another_window_is_refused(tmp_path):
    case = make_case(tmp_path)
    log = case / "activity-half" / "sim.log"
    log.write_text(log.read_text().replace("FIGURE half_window_start_ns 2000.000", "FIGURE half_window_start_ns 2100.000"))
    code, output = tables(case)
    assert code != 0
    assert "has the half-load window at 2100.0 to 4000.0 ns, the power runs at 2000.0 to 4000.0 ns" in output


def test_levels_one_core_cycle_apart_are_counted(tmp_path):
    case = make_case(tmp_path, {("gromwell_deconv", "half"): {"shift": -1.0}})
    code, output = tables(case)
    assert code == 0, output
    text = (tmp_path / "out" / "power_tables.rst").read_text()
    assert "the partition's run counts 2000.000 to 4000.000 ns and the top's 1999.000 to 3999.000 ns, 1.000 ns apart" in text


def test_levels_two_core_cycles_apart_are_refused(tmp_path):
    case = make_case(tmp_path, {("gromwell_deconv", "half"): {"shift": -2.0}})
    code, output = tables(case)
    assert code != 0
    assert "the half-load runs of the two levels count different windows" in output


def test_unknown_chip_enable_in_the_window_is_refused(tmp_path):
    case = make_case(tmp_path, {("activity", "full"): {"extra": ["MACRO 5 x 500.000"]}})
    code, output = tables(case)
    assert code != 0
    assert "the chip enable of macro 5 is unknown at a clock edge of the window" in output


def test_run_at_another_corner_is_refused(tmp_path):
    code, output = tables(make_case(tmp_path, {("deconv_phase", "half"): {"corner": "FF"}}))
    assert code != 0
    assert "is at mode func, corner FF, not at mode func, corner TT" in output


def test_instance_table_that_does_not_add_up_is_refused(tmp_path):
    case = make_case(tmp_path)
    table = case / "gromwell_deconv-full" / "power" / "instances.tsv"
    table.write_text("\n".join(table.read_text().splitlines()[:-6]) + "\n")
    code, output = tables(case)
    assert code != 0
    assert "not to the" in output and "of macro power in the report" in output


def test_harness_watching_fewer_macros_is_refused(tmp_path):
    case = make_case(tmp_path)
    log = case / "activity-idle" / "sim.log"
    log.write_text(log.read_text().replace("GROUP u_phase3 64 75", "GROUP u_phase3 64 70"))
    code, output = tables(case)
    assert code != 0
    assert "do not share out the 76 watched macros" in output


# drop maps

def write_partition_def(path, shapes=2):
    pins = "\n".join(f"        + LAYER M6 ( -100000 {y} ) ( 0 {y + 288} )" for y in (-1000, -60000)[:shapes])
    path.write_text(f"""VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
{pins}
        + LAYER M2 ( -2 -500 ) ( 16 -480 )
        + FIXED ( 100000 99000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
{pins}
        + FIXED ( 100000 98000 ) N ;
END PINS
END DESIGN
""")


def draw(run, layout, out, *options):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_map.py"), "--run", str(run), "--def", str(layout),
                             "--out", str(out), *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_drop_map_is_drawn(tmp_path):
    case = make_case(tmp_path)
    write_partition_def(tmp_path / "phase.def")
    code, output = draw(case / "deconv_phase-full", tmp_path / "phase.def", tmp_path / "map.png", "--feeds", "pins")
    assert code == 0, output
    assert (tmp_path / "map.png").read_bytes()[:4] == b"\x89PNG"
    assert "VDD worst 0.400%, VSS worst 0.300%" in output


def test_drop_map_of_another_voltage_file_is_refused(tmp_path):
    case = make_case(tmp_path)
    write_partition_def(tmp_path / "phase.def")
    voltages = case / "deconv_phase-full" / "ir" / "VSS.voltage.csv"
    voltages.write_text(voltages.read_text().replace("cell_b,VSS,M1,60.0,80.0,0.000525", "cell_b,VSS,M1,60.0,80.0,0.000100"))
    voltages.write_text(voltages.read_text().replace("cell_a,VSS,M1,20.0,30.0,0.002100", "cell_a,VSS,M1,20.0,30.0,0.004200"))
    code, output = draw(case / "deconv_phase-full", tmp_path / "phase.def", tmp_path / "map.png", "--feeds", "pins")
    assert code != 0
    assert "is not the 2.1 mV of the report" in output


def test_drop_map_with_other_feed_pins_is_refused(tmp_path):
    case = make_case(tmp_path)
    write_partition_def(tmp_path / "phase.def", shapes=1)
    code, output = draw(case / "deconv_phase-full", tmp_path / "phase.def", tmp_path / "map.png", "--feeds", "pins")
    assert code != 0
    assert "the DEF has 1 VDD pin shapes on M6, sign-off fed 2" in output
