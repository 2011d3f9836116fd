import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(LEF_DIR, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "fakeram7_64x256.lef")]

# A small layout that meets every target: two comb-sized macros hanging from
# the north and south edges, a core of 2:1 at 53%, and 16 one-flop chains.
MARGIN = 2.16
ROW = 0.27
SITE = 0.054
MACRO = (33.25, 46.8)
FLOP_AREA = 1.35 * 0.27


def layout(rotate=False, wrong_pin=False, broken_chain=False, crowded=False):
    area = (2 * MACRO[0] * MACRO[1] + 16 * FLOP_AREA) / 0.53
    rows = round((area / 2.0) ** 0.5 / ROW)
    height = rows * ROW
    sites = round(2 * height / SITE)
    width = sites * SITE
    left, bottom = MARGIN, MARGIN
    top = bottom + height
    die = (round((width + 2 * MARGIN) * 1000), round((top + MARGIN) * 1000))

    def dbu(value):
        return round(value * 1000)

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN manatee_ddc ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % die]
    for index in range(rows):
        lines.append("ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP 54 0 ;"
                     % (index, dbu(left), dbu(bottom + index * ROW), "FS" if index % 2 else "N", sites))

    halo = "+ HALO 2000 2000 2000 2000"
    components = [
        "- u_engine.north fakeram7_64x256 + FIXED ( %d %d ) %s %s ;"
        % (dbu(left), dbu(top - MACRO[1]), "E" if rotate else "N", halo),
        "- u_engine.south fakeram7_64x256 + FIXED ( %d %d ) FS %s ;" % (dbu(left + 45.0), dbu(bottom), halo),
    ]
    for index in range(16):
        x = left + 84.0 + 1.4 * index if not crowded or index else left + MACRO[0] + 0.5
        y = bottom + height / 2.0 if not crowded or index else top - 10.0
        components.append("- flop%d SDFHx1_ASAP7_75t_L + PLACED ( %d %d ) N ;" % (index, dbu(x), dbu(y)))
    lines.append("COMPONENTS %d ;" % len(components))
    lines += components + ["END COMPONENTS"]

    pins = []

    def pin(name, direction, x, y, layer):
        pins.append("- %s + NET %s + DIRECTION %s + USE SIGNAL + PORT + LAYER %s ( -12 -12 ) ( 12 12 ) "
                    "+ PLACED ( %d %d ) N ;" % (name, name, direction, layer, dbu(x), dbu(y)))

    middle = die[1] / 2000.0
    pin("sample_clk", "INPUT", 0, middle - 1.0, "M4")
    pin("smp_valid", "INPUT", 0, middle, "M4")
    pin("hclk", "INPUT", 60.0, die[1] / 1000.0 if wrong_pin else 0, "M5")
    pin("m_axis_tvalid", "OUTPUT", die[0] / 1000.0, middle, "M4")
    for index in range(16):
        pin("scan_in[%d]" % index, "INPUT", 0, middle + 2.0 + index, "M4")
        pin("scan_out[%d]" % index, "OUTPUT", 0, middle - 2.0 - index, "M4")
    lines.append("PINS %d ;" % len(pins))
    lines += pins + ["END PINS"]

    nets = ["- sample_clk ( PIN sample_clk ) %s ;" % " ".join("( flop%d CLK )" % i for i in range(14)),
            "- hclk ( PIN hclk ) ( flop14 CLK ) ( flop15 CLK ) ;",
            "- smp_valid ( PIN smp_valid ) ( flop0 D ) ;",
            "- m_axis_tvalid ( PIN m_axis_tvalid ) ;"]
    for index in range(16):
        nets.append("- scan_in[%d] ( PIN scan_in[%d] ) ( flop%d SI ) ;" % (index, index, index))
        end = "( PIN scan_out[%d] )" % index
        if broken_chain and index == 3:
            end = ""
        nets.append("- q%d ( flop%d QN ) %s ;" % (index, index, end))
    lines.append("NETS %d ;" % len(nets))
    lines += nets + ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text):
    path = tmp_path / "placed.def"
    path.write_text(text)
    result = subprocess.run([sys.executable, CHECK, str(path), "--settings", SETTINGS, "--lef"] + LEFS,
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_kit_views_present():
    missing = [path for path in LEFS if not os.path.exists(path)]
    assert not missing, "the check needs the kit's LEF views: %s" % missing


def test_good_layout_passes(tmp_path):
    code, output = run_check(tmp_path, layout())
    assert code == 0, output


@pytest.mark.parametrize("fault, item", [
    ({"rotate": True}, "macro orientation"),
    ({"wrong_pin": True}, "pin sides"),
    ({"broken_chain": True}, "scan chains"),
    ({"crowded": True}, "keep-outs"),
])
def test_fault_fails(tmp_path, fault, item):
    code, output = run_check(tmp_path, layout(**fault))
    assert code == 1, output
    failed = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert any(item in line for line in failed), output
