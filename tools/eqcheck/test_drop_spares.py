# ============================================================================
# test_drop_spares.py
# Netlist copy for equivalence keeps every chain whole
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parents[2]
CHAIN = ROOT / "tests" / "cases" / "drop_spares" / "chain.v"


def drop(tmp_path, text):
    source = tmp_path / "net.v"
    source.write_text(text)
    copy = tmp_path / "copy.v"
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "eqcheck" / "drop_spares.py"), str(source), str(copy)],
                            capture_output=True, text=True)
    return result, copy.read_text() if copy.exists() else ""


def test_adjacent_spare_flops_are_bypassed(tmp_path):
    result, text = drop(tmp_path, CHAIN.read_text())
    assert result.returncode == 0, result.stderr
    assert "4 of 4 spare cells left out" in result.stdout
    assert "spare_a_1_flop (" not in text and "spare_a_2_flop (" not in text
    assert "spare_a_1_flop_scan)" not in text and "spare_a_2_flop_scan)" not in text
    assert ".SI(first_q));\n  assign" in text


def test_wired_spare_flop_is_kept(tmp_path):
    result, text = drop(tmp_path, CHAIN.read_text().replace(".D(spare_a_2_low)", ".D(d)"))
    assert result.returncode == 0, result.stderr
    assert "spare_a_2_flop (" in text
    assert ".SI(first_q))" in text.split("spare_a_2_flop (")[1].split(";")[0]


def test_netlist_without_spares_fails(tmp_path):
    result, _ = drop(tmp_path, "module empty (a);\n  input a;\nendmodule\n")
    assert result.returncode != 0
