import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "fourstate_check.py")
STUB = os.path.join(ROOT, "tests", "cases", "fourstate_stub.json")
WORK = os.path.join(ROOT, "build", "fourstate_selftest")


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True, cwd=ROOT)


def test_stub_with_resets_passes():
    result = run("--design", STUB, "--out", os.path.join(WORK, "stub"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 unknown control outputs" in result.stdout


def test_stub_without_a_reset_fails(tmp_path):
    source = os.path.join(ROOT, "tests", "cases", "fourstate_stub", "manatee_ddc.sv")
    with open(source) as text:
        rtl = text.read()
    assert rtl.count("      hresp <= 1'b0;\n    end else") == 1
    copy = os.path.join(WORK, "stub_bad")
    os.makedirs(copy, exist_ok=True)
    with open(os.path.join(copy, "manatee_ddc.sv"), "w") as text:
        text.write(rtl.replace("      hresp <= 1'b0;\n    end else", "    end else"))
    result = run("--design", STUB, "--rtl-dir", copy, "--out", os.path.join(WORK, "stub_bad_run"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "unknown hresp" in result.stdout


# The brief case on the real RTL: the stream port's tvalid loses its reset
def test_rtl_without_tvalid_reset_fails():
    copy = os.path.join(WORK, "rtl_no_tvalid_reset")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    port = os.path.join(copy, "ddc_stream_port.sv")
    with open(port) as text:
        rtl = text.read()
    reset = "    if (clear) begin\n      m_axis_tvalid <= 1'b0;\n"
    assert rtl.count(reset) == 1, "the stream port no longer resets m_axis_tvalid as this case expects"
    with open(port, "w") as text:
        text.write(rtl.replace(reset, "    if (clear) begin\n"))
    result = run("--rtl-dir", copy, "--out", os.path.join(WORK, "rtl_no_tvalid_reset_run"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "unknown m_axis_tvalid" in result.stdout


def test_missing_source_fails(tmp_path):
    result = run("--rtl-dir", str(tmp_path), "--out", os.path.join(WORK, "missing"))
    assert result.returncode != 0
    assert "missing" in result.stderr


def test_simulator_that_cannot_start_fails():
    result = run("--design", STUB, "--out", os.path.join(WORK, "no_simulator"),
                 "--simulator", "/nonexistent/simulator")
    assert result.returncode != 0
    assert "did not run" in result.stderr
