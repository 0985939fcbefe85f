import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
SHIFT = ROOT / "scripts" / "scan_shift_sim.py"

needs_simulator = pytest.mark.skipif(shutil.which("verilator") is None, reason="the simulator is not installed")


# Each fault is made from the stitched layout by editing its text.
def gate_tied(text):
    text = text.replace("( PIN scan_en ) ( clockgate$_1 SE )", "( PIN scan_en )")
    return text.replace("( clockgate$_1 ENA )", "( clockgate$_1 ENA ) ( clockgate$_1 SE )")


def mixed_clocks(text):
    flop = r"( u_core.bits_q\[7\]$_DFF_P_ CLK )"
    return text.replace(f" {flop}", "").replace("( PIN ring_clk )", f"( PIN ring_clk ) {flop}")


def ends_on_sync(text):
    return text.replace("stage1_q", "stage0_q").replace("stage2_q", "stage1_q").replace("stage0_q", "stage2_q")


def layout(work, fault=None):
    text = (HERE / "stitched.def").read_text()
    path = work / "layout.def"
    path.write_text(fault(text) if fault else text)
    assert fault is None or path.read_text() != text
    return str(path)


def check_chains(work, fault=None):
    path = layout(work, fault)
    command = [sys.executable, str(CHECK), "--def", path, "--floorplan-def", path,
               "--settings", str(ROOT / "tests" / "floorplan" / "settings.tcl"), "--chains"]
    return subprocess.run(command, capture_output=True, text=True)


def shift(work, fault=None, *options):
    command = [sys.executable, str(SHIFT), "--def", layout(work, fault), "--chains", str(HERE / "stitched_chains.txt"),
               "--work", str(work), *options]
    return subprocess.run(command, capture_output=True, text=True)


def failing_chains(output):
    return re.findall(r"^(\d+) .* FAIL$", output, re.M)


def test_stitched_chains_pass(tmp_path):
    result = check_chains(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "PASS chains: 34 flops on 16 chains" in result.stdout


@pytest.mark.parametrize("fault, reason", [
    (ends_on_sync, "chain 15 ends on u_cdc.u_start_sync.stage1_q"),
    (mixed_clocks, "chain 3 on core_clk, ring_clk"),
    (gate_tied, "without scan_en, such as clockgate$_1"),
])
def test_bad_chains_fail(tmp_path, fault, reason):
    result = check_chains(tmp_path, fault)
    assert result.returncode == 1, result.stdout
    assert "FAIL chains:" in result.stdout
    assert reason in result.stdout


@needs_simulator
def test_every_chain_shifts(tmp_path):
    result = shift(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "shift: 16 passed, 0 failed" in result.stdout


@needs_simulator
def test_cut_chain_fails(tmp_path):
    result = shift(tmp_path, None, "--cut", "15")
    assert result.returncode == 1, result.stdout + result.stderr
    assert failing_chains(result.stdout) == ["15"]


@needs_simulator
def test_gate_without_scan_enable_stops_its_chains(tmp_path):
    result = shift(tmp_path, gate_tied)
    assert result.returncode == 1, result.stdout + result.stderr
    assert failing_chains(result.stdout) == ["0", "1", "2", "3"]
