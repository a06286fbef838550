import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "clock_gating"


def check(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_clock_gating.py"), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_partition_alone_passes():
    code, output = check("--partition", CASE / "partition.v")
    assert code == 0, output
    assert "gated_partition: 19 of 20 flops behind a clock gate, 95.00% (at least 95)" in output
    assert "1 ungated flops stop at port or undriven net clk, e.g. q_reg[19]$_DFF_P_" in output


def test_clock_through_logic_fails():
    code, output = check("--partition", CASE / "partition.v", "--top", CASE / "top.v")
    assert code != 0
    assert "gated_top: 6 of 10 flops behind a clock gate, 60.00% (at least 95)" in output
    assert "(the bar holds for the whole block)" in output
    assert "4 ungated flops stop at AND2x2_ASAP7_75t_R, e.g. q_reg[6]$_DFF_P_, q_reg[7]$_DFF_P_" in output
    assert "whole block: 82 of 90 flops behind a clock gate, 91.11% (at least 95)" in output
    assert "4 copies of gated_partition FAIL" in output


def test_missing_top_netlist_fails(tmp_path):
    code, output = check("--partition", CASE / "partition.v", "--top", tmp_path / "missing.v")
    assert code != 0
    assert "top: FAIL, no netlist at" in output


def test_top_share_alone_does_not_decide():
    # the top's own flops below the bar pass once the whole block meets it
    code, output = check("--partition", CASE / "partition.v", "--top", CASE / "top.v", "--minimum", 90)
    assert code == 0, output
    assert "whole block: 82 of 90 flops behind a clock gate, 91.11% (at least 90)" in output
    assert "gated_top: 6 of 10 flops behind a clock gate, 60.00% (at least 90)" in output
    assert "(the bar holds for the whole block)" in output
