import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flat_timing"


def flat_timing(folder, **variables):
    settings = {
        "FLAT_TOP": "sample_top",
        "FLAT_BLOCK": "sample_block",
        "FLAT_SDC": CASES / "sample.sdc",
        "FLAT_TOP_NETLIST": CASES / "sample_top.v",
        "FLAT_TOP_SPEF": CASES / "sample_top.spef",
        "FLAT_BLOCK_NETLIST": CASES / "sample_block.v",
        "FLAT_BLOCK_SPEF": CASES / "sample_block.spef",
        "FLAT_OUT": folder,
    }
    settings.update(variables)
    command = ["make", "--no-print-directory", "-s", "-C", str(ROOT), "-f", "Makefile"]
    if "include scripts/timing.mk" not in (ROOT / "Makefile").read_text():
        command += ["-f", "scripts/timing.mk"]
    command += ["check-flat", f"PYTHON={sys.executable}"]
    command += [f"{name}={value}" for name, value in settings.items()]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def line(output, item):
    return next(text for text in output.splitlines() if text.split()[:1] == [item])


def test_sample_passes(tmp_path):
    code, output = flat_timing(tmp_path)
    assert code == 0, output
    assert "flat timing at slow: 7 passed, 0 failed" in output
    assert "flat timing at fast: 3 passed, 0 failed" in output


def test_late_block_clock_fails(tmp_path):
    skewed = tmp_path / "sample_top.v"
    subprocess.run([sys.executable, CASES / "delay_clock.py", CASES / "sample_top.v", skewed,
                    "--instance", "u_block1", "--buffers", "12"], check=True)
    code, output = flat_timing(tmp_path / "run", FLAT_TOP_NETLIST=skewed)
    assert code != 0
    assert " FAIL " in line(output, "skew")
    assert " FAIL " in line(output, "hold_across")
    assert " FAIL " in line(output, "hold")
    assert " PASS " in line(output, "insertion")


def test_tightened_insertion_fails(tmp_path):
    code, output = flat_timing(tmp_path, FLAT_MAX_INSERTION=50)
    assert code != 0
    assert "limit 50 ps" in line(output, "insertion")
    assert " FAIL " in line(output, "insertion")
    assert " PASS " in line(output, "skew")


def test_parasitics_without_a_net_fail(tmp_path):
    text = (CASES / "sample_top.spef").read_text()
    start = text.index("*D_NET source_n ")
    spef = tmp_path / "sample_top.spef"
    spef.write_text(text[:start] + text[text.index("*END", start) + len("*END\n"):])
    code, output = flat_timing(tmp_path / "run", FLAT_TOP_SPEF=spef)
    assert code != 0
    assert " FAIL " in line(output, "parasitics")
    assert "source/QN" in line(output, "parasitics")


def test_missing_parasitics_fail(tmp_path):
    code, output = flat_timing(tmp_path, FLAT_BLOCK_SPEF=tmp_path / "sample_block.spef")
    assert code != 0
    assert "missing " + str(tmp_path / "sample_block.spef") in output


def test_port_paths_are_noted_not_judged(tmp_path):
    # A port budget counts from the level's own registers, so a port miss here is
    # printed and left to the level's sign-off; paths between registers still pass.
    sdc = tmp_path / "sample.sdc"
    sdc.write_text((CASES / "sample.sdc").read_text().replace(
        "set_input_delay -clock clk -min 120", "set_input_delay -clock clk -min -500"))
    code, output = flat_timing(tmp_path / "run", FLAT_SDC=sdc)
    assert code == 0, output
    assert " PASS " in line(output, "hold")
    notes = (tmp_path / "run" / "fast.log").read_text()
    assert "note: hold at the ports, not judged here: -" in notes
