# ============================================================================
# test_own_checks.py
# The project's own layout checks fail on bad inputs
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "own_checks"
KIT   = Path("/opt/orfs/flow/platforms/asap7/lef")


def run(script, *arguments, level="hrre_demo"):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True)


# ---------------------------------------------------------------- flow gate
def gate(report, pending, tmp_path):
    folder = tmp_path / "hrre_demo" / "reports"
    folder.mkdir(parents=True)
    (folder / "7_report.rpt").write_text((CASES / report).read_text())
    return run("flow_gate.py", CASES / pending, folder / "7_report.rpt")


def test_gate_passes_clean_report(tmp_path):
    result = gate("report_good.rpt", "pending_other", tmp_path)
    assert result.returncode == 0, result.stdout


def test_gate_fails_unlisted_negative_slack(tmp_path):
    result = gate("report_negative.rpt", "pending_other", tmp_path)
    assert result.returncode == 1
    assert "setup wns ss (ps) -12, not listed" in result.stdout


def test_gate_accepts_listed_negative_slack(tmp_path):
    result = gate("report_negative.rpt", "pending_setup", tmp_path)
    assert result.returncode == 0, result.stdout
    assert "listed as hrre_demo:slack:setup/func/*" in result.stdout


def test_gate_fails_missing_figure(tmp_path):
    result = gate("report_short.rpt", "pending_other", tmp_path)
    assert result.returncode == 1
    assert "'hold wns ff (ps)' missing" in result.stdout


# ---------------------------------------------------------------- floorplan check
def test_floorplan_fails_bad_tile():
    result = run("check_floorplan.py", "tile", CASES / "tile_bad.def",
                 "--lef", KIT / "asap7sc7p5t_28_L_1x_220121a.lef", KIT / "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "--settings", CASES / "tile_bad_config.mk")
    assert result.returncode == 1
    for failure in ("FAIL aspect ratio", "FAIL pin sides", "FAIL SLVT share", "FAIL scan chains", "FAIL routing layers"):
        assert failure in result.stdout, result.stdout


def test_floorplan_fails_missing_file(tmp_path):
    result = run("check_floorplan.py", "top", tmp_path / "missing.def",
                 "--lef", KIT / "asap7sc7p5t_28_L_1x_220121a.lef", "--settings", CASES / "tile_bad_config.mk")
    assert result.returncode == 1
    assert "check could not run" in result.stdout


def test_gate_fails_router_violations_and_unrouted_nets(tmp_path):
    folder = tmp_path / "hrre_demo" / "reports"
    folder.mkdir(parents=True)
    (folder / "11_final.rpt").write_text((CASES / "final_violations.rpt").read_text())
    result = run("flow_gate.py", CASES / "pending_other", folder / "11_final.rpt")
    assert result.returncode == 1
    assert "check violations 3, not listed" in result.stdout
    assert "unrouted nets 2, not listed" in result.stdout


# ---------------------------------------------------------------- IR drop of both levels
def test_ir_sum_fails_over_three_percent():
    result = run("ir_sum.py", CASES / "ir_tile.json", CASES / "ir_top_high.json")
    assert result.returncode == 1
    assert "FAIL VDD: tile 0.190 % + top 2.900 % = 3.090 %" in result.stdout


def test_ir_sum_fails_without_ir_check():
    result = run("ir_sum.py", CASES / "ir_tile.json", CASES / "ir_missing.json")
    assert result.returncode == 1
    assert "the ir check did not run" in result.stdout


def top_def(channel):
    """A top of twelve tiles with their stacks, with the given channel after unit 0."""
    orient = {0: "N", 1: "N", 2: "N", 3: "FN", 4: "FN", 5: "FN", 6: "FS", 7: "FS", 8: "FS", 9: "S", 10: "S", 11: "S"}
    lines, x = [], 10.0
    starts = []
    for column in range(6):
        starts.append(x)
        x += 49.36 + (channel if column == 0 else (80.0 if column == 2 else 8.0))
    width = x + 2.0
    for k in range(12):
        column, south = k % 6, k >= 6
        y = 4.0 if south else 94.0
        tile_x = starts[column] if column < 3 else starts[column] + 9.36
        stack_x = starts[column] + 41.0 if column < 3 else starts[column]
        lines.append(f"- g_term[{k}].u_tile hrre_tile + PLACED ( {int(tile_x * 1000)} {int(y * 1000)} ) {orient[k]} ;")
        for part, offset in (("lo", 40.0), ("hi", 6.0)):
            offset = 80.0 - offset - 33.6 if south else offset
            lines.append(f"- g_term[{k}].u_line_ram_{part}.u_regfile fakeregfile_128x64 + PLACED "
                         f"( {int(stack_x * 1000)} {int((y + offset) * 1000)} ) {orient[k]} ;")
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN hrre_top ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {int(width * 1000)} 250000 ) ;",
        f"COMPONENTS {len(lines)} ;", *lines, "END COMPONENTS",
        "PINS 0 ;", "END PINS", "NETS 0 ;", "END NETS", "END DESIGN", ""])


