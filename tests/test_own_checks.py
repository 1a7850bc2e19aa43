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


def top_def(channels, height=178.0, tile=(40.0, 80.0), stack=("_hi", "_lo")):
    """Twelve tiles, each with its macro stack on the centre side, and the five gaps between units west to east."""
    orient = {0: "N", 1: "N", 2: "N", 3: "FN", 4: "FN", 5: "FN", 6: "FS", 7: "FS", 8: "FS", 9: "S", 10: "S", 11: "S"}
    tile_width, tile_height = tile
    starts, x = [], 16.0
    for column in range(6):
        starts.append(x)
        x += tile_width + 1.0 + 8.36 + (channels[column] if column < 5 else 0.0)
    width = x + 16.0

    # macros listed from the stack's south end in the tile's own frame
    components = []
    for k in range(12):
        column, south = k % 6, k >= 6
        y = 4.0 if south else height - 4.0 - tile_height
        tile_x = starts[column] if column < 3 else starts[column] + 9.36
        stack_x = starts[column] + tile_width + 1.0 if column < 3 else starts[column]
        components.append(f"- g_term\\[{k}\\].u_tile hrre_tile + PLACED ( {dbu(tile_x)} {dbu(y)} ) {orient[k]} ;")
        for position, part in enumerate(stack):
            offset = 0.96 + 33.6 * position
            offset = tile_height - offset - 33.6 if south else offset
            components.append(f"- g_term\\[{k}\\].u_line_ram{part}.u_regfile fakeregfile_128x64 + PLACED "
                              f"( {dbu(stack_x)} {dbu(y + offset)} ) {orient[k]} ;")

    # scan chains: two through each tile, four of the top's own with no flop
    pins, nets = [], []
    for chain in range(28):
        for index, port in enumerate((f"scan_in[{chain}]", f"scan_out[{chain}]")):
            pins.append(f"- {port} + NET {port} + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) "
                        f"+ PLACED ( {dbu(20.0 + 12.0 * chain + 6.0 * index)} {dbu(height)} ) S ;")
        if chain < 24:
            block = f"g_term\\[{chain // 2}\\].u_tile"
            nets.append(f"- scan_in_{chain} ( PIN scan_in[{chain}] ) ( {block} scan_in[{chain % 2}] ) ;")
            nets.append(f"- scan_out_{chain} ( {block} scan_out[{chain % 2}] ) ( PIN scan_out[{chain}] ) ;")
        else:
            nets.append(f"- scan_{chain} ( PIN scan_in[{chain}] ) ( PIN scan_out[{chain}] ) ;")

    return "\n".join([
        "VERSION 5.8 ;", "DESIGN hrre_top ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {dbu(width)} {dbu(height)} ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS", f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


def dbu(value):
    return round(value * 1000)


def check_top(tmp_path, channels, *options, lef="blocks.lef", **shape):
    (tmp_path / "top.def").write_text(top_def(channels, **shape))
    return run("check_floorplan.py", "top", tmp_path / "top.def", "--lef", CASES / lef,
               "--settings", CASES / "top_config.mk", *options)


def test_floorplan_fails_wide_channel_and_aspect(tmp_path):
    result = check_top(tmp_path, [20.0, 8.0, 80.0, 8.0, 8.0], height=250.0)
    assert result.returncode == 1
    assert "FAIL aspect ratio" in result.stdout, result.stdout
    assert "FAIL channels between units [20.0" in result.stdout, result.stdout


# ---------------------------------------------------------------- channels between tiles
RELEASED = [8.0, 8.0, 100.0, 8.0, 8.0]
TIGHT    = [2.6, 2.6, 100.0, 2.6, 2.6]


def test_floorplan_passes_tight_tiles(tmp_path):
    result = check_top(tmp_path, TIGHT)
    assert result.returncode == 0, result.stdout
    assert "pass channel between tiles g_term[0].u_tile and g_term[1].u_tile 11.96 um along 12.80 um" in result.stdout
    assert "pass channel between tiles g_term[6].u_tile and g_term[0].u_tile 10.00 um along 40.00 um" in result.stdout
    assert "pass channels between tiles: 14 measured, centre column excluded" in result.stdout
    assert "FLOORPLAN PASS top: 0 failures\n" in result.stdout


def test_floorplan_fails_wide_gap_beside_stacks(tmp_path):
    result = check_top(tmp_path, RELEASED)
    assert result.returncode == 1
    assert "pass channels between units [8.0, 8.0, 100.0, 8.0, 8.0] um" in result.stdout, result.stdout
    assert "FAIL channel between tiles g_term[0].u_tile and g_term[1].u_tile 17.36 um along 12.80 um" in result.stdout
    assert result.stdout.count("FAIL channel between tiles") == 8
    assert "FLOORPLAN FAIL top: 8 failures" in result.stdout


def test_floorplan_fails_wide_gap_without_pending_row(tmp_path):
    result = check_top(tmp_path, RELEASED, "--pending", CASES / "pending_other")
    assert result.returncode == 1
    assert "FLOORPLAN FAIL top: 8 failures" in result.stdout, result.stdout


def test_floorplan_lists_pending_wide_gap(tmp_path):
    result = check_top(tmp_path, RELEASED, "--pending", CASES / "pending_channels")
    assert result.returncode == 0, result.stdout
    assert ("open channel between tiles g_term[0].u_tile and g_term[1].u_tile 17.36 um along 12.80 um "
            "with no macro between (limit 12.0), listed as tile_channels up to 17.36 um") in result.stdout
    assert f"FLOORPLAN PASS top: 0 failures, 8 listed in {CASES / 'pending_channels'}" in result.stdout


def test_floorplan_fails_gap_over_listed_width(tmp_path):
    result = check_top(tmp_path, [8.0, 9.0, 100.0, 8.0, 8.0], "--pending", CASES / "pending_channels")
    assert result.returncode == 1
    assert ("FAIL channel between tiles g_term[1].u_tile and g_term[2].u_tile 18.36 um along 12.80 um "
            "with no macro between (limit 12.0), over the 17.36 um of tile_channels") in result.stdout, result.stdout
    assert "FLOORPLAN FAIL top: 2 failures, 6 listed" in result.stdout


def test_floorplan_fails_pending_row_without_width(tmp_path):
    result = check_top(tmp_path, RELEASED, "--pending", CASES / "pending_channels_unsized")
    assert result.returncode == 1
    assert "check could not run" in result.stdout and "gives no channel width" in result.stdout


def test_floorplan_fails_missing_pending_file(tmp_path):
    result = check_top(tmp_path, TIGHT, "--pending", tmp_path / "missing")
    assert result.returncode == 1
    assert "check could not run" in result.stdout


def test_floorplan_measures_derivative_tiles(tmp_path):
    """Derivative 3T: one macro beside each smaller tile."""
    shape = dict(height=144.4, tile=(31.6, 63.2), stack=("",), lef="blocks_3t.lef")
    result = check_top(tmp_path, TIGHT, **shape)
    assert "pass channel between tiles g_term[0].u_tile and g_term[1].u_tile 11.96 um along 29.60 um" in result.stdout
    assert "FAIL channel between tiles" not in result.stdout, result.stdout
    result = check_top(tmp_path, [4.0, 2.6, 72.0, 2.6, 2.6], **shape)
    assert "FAIL channel between tiles g_term[0].u_tile and g_term[1].u_tile 13.36 um along 29.60 um" in result.stdout
    assert result.stdout.count("FAIL channel between tiles") == 2


def test_floorplan_counts_macros_beside_each_tile(tmp_path):
    shape = dict(height=144.4, tile=(31.6, 63.2), stack=("",), lef="blocks_3t.lef")
    result = check_top(tmp_path, TIGHT, "--macros-per-tile", "1", **shape)
    assert "pass tile 0 line-buffer macros 1, 1 wanted" in result.stdout
    assert "FAIL macro" not in result.stdout and "line-buffer macros 1, 1 wanted" in result.stdout
    result = check_top(tmp_path, TIGHT, **shape)
    assert result.returncode == 1
    assert result.stdout.count("FAIL tile") == 12 and "line-buffer macros 1, 2 wanted" in result.stdout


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
