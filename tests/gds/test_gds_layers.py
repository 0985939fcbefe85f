import json
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "gds_layers.py"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)

GATE, ACTIVE, V0, M1, V1, M2, V2, M3 = (7, 0), (11, 0), (18, 0), (19, 0), (21, 0), (20, 0), (25, 0), (30, 0)
M1_PIN, M5_LABEL, DIEAREA = (19, 251), (50, 2), (235, 0)


# SMALL LAYOUTS
def cell_with(layout, name, shapes):
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layout.layer(*number)).insert(db.Box(*box))
    return cell


def write_gds(path, top_name="ppe", inverter_gate=(80, 0, 100, 1080), wire=(0, 500, 4000, 536),
              top_extra=(), vias=None, cells=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(top_name)
    inverter = cell_with(layout, "INVx1_ASAP7_75t_L", [
        (GATE, inverter_gate), (ACTIVE, (0, 100, 800, 400)), (V0, (200, 200, 236, 236)),
        (M1, (180, 180, 256, 900)), (M1_PIN, (180, 180, 256, 900))])
    cell_with(layout, "NAND2x1_ASAP7_75t_L", [
        (GATE, (80, 0, 100, 1080)), (GATE, (300, 0, 320, 1080)), (M1, (180, 180, 256, 900))])
    cell_with(layout, "VIA_VIA12", [(M1, (-56, -44, 56, 44)), (V1, (-36, -36, 36, 36)), (M2, (-44, -56, 44, 56))])
    cell_with(layout, "VIA_VIA12_BAR", [(M1, (-56, -44, 56, 44)), (V1, (-36, -20, 36, 20)), (M2, (-60, -56, 60, 56))])
    cell_with(layout, "VIA_VIA23", [(M2, (-56, -56, 56, 56)), (V2, (-36, -36, 36, 36)), (M3, (-56, -56, 56, 56))])

    for name, rotation, mirror, x, y in cells or [("INVx1_ASAP7_75t_L", 0, False, 0, 0),
                                                  ("INVx1_ASAP7_75t_L", 0, True, 1000, 0),
                                                  ("NAND2x1_ASAP7_75t_L", 2, False, 3000, 2160)]:
        top.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans(rotation, mirror, x, y)))
    for name, x, y in vias or [("VIA_VIA12", 218, 518), ("VIA_VIA12", 1218, 518), ("VIA_VIA23", 2000, 518)]:
        top.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans(x, y)))

    top.shapes(layout.layer(*M2)).insert(db.Box(*wire))
    top.shapes(layout.layer(*M3)).insert(db.Path([db.Point(2000, 0), db.Point(2000, 3000)], 72))
    top.shapes(layout.layer(*M5_LABEL)).insert(db.Text("pt_in_valid", db.Trans(100, 3000)))
    top.shapes(layout.layer(*DIEAREA)).insert(db.Box(0, 0, 4000, 4000))
    for number, box in top_extra:
        top.shapes(layout.layer(*number)).insert(db.Box(*box))
    for cell in layout.top_cells():
        if cell.name != top_name:
            cell.delete()
    layout.write(str(path))
    return path


