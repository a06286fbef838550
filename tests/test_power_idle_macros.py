import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "idle_macros"


def test_bank_enabled_in_idle_fails(tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    subprocess.run(["patch", "-s", "-p1", "-d", str(tmp_path), "-i", str(CASE / "bank_always_on.patch")], check=True)
    design = json.loads((ROOT / "designs" / "gromwell_deconv.json").read_text())
    files = [tmp_path / name for name in design["files"]]
    files += sorted((ROOT / "tb" / "models").glob("*.sv"))
    files += [ROOT / "tb" / "gromwell_tb.sv", ROOT / "tests" / "power" / "idle_macros_tb.sv"]
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_idle_macros.py"),
                             "--out", str(tmp_path / "sim"), "--files", *map(str, files)],
                            capture_output=True, text=True)
    assert result.returncode != 0, result.stdout
    assert "macro 17 (output bank 5) is enabled for 3000 cycles in the idle window" in result.stdout
    assert "macros enabled in the idle window: 1 of 76" in result.stdout
    assert "idle macros: FAIL" in result.stdout
