# ============================================================================
# test_scan_chains.py
# Failure cases of the scan chain trace and shift check
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "scan_chains.py"

# Chain 0 is three flops and an inverter, chain 1 two flops behind a buffer.
NETLIST = """
module block (clk, scan_en, data, scan_in, scan_out);
 input clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0, a1, a2, a3, b0, b1, b2, d0;

 BUFx2_ASAP7_75t_L in0 (.A(scan_in[0]), .Y(a0));
 SDFHx1_ASAP7_75t_L \\f0[0]  (.CLK(clk), .D(data), .SE(scan_en), .SI(a0), .QN(a1));
 INVx1_ASAP7_75t_L inv (.A(a1), .Y(a2));
 SDFHx2_ASAP7_75t_L \\f0[1]  (.CLK(clk), .D(data), .SE(scan_en), .SI(a2), .QN(a3));
 SDFHx1_ASAP7_75t_L \\f0[2]  (.CLK(clk), .D(data), .SE(scan_en), .SI(a3), .QN(scan_out[0]));
 BUFx4_ASAP7_75t_L in1 (.A(scan_in[1]), .Y(b0));
 SDFHx1_ASAP7_75t_L f1_0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_L f1_1 (.CLK(clk), .D(data), .SE(scan_en), .SI(b1), .QN(b2));
 BUFx2_ASAP7_75t_L out1 (.A(b2), .Y(scan_out[1]));
 AND2x2_ASAP7_75t_L g0 (.A(data), .B(scan_en), .Y(d0));
endmodule
"""


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True)


def shifted(patterns, chains):
    """Response of ideal chains, given as (length, parity, source) each."""
    rows = [line[::-1] for line in patterns.read_text().split()]
    response = []
    for step in range(len(rows)):
        bits = []
        for length, parity, source in chains:
            bits.append("x" if step < length else str(int(rows[step - length][source]) ^ parity))
        response.append("".join(reversed(bits)))
    return "\n".join(response) + "\n"


def traced(tmp_path, text=NETLIST):
    netlist = tmp_path / "block.v"
    netlist.write_text(text)
    trace = tmp_path / "trace.json"
    result = run("trace", "--top", "block", "--output", trace, netlist)
    patterns = tmp_path / "patterns.txt"
    if result.returncode == 0:
        run("patterns", "--trace", trace, "--output", patterns, "--minimum", 4, "--margin", 4)
    return result, trace, patterns


def checked(tmp_path, trace, patterns, response_text):
    response = tmp_path / "response.txt"
    response.write_text(response_text)
    return run("check", "--trace", trace, "--patterns", patterns, "--response", response)


def test_trace_counts_flops_and_inversions(tmp_path):
    result, trace, _ = traced(tmp_path)
    assert result.returncode == 0, result.stdout
    chains = json.loads(trace.read_text())["chains"]
    assert (chains["0"]["length"], chains["0"]["parity"], chains["0"]["source"]) == (3, 0, 0)
    assert (chains["1"]["length"], chains["1"]["parity"], chains["1"]["source"]) == (2, 0, 1)


def test_ideal_response_passes(tmp_path):
    _, trace, patterns = traced(tmp_path)
    result = checked(tmp_path, trace, patterns, shifted(patterns, [(3, 0, 0), (2, 0, 1)]))
    assert result.returncode == 0, result.stdout
    assert "chain  0  length     3  parity 0  mismatches 0" in result.stdout


def test_crossed_chains_fail(tmp_path):
    _, trace, patterns = traced(tmp_path)
    result = checked(tmp_path, trace, patterns, shifted(patterns, [(3, 0, 1), (2, 0, 0)]))
    assert result.returncode == 1
    assert "bits differ" in result.stdout


def test_wrong_parity_fails(tmp_path):
    _, trace, patterns = traced(tmp_path)
    result = checked(tmp_path, trace, patterns, shifted(patterns, [(3, 1, 0), (2, 0, 1)]))
    assert result.returncode == 1
    assert "netlist 3 flops parity 0" in result.stdout


def test_skipped_flop_fails(tmp_path):
    text = NETLIST.replace(".SI(a3), .QN(scan_out[0])", ".SI(a0), .QN(scan_out[0])")
    _, trace, patterns = traced(tmp_path, text)
    result = checked(tmp_path, trace, patterns, shifted(patterns, [(1, 1, 0), (2, 0, 1)]))
    assert result.returncode == 1
    assert "chains hold 3 flops, block has 5" in result.stdout


def test_scan_input_from_logic_fails(tmp_path):
    text = NETLIST.replace(".SI(b0)", ".SI(d0)")
    _, trace, patterns = traced(tmp_path, text)
    result = checked(tmp_path, trace, patterns, shifted(patterns, [(3, 0, 0), (2, 0, 1)]))
    assert result.returncode == 1
    assert "d0 is driven by AND2x2_ASAP7_75t_L" in result.stdout


def test_unknown_after_flush_fails(tmp_path):
    _, trace, patterns = traced(tmp_path)
    response = shifted(patterns, [(3, 0, 0), (2, 0, 1)]).replace("\n0", "\nx").replace("\n1", "\nx")
    result = checked(tmp_path, trace, patterns, response)
    assert result.returncode == 1
    assert "FAIL chain  1: scan_out is x" in result.stdout


def test_short_response_fails(tmp_path):
    _, trace, patterns = traced(tmp_path)
    response = "".join(shifted(patterns, [(3, 0, 0), (2, 0, 1)]).splitlines(True)[:-3])
    result = checked(tmp_path, trace, patterns, response)
    assert result.returncode == 1
    assert "response has" in result.stdout


def test_unparsed_response_line_fails(tmp_path):
    _, trace, patterns = traced(tmp_path)
    result = checked(tmp_path, trace, patterns, "01\n0?\n")
    assert result.returncode == 1
    assert "line 2 not read" in result.stdout


def test_unparsed_netlist_fails(tmp_path):
    result, _, _ = traced(tmp_path, NETLIST.replace("wire a0", "supply0 a0"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run("trace", "--top", "block", "--output", tmp_path / "trace.json", tmp_path / "absent.v")
    assert result.returncode == 1
    assert "No such file" in result.stdout
