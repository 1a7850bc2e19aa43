# ============================================================================
# test_eco_spares.py
# Spare-cell ECO patch, spare choice and rewiring
# ============================================================================

import importlib.util
import json
import re
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT   = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_spares.py"
CASES  = ROOT / "tests" / "cases" / "eco_spares"

spec = importlib.util.spec_from_file_location("eco_spares", SCRIPT)
eco = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco)

MOVE = re.compile(r"^eco_move \$block \{([^}]*)\} (\S+) \{([^}]*)\} \{([^}]*)\}$")


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True)


def rectify(tmp_path, patched, *changed, extra=()):
    return run("rectify", CASES / patched, CASES / "base.v", tmp_path,
               "--liberty", CASES / "cells.lib", "--lef", CASES / "cells.lef",
               "--scope", "u_blk", "--changed", *changed, *extra)


def assign(tmp_path, mapped):
    return run("assign", tmp_path / "patch.json", CASES / mapped, CASES / "base.def",
               "--lef", CASES / "cells.lef", "--tcl", tmp_path / "edits.tcl",
               "--report", tmp_path / "report.txt")


def patch(tmp_path, case, register):
    result = rectify(tmp_path, f"{case}.v", f"u_blk.{register}")
    assert result.returncode == 0, result.stderr
    result = assign(tmp_path, f"{case}_mapped.v")
    assert result.returncode == 0, result.stderr
    moves = []
    for line in (tmp_path / "edits.tcl").read_text().splitlines():
        match = MOVE.match(line)
        if match:
            moves.append(tuple(match.groups()))
        else:
            assert not line.startswith("eco_move"), line
    return moves


# ---------------------------------------------------------------- edited netlist
def edited(moves):
    directions, _ = eco.read_directions([CASES / "cells.lef"])
    netlist = eco.Netlist(CASES / "base.v", directions)
    for instance, pin, before, after in moves:
        master, pins = netlist.cells[instance.replace("\\", "")]
        assert pins.get(pin, "") == before
        pins[pin] = after
    netlist.index()
    return netlist


def assert_equal_to_patched(netlist, patched):
    library = eco.Library([CASES / "cells.lib"])
    directions, _ = eco.read_directions([CASES / "cells.lef"])
    reference = eco.Netlist(CASES / patched, directions)
    names = sorted(name for name in eco.registers(reference, library) if name.startswith("u_blk."))
    assert len(names) == 5
    for name in names:
        new_net = reference.cells[name][1]["D"]
        old_net = netlist.cells[name][1]["D"]
        new_cone = eco.Cone(reference, library, [new_net])
        old_cone = eco.Cone(netlist, library, [old_net])
        support = sorted(set(new_cone.cuts.values()) | set(old_cone.cuts.values()))
        tables = eco.truth_tables(support, [(new_cone, new_net), (old_cone, old_net)])
        assert np.array_equal(*tables), name


def layout_moves(moves):
    return [move for move in moves if not move[0].startswith("spare_")]


# ---------------------------------------------------------------- cases
def test_shared_gate_keeps_its_other_register(tmp_path):
    moves = patch(tmp_path, "shared", "shared_target")
    assert layout_moves(moves) == [("u_blk.shared_target", "D", "n_b", "eco_reserved_net_2")]

    netlist = edited(moves)
    assert netlist.cells["gate_a"][1] == {"A": "in_a", "B": "in_b", "Y": "n_a"}
    assert netlist.cells["gate_b"][1] == {"A": "n_a", "B": "in_c", "Y": "n_b"}
    assert sorted(netlist.loads["n_a"]) == [("gate_b", "A"), ("u_blk.other", "D")]
    assert_equal_to_patched(netlist, "shared.v")

    record = json.loads((tmp_path / "patch.json").read_text())
    assert record["unloaded_roots"] == ["gate_b"]
    assert "Roots left without loads\n  gate_b" in (tmp_path / "report.txt").read_text()


def test_new_term_keeps_old_root_feeding_the_spare(tmp_path):
    moves = patch(tmp_path, "term", "term_target")
    record = json.loads((tmp_path / "patch.json").read_text())
    entry = record["registers"][0]
    assert entry["inputs"] == ["old_u_blk_term_target", "in_a"]
    assert entry["root_net"] == entry["d_net"] == "n_t"
    assert entry["truth_table"] == "0001"

    netlist = edited(moves)
    assert netlist.drivers["n_t"] == ("gate_t", "Y")
    assert netlist.loads["n_t"] == [("spare_west_0_nand1", "A")]
    assert netlist.cells["u_blk.term_target"][1]["D"].startswith("eco_reserved_net_")
    assert_equal_to_patched(netlist, "term.v")
    assert "Roots left without loads\n  none" in (tmp_path / "report.txt").read_text()


