# ============================================================================
# test_handoff_checks.py
# The hand-off read-back's block and scan checks fail on bad inputs
# ============================================================================

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

from test_scan_chains import NETLIST

ROOT   = Path(__file__).resolve().parent.parent
BLOCKS = ROOT / "tests" / "cases" / "own_checks" / "blocks"


# ---------------------------------------------------------------- layouts
# A block of 4 x 8 um with two shapes, and a level that places it four
# times as lvl.def does: N at (10, 10), FN at (20, 10), S at (10, 20) and
# FS at (20, 20). The GDS places each copy by its origin, so a turned or
# mirrored copy's displacement is the DEF's corner less the lowest corner
# of the turned outline.
PLACES = [(db.Trans.R0, 10, 10), (db.Trans.M90, 24, 10), (db.Trans.R180, 14, 28), (db.Trans.M0, 20, 28)]


def block_cell(layout, shapes):
    cell = layout.create_cell("blk")
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, 0)).insert(db.DBox(*box))
    return cell


BLOCK_SHAPES = [(19, (0, 0, 4, 0.5)), (20, (1, 1, 1.5, 7))]


def write_block(path, shapes=BLOCK_SHAPES):
    layout = db.Layout()
    layout.dbu = 0.00025
    block_cell(layout, shapes)
    layout.write(str(path))


def write_level(path, places=PLACES, shapes=BLOCK_SHAPES):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("lvl")
    cell = block_cell(layout, shapes)
    for code, x, y in places:
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(code, x, y)))
    top.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 40, 0.5))
    layout.write(str(path))


def readback(tmp_path, level_gds, block_gds, placement=BLOCKS / "lvl.def"):
    report = tmp_path / "blocks_layout.txt"
    env = dict(os.environ, LEVEL="lvl", GDS=str(level_gds), BLOCKS="blk", BLOCK_GDS=str(block_gds),
               BLOCK_LEFS=str(BLOCKS / "blk.lef"), DEF=str(placement), REPORT=str(report))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["klayout", "-b", "-r", str(ROOT / "flow" / "readback_blocks.py")],
                            capture_output=True, text=True, env=env)
    return result, report


def test_blocks_layout_passes_matching_places(tmp_path):
    write_block(tmp_path / "blk.gds")
    write_level(tmp_path / "lvl.gds")
    result, report = readback(tmp_path, tmp_path / "lvl.gds", tmp_path / "blk.gds")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 places in lvl.def, each at the same origin and orientation" in report.read_text()


def test_blocks_layout_fails_mirrored_copy_at_the_def_corner(tmp_path):
    # The merge fault: a mirrored copy placed by the DEF's corner, one
    # block width off, with every shape of the block intact.
    write_block(tmp_path / "blk.gds")
    places = list(PLACES)
    places[1] = (db.Trans.M90, 20, 10)
    write_level(tmp_path / "lvl.gds", places)
    result, report = readback(tmp_path, tmp_path / "lvl.gds", tmp_path / "blk.gds")
    assert result.returncode != 0
    text = report.read_text()
    assert "1 of 4 blk places in lvl.def have no instance" in text
    assert "u_fn wants FN at (24.0000, 10.0000) um" in text


def test_blocks_layout_fails_missing_place(tmp_path):
    write_block(tmp_path / "blk.gds")
    write_level(tmp_path / "lvl.gds", PLACES[:3])
    result, report = readback(tmp_path, tmp_path / "lvl.gds", tmp_path / "blk.gds")
    assert result.returncode != 0
    assert "u_fs wants FS" in report.read_text()


def test_blocks_layout_fails_other_block_layout(tmp_path):
    write_block(tmp_path / "blk.gds", BLOCK_SHAPES[:1] + [(20, (1, 1, 1.5, 6))])
    write_level(tmp_path / "lvl.gds")
    result, report = readback(tmp_path, tmp_path / "lvl.gds", tmp_path / "blk.gds")
    assert result.returncode != 0
    assert "is not the layout of" in report.read_text()


def test_blocks_layout_fails_missing_def(tmp_path):
    write_block(tmp_path / "blk.gds")
    write_level(tmp_path / "lvl.gds")
    result, report = readback(tmp_path, tmp_path / "lvl.gds", tmp_path / "blk.gds", tmp_path / "none.def")
    assert result.returncode != 0
    assert "none.def is missing" in result.stderr
    assert not report.exists()


def test_blocks_layout_fails_unparsed_component(tmp_path):
    write_block(tmp_path / "blk.gds")
    write_level(tmp_path / "lvl.gds")
    placement = tmp_path / "lvl.def"
    placement.write_text((BLOCKS / "lvl.def").read_text().replace("+ FIXED ( 20000 20000 ) FS", "+ FIXED 20000 20000 FS"))
    result, _ = readback(tmp_path, tmp_path / "lvl.gds", tmp_path / "blk.gds", placement)
    assert result.returncode != 0
    assert "u_fs (blk) is not placed" in result.stderr


