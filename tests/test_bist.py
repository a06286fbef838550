import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = " ".join(str(ROOT / path) for path in json.loads((ROOT / "designs" / "gromwell_deconv.json").read_text())["files"])
MACRO_PINS = ".rd_out(), .addr_in(), .we_in(), .wd_in(), .clk(), .ce_in()"


def make(target, **variables):
    command = ["make", "--no-print-directory", "-s", "-C", str(ROOT), target, f"PYTHON={sys.executable}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def bist(folder, faults, options=""):
    return make("check-bist-design", BIST_NETLISTS="", BIST_RTL=RTL, BIST_FAULTS=faults, BIST_OPTIONS=options,
                BIST_DIR=folder)


def test_bist_rtl_without_faults_passes(tmp_path):
    code, output = bist(tmp_path, "none")
    assert code == 0, output
    assert "BIST round 1: no fail flag set, 76 of 76 macros pass" in output


def test_bist_rtl_with_coded_faults_passes(tmp_path):
    code, output = bist(tmp_path, "coded")
    assert code == 0, output
    assert "BIST round 7: 13 fail flags set, exactly those of the faulty macros 63 64 65" in output
    assert "BIST map: 7 of 7 rounds pass" in output


def test_bist_wrong_expectation_fails(tmp_path):
    code, output = bist(tmp_path, "coded", "--flip 5 --flip 40")
    assert code != 0
    assert "BIST round 1: flags set on macros expected to pass: 40" in output
    assert "BIST round 1: flags clear on macros expected to fail: 5" in output
    assert "BIST map" not in output


def partition_netlist(folder, names):
    lines = ["module deconv_phase (clk);", " input clk;"]
    lines += [f" fakeram_256x64 \\{name}  ({MACRO_PINS});" for name in names]
    lines.append("endmodule")
    path = folder / "deconv_phase.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_bench(folder, netlist):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_bist.py"), "--top", "gromwell_deconv",
                             "--block", "deconv_phase", "--netlist", str(netlist), "--rtl", *RTL.split(),
                             "--bench", str(ROOT / "tb" / "gromwell_tb.sv"), "--faults", "coded",
                             "--out", str(folder / "run")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


WEIGHTS = [f"g_lane[{lane}].g_word[{word}].u_weight.u_macro" for lane in range(4) for word in range(3)]


def test_bist_partition_netlist_is_read(tmp_path):
    code, output = write_bench(tmp_path, partition_netlist(tmp_path, WEIGHTS))
    assert code == 0, output
    assert "76 macros, 48 of them in final netlists" in output
    bench = (tmp_path / "run" / "bist_tb.sv").read_text()
    assert "bench.dut.u_phase3.\\g_lane[3].g_word[2].u_weight.u_macro .fault_enable = faulty[75];" in bench
    assert "rtl/deconv_phase.sv" not in (tmp_path / "run" / "files.f").read_text()


def test_bist_netlist_missing_a_macro_fails(tmp_path):
    code, output = write_bench(tmp_path, partition_netlist(tmp_path, WEIGHTS[:-1]))
    assert code != 0
    assert "FAIL: deconv_phase has no macro g_lane[3].g_word[2].u_weight.u_macro (1 missing)" in output


def test_bist_netlist_with_a_macro_outside_the_map_fails(tmp_path):
    code, output = write_bench(tmp_path, partition_netlist(tmp_path, WEIGHTS + ["g_lane[4].g_word[0].u_weight.u_macro"]))
    assert code != 0
    assert "outside the fail map" in output
