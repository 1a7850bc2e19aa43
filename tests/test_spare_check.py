# ============================================================================
# test_spare_check.py
# The spare cell check fails on bad groups and ties
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parent.parent
SPARES = ROOT / "tests" / "cases" / "own_checks" / "spares"
BASE   = (SPARES / "spares.def").read_text()
ECO    = (SPARES / "spares_eco.def").read_text()


def check(tmp_path, text, *options, groups=3, distance=15):
    path = tmp_path / "final.def"
    path.write_text(recount(text))
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "spare_check.py"), str(path),
                           "--lef", str(SPARES / "cells.lef"), "--groups-min", str(groups),
                           "--distance-max", str(distance), *map(str, options)],
                          capture_output=True, text=True)


def recount(text):
    """Declared COMPONENTS and NETS counts set to the entries the text holds."""
    for section in ("COMPONENTS", "NETS"):
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)[1]
        entries = len(re.findall(r"^\s*- ", body, re.M))
        text = re.sub(rf"^{section} \d+ ;", f"{section} {entries} ;", text, count=1, flags=re.M)
    return text


def drop_component(text, name):
    return re.sub(rf"^\s*- {name} .*\n", "", text, count=1, flags=re.M)


# ---------------------------------------------------------------- base
def test_base_passes():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "spare_check.py"), str(SPARES / "spares.def"),
                             "--lef", str(SPARES / "cells.lef"), "--groups-min", "3", "--distance-max", "15"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "pass complete spare groups: 3 (3 at least)" in result.stdout
    assert "logic cells measured: 6" in result.stdout
    assert "11.76 um  u_logic_3" in result.stdout
    assert "pass used spares: 0, 0 expected" in result.stdout
    assert "spare area 4.155 um2 of 4.943 um2 standard cells: 84.071 %" in result.stdout
    assert "SPARE CHECK PASS" in result.stdout


def test_fails_below_group_minimum(tmp_path):
    result = check(tmp_path, BASE, groups=4)
    assert result.returncode == 1
    assert "FAIL complete spare groups: 3 (4 at least)" in result.stdout


def test_fails_missing_role(tmp_path):
    result = check(tmp_path, drop_component(BASE, "spare_centre_0_xor"))
    assert result.returncode == 1
    assert "incomplete group spare_centre_0: xor missing" in result.stdout
    assert "FAIL complete spare groups: 2 (3 at least)" in result.stdout


def test_fails_placed_not_fixed(tmp_path):
    text = BASE.replace("- spare_east_0_buf BUFx2_ASAP7_75t_L + FIXED", "- spare_east_0_buf BUFx2_ASAP7_75t_L + PLACED")
    result = check(tmp_path, text)
    assert result.returncode == 1
    assert "incomplete group spare_east_0: buf PLACED" in result.stdout


def test_fails_group_too_far(tmp_path):
    text = BASE
    for role in ("inv0", "inv1", "nand0", "nand1", "nor0", "nor1", "aoi", "oai", "xor", "buf", "flop", "tie"):
        text = re.sub(rf"(- spare_east_0_{role} \S+ \+ FIXED \( \d+ )5400", r"\g<1>28080", text)
    result = check(tmp_path, text)
    assert result.returncode == 1
    assert "FAIL largest distance from a logic cell to a complete group: 17.29 um (15.0 um at most)" in result.stdout
    assert "u_logic_2 at (52.16, 10.94) nearest spare_east_0" in result.stdout


def test_fails_untied_input(tmp_path):
    text = BASE.replace("( spare_west_0_nand0 B ) ", "")
    result = check(tmp_path, text)
    assert result.returncode == 1
    assert "spare_west_0_nand0: B not connected, spare_west_0_low wanted" in result.stdout
    assert "FAIL spare ties and loads: 1 faults" in result.stdout


def test_fails_output_with_load(tmp_path):
    text = BASE.replace("    - out_y (", "    - stray ( spare_east_0_aoi Y ) ( u_logic_3 B ) + USE SIGNAL ;\n    - out_y (")
    text = text.replace("- n_2 ( u_logic_2 Y ) ( u_logic_3 B )", "- n_2 ( u_logic_2 Y )")
    result = check(tmp_path, text)
    assert result.returncode == 1
    assert "FAIL used spares: 1, 0 expected" in result.stdout


