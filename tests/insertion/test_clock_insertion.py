import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent.parent / "scripts" / "clock_insertion.py"
FIGURES = {"SS": (268.101, 120.920), "TT": (199.383, 89.018), "FF": (160.100, 70.788)}


def write_layout(folder, shift=None, skip=()):
    folder.mkdir()
    for corner, (core, ring) in FIGURES.items():
        if corner in skip:
            continue
        lines = {"core_clk": f"core_clk {corner} registers 10796 mean {core:.3f} ps",
                 "ring_clk": f"ring_clk {corner} registers 370 mean {ring:.3f} ps"}
        if shift:
            shift(corner, lines)
        (folder / f"clock_insertion_{corner}.txt").write_text("\n".join(line for line in lines.values() if line) + "\n")
    return folder


def compare(tmp_path, shift=None, skip=()):
    reference = write_layout(tmp_path / "reference")
    grade = write_layout(tmp_path / "grade", shift, skip)
    return subprocess.run([sys.executable, str(SCRIPT), str(reference), str(grade)], capture_output=True, text=True)


def test_equal_layouts_pass(tmp_path):
    result = compare(tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("PASS insertion") == 6


def move(clock, corner, mean):
    def shift(at, lines):
        if at == corner:
            lines[clock] = f"{clock} {corner} registers 370 mean {mean} ps"
    return shift


@pytest.mark.parametrize("mean, verdict", [("60.788", "PASS"), ("80.888", "FAIL"), ("60.688", "FAIL")])
def test_bound_is_ten_ps_either_way(tmp_path, mean, verdict):
    result = compare(tmp_path, move("ring_clk", "FF", mean))
    assert f"{verdict} insertion ring_clk FF:" in result.stdout
    assert result.returncode == (verdict == "FAIL"), result.stdout


@pytest.mark.parametrize("shift, message", [
    (move("ring_clk", "TT", "89,018"), "FAIL insertion TT: "),
    (move("ring_clk", "TT", ""), "FAIL insertion TT: "),
    (move("ring_clk", "SS", "120.920 ns"), "FAIL insertion SS: "),
    (lambda corner, lines: lines.update(ring_clk=lines["ring_clk"].replace(corner, "SS")), "FAIL insertion TT: "),
    (lambda corner, lines: lines.update(ring_clk=None), "FAIL insertion ring_clk SS: no figure for the grade"),
    (lambda corner, lines: lines.update(core_clk=lines["ring_clk"]), "FAIL insertion SS: "),
])
def test_bad_lines_fail(tmp_path, shift, message):
    result = compare(tmp_path, shift)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_missing_corner_fails(tmp_path):
    result = compare(tmp_path, skip=("TT",))
    assert result.returncode == 1
    assert "FAIL insertion TT: " in result.stdout
    assert result.stdout.count("PASS insertion") == 4


def test_missing_clock_in_both_fails(tmp_path):
    reference = write_layout(tmp_path / "reference")
    result = subprocess.run([sys.executable, str(SCRIPT), str(reference), str(reference), "--clocks", "core_clk",
                             "ring_clk", "test_clk"], capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.count("FAIL insertion test_clk") == 3