def test_floorplan_fails_wide_channel_and_aspect(tmp_path):
    (tmp_path / "top.def").write_text(top_def(20.0))
    (tmp_path / "config.mk").write_text("hrre_top_MAX_ROUTING_LAYER = M7\n")
    result = run("check_floorplan.py", "top", tmp_path / "top.def", "--lef", CASES / "blocks.lef",
                 "--settings", tmp_path / "config.mk")
    assert result.returncode == 1
    assert "FAIL aspect ratio" in result.stdout, result.stdout
    assert "FAIL channels between units [20.0" in result.stdout, result.stdout


# ---------------------------------------------------------------- power breakdown
def breakdown(report, tmp_path, instances=None):
    top, tile = tmp_path / "top", tmp_path / "tile"
    (top / "power").mkdir(parents=True)
    tile.mkdir()
    (top / "report.json").write_text((CASES / report).read_text())
    (top / "power" / "instances.tsv").write_text(instances or (CASES / "power_instances.tsv").read_text())
    (tile / "report.json").write_text((CASES / "power_tile.json").read_text())
    return run("power_breakdown.py", top, "--tile", tile, "--limits", CASES / "power_limits.toml")


def test_breakdown_passes_when_classes_add_up(tmp_path):
    result = breakdown("power_top.json", tmp_path)
    assert result.returncode == 0, result.stdout
    rows = {line[:30].strip(): line[30:].split() for line in result.stdout.splitlines()}
    assert rows["line-buffer macros"] == ["2", "15.000", "0.100", "0.260", "15.360", "45.10"]
    assert rows["line-buffer macro allowance"] == ["2", "-", "-", "-", "6.000", "17.62"]
    assert rows["tiles"] == ["2", "8.000", "3.960", "0.040", "12.000", "35.24"]
    assert rows["clock tree"][:1] + rows["clock tree"][4:5] == ["3", "0.080"]
    assert rows["registers u_reduce"][4] == "0.211"
    assert rows["combinational logic"][:1] == ["2"]
    assert "POWER BREAKDOWN PASS" in result.stdout


def test_breakdown_fails_when_classes_fall_short(tmp_path):
    result = breakdown("power_top_off.json", tmp_path)
    assert result.returncode == 1
    assert "classes add up to 34.054 mW, -0.300 mW from the run's 34.354 mW" in result.stdout


def test_breakdown_fails_without_leakage_column(tmp_path):
    lines = (CASES / "power_instances.tsv").read_text().splitlines()
    short = "\n".join("\t".join(line.split("\t")[:4] + line.split("\t")[5:]) for line in lines) + "\n"
    result = breakdown("power_top.json", tmp_path, instances=short)
    assert result.returncode == 1
    assert "columns missing: leakage_w" in result.stdout


# ---------------------------------------------------------------- SLVT share
def test_vt_share_passes_light_netlist():
    result = run("vt_share.py", CASES / "vt_light.v")
    assert result.returncode == 0, result.stdout
    assert "SLVT 25.0% of 4 cells" in result.stdout


def test_vt_share_fails_heavy_netlist():
    result = run("vt_share.py", CASES / "vt_heavy.v")
    assert result.returncode == 1
    assert "VT SHARE FAIL" in result.stdout and "SLVT 50.0% of 4 cells" in result.stdout


def test_vt_share_fails_missing_netlist(tmp_path):
    result = run("vt_share.py", tmp_path / "missing.v")
    assert result.returncode == 1
    assert "could not run" in result.stdout


# ---------------------------------------------------------------- kept outline
def test_floorplan_fails_moved_pin(tmp_path):
    text = (CASES / "tile_bad.def").read_text()
    moved = tmp_path / "moved.def"
    lines = text.split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("PINS"))
    for index in range(start, len(lines)):
        if "PLACED" in lines[index] or "FIXED" in lines[index]:
            lines[index] = lines[index].replace("( ", "( 1", 1)
            break
    moved.write_text("\n".join(lines))
    result = run("check_floorplan.py", "tile", moved, "--lef", KIT / "asap7sc7p5t_28_L_1x_220121a.lef",
                 "--settings", CASES / "tile_bad_config.mk", "--reference", CASES / "tile_bad.def")
    assert result.returncode == 1
    assert "1 moved or missing" in result.stdout
