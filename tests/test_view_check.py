import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "view_check.py")

# A block with one plain output pin and one bus of one output pin, each with
# a clock-to-output arc; DELAY is the arc's smallest delay in ps
VIEW = """library (block_{corner}) {{
  delay_model : table_lookup;
  cell ("block") {{
    pin("clk") {{
      direction : input;
      capacitance : 1.0;
    }}
    pin("valid") {{
      direction : output;
      capacitance_range (1.0, 2.0);
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
 values("{delay},{delay_2}",\\
 "{delay_3},{delay_4}");
        }}
        cell_fall(template_1) {{
 values("{delay},{delay_2}");
        }}
      }}
    }}
    bus("data") {{
      bus_type : data;
      direction : output;
    pin("data[0]") {{
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
 values("{data}");
        }}
      }}
    }}
    }}
  }}
}}
"""


def write(path, corner, delay, data=None, extra=""):
    text = VIEW.format(corner=corner, delay=delay, delay_2=delay + 10, delay_3=delay + 5,
                       delay_4=delay + 20, data=delay if data is None else data)
    if extra:
        text = text.replace("  delay_model", extra + "\n  delay_model")
    path.write_text(text)
    return str(path)


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)


def test_fast_view_with_fast_delays_passes(tmp_path):
    result = run(write(tmp_path / "slow.lib", "slow", 400), write(tmp_path / "fast.lib", "fast", 250))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 clock-to-output arcs compared" in result.stdout
    assert "view check: PASS" in result.stdout


def test_fast_view_with_slow_delays_fails(tmp_path):
    result = run(write(tmp_path / "slow.lib", "slow", 400), write(tmp_path / "fast.lib", "fast", 400))
    assert result.returncode == 1
    assert "1.00 > 0.9" in result.stdout


def test_bus_pin_is_compared(tmp_path):
    slow = write(tmp_path / "slow.lib", "slow", 400)
    fast = write(tmp_path / "fast.lib", "fast", 250, data=380)
    result = run(slow, fast)
    assert result.returncode == 1
    assert "data[0]" in result.stdout


def test_arc_missing_from_one_view_fails(tmp_path):
    slow = write(tmp_path / "slow.lib", "slow", 400)
    fast_text = (tmp_path / "slow.lib").read_text().replace("timing_type : rising_edge", "timing_type : combinational")
    (tmp_path / "fast.lib").write_text(fast_text)
    result = run(slow, str(tmp_path / "fast.lib"))
    assert result.returncode == 1
    assert "only in the slow view" in result.stdout


def test_line_not_understood_fails(tmp_path):
    slow = write(tmp_path / "slow.lib", "slow", 400, extra="  something odd")
    result = run(slow, write(tmp_path / "fast.lib", "fast", 250))
    assert result.returncode == 1
    assert "line not understood" in result.stdout


def test_missing_view_fails(tmp_path):
    result = run(write(tmp_path / "slow.lib", "slow", 400), str(tmp_path / "absent.lib"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout
