import os
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
SCRIPTS = HERE.parent.parent / "scripts"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


# LEF AGAINST THE LAYOUT
def test_lef_matches_the_layout():
    status, output = run("check_view_lef.py", "--lef", HERE / "good.lef", "--def", HERE / "good.def")
    assert status == 0, output
    assert "FAIL" not in output
    assert "PASS lef pins: 4 pins with 5 shapes on M5, M6, M7" in output


@pytest.mark.parametrize("lef, message", [
    ("bad_pin.lef", "FAIL lef pin pt_out_data[0]: layout shape M6 (128.058 10.068)"),
    ("bad_obstruction.lef", "FAIL lef obstructions: the layout has wires on M7"),
    ("bad_obstruction.lef", "FAIL lef obstructions: the LEF blocks or pins M8"),
    ("bad_die.lef", "FAIL lef die: 128.142 x 190.080 um"),
])
def test_lef_faults_fail(lef, message):
    status, output = run("check_view_lef.py", "--lef", HERE / lef, "--def", HERE / "good.def")
    assert status != 0
    assert message in output


def test_lef_without_layout_fails(tmp_path):
    status, output = run("check_view_lef.py", "--lef", HERE / "good.lef", "--def", tmp_path / "missing.def")
    assert status != 0
    assert output.startswith("FAIL lef:")


def test_lef_pin_missing_from_layout_fails(tmp_path):
    layout = (HERE / "good.def").read_text()
    start = layout.index("    - pt_out_data[0] + NET")
    end = layout.index("END PINS")
    trimmed = tmp_path / "trimmed.def"
    trimmed.write_text(layout[:start] + layout[end:])
    status, output = run("check_view_lef.py", "--lef", HERE / "good.lef", "--def", trimmed)
    assert status != 0
    assert "FAIL lef pin pt_out_data[0]: in the LEF, not in the layout" in output


# LIBERTY AGAINST THE BUDGETS
def timing(library, sdc="good_func.sdc"):
    return run("check_view_timing.py", "--sdc", HERE / sdc, "--ports", "pt_.*", HERE / library)


def test_liberty_meets_the_budgets():
    status, output = timing("good.lib")
    assert status == 0, output
    assert "PASS timing ppe_SS pt_in_valid input: 550 ps (min 0) on core_clk" in output
    assert "slack 158.3 ps setup, 47.1 ps hold" in output
    assert "PASS timing ppe_SS pt_out_valid output" in output


@pytest.mark.parametrize("library, sdc, message", [
    ("bad_setup.lib", "good_func.sdc", "FAIL timing ppe_SS pt_in_valid input: 550 ps"),
    ("bad_unbudgeted.lib", "good_func.sdc", "FAIL timing ppe_SS pt_rst_n: a pin of the model without a budget"),
    ("good.lib", "bad_budget.sdc", "FAIL budget pt_in_valid input: 1 of 1 ports differ from 550 ps"),
])
def test_liberty_faults_fail(library, sdc, message):
    status, output = timing(library, sdc)
    assert status != 0
    assert message in output


def test_every_budget_is_needed_without_a_port_filter():
    status, output = run("check_view_timing.py", "--sdc", HERE / "good_func.sdc", HERE / "good.lib")
    assert status != 0
    assert "FAIL budget cap_data[*] input: no port matches in the SDC" in output


# LEF AGAINST THE GDS
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
TECH = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout" / "asap7.lyt"


def gds_check(tmp_path, *options):
    gds = tmp_path / "ppe.gds"
    subprocess.run([PYTHON, str(HERE / "make_gds.py"), "--lef", str(HERE / "good.lef"), "--tech", str(TECH),
                    "--out", str(gds), *options], check=True)
    result = subprocess.run([PYTHON, str(SCRIPTS / "check_view_lef.py"), "--lef", str(HERE / "good.lef"),
                             "--def", str(HERE / "good.def"), "--gds", str(gds), "--tech", str(TECH)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_lef_matches_the_gds(tmp_path):
    status, output = gds_check(tmp_path)
    assert status == 0, output
    assert "PASS gds pins: 4 labels and 5 pin shapes on M5, M6, M7, as the LEF" in output
    assert "PASS gds layers: metal drawn on M1, M2, M3, M4, M5, M6, M7 as the LEF blocks, M8, M9 free" in output


def test_gds_faults_fail(tmp_path):
    status, output = gds_check(tmp_path, "--metals", "M1,M2,M3,M4,M5,M6,M7,M8", "--label-shift", "1.0",
                               "--copy-pin", "pt_out_data[0]", "pt_out_data[1]")
    assert status != 0
    assert "FAIL gds pin cap_data[0]: no label on one of its LEF shapes" in output
    assert "FAIL gds pin pt_out_data[1]: labelled in the GDS, not in the LEF" in output
    assert "FAIL gds layers: metal drawn on M1, M2, M3, M4, M5, M6, M7, M8" in output