def test_fails_flop_with_data_untied(tmp_path):
    result = check(tmp_path, BASE.replace("( spare_east_0_flop D ) ", ""))
    assert result.returncode == 1
    assert "spare_east_0_flop: D not connected, spare_east_0_low wanted" in result.stdout


def test_fails_flop_off_its_chain(tmp_path):
    text = BASE.replace("- chain_3 ( spare_centre_0_flop QN ) ( spare_east_0_flop SI )", "- chain_3 ( spare_centre_0_flop QN )")
    result = check(tmp_path, text)
    assert result.returncode == 1
    assert "spare_centre_0_flop: QN drives no scan input" in result.stdout
    assert "spare_east_0_flop: SI open, a chain or clock net wanted" in result.stdout


def test_fails_flop_with_functional_load(tmp_path):
    text = BASE.replace("- chain_1 ( spare_west_0_flop QN ) ( u_scan_buf A )", "- chain_1 ( spare_west_0_flop QN ) ( u_scan_buf A ) ( u_logic_0 B )")
    text = text.replace("- in_b ( PIN in_b ) ( u_logic_0 B )", "- in_b ( PIN in_b )")
    result = check(tmp_path, text)
    assert result.returncode == 1
    assert "FAIL used spares: 1, 0 expected" in result.stdout


# ---------------------------------------------------------------- eco
def test_used_spares_counted(tmp_path):
    table = tmp_path / "used.rpt"
    result = check(tmp_path, ECO, "--used", table, "--expect-used", 2)
    assert result.returncode == 0, result.stdout
    assert "pass used spares: 2, 2 expected" in result.stdout
    lines = table.read_text().splitlines()
    assert lines[3].split() == ["spare_centre_0_nand1", "nand1", "centre", "eco_1", "A=n_1", "B=tied"]
    assert lines[4].split() == ["spare_west_0_inv0", "inv0", "west", "eco_0", "A=n_0"]
    left = {line.split()[0]: line.split()[1:] for line in lines if line.split()[:1] in (["centre"], ["east"], ["west"])}
    assert left["west"][:2] == ["0", "1"] and left["centre"][3] == "0" and left["east"] == ["1"] * 12


def test_fails_wrong_used_count(tmp_path):
    result = check(tmp_path, ECO, "--used", tmp_path / "used.rpt", "--expect-used", 3)
    assert result.returncode == 1
    assert "FAIL used spares: 2, 3 expected" in result.stdout


def test_fails_used_spare_with_untied_input(tmp_path):
    text = ECO.replace(" ( spare_centre_0_nand1 B )", "")
    result = check(tmp_path, text, "--used", tmp_path / "used.rpt", "--expect-used", 2)
    assert result.returncode == 1
    assert "spare_centre_0_nand1: B not connected, spare_centre_0_low wanted" in result.stdout


def test_fails_eco_without_used_option(tmp_path):
    result = check(tmp_path, ECO)
    assert result.returncode == 1
    assert "FAIL used spares: 2, 0 expected" in result.stdout


# ---------------------------------------------------------------- unreadable input
def test_fails_unparsed_line(tmp_path):
    text = BASE.replace("    - u_logic_0 AND2x2_ASAP7_75t_L", "    u_logic_0 AND2x2_ASAP7_75t_L")
    result = check(tmp_path, text)
    assert result.returncode == 1
    assert "check could not run" in result.stdout and "not a component entry" in result.stdout


def test_fails_missing_nets(tmp_path):
    text = re.sub(r"^NETS \d+ ;\n.*?^END NETS\n", "", BASE, flags=re.S | re.M)
    path = tmp_path / "final.def"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "spare_check.py"), str(path), "--lef", str(SPARES / "cells.lef"),
                             "--groups-min", "3", "--distance-max", "15"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "missing from the DEF: ['NETS']" in result.stdout


def test_fails_missing_file(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "spare_check.py"), str(tmp_path / "missing.def"),
                             "--lef", str(SPARES / "cells.lef"), "--groups-min", "3", "--distance-max", "15"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "check could not run" in result.stdout
