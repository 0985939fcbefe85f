import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent.parent / "scripts" / "check_floorplan.py"


def check(name, *options):
    layout = str(HERE / name)
    command = [sys.executable, str(SCRIPT), "--def", layout, "--floorplan-def", layout,
               "--settings", str(HERE / "settings.tcl"), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_layout_passes():
    result = check("good.def")
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout


@pytest.mark.parametrize("name, item", [
    ("bad_pin_side.def", "pins"),
    ("bad_bus_layer.def", "pins"),
    ("bad_orientation.def", "macros"),
    ("bad_column_order.def", "macros"),
    ("bad_keepout.def", "keep-outs"),
    ("bad_aspect.def", "outline"),
    ("bad_route_layer.def", "layers"),
])
def test_bad_layout_fails(name, item):
    result = check(name)
    assert result.returncode == 1, result.stdout
    assert f"FAIL {item}:" in result.stdout


def test_unstitched_chains_fail_when_asked():
    assert "SKIP chains" in check("good.def").stdout
    result = check("good.def", "--chains")
    assert result.returncode == 1
    assert "FAIL chains:" in result.stdout


@pytest.mark.parametrize("height, verdict", [(174.420, 0), (174.636, 1)])
def test_frozen_outline(tmp_path, height, verdict):
    settings = tmp_path / "settings.tcl"
    text = (HERE / "settings.tcl").read_text()
    settings.write_text(text + f"set core_margin {{1.404 2.16}}\nset core_outline {{{116.208 - 2.808:.3f} {height - 4.32:.3f}}}\n")
    layout = str(HERE / "good.def")
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", layout, "--floorplan-def", layout,
                             "--settings", str(settings)], capture_output=True, text=True)
    assert result.returncode == verdict, result.stdout
    assert ("FAIL outline:" in result.stdout) == bool(verdict)
