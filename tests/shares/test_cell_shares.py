import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent.parent / "scripts" / "cell_shares.py"


def shares(name):
    return subprocess.run([sys.executable, str(SCRIPT), str(HERE / name)], capture_output=True, text=True)


def test_gated_netlist_passes():
    result = shares("good.v")
    assert result.returncode == 0, result.stdout
    assert "PASS gating: 4 of 4 flops" in result.stdout
    assert "pass-through: 2 of 2 gated" in result.stdout


def test_fill_tap_and_decap_are_not_counted():
    result = shares("good.v")
    assert "PASS slvt: 1 of 8 standard cells" in result.stdout


@pytest.mark.parametrize("name", ["ungated.v", "ungated.def"])
def test_ungated_flops_fail(name):
    result = shares(name)
    assert result.returncode == 1, result.stdout
    assert "FAIL gating" in result.stdout
    assert "ungated, clocked from port clk: 2" in result.stdout


def test_logic_on_the_clock_is_not_a_gate():
    result = shares("ungated.v")
    assert "ungated, clocked from AND2x2_ASAP7_75t_L clock_and/Y: 1" in result.stdout


def test_slvt_share_fails():
    result = shares("slvt.v")
    assert result.returncode == 1, result.stdout
    assert "FAIL slvt: 2 of 4 standard cells are SLVT (50.0%)" in result.stdout
    assert "PASS gating" in result.stdout


def test_missing_netlist_fails():
    result = shares("missing.def")
    assert result.returncode == 1
    assert "FAIL shares" in result.stdout
