import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "idle_macros"


def harness_log(path, events=(), last="BENCH PASS"):
    lines = ["MACROS 76 watched", "GROUP top 0 27"] + [f"GROUP u_phase{p} {28 + 12 * p} {39 + 12 * p}" for p in range(4)]
    lines += ["test idle, core clock 0.709 ns", "MACRO 3 1 10.000", "MACRO 3 0 10.709", *events,
              "FIGURE idle_window_start_ns 100.000", "FIGURE idle_window_end_ns 170.900", last]
    path.write_text("\n".join(lines) + "\n")
    return path


def check(log):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_idle_macros.py"), "--log", str(log)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_quiet_idle_window_passes(tmp_path):
    code, output = check(harness_log(tmp_path / "sim.log"))
    assert code == 0, output
    assert "idle window: 100.000 to 170.900 ns of the run test=idle, 100 cycles" in output


def test_bank_enabled_in_idle_fails(tmp_path):
    # the RTL with one output bank always enabled, simulated by the project's make target
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    subprocess.run(["patch", "-s", "-p1", "-d", str(tmp_path), "-i", str(CASE / "bank_always_on.patch")], check=True)
    design = json.loads((ROOT / "designs" / "gromwell_deconv.json").read_text())
    files = " ".join(str(tmp_path / name) for name in design["files"])
    result = subprocess.run(["make", "-s", "-C", str(ROOT), "check-idle-macros", f"BUILD={tmp_path / 'build'}",
                             f"TOP_RTL={files}", f"PYTHON={sys.executable}"], capture_output=True, text=True)
    assert result.returncode != 0, result.stdout
    assert "macro 17 (output bank 5) is enabled for 3000 cycles in the idle window" in result.stdout
    assert "macros enabled in the idle window: 1 of 76" in result.stdout
    assert "idle macros: FAIL" in result.stdout


def test_unknown_enable_in_idle_fails(tmp_path):
    code, output = check(harness_log(tmp_path / "sim.log", ["MACRO 40 x 120.000"]))
    assert code != 0
    assert "the chip enable of macro 40 is unknown at a clock edge of the window" in output


def test_bench_failure_fails(tmp_path):
    code, output = check(harness_log(tmp_path / "sim.log", last="BENCH FAIL beats moved while idle"))
    assert code != 0
    assert "did not end in BENCH PASS" in output


def test_unread_harness_line_fails(tmp_path):
    code, output = check(harness_log(tmp_path / "sim.log", ["MACRO 12 on 120.000"]))
    assert code != 0
    assert "does not read as a harness event: MACRO 12 on 120.000" in output
