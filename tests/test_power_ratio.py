import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "power_ratio"
LOADS = ("full", "half", "idle")


def check(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_power_ratio.py"), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def folders(base, level):
    return [base / f"{level}-{load}" for load in LOADS]


def test_partition_alone_passes():
    code, output = check("--partition", *folders(CASE, "deconv_phase"))
    assert code == 0, output
    assert "deconv_phase: idle load at 10.0% of full load (at most 15%) pass" in output
    assert "whole block: not judged" in output


def test_idle_over_budget_fails():
    code, output = check("--partition", *folders(CASE, "deconv_phase"), "--top", *folders(CASE, "gromwell_deconv"))
    assert code != 0
    assert "whole block, the top's own cells and 4 times those of P0:" in output
    assert "whole block: idle load at 15.8% of full load (at most 15%) FAIL" in output
    assert "whole block: half load at 50.5% of full load (at most 60%) pass" in output


def test_busy_fraction_out_of_range_is_refused(tmp_path):
    shutil.copytree(CASE, tmp_path / "case")
    log = tmp_path / "case" / "deconv_phase-half" / "activity" / "run.log"
    log.write_text(log.read_text().replace("busy_fraction 0.5012", "busy_fraction 0.7200"))
    code, output = check("--partition", *folders(tmp_path / "case", "deconv_phase"))
    assert code != 0
    assert "busy fraction of the half-load run 0.7200 (within 0.4 to 0.6) FAIL, so its half-load figure is refused" in output


def test_run_without_window_is_refused(tmp_path):
    shutil.copytree(CASE, tmp_path / "case")
    report = tmp_path / "case" / "deconv_phase-idle" / "report.json"
    report.write_text(report.read_text().replace("activity is counted from", "activity was counted from"))
    code, output = check("--partition", *folders(tmp_path / "case", "deconv_phase"))
    assert code != 0
    assert "counted its activity over the whole run, not the idle-load window" in output


def test_missing_top_runs_fail(tmp_path):
    code, output = check("--partition", *folders(CASE, "deconv_phase"), "--top", *folders(tmp_path, "gromwell_deconv"))
    assert code != 0
    assert "top: FAIL, no report at" in output
    assert "whole block: FAIL, it needs the runs of both levels" in output