def test_replaced_root_is_listed_and_layout_buffer_kept(tmp_path):
    moves = patch(tmp_path, "lone", "lone_target")
    assert layout_moves(moves) == [("hold_buf", "A", "n_l", "eco_reserved_net_2")]

    netlist = edited(moves)
    assert netlist.cells["u_blk.lone_target"][1]["D"] == "n_l2"
    assert netlist.cells["gate_l"][1] == {"A": "in_a", "B": "in_c", "Y": "n_l"}
    assert "n_l" not in netlist.loads
    assert_equal_to_patched(netlist, "lone.v")

    record = json.loads((tmp_path / "patch.json").read_text())
    assert record["unloaded_roots"] == ["gate_l"]
    assert "Roots left without loads\n  gate_l" in (tmp_path / "report.txt").read_text()


def test_used_spares_are_never_taken(tmp_path):
    chosen = set()
    for case, register in (("shared", "shared_target"), ("term", "term_target"), ("lone", "lone_target")):
        folder = tmp_path / case
        folder.mkdir()
        chosen |= {move[0] for move in patch(folder, case, register) if move[0].startswith("spare_")}
    assert "spare_west_0_nand0" not in chosen
    assert "spare_east_0_xor" not in chosen
    assert "spare_west_0_xor" in chosen


def test_spares_go_to_the_nearest_group(tmp_path):
    patch(tmp_path, "term", "term_target")
    report = (tmp_path / "report.txt").read_text()
    assert re.search(r"^spare_west_0_nand1 +west +nand1 +8\.162 +15\.135 +_1_ \(NAND2x1\)$", report, re.M)
    assert re.search(r"^west +1 +1 +1 +0 +2 +1 +1$", report, re.M)


# ---------------------------------------------------------------- failures
def test_unlisted_register_that_differs_fails(tmp_path):
    result = rectify(tmp_path, "other_differs.v", "u_blk.shared_target")
    assert result.returncode != 0
    assert "u_blk.other/D is not listed as changed, but its next state differs" in result.stderr
    assert not (tmp_path / "patch.json").exists()


def test_listed_register_that_keeps_its_function_fails(tmp_path):
    result = rectify(tmp_path, "shared.v", "u_blk.shared_target", "u_blk.other")
    assert result.returncode != 0
    assert "u_blk.other/D is listed as changed, but its next state is the same" in result.stderr


def test_pattern_matching_no_register_fails(tmp_path):
    result = rectify(tmp_path, "shared.v", "u_blk.shared_target", "u_blk.missing*")
    assert result.returncode != 0
    assert "--changed u_blk.missing* matches no register" in result.stderr


def test_support_over_the_limit_fails(tmp_path):
    result = rectify(tmp_path, "shared.v", "u_blk.shared_target", extra=("--max-support", "2"))
    assert result.returncode != 0
    assert "more than the 2 that are evaluated exhaustively" in result.stderr


def test_no_free_spare_of_a_needed_type_fails(tmp_path):
    result = rectify(tmp_path, "lone_xor.v", "u_blk.lone_target")
    assert result.returncode == 0, result.stderr
    result = assign(tmp_path, "lone_xor_mapped.v")
    assert result.returncode != 0
    assert "no free spare XOR2x1 is left for patch gate _2_" in result.stderr
    assert not (tmp_path / "edits.tcl").exists()


def test_mapped_patch_with_another_cell_fails(tmp_path):
    assert rectify(tmp_path, "term.v", "u_blk.term_target").returncode == 0
    mapped = tmp_path / "mapped.v"
    mapped.write_text((CASES / "term_mapped.v").read_text().replace("NAND2x1_ASAP7", "AND2x2_ASAP7"))
    result = run("assign", tmp_path / "patch.json", mapped, CASES / "base.def", "--lef", CASES / "cells.lef",
                 "--tcl", tmp_path / "edits.tcl", "--report", tmp_path / "report.txt")
    assert result.returncode != 0
    assert "which no spare provides" in result.stderr


# ---------------------------------------------------------------- Liberty functions
@pytest.mark.parametrize("text", ["!((A1 A2) | (B1 & B2))", "(!A1 * !B1) + (!A1 * !B2) + (!A2 * !B1) + (!A2 * !B2)",
                                  "(A1' + A2') (B1' + B2')"])
def test_liberty_function_forms_agree(text):
    values = {"A1": np.uint8(0b01010101), "A2": np.uint8(0b00110011),
              "B1": np.uint8(0b00001111), "B2": np.uint8(0b11110000)}
    expected = ~((values["A1"] & values["A2"]) | (values["B1"] & values["B2"]))
    assert eco.evaluate(eco.parse_function(text, "test"), values) == expected


def test_unreadable_liberty_function_fails():
    with pytest.raises(SystemExit, match="unbalanced function"):
        eco.parse_function("(A * B", "test")
