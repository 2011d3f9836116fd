import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "scan_shift.py")
WORK = os.path.join(ROOT, "build", "scan_shift_selftest")

PORTS = """module manatee_ddc(sample_clk, sample_rst_n, smp_valid, smp_i, smp_q, smp_pps, m_axis_tdata,
    m_axis_tvalid, m_axis_tlast, m_axis_tready, hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hburst,
    hprot, hwdata, hready, hreadyout, hresp, hrdata, scan_en, scan_in, scan_out);
  input sample_clk;
  input sample_rst_n;
  input smp_valid;
  input [15:0] smp_i;
  input [15:0] smp_q;
  input smp_pps;
  output [127:0] m_axis_tdata;
  output m_axis_tvalid;
  output m_axis_tlast;
  input m_axis_tready;
  input hclk;
  input hresetn;
  input hsel;
  input [15:0] haddr;
  input [1:0] htrans;
  input hwrite;
  input [2:0] hsize;
  input [2:0] hburst;
  input [3:0] hprot;
  input [31:0] hwdata;
  input hready;
  output hreadyout;
  output hresp;
  output [31:0] hrdata;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
"""


def stitched_netlist(cut_chain=None, low_enable_chain=None, extra_flop=False):
    """16 short chains: the sample clock reaches 14 through a clock gate that
    only scan_en opens, hclk reaches 2 through a buffer; chain 1 has an
    inverter on its path, chain 2 a buffer and an inverter at its end, and
    chain 3 ends in an assign."""
    lines = [PORTS]
    lines.append("  wire low;\n  wire gated_clk;\n  wire host_clk;\n")
    lines.append("  TIELOx1_ASAP7_75t_L u_low (.L(low));\n")
    lines.append("  ICGx1_ASAP7_75t_L u_gate (.CLK(sample_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));\n")
    lines.append("  BUFx2_ASAP7_75t_L u_host_buffer (.Y(host_clk), .A(hclk));\n")
    lines.append("  TAPCELL_ASAP7_75t_L u_tap ();\n")
    for chain in range(16):
        clock = "host_clk" if chain >= 14 else "gated_clk"
        previous = f"scan_in[{chain}]"
        for position in range(2 + chain % 4):
            name = f"c{chain}_f{position}"
            lines.append(f"  wire {name}_q;\n  wire {name}_d;\n")
            lines.append(f"  NAND2xp33_ASAP7_75t_L {name}_logic (.Y({name}_d), .A({previous}), .B(low));\n")
            scan_input = "" if (chain, position) == (cut_chain, 1) else previous
            enable = "1'b0" if (chain, position) == (low_enable_chain, 1) else "scan_en"
            lines.append(f"  SDFHx1_ASAP7_75t_L \\u_chain.{name}$_DFF_P_  (.CLK({clock}), .D({name}_d), "
                         f".SE({enable}), .SI({scan_input}), .QN({name}_q));\n")
            previous = f"{name}_q"
            if chain == 1 and position == 0:
                lines.append("  wire c1_inverted;\n")
                lines.append(f"  INVx1_ASAP7_75t_SL u_path_inverter (.Y(c1_inverted), .A({previous}));\n")
                previous = "c1_inverted"
        if chain == 2:
            lines.append("  wire c2_buffered;\n")
            lines.append(f"  BUFx2_ASAP7_75t_L u_end_buffer (.Y(c2_buffered), .A({previous}));\n")
            lines.append("  INVx1_ASAP7_75t_L u_end_inverter (.Y(scan_out[2]), .A(c2_buffered));\n")
        elif chain == 3:
            lines.append(f"  assign scan_out[3] = {previous};\n")
        else:
            lines.append(f"  BUFx2_ASAP7_75t_L u_out_{chain} (.Y(scan_out[{chain}]), .A({previous}));\n")
    if extra_flop:
        lines.append("  wire stray_q;\n")
        lines.append("  SDFHx1_ASAP7_75t_L u_stray (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(low), "
                     ".QN(stray_q));\n")
    lines.append("  assign m_axis_tdata = {128{low}};\n")
    lines.append("  assign {m_axis_tvalid, m_axis_tlast, hreadyout, hresp} = {4{low}};\n")
    lines.append("  assign hrdata = {32{low}};\n")
    lines.append("endmodule\n")
    return "".join(lines)


def run(name, netlist_text, *arguments):
    os.makedirs(WORK, exist_ok=True)
    netlist = os.path.join(WORK, f"{name}.v")
    with open(netlist, "w") as output:
        output.write(netlist_text)
    return subprocess.run([sys.executable, SCRIPT, netlist, "--out", os.path.join(WORK, name), *arguments],
                          capture_output=True, text=True, cwd=ROOT)


def test_stitched_chains_shift():
    result = run("good", stitched_netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain 0 length 2 inverted 0" in result.stdout
    # three flops and the path inverter
    assert "chain 1 length 3 inverted 0" in result.stdout
    # four flops and the end inverter
    assert "chain 2 length 4 inverted 1" in result.stdout
    assert "chain 15 length 5 inverted 1" in result.stdout
    assert "scan flops 56, on chains 56" in result.stdout
    assert "SCAN SHIFT PASS" in result.stdout


def test_cut_chain_fails():
    result = run("cut", stitched_netlist(cut_chain=5))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chain 5 broken 2 flops before scan_out: SI of \\u_chain.c5_f1$_DFF_P_ is not connected" in result.stdout
    assert "chain 5 length 2 inverted 0 checked" in result.stdout
    assert "wrong 0 unknown 0" not in [line for line in result.stdout.splitlines()
                                       if line.startswith("chain 5 length")][0]


# The netlist's chains are whole, so only the simulation can find this one
def test_flop_left_in_capture_fails():
    result = run("low_enable", stitched_netlist(low_enable_chain=7))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "broken" not in result.stdout
    chain_line = [line for line in result.stdout.splitlines() if line.startswith("chain 7 length")][0]
    assert "wrong 0 unknown 0" not in chain_line


def test_flop_on_no_chain_fails():
    result = run("stray", stitched_netlist(extra_flop=True), "--trace-only")
    assert result.returncode == 1
    assert "1 scan flops on no chain, such as u_stray" in result.stdout


def test_missing_netlist_cannot_run():
    result = subprocess.run([sys.executable, SCRIPT, os.path.join(WORK, "no_such.v")],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2
    assert "could not run" in result.stdout