# ---------------------------------------------------------------- block views
def identity(tmp_path, record_digest=None, level_abstract="abstract_level.txt", record_line=None):
    folder = tmp_path / "blk"
    folder.mkdir()
    for name, text in (("blk.lef", "abstract\n"), ("blk_SS.lib", "slow view\n"), ("blk_FF.lib", "fast view\n")):
        (folder / name).write_text(text)
    records = []
    for session, views in (("views.SS", ["SS"]), ("sdc.func.FF", ["FF"]), ("floorplan", ["SS", "FF", "lef"])):
        lines = []
        for view in views:
            path = folder / ("blk.lef" if view == "lef" else f"blk_{view}.lib")
            digest = hashlib.md5(path.read_bytes()).hexdigest()
            if record_digest and session == "sdc.func.FF":
                digest = record_digest
            lines.append(record_line if record_line and session == "floorplan" else f"blk {view} {digest} {path}")
        record = tmp_path / f"blocks.{session}.txt"
        record.write_text("\n".join(lines) + "\n")
        records.append(record)
    report = tmp_path / "blocks_views.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "block_identity.py"), "--level", "lvl",
                             "--block", f"blk={folder}", "--level-abstract", str(BLOCKS / level_abstract),
                             "--block-abstract", str(BLOCKS / "abstract_level.txt"), "--report", str(report),
                             *map(str, records)], capture_output=True, text=True)
    return result, report


def test_block_identity_passes_own_views(tmp_path):
    result, report = identity(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in report.read_text()


def test_block_identity_fails_other_timing_view(tmp_path):
    result, report = identity(tmp_path, record_digest="0" * 32)
    assert result.returncode != 0
    assert "sdc.func.FF read" in report.read_text()


def test_block_identity_fails_other_abstract(tmp_path):
    result, report = identity(tmp_path, level_abstract="abstract_other.txt")
    assert result.returncode != 0
    assert "is not the release's blk.lef" in report.read_text()


def test_block_identity_fails_unparsed_record(tmp_path):
    result, report = identity(tmp_path, record_line="blk SS short")
    assert result.returncode != 0
    assert "not read" in report.read_text()


# ---------------------------------------------------------------- scan description
def describe(tmp_path, text=NETLIST):
    netlist = tmp_path / "block.v"
    netlist.write_text(text)
    output, summary = tmp_path / "scan_chains.json", tmp_path / "scan_chains.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_description.py"), "--top", "block",
                             "--output", str(output), "--summary", str(summary), str(netlist)],
                            capture_output=True, text=True)
    return result, output, summary


def test_scan_description_orders_chains(tmp_path):
    result, output, _ = describe(tmp_path)
    assert result.returncode == 0, result.stdout
    chains = json.loads(output.read_text())["chains"]
    assert [chain["length"] for chain in chains] == [3, 2]
    assert [flop["name"] for flop in chains[0]["flops"]] == ["f0[0]", "f0[1]", "f0[2]"]
    assert [flop["name"] for flop in chains[1]["flops"]] == ["f1_0", "f1_1"]
    # f0[0] holds the bit shifted in, f0[1] too behind the inverter after
    # QN, f0[2] its complement; scan_out[0] then gives the bit again.
    assert [flop["inverted"] for flop in chains[0]["flops"]] == [0, 0, 1]
    assert chains[0]["inverted"] == 0
    assert json.loads(output.read_text())["scan_enable"] == {"port": "scan_en", "shift": 1}


def test_scan_description_fails_crossed_chains(tmp_path):
    crossed = NETLIST.replace("(.A(scan_in[0]), .Y(a0))", "(.A(scan_in[1]), .Y(a0))") \
                     .replace("(.A(scan_in[1]), .Y(b0))", "(.A(scan_in[0]), .Y(b0))")
    result, _, summary = describe(tmp_path, crossed)
    assert result.returncode != 0
    assert "chain 0 starts at scan_in[1]" in summary.read_text()


def test_scan_description_fails_flop_off_chain(tmp_path):
    # f0[1] is bypassed: chain 0 then runs f0[0], f0[2].
    bypassed = NETLIST.replace(".SI(a3), .QN(scan_out[0])", ".SI(a2), .QN(scan_out[0])")
    result, _, summary = describe(tmp_path, bypassed)
    assert result.returncode != 0
    assert "4 of 5 scan flops are on chains" in summary.read_text()


def test_scan_description_fails_broken_chain(tmp_path):
    broken = NETLIST.replace("INVx1_ASAP7_75t_L inv (.A(a1), .Y(a2));", "")
    result, _, summary = describe(tmp_path, broken)
    assert result.returncode != 0
    assert "chain 0 is broken, a2 has no driver" in summary.read_text()
