import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks"
SCAN = CASES / "scan"
EQUIV = CASES / "equiv"

TOP_SETTINGS = ("--clock clk:0.709 csr_clk:4.0 --reset rst_n:clk:0 csr_rst_n:csr_clk:0 "
                "--output in_ready:clk out_valid:clk out_last:clk csr_ack:csr_clk")


def make(target, **variables):
    command = ["make", "--no-print-directory", "-s", "-C", str(ROOT), "-f", "Makefile"]
    if "include scripts/checks.mk" not in (ROOT / "Makefile").read_text():
        command += ["-f", "scripts/checks.mk"]
    command += [target, f"PYTHON={sys.executable}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def scan(netlist, folder):
    return make("check-scan-netlist", SCAN_TOP="chain_sample", SCAN_NETLISTS=SCAN / netlist,
                SCAN_CHAINS=SCAN / "chains.txt", SCAN_CLOCKS="clk aux_clk", SCAN_HOLDS="", SCAN_DIR=folder)


def test_scan_sample_passes(tmp_path):
    code, output = scan("chain_sample.v", tmp_path)
    assert code == 0, output
    assert "chain 0: 3 flops, inverting" in output
    assert "chain 1: 4 flops, not inverting" in output
    assert "scan shift: 2 of 2 chains pass" in output


def test_scan_link_past_a_flop_fails(tmp_path):
    code, output = scan("broken_link.v", tmp_path)
    assert code != 0
    assert "chain 0: 3 flops, inverting, 66 bits compared, 0 wrong, 0 unknown" in output
    assert "chain 1: 4 flops, not inverting, 65 bits compared, 0 wrong" not in output
    assert "scan shift: 1 of 2 chains FAIL" in output


def test_scan_gate_closed_in_shift_fails(tmp_path):
    code, output = scan("closed_gate.v", tmp_path)
    assert code != 0
    assert "scan shift: 2 of 2 chains FAIL" in output


def test_scan_flop_left_out_of_the_report_fails(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text((SCAN / "chains.txt").read_text().replace("chain 1 5", "chain 1 4")
                      .replace("  f_reg$_DFF_P_\n", ""))
    code, output = make("check-scan-netlist", SCAN_TOP="chain_sample", SCAN_NETLISTS=SCAN / "chain_sample.v",
                        SCAN_CHAINS=chains, SCAN_CLOCKS="clk aux_clk", SCAN_HOLDS="", SCAN_DIR=tmp_path / "run")
    assert code != 0
    assert "FAIL: chain_sample holds 7 scan flops and its chains list 6" in output


def xreset(rtl, folder):
    files = " ".join(str(path) for path in sorted(rtl.glob("*.sv")))
    return make("check-xreset-design", XRESET_TOP="gromwell_deconv", XRESET_FILES=files,
                XRESET_SETTINGS=TOP_SETTINGS, XRESET_DIR=folder)


@pytest.fixture
def rtl_copy(tmp_path):
    copy = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", copy)
    return copy


def test_xreset_top_rtl_passes(rtl_copy, tmp_path):
    code, output = xreset(rtl_copy, tmp_path / "run")
    assert code == 0, output
    assert "4 of 4 outputs pass" in output


def test_xreset_lost_reset_fails(rtl_copy, tmp_path):
    subprocess.run(["patch", "-s", "-p1", "-d", str(tmp_path), "-i", str(CASES / "xreset" / "out_valid_reset.patch")],
                   check=True)
    code, output = xreset(rtl_copy, tmp_path / "run")
    assert code != 0
    assert "out_valid: unknown in" in output
    assert "in_ready: known in all" in output
    assert "1 of 4 outputs FAIL" in output


@pytest.fixture(scope="module")
def sample_netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("synth")
    netlist = folder / "equiv_sample.v"
    code, output = make("synth-sample", SAMPLE_TOP="equiv_sample",
                        SAMPLE_RTL=f"{EQUIV / 'equiv_sample.sv'} {ROOT / 'rtl' / 'clock_gate.sv'}",
                        SAMPLE_SDC=EQUIV / "equiv_sample.sdc", SAMPLE_NETLIST=netlist)
    assert code == 0, output
    return netlist


def equivalence(netlist, hints, folder):
    return make("equiv-netlist", EQUIV_TOP="equiv_sample",
                EQUIV_RTL=f"{EQUIV / 'equiv_sample.sv'} {ROOT / 'rtl' / 'clock_gate.sv'}",
                EQUIV_NETLIST=netlist, EQUIV_DIR=folder, EQUIV_CLOCKS="clk", EQUIV_HINTS=hints)


def test_equiv_sample_passes(sample_netlist, tmp_path):
    code, output = equivalence(sample_netlist, sample_netlist.parent / "stages", tmp_path / "run")
    assert code == 0, output
    assert "equiv_sample: EQUIVALENT" in output


def test_equiv_swapped_gate_fails(sample_netlist, tmp_path):
    swapped = tmp_path / "swapped.v"
    subprocess.run([sys.executable, str(CASES / "swap_gate.py"), str(sample_netlist), str(swapped),
                    "--register", "out_valid"], check=True)
    code, output = equivalence(swapped, sample_netlist.parent / "stages", tmp_path / "run")
    assert code != 0
    assert "equiv_sample: equivalence FAIL" in output


FOLD_SAMPLE = """module fold_sample (clk, en, se, d, q);
 input clk;
 input en;
 input se;
 input [1:0] d;
 output [1:0] q;
 wire gclk;
 wire \\g.u_cell_clone1_gclk ;
 ICGx1_ASAP7_75t_L \\g.u_cell  (.ENA(en),
    .GCLK(gclk),
    .SE(se),
    .CLK(clk));
 ICGx1_ASAP7_75t_L \\g.u_cell_clone1  (.ENA(en),
    .GCLK(\\g.u_cell_clone1_gclk ),
    .SE(se),
    .CLK(clk));
 DFFHQNx1_ASAP7_75t_L r0 (.CLK(gclk),
    .D(d[0]),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(\\g.u_cell_clone1_gclk ),
    .D(d[1]),
    .QN(q[1]));
endmodule
"""


def fold(text, folder):
    source = folder / "net.v"
    source.write_text(text)
    copy = folder / "copy.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_netlist.py"), str(source), str(copy),
                             "--fold-copies", "_clone"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, copy


def test_fold_copies_of_a_gate(tmp_path):
    code, output, copy = fold(FOLD_SAMPLE, tmp_path)
    assert code == 0, output
    assert "1 copies of 1 cells folded back" in output
    text = copy.read_text()
    assert "_clone" not in text
    assert "r1 (.CLK(gclk )" in text


def test_fold_refuses_a_copy_on_another_enable(tmp_path):
    code, output, copy = fold(FOLD_SAMPLE.replace(" input se;", " input se;\n input en2;")
                              .replace("_clone1  (.ENA(en)", "_clone1  (.ENA(en2)"), tmp_path)
    assert code != 0
    assert "differs from g.u_cell on pin ENA: en2 against en" in output
    assert not copy.exists()
