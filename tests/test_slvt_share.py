import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "slvt_share.py")
CASES = os.path.join(ROOT, "tests", "cases")


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)


def test_share_under_limit_passes():
    result = run(os.path.join(CASES, "slvt_under.v"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SLVT share 25.00% (1 of 4)" in result.stdout
    assert "physical-only cells left out 1" in result.stdout


def test_share_over_limit_fails():
    result = run(os.path.join(CASES, "slvt_over.v"))
    assert result.returncode == 1
    assert "SLVT share 66.67% (2 of 3)" in result.stdout
    assert "fakeram_256x64 1" in result.stdout


def test_hierarchy_counts_every_instance():
    result = run(os.path.join(CASES, "slvt_hierarchy.v"), "--limit-pct", "50")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SLVT share 40.00% (2 of 5)" in result.stdout


def test_missing_netlist_fails():
    result = run(os.path.join(CASES, "no_such_netlist.v"))
    assert result.returncode != 0
    assert "no netlist" in result.stderr


def test_unreadable_statement_fails(tmp_path):
    netlist = tmp_path / "broken.v"
    netlist.write_text("module m(a);\n  input a;\n  INVx1_ASAP7_75t_L u (.Y(), .A(a)) +;\nendmodule\n")
    result = run(str(netlist))
    assert result.returncode != 0
    assert "expected ';'" in result.stderr
