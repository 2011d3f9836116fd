import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "eco", "frozen_except.py")
CASES = os.path.join(ROOT, "tests", "cases")
BASE = os.path.join(CASES, "frozen_base.def")
ECO = os.path.join(CASES, "frozen_eco.def")
INTENDED = os.path.join(CASES, "frozen_intended.txt")
LEF = os.path.join(CASES, "frozen_cells.lef")


def run(tmp_path, base=BASE, eco=ECO, intended=INTENDED):
    output = tmp_path / "frozen_except.toml"
    result = subprocess.run([sys.executable, SCRIPT, "--base", base, "--eco", eco, "--intended", intended,
                             "--lef", LEF, "-o", str(output)], capture_output=True, text=True)
    excepted = None
    if result.returncode == 0:
        with open(output, "rb") as toml:
            excepted = tomllib.load(toml)["frozen"]["except"]
    return result, excepted


# In the case the ECO moves two port cells, takes out a named hold cell,
# and repair moves one inverter, flips another and takes out a buffer. A
# macro and a tap moved and another tap vanished, none of which the ECO may
# do.
def test_intended_and_repaired_cells_are_excepted(tmp_path):
    result, excepted = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert excepted == ["u_stream.port_logic", "u_stream.port_reg", "hold12",
                        "g_lane[1].u_lane.flipped", "u_core.repair_buf", "u_core.repair_inv"]


def test_moved_macro_and_taps_are_not_excepted(tmp_path):
    result, excepted = run(tmp_path)
    assert result.returncode == 0, result.stderr
    for name in ("u_ram", "u_tap0", "u_tap1"):
        assert name not in excepted
        assert f"frozen_except: {name} (" in result.stdout
    assert "3 other cells left to the check" in result.stdout


def test_unchanged_and_resized_cells_are_not_excepted(tmp_path):
    result, excepted = run(tmp_path)
    for name in ("u_ram_still", "u_tap2", "u_core.still", "u_core.resized", "u_core.fill"):
        assert name not in excepted


def test_new_cells_are_not_listed(tmp_path):
    result, excepted = run(tmp_path)
    assert "port_buffer_eco" not in excepted
    assert "hold_tready" not in excepted


def test_unknown_master_fails(tmp_path):
    changed = tmp_path / "unknown.def"
    with open(BASE) as source:
        changed.write_text(source.read().replace("u_core.still INV_TEST", "u_core.still NAND_TEST"))
    result, excepted = run(tmp_path, base=str(changed))
    assert result.returncode != 0
    assert "no LEF macro NAND_TEST" in result.stderr


def test_component_count_mismatch_fails(tmp_path):
    changed = tmp_path / "short.def"
    with open(ECO) as source:
        changed.write_text(source.read().replace("COMPONENTS 13 ;", "COMPONENTS 14 ;"))
    result, excepted = run(tmp_path, eco=str(changed))
    assert result.returncode != 0
    assert "14 components declared, 13 read" in result.stderr


def test_unreadable_intended_list_fails(tmp_path):
    changed = tmp_path / "intended.txt"
    changed.write_text("moved u_stream.port_reg\n")
    result, excepted = run(tmp_path, intended=str(changed))
    assert result.returncode != 0
    assert "cannot read" in result.stderr