def compare(tmp_path, first_options=None, second_options=None, *options):
    first = write_gds(tmp_path / "first.gds", **(first_options or {}))
    second = write_gds(tmp_path / "second.gds", **(second_options or {}))
    result = subprocess.run([PYTHON, str(SCRIPT), str(first), str(second), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def last_line(output):
    return output.strip().splitlines()[-1]


# METAL-ONLY CHANGES
def test_identical_layouts_pass(tmp_path):
    status, output = compare(tmp_path)
    assert status == 0, output
    assert "gds layers: no layer differs" in output
    assert "FAIL" not in output
    assert last_line(output).startswith("PASS gds layers: no metal layer differs, 0 base changes; 3 cell instances, "
                                        "3 vias (0 only in the first, 0 only in the second), 2 child cells")


def test_metal_change_lists_exactly_its_layers(tmp_path):
    # The new via keeps the M1 enclosure of the old one, so M1 must stay out of the list.
    record = tmp_path / "layers.json"
    status, output = compare(tmp_path, None, {
        "wire": (0, 500, 3000, 536),
        "vias": [("VIA_VIA12", 218, 518), ("VIA_VIA12_BAR", 1218, 518), ("VIA_VIA23", 2000, 518)]},
        "--json", record)
    assert status == 0, output
    assert "20/0     M2           metal             2            2" in output
    assert "21/0     V1           metal             1            1" in output
    assert last_line(output).startswith("PASS gds layers: 2 metal and via layers differ (M2, V1), 0 base changes")
    result = json.loads(record.read_text())
    assert result["verdict"] == "PASS"
    assert [(row["name"], row["only_first"], row["only_second"]) for row in result["layers"]] == [
        ("M2", 2, 2), ("V1", 1, 1)]


def test_v0_in_the_top_cell_counts_as_a_via_layer(tmp_path):
    status, output = compare(tmp_path, None, {"top_extra": [(V0, (500, 500, 536, 536))]})
    assert status == 0, output
    assert "18/0     V0           metal             0            1" in output


# BASE CHANGES
@pytest.mark.parametrize("number, name", [(GATE, "GATE"), (ACTIVE, "Active")])
def test_base_layer_change_fails(tmp_path, number, name):
    status, output = compare(tmp_path, None, {"top_extra": [(number, (500, 500, 520, 1500))]})
    assert status == 1
    assert f"FAIL gds layers: {number[0]}/{number[1]} {name} is a base layer and differs in the top cell" in output
    assert last_line(output).startswith("FAIL gds layers: no metal layer differs, 1 base changes")


@pytest.mark.parametrize("cells, example", [
    ([("INVx1_ASAP7_75t_L", 0, False, 0, 0), ("INVx1_ASAP7_75t_L", 0, True, 1216, 0),
      ("NAND2x1_ASAP7_75t_L", 2, False, 3000, 2160)], "INVx1_ASAP7_75t_L m0 1216,0 (0.304, 0.000 um)"),
    ([("INVx1_ASAP7_75t_L", 0, False, 0, 0), ("INVx1_ASAP7_75t_L", 2, True, 1000, 0),
      ("NAND2x1_ASAP7_75t_L", 2, False, 3000, 2160)], "INVx1_ASAP7_75t_L m90 1000,0"),
    ([("INVx1_ASAP7_75t_L", 0, False, 0, 0), ("NAND2x1_ASAP7_75t_L", 0, True, 1000, 0),
      ("NAND2x1_ASAP7_75t_L", 2, False, 3000, 2160)], "NAND2x1_ASAP7_75t_L m0 1000,0"),
    ([("INVx1_ASAP7_75t_L", 0, False, 0, 0), ("NAND2x1_ASAP7_75t_L", 2, False, 3000, 2160)], None),
], ids=["moved", "turned", "replaced", "removed"])
def test_instance_change_fails(tmp_path, cells, example):
    status, output = compare(tmp_path, None, {"cells": cells})
    assert status == 1
    assert "FAIL gds layers: 1 cell instances only in the first, such as INVx1_ASAP7_75t_L m0 1000,0" in output
    if example:
        assert f"FAIL gds layers: 1 cell instances only in the second, such as {example}" in output
    assert last_line(output).startswith("FAIL gds layers: no metal layer differs")


def test_changed_child_cell_fails(tmp_path):
    status, output = compare(tmp_path, None, {"inverter_gate": (80, 0, 96, 1080)})
    assert status == 1
    assert "FAIL gds layers: 1 child cells differ: INVx1_ASAP7_75t_L (7/0 GATE)" in output
    assert "no layer differs" in output


def test_top_cell_names_differ_fails(tmp_path):
    status, output = compare(tmp_path, None, {"top_name": "ppe_eco"})
    assert status == 1
    assert "FAIL gds layers: top cells differ: ppe in the first, ppe_eco in the second" in output


# FILES THAT CAN'T BE COMPARED
def test_layer_outside_the_map_fails(tmp_path):
    status, output = compare(tmp_path, None, {"top_extra": [((63, 0), (0, 0, 100, 100))]})
    assert status == 1
    assert "second.gds is not in the layer map" in output
    assert "FAIL gds layers: layer 63/0 of" in output


def test_missing_file_fails(tmp_path):
    first = write_gds(tmp_path / "first.gds")
    result = subprocess.run([PYTHON, str(SCRIPT), str(first), str(tmp_path / "missing.gds"),
                             "--json", str(tmp_path / "layers.json")], capture_output=True, text=True)
    assert result.returncode == 1
    assert last_line(result.stdout) == f"FAIL gds layers: {tmp_path / 'missing.gds'} not found"
    assert json.loads((tmp_path / "layers.json").read_text())["verdict"] == "FAIL"


def test_unreadable_file_fails(tmp_path):
    first = write_gds(tmp_path / "first.gds")
    broken = tmp_path / "broken.gds"
    broken.write_bytes(first.read_bytes()[:300])
    result = subprocess.run([PYTHON, str(SCRIPT), str(first), str(broken)], capture_output=True, text=True)
    assert result.returncode == 1
    assert last_line(result.stdout).startswith(f"FAIL gds layers: {broken} not read")


def test_missing_top_cell_fails(tmp_path):
    status, output = compare(tmp_path, None, None, "--top", "ppe_core")
    assert status == 1
    assert last_line(output) == f"FAIL gds layers: {tmp_path / 'first.gds'} has no cell ppe_core"
