import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "vt_mix"


def check(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_vt_mix.py"), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_physical_cells_are_left_out():
    code, output = check("--partition", CASE / "partition.v")
    assert code == 0, output
    assert "vt_partition: 2 of 10 cells SLVT, 20.00% (at most 28)" in output
    assert "18 physical cells" in output


def test_slvt_over_budget_fails():
    code, output = check("--partition", CASE / "partition.v", "--top", CASE / "top.v")
    assert code != 0
    assert "vt_top: 9 of 10 cells SLVT, 90.00% (at most 28)" in output
    assert "whole block: 17 of 50 cells SLVT, 34.00% (at most 28)" in output
    assert "4 copies of vt_partition FAIL" in output
