import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent.parent / "scripts" / "rail_vias.py"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
TECH_LEF = LEF_DIR / "asap7_tech_1x_201209.lef"

MACRO_LEF = """MACRO tiny_ram
  CLASS BLOCK ;
  SIZE 1.080 BY 0.540 ;
END tiny_ram
"""

# The VSS rail comes in two touching pieces with one via up. VDD at y 0 uses the technology LEF's VIA23.
LAYOUT = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 80 BY 1 STEP 54 0 ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
END VIAS
COMPONENTS 2 ;
    - u_ram tiny_ram + FIXED ( 4860 0 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 4320 0 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 4320 540 )
      NEW M2 0 + SHAPE STRIPE ( 2160 0 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 2160 540 ) VIA23_1_3_36_36 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 2160 270 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 270 ) ( 4320 270 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 4320 270 )
      NEW M2 0 + SHAPE STRIPE ( 1080 270 ) VIA23_1_3_36_36 ;
END SPECIALNETS
END DESIGN
"""
TOP_VIA = "\n      NEW M2 0 + SHAPE STRIPE ( 2160 540 ) VIA23_1_3_36_36"


def run(folder, layout=LAYOUT, options=()):
    (folder / "tiny_ram.lef").write_text(MACRO_LEF)
    if layout is not None:
        (folder / "floorplan.def").write_text(layout)
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "floorplan.def"), *options,
                             "--lef", str(TECH_LEF), str(folder / "tiny_ram.lef")], capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_clean_rails_pass(tmp_path):
    code, lines = run(tmp_path)
    assert code == 0, lines
    assert lines[-1] == "PASS: 3 M2 rail segments checked, 7 V2 cuts, none without a via up within 4.32 um"


def test_rail_without_a_via_fails(tmp_path):
    code, lines = run(tmp_path, LAYOUT.replace(TOP_VIA, ""))
    assert code == 1
    assert lines[1:] == ["u_ram VDD M2 0.0000 0.5310 4.3200 0.5490  # 4.320 um long, 0.540 um from the macro",
                         "FAIL: 3 M2 rail segments checked, stretches without a via up: 1"]


def test_long_stretch_past_the_last_via_fails(tmp_path):
    code, lines = run(tmp_path, options=("--span", "3"))
    assert code == 1
    assert lines[1] == "u_ram VSS M2 1.1250 0.2610 4.3200 0.2790  # 3.195 um long, 0.540 um from the macro"
    assert len(lines) == 3 and lines[-1].startswith("FAIL")


def test_list_only(tmp_path):
    code, lines = run(tmp_path, LAYOUT.replace(TOP_VIA, ""), ("--list",))
    assert code == 0
    assert len(lines) == 2 and lines[1].startswith("u_ram VDD M2")


def test_missing_def_fails(tmp_path):
    code, lines = run(tmp_path, layout=None)
    assert code == 1
    assert lines[-1].startswith("FAIL: cannot read")


def test_truncated_def_fails(tmp_path):
    code, lines = run(tmp_path, LAYOUT[:LAYOUT.index("    - VSS")])
    assert code == 1
    assert lines[-1] == "FAIL: the SPECIALNETS section of the DEF has no end"


def test_def_without_special_nets_fails(tmp_path):
    code, lines = run(tmp_path, LAYOUT[:LAYOUT.index("SPECIALNETS")] + "END DESIGN\n")
    assert code == 1
    assert lines[-1].endswith("no SPECIALNETS section")


def test_def_without_cuts_fails(tmp_path):
    code, lines = run(tmp_path, LAYOUT.replace("VIA23_1_3_36_36 ;", "VIA12 ;").replace("VIA23\n", "VIA12\n"))
    assert code == 1
    assert lines[-1].endswith("no V2 cut on a supply net")
