import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent.parent / "scripts" / "check_floorplan.py"


def check(layout, *options):
    command = [sys.executable, str(SCRIPT), "--def", str(layout), "--floorplan-def", str(layout), *options]
    return subprocess.run(command, capture_output=True, text=True)


def settings_file(folder, name, text):
    path = folder / name
    path.write_text(text)
    return str(path)


# good.def's core is 113.4 x 170.1 um, so only the second outline below fits it.
@pytest.mark.parametrize("order, verdict", [(("flow", "derivative"), "PASS"), (("derivative", "flow"), "FAIL")])
def test_later_settings_override_earlier(tmp_path, order, verdict):
    base = (HERE / "settings.tcl").read_text() + "set core_margin {1.404 2.16}\n"
    files = {
        "flow": settings_file(tmp_path, "flow.tcl", base + "set core_outline {100.0 150.0} ;# {width height} in um\n"),
        "derivative": settings_file(tmp_path, "derivative.tcl",
                                    "set core_outline {113.4 170.1} ;# die 116.208 x 174.42 um\nset clock_root_delay {}\n"),
    }
    result = check(HERE / "good.def", *(option for name in order for option in ("--settings", files[name])))
    assert f"{verdict} outline:" in result.stdout
    assert result.returncode == (verdict == "FAIL"), result.stdout


# good.def sits at 18.6%, 1.4 points from a target of 20%.
@pytest.mark.parametrize("tolerance, shown, verdict", [([], "2 points", "PASS"), (["--utilization-tolerance", "0.01"], "1 point", "FAIL")])
def test_utilization_tolerance(tmp_path, tolerance, shown, verdict):
    target = settings_file(tmp_path, "target.tcl", "set core_utilization 0.20 ;# derivative\n")
    result = check(HERE / "good.def", "--settings", str(HERE / "settings.tcl"), "--settings", target, *tolerance)
    assert f"{verdict} utilization: 18.6% at the floorplan against 20% +- {shown}" in result.stdout
    assert result.returncode == (verdict == "FAIL"), result.stdout


# Spread over the core of good.def, the WORK macros leave gaps of 11.9 um.
@pytest.mark.parametrize("spread_layout, layout_setting, verdict", [
    (True, "spread", "PASS"),
    (True, "pairs", "FAIL"),
    (False, "spread", "FAIL"),
    (False, "pairs", "PASS"),
])
def test_east_column_layout(tmp_path, spread_layout, layout_setting, verdict):
    layout = tmp_path / "layout.def"
    text = (HERE / "good.def").read_text()
    if spread_layout:
        text = text.replace("fakeregfile_128x64 + FIXED ( 106434 35760 )", "fakeregfile_128x64 + FIXED ( 106434 47660 )")
        text = text.replace("fakeregfile_128x64 + FIXED ( 106434 105060 )", "fakeregfile_128x64 + FIXED ( 106434 93160 )")
    layout.write_text(text)
    choice = settings_file(tmp_path, "layout.tcl", f"set work_layout {layout_setting}\n")
    result = check(layout, "--settings", str(HERE / "settings.tcl"), "--settings", choice)
    assert f"{verdict} macros:" in result.stdout
    assert result.returncode == (verdict == "FAIL"), result.stdout


# The WORK macros of good.def stand flush with the east edge. Moved west by 0.324 um, six sites, they
# are flush only for a column held on the 0.048 um track grid, whose reach is 0.432 um; moved by
# 0.486 um they are not.
@pytest.mark.parametrize("shift, grid, verdict", [(324, None, "FAIL"), (324, "0.048", "PASS"), (486, "0.048", "FAIL")])
def test_east_column_on_track_grid(tmp_path, shift, grid, verdict):
    layout = tmp_path / "layout.def"
    text = (HERE / "good.def").read_text()
    for y in (2160, 35760, 105060, 138660):
        text = text.replace(f"fakeregfile_128x64 + FIXED ( 106434 {y} )", f"fakeregfile_128x64 + FIXED ( {106434 - shift} {y} )")
    layout.write_text(text)
    options = ["--settings", str(HERE / "settings.tcl")]
    if grid:
        options += ["--settings", settings_file(tmp_path, "grid.tcl", f"set macro_x_grid {grid}\n")]
    result = check(layout, *options)
    assert f"{verdict} macros:" in result.stdout, result.stdout
