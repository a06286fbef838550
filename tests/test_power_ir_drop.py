import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "ir_drop"


def check(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_ir_drop.py"), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_drop_over_budget_fails():
    code, output = check("--partition", CASE / "deconv_phase-full", "--top", CASE / "gromwell_deconv-full")
    assert code != 0
    assert "deconv_phase: 12 macros at 3.00 mW each on average (at least 2.5) pass" in output
    assert "gromwell_deconv: 28 macros at 3.00 mW each on average (at least 2.5) pass" in output
    assert "VDD: 1.25 x (0.870% + 1.600%) = 3.088% (at most 3%) FAIL" in output
    assert "VSS: 1.25 x (0.580% + 1.200%) = 2.225% (at most 3%) pass" in output
    assert "estimates:" in output


def test_top_with_another_partition_power_fails(tmp_path):
    shutil.copytree(CASE, tmp_path / "case")
    report = tmp_path / "case" / "gromwell_deconv-full" / "report.json"
    report.write_text(report.read_text().replace("counts with the 76 mW", "counts with the 40 mW"))
    code, output = check("--partition", tmp_path / "case" / "deconv_phase-full", "--top", tmp_path / "case" / "gromwell_deconv-full")
    assert code != 0
    assert "gromwell_deconv: FAIL, it counts each deconv_phase at 40.0 mW, not at the 76 mW" in output


def test_top_fed_at_its_pins_fails(tmp_path):
    shutil.copytree(CASE, tmp_path / "case")
    report = tmp_path / "case" / "gromwell_deconv-full" / "report.json"
    report.write_text(report.read_text().replace("at the 120 points of power.sources", "over its 40 pin shapes on M9"))
    code, output = check("--partition", tmp_path / "case" / "deconv_phase-full", "--top", tmp_path / "case" / "gromwell_deconv-full")
    assert code != 0
    assert "the drop on VDD is not fed from the bumps (power.sources)" in output


def test_drop_listed_as_pending_is_read(tmp_path):
    # A miss on the pending list leaves the ir check open; its drop still counts.
    shutil.copytree(CASE, tmp_path / "case")
    report = tmp_path / "case" / "deconv_phase-full" / "report.json"
    text = report.read_text()
    assert '"status": "fail"' in text
    report.write_text(text.replace('"status": "fail"', '"status": "open"'))
    code, output = check("--partition", tmp_path / "case" / "deconv_phase-full", "--top", tmp_path / "case" / "gromwell_deconv-full")
    assert "gave no drop" not in output
    assert "VDD: 1.25 x (0.870% + 1.600%) = 3.088% (at most 3%) FAIL" in output


def test_drop_item_without_place_is_refused(tmp_path):
    shutil.copytree(CASE, tmp_path / "case")
    report = tmp_path / "case" / "gromwell_deconv-full" / "report.json"
    report.write_text(report.read_text().replace("11.2 mV at cell_VDD (60.0, 130.0)", "11.2 mV"))
    code, output = check("--partition", tmp_path / "case" / "deconv_phase-full", "--top", tmp_path / "case" / "gromwell_deconv-full")
    assert code != 0
    assert "top: FAIL, the ir item drop/VDD of" in output and "names no drop and place" in output
