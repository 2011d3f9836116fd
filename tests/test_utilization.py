import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "utilization.py")
CASES = os.path.join(ROOT, "tests", "cases")
DEF = os.path.join(CASES, "utilization_core.def")
LEF = os.path.join(CASES, "utilization_cells.lef")


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)


# The case holds 4 um2 of cells, 0.4 um2 of taps, a 2 um2 macro and fillers
# in a 4 x 4 um core, so 40% with taps and 37.5% without
def test_on_target_passes():
    result = run(DEF, "--lef", LEF, "--target", "40")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4.00 x 4.00 um, 16.0 um2" in result.stdout
    assert "utilization 40.00%" in result.stdout
    assert "without taps 37.50%" in result.stdout


def test_off_target_fails():
    result = run(DEF, "--lef", LEF, "--target", "53")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_at_most():
    assert run(DEF, "--lef", LEF, "--target", "45", "--at-most").returncode == 0
    assert run(DEF, "--lef", LEF, "--target", "39", "--at-most").returncode == 1


def test_unknown_master_fails(tmp_path):
    changed = tmp_path / "unknown.def"
    with open(DEF) as source:
        changed.write_text(source.read().replace("u_inv3 INV_TEST", "u_inv3 NAND_TEST"))
    result = run(str(changed), "--lef", LEF, "--target", "40")
    assert result.returncode != 0
    assert "no LEF macro NAND_TEST" in result.stderr


def test_component_count_mismatch_fails(tmp_path):
    changed = tmp_path / "short.def"
    with open(DEF) as source:
        changed.write_text(source.read().replace("COMPONENTS 28 ;", "COMPONENTS 29 ;"))
    result = run(str(changed), "--lef", LEF, "--target", "40")
    assert result.returncode != 0
    assert "29 components declared, 28 read" in result.stderr


def test_missing_def_fails():
    result = run(os.path.join(CASES, "no_such.def"), "--lef", LEF, "--target", "40")
    assert result.returncode != 0
