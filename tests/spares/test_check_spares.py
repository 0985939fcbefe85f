import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
SCRIPTS = HERE.parent.parent / "scripts"

# Four islands and eight flops of other logic: the spare cells are 78.4% of the cells.
SHARE_BOUNDS = ["--share-min", "0.7", "--share-max", "0.9"]


def check(layout, scan_order=HERE / "scan_order.txt"):
    command = [sys.executable, str(SCRIPTS / "check_spares.py"), "--def", str(layout), "--floorplan-def", str(layout),
               "--settings", str(HERE / "settings.tcl"), "--scan-order", str(scan_order), *SHARE_BOUNDS]
    return subprocess.run(command, capture_output=True, text=True)


def edited(tmp_path, *replacements):
    text = (HERE / "good.def").read_text()
    for old, new in replacements:
        assert old in text
        text = text.replace(old, new)
    layout = tmp_path / "layout.def"
    layout.write_text(text)
    return layout


def test_good_islands_pass():
    result = check(HERE / "good.def")
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout
    assert result.stdout.count("PASS") == 9


@pytest.mark.parametrize("name, item, named", [
    ("bad_missing_cell.def", "mix", "spare_r01c01_nor21 missing"),
    ("bad_untied_input.def", "ties", "spare_r00c01_aoi22 B2"),
    ("bad_band.def", "keep-outs", "band_spec"),
    ("bad_share.def", "share", "64.44%"),
    ("bad_grid.def", "grid", "row 1"),
])
def test_bad_islands_fail(name, item, named):
    result = check(HERE / name)
    assert result.returncode == 1, result.stdout
    line = next(line for line in result.stdout.splitlines() if line.startswith(f"FAIL {item}:"))
    assert named in line


def test_flop_off_the_chains_fails():
    result = check(HERE / "good.def", HERE / "bad_scan_order.txt")
    assert result.returncode == 1
    assert "FAIL scan order: 1 spare flops on no chain, such as spare_r01c00_flop1" in result.stdout


@pytest.mark.parametrize("replacements, item", [
    ([("END NETS", "    - stray ( spare_r00c00_nand20 Y ) ( u_logic.q0 D ) + USE SIGNAL ;\nEND NETS")], "outputs"),
    ([(" ( spare_r01c01_flop1 SE )", "")], "scan enable"),
    ([(" ( spare_r00c01_flop1 CLK ) + USE CLOCK", " + USE CLOCK"),
      ("( PIN core_clk )", "( PIN core_clk ) ( spare_r00c01_flop1 CLK )")], "clocks"),
    ([(" ( u_logic.q3 CLK )", ""), ("( spare_r01c00_icg GCLK )", "( spare_r01c00_icg GCLK ) ( u_logic.q3 CLK )")], "clocks"),
])
def test_bad_connections_fail(tmp_path, replacements, item):
    result = check(edited(tmp_path, *replacements))
    assert result.returncode == 1, result.stdout
    assert f"FAIL {item}:" in result.stdout
    assert result.stdout.count("FAIL") == 1


def test_layout_without_spares_fails():
    result = check(HERE.parent / "floorplan" / "good.def")
    assert result.returncode == 1
    assert "FAIL mix: no spare cells" in result.stdout


def test_unreadable_scan_order_fails(tmp_path):
    order = tmp_path / "scan_order.txt"
    order.write_text((HERE / "scan_order.txt").read_text() + "0 core_clk spare_r00c00_flop0\n")
    result = check(HERE / "good.def", order)
    assert result.returncode == 1
    assert "not a chain, clock, position and flop" in result.stderr


# A spare inverter taken by a metal-only change: its input leaves the tie and its output drives a flop.
USED_INVERTER = [
    (" ( spare_r00c00_inv0 A )", ""),
    ("END NETS", "    - used_in ( u_logic.q0 QN ) ( spare_r00c00_inv0 A ) + USE SIGNAL ;\n"
                 "    - used_out ( spare_r00c00_inv0 Y ) ( u_logic.q1 D ) + USE SIGNAL ;\nEND NETS"),
]


def test_used_spare_passes_when_listed(tmp_path):
    used = tmp_path / "used.txt"
    used.write_text("spare_r00c00_inv0\n")
    layout = edited(tmp_path, *USED_INVERTER)
    unlisted = check(layout)
    assert unlisted.returncode == 1
    assert "FAIL ties: spare_r00c00_inv0 A" in unlisted.stdout
    listed = subprocess.run(check(layout).args + ["--used", str(used)], capture_output=True, text=True)
    assert listed.returncode == 0, listed.stdout
    assert "PASS used: 1 spare gates in use" in listed.stdout


def test_used_spare_still_tied_fails(tmp_path):
    used = tmp_path / "used.txt"
    used.write_text("spare_r00c00_inv0\nspare_r00c00_tie\n")
    result = subprocess.run(check(HERE / "good.def").args + ["--used", str(used)], capture_output=True, text=True)
    assert result.returncode == 1
    line = next(line for line in result.stdout.splitlines() if line.startswith("FAIL used:"))
    assert "spare_r00c00_tie is no spare logic gate" in line
    assert "spare_r00c00_inv0 Y drives nothing" in line
    assert "spare_r00c00_inv0 A still on spare_r00c00_low" in line
