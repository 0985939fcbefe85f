import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent.parent / "scripts" / "check_floorplan.py"


# The top row sets the core's height, so moving it sets the utilization of good.def's cells at the
# floorplan: 59373 gives 55.10% and 59493 gives 54.99%.
@pytest.mark.parametrize("top_row, shown, verdict", [(59373, "55.1%", "FAIL"), (59493, "55.0%", "PASS")])
def test_utilization_bound(tmp_path, top_row, shown, verdict):
    floorplan = tmp_path / "floorplan.def"
    text = (HERE / "good.def").read_text()
    floorplan.write_text(text.replace("ROW ROW_629 asap7sc7p5t 1404 171990", f"ROW ROW_629 asap7sc7p5t 1404 {top_row}"))
    command = [sys.executable, str(SCRIPT), "--def", str(HERE / "good.def"), "--floorplan-def", str(floorplan),
               "--settings", str(HERE / "settings.tcl")]
    bounded = subprocess.run([*command, "--utilization-max", "0.55"], capture_output=True, text=True)
    assert f"{verdict} utilization: {shown} at the floorplan, at most 55%" in bounded.stdout
    assert bounded.returncode == (verdict == "FAIL")
    banded = subprocess.run(command, capture_output=True, text=True)
    assert f"FAIL utilization: {shown} at the floorplan against 19%" in banded.stdout
