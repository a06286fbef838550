import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCAN = ROOT / "tests" / "cases" / "checks" / "scan"


def lengths(folder, netlist):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_scan.py"), "--top", "chain_sample",
                             "--netlist", str(SCAN / netlist), "--chains", str(SCAN / "chains.txt"),
                             "--clock", "clk", "aux_clk", "--out", str(folder)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_scan_lengths_of_the_sample(tmp_path):
    code, output = lengths(tmp_path, "chain_sample.v")
    assert code == 0, output
    assert "scan length chain 0: 3 flops, 0 latches" in output
    assert "scan length chain 1: 4 flops, 1 latch" in output
    assert "scan length: 2 chains of 3 to 4 flops; the longest, chain 1, shifts in 0.04 us at 100 MHz (4 cycles)" in output
    assert (tmp_path / "lengths.txt").read_text().splitlines()[-1].startswith("scan length: 2 chains")


def test_scan_lengths_of_a_report_that_misses_a_flop_fail(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text((SCAN / "chains.txt").read_text().replace("chain 0 3", "chain 0 2").replace("  b_reg$_DFF_P_\n", ""))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_scan.py"), "--top", "chain_sample",
                             "--netlist", str(SCAN / "chain_sample.v"), "--chains", str(chains),
                             "--clock", "clk", "aux_clk", "--out", str(tmp_path / "run")], capture_output=True, text=True)
    assert result.returncode != 0
    assert "scan length" not in result.stdout
