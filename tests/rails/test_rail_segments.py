import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent.parent / "scripts" / "rail_segments.py"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [LEF_DIR / "asap7_tech_1x_201209.lef", LEF_DIR / "asap7sc7p5t_28_L_1x_220121a.lef"]

SEGMENTS = "# macro net layer x1 y1 x2 y2 (um)\nu_mem.u_macro VSS M2 0.4860 0.2610 1.0800 0.2790\n"

# Two rows share the VSS rail at y 0.27. The segment runs east of the stacked via at x 0.432.
LAYOUT = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 20 BY 1 STEP 54 0 ;
VIAS 2 ;
    - via1_2_1080_18_1_30_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 30  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
END VIAS
COMPONENTS 4 ;
    - u_far INVx1_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
    - u_left INVx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_low INVx1_ASAP7_75t_L + PLACED ( 540 0 ) FS ;
    - u_right INVx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 1080 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 1080 540 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 1080 270 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 1080 270 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 540 270 ) via1_2_1080_18_1_30_36_36
      NEW M2 0 + SHAPE STRIPE ( 432 270 ) VIA23_1_3_36_36 ;
END SPECIALNETS
END DESIGN
"""

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
VSS_VOLTS = {"u_far": 0.003, "u_left": 0.001, "u_low": 0.002, "u_right": 0.002}
NODES = {"u_far": (0.081, 0.27), "u_left": (0.081, 0.27), "u_low": (0.621, 0.27), "u_right": (0.621, 0.27)}


def write_case(folder, segments=SEGMENTS, volts=VSS_VOLTS, vss_lines=None):
    (folder / "ir").mkdir()
    (folder / "rail_gaps.txt").write_text(segments)
    (folder / "final.def").write_text(LAYOUT)
    lines = vss_lines if vss_lines is not None else [
        f"{name},VSS,M1,{NODES[name][0]:.4f},{NODES[name][1]:.4f},{value:.6f}\n" for name, value in volts.items()]
    (folder / "ir" / "VSS.voltage.csv").write_text(HEADER + "".join(lines))
    (folder / "ir" / "VDD.voltage.csv").write_text(HEADER + "".join(
        f"{name},VDD,M1,{x:.4f},0.5400,0.699000\n" for name, (x, _) in NODES.items()))
    (folder / "ir" / "VDD.log").write_text("Supply voltage   : 7.00e-01 V\n")
    (folder / "ir" / "VSS.log").write_text("Supply voltage   : 0.00e+00 V\n")


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), "--segments", str(folder / "rail_gaps.txt"),
                             "--def", str(folder / "final.def"), "--ir", str(folder / "ir"),
                             "--lef", *map(str, LEFS)], capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_segment_below_the_rest_passes(tmp_path):
    write_case(tmp_path)
    code, lines = run(tmp_path)
    assert code == 0, lines
    assert lines[-1].startswith("PASS")
    listed = [line.split()[0] for line in lines if "INVx1_ASAP7_75t_L" in line]
    assert listed == ["u_low", "u_right"]
    assert "  V1 cuts on the segment: 17, nearest outside: west 0.450, east none" in lines
    assert "  V2 cuts on the segment: 0, nearest outside: west 0.468, east none" in lines
    assert "  2 cells (2 logic), worst 2.000 mV (0.286%) at u_low" in lines


def test_segment_over_the_rest_fails(tmp_path):
    write_case(tmp_path, volts={**VSS_VOLTS, "u_right": 0.004})
    code, lines = run(tmp_path)
    assert code == 1
    assert lines[-1] == "FAIL: u_right drops 4.000 mV on VSS, over the rest's 3.000 mV"


def test_list_without_segment_fails(tmp_path):
    write_case(tmp_path, segments="# macro net layer x1 y1 x2 y2 (um)\n")
    code, lines = run(tmp_path)
    assert code == 1
    assert lines[-1].startswith("FAIL") and "no rail segment" in lines[-1]


def test_unread_segment_fails(tmp_path):
    write_case(tmp_path, segments=SEGMENTS.replace("1.0800 0.2790", "1.0800"))
    code, lines = run(tmp_path)
    assert code == 1
    assert lines[-1].startswith("FAIL") and "unread segment" in lines[-1]


def test_segment_off_the_rows_fails(tmp_path):
    write_case(tmp_path, segments=SEGMENTS.replace("0.2610", "0.3510").replace("0.2790", "0.3690"))
    code, lines = run(tmp_path)
    assert code == 1
    assert lines[-1].startswith("FAIL") and "matches no row" in lines[-1]


def test_unread_map_fails(tmp_path):
    write_case(tmp_path, vss_lines=["u_far,VSS,M1,0.0810,0.2700,-\n"])
    code, lines = run(tmp_path)
    assert code == 1
    assert lines[-1].startswith("FAIL") and "unread number" in lines[-1]


def test_map_without_a_segment_cell_fails(tmp_path):
    write_case(tmp_path, volts={name: value for name, value in VSS_VOLTS.items() if name != "u_low"})
    code, lines = run(tmp_path)
    assert code == 1
    assert lines[-1].startswith("FAIL") and "3 instances and the DEF 4" in lines[-1]


def test_missing_map_fails(tmp_path):
    write_case(tmp_path)
    (tmp_path / "ir" / "VSS.voltage.csv").unlink()
    code, lines = run(tmp_path)
    assert code == 1
    assert lines[-1].startswith("FAIL: cannot read")
