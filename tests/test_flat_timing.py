import pathlib
import re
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
        "FLAT_PORT_PATH_FROM": "d",
        "FLAT_PORT_PATH_TO": "source",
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
    return next(text for text in output.splitlines() if text.split()[:2] in ([item, "PASS"], [item, "FAIL"]))


def test_sample_passes(tmp_path):
    code, output = flat_timing(tmp_path)
    assert code == 0, output
    assert "flat timing at slow: 14 passed, 0 failed" in output
    assert "flat timing at fast: 7 passed, 0 failed" in output
    assert "clk from s" in line(output, "port_reference")
    assert "d to source/D" in line(output, "setup_port_path")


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


def sample_sdc(folder, old, new):
    text = (CASES / "sample.sdc").read_text()
    assert old in text
    sdc = folder / "sample.sdc"
    sdc.write_text(text.replace(old, new))
    return sdc


def test_tightened_input_hold_budget_fails(tmp_path):
    sdc = sample_sdc(tmp_path, "$core -min 120 [get_ports d]", "$core -min -500 [get_ports d]")
    code, output = flat_timing(tmp_path / "run", FLAT_SDC=sdc)
    assert code != 0
    assert " FAIL " in line(output, "hold_inputs")
    assert " FAIL " in line(output, "hold_port_path")
    assert " PASS " in line(output, "hold_outputs")
    assert " PASS " in line(output, "hold")
    assert "flat timing at fast: 5 passed, 2 failed" in output


def test_tightened_output_setup_budget_fails(tmp_path):
    sdc = sample_sdc(tmp_path, "$core -max 200 [get_ports q]", "$core -max 700 [get_ports q]")
    code, output = flat_timing(tmp_path / "run", FLAT_SDC=sdc, FLAT_CORNERS="slow")
    assert code != 0
    assert " FAIL " in line(output, "setup_outputs")
    assert " PASS " in line(output, "setup_inputs")
    assert " PASS " in line(output, "setup")


def slack(output, item):
    return float(line(output, item).split()[2])


def test_port_budget_counts_from_the_top_registers(tmp_path):
    # With both blocks clocked late, the SDC as read counts the port budgets from a
    # block register near the mean of all six; the flat check counts them from the
    # top's own two, so the port paths keep their slack.
    code, output = flat_timing(tmp_path / "sample", FLAT_CORNERS="slow")
    assert code == 0, output
    netlist = CASES / "sample_top.v"
    for instance in ("u_block0", "u_block1"):
        skewed = tmp_path / f"late_{instance}.v"
        subprocess.run([sys.executable, CASES / "delay_clock.py", netlist, skewed,
                        "--instance", instance, "--buffers", "12"], check=True)
        skewed.write_text(skewed.read_text().replace("delay_clk_", f"delay_{instance}_")
                          .replace("delayed_clk_", f"delayed_{instance}_"))
        netlist = skewed
    code, late = flat_timing(tmp_path / "late", FLAT_TOP_NETLIST=netlist, FLAT_CORNERS="slow")
    assert code != 0
    assert " FAIL " in line(late, "skew")
    assert "where the SDC as read took u_block" in late
    assert line(late, "port_reference") == line(output, "port_reference")
    own, every = re.search(r"mean arrival ([0-9.]+) ps at the top's own 2 registers, ([0-9.]+) ps at all 6",
                           late).groups()
    assert float(every) > float(own) + 100
    for item in ("setup_inputs", "setup_outputs", "hold_inputs", "hold_outputs"):
        assert " PASS " in line(late, item)
        assert abs(slack(late, item) - slack(output, item)) < 5


def test_named_port_path_without_a_path_fails(tmp_path):
    code, output = flat_timing(tmp_path, FLAT_PORT_PATH_TO="sink", FLAT_CORNERS="slow")
    assert code != 0
    assert "no path from d to sink" in line(output, "setup_port_path")
    assert " PASS " in line(output, "setup_inputs")
