# ============================================================================
# test_check_views.py : view checks and pin file on small cases
# ============================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_views  # noqa: E402
from check_views import ViewError  # noqa: E402

PIN_FILE_TCL = ROOT / "scripts" / "pin_file.tcl"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# A 100 x 50 um block with one pin on each edge and one supply strap
TECH_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MANUFACTURINGGRID 0.005 ;
LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
END Metal2
LAYER Via2
  TYPE CUT ;
END Via2
LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.2 ;
END Metal3
LAYER Via3
  TYPE CUT ;
END Via3
LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 2.28 ;
  WIDTH 1.64 ;
END TopMetal1
END LIBRARY
"""

DEF_PINS = {
    "clk":        "- clk + NET clk + DIRECTION INPUT + USE SIGNAL\n"
                  "  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 50000 0 ) N ;",
    "data_in[0]": "- data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL\n"
                  "  + PORT + LAYER Metal3 ( 0 -100 ) ( 720 100 ) + PLACED ( 0 20000 ) N ;",
    "data_out":   "- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL\n"
                  "  + PORT + LAYER Metal3 ( -720 -100 ) ( 0 100 ) + PLACED ( 100000 30000 ) N ;",
    "ready":      "- ready + NET ready + DIRECTION OUTPUT + USE SIGNAL\n"
                  "  + PORT + LAYER Metal2 ( -100 -720 ) ( 100 0 ) + PLACED ( 40000 50000 ) N ;",
    "VDD":        "- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
                  "  + PORT + LAYER TopMetal1 ( -1100 -20000 ) ( 1100 20000 ) + PLACED ( 30000 25000 ) N ;",
}


def layout_def(pins=DEF_PINS):
    signals = [name for name in pins if name != "VDD"]
    return "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN satl ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 50000 ) ;",
        f"PINS {len(pins)} ;", *pins.values(), "END PINS",
        "SPECIALNETS 1 ;", "- VDD ( PIN VDD ) + USE POWER ;", "END SPECIALNETS",
        f"NETS {len(signals)} ;", *(f"- {name} ( PIN {name} ) + USE SIGNAL ;" for name in signals), "END NETS",
        "END DESIGN", ""])


LEF_PINS = {
    "clk":        ("INPUT", "SIGNAL", "Metal2", "49.9 0 50.1 0.72"),
    "data_in[0]": ("INPUT", "SIGNAL", "Metal3", "0 19.9 0.72 20.1"),
    "data_out":   ("OUTPUT", "SIGNAL", "Metal3", "99.28 29.9 100 30.1"),
    "ready":      ("OUTPUT", "SIGNAL", "Metal2", "39.9 49.28 40.1 50"),
    "VDD":        ("INOUT", "POWER", "TopMetal1", "28.9 5 31.1 45"),
}


def abstract_lef(pins=LEF_PINS, size="100 BY 50"):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             "    DATABASE MICRONS 1000 ;", "END UNITS", "", "MACRO satl", "  FOREIGN satl 0 0 ;",
             "  CLASS BLOCK ;", f"  SIZE {size} ;"]
    for name, (direction, use, layer, rect) in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {rect} ;", "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER Metal1 ;", "      RECT  0 0 100 50 ;", "  END", "END satl", "", "END LIBRARY", ""]
    return "\n".join(lines)


PIN_ROWS = [
    "name,edge,layer,x,y,width,height",
    "data_in[0],west,Metal3,0.000,19.900,0.720,0.200",
    "data_out,east,Metal3,99.280,29.900,0.720,0.200",
    "ready,north,Metal2,39.900,49.280,0.200,0.720",
    "clk,south,Metal2,49.900,0.000,0.200,0.720",
]

# Written as the timer writes a model, the area without its semicolon
LIBERTY = """library (satl_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340,  0.03900");
  }
  type ("data_in") {
    base_type : array;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("satl") {
    area : 5000.000 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0093;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      pin("data_in[0]") {
        capacitance : 0.0040;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("SETUP_RISE");
          }
          fall_constraint(scalar) {
            values("-0.31000");
          }
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900");
          values("2.50000,2.60000,2.70000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900");
          values("2.40000,2.45000,\\
                  2.55000");
        }
      }
    }
    pin("ready") {
      direction : output;
      capacitance : 0.0020;
    }
  }
}
"""


def liberty(setup_rise="0.25000", extra_pin=""):
    text = LIBERTY.replace("SETUP_RISE", setup_rise)
    return text.replace('    pin("ready") {', extra_pin + '    pin("ready") {')


def write(path, text):
    path.write_text(text)
    return path


@pytest.fixture
def layout(tmp_path):
    return check_views.read_layout(write(tmp_path / "satl.def", layout_def()))


@pytest.fixture
def macro(tmp_path):
    return check_views.read_lef(write(tmp_path / "satl.lef", abstract_lef()), "satl")


def model_pins(text):
    return check_views.liberty_pins(check_views.parse_liberty(text), "satl")


FLAT = {("input", "data_in[0]", "rise"): 0.25, ("input", "data_in[0]", "fall"): -0.31,
        ("output", "data_out", "rise"): 2.6, ("output", "data_out", "fall"): 2.45}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------


def test_good_abstract_passes(layout, macro):
    assert check_views.check_lef(macro, layout) == []


def test_moved_lef_pin_fails(tmp_path, layout):
    pins = dict(LEF_PINS, data_out=("OUTPUT", "SIGNAL", "Metal3", "99.28 30.32 100 30.52"))
    moved = check_views.read_lef(write(tmp_path / "moved.lef", abstract_lef(pins)), "satl")
    problems = check_views.check_lef(moved, layout)
    assert len(problems) == 1
    assert problems[0].startswith("pin data_out: LEF Metal3 (99.280 30.320)")


def test_missing_lef_pin_fails(tmp_path, layout):
    pins = {name: pin for name, pin in LEF_PINS.items() if name != "ready"}
    missing = check_views.read_lef(write(tmp_path / "missing.lef", abstract_lef(pins)), "satl")
    assert check_views.check_lef(missing, layout) == ["DEF pin ready is not in the LEF"]


def test_lef_size_and_direction_fail(tmp_path, layout):
    pins = dict(LEF_PINS, clk=("OUTPUT", "SIGNAL", "Metal2", "49.9 0 50.1 0.72"))
    wrong = check_views.read_lef(write(tmp_path / "wrong.lef", abstract_lef(pins, "100 BY 56")), "satl")
    assert check_views.check_lef(wrong, layout) == [
        "SIZE 100.000 x 56.000 um, die 100.000 x 50.000 um",
        "pin clk: LEF direction OUTPUT, DEF INPUT",
    ]


def test_unhandled_lef_shape_fails(tmp_path):
    text = abstract_lef().replace("RECT  0 19.9 0.72 20.1", "POLYGON 0 19.9 0.72 19.9 0.72 20.1")
    with pytest.raises(ViewError, match="POLYGON"):
        check_views.read_lef(write(tmp_path / "polygon.lef", text), "satl")


# ----------------------------------------------------------------------------
# Pin file
# ----------------------------------------------------------------------------


def test_good_pin_file_passes(tmp_path, layout):
    rows = check_views.read_pin_file(write(tmp_path / "pins.csv", "\n".join(PIN_ROWS) + "\n"))
    assert check_views.check_pin_file(rows, layout) == []


def test_pin_file_wrong_layer_fails(tmp_path, layout):
    lines = [line.replace("Metal2", "Metal4") if line.startswith("ready,") else line for line in PIN_ROWS]
    rows = check_views.read_pin_file(write(tmp_path / "pins.csv", "\n".join(lines) + "\n"))
    problems = check_views.check_pin_file(rows, layout)
    assert len(problems) == 1
    assert problems[0].startswith("pin ready: file north Metal4")


def test_pin_file_unreadable_row_fails(tmp_path):
    lines = PIN_ROWS + ["clk,south,Metal2,49.900,0.000,0.200"]
    with pytest.raises(ViewError, match="6 fields"):
        check_views.read_pin_file(write(tmp_path / "pins.csv", "\n".join(lines) + "\n"))


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------


def test_good_model_passes(macro):
    pins = model_pins(liberty())
    assert check_views.check_liberty(pins, macro, ["clk"]) == []
    arcs = check_views.model_arcs(pins)
    assert [(arc.kind, arc.port, arc.load) for arc in arcs] == [("input", "data_in[0]", None),
                                                                  ("output", "data_out", 0.0234)]
    assert arcs[1].model == {"rise": 2.6, "fall": 2.45}
    assert all(passed for passed, _ in check_views.compare_timing(arcs, FLAT))


def test_scaled_model_arc_fails():
    arcs = check_views.model_arcs(model_pins(liberty(setup_rise=f"{0.25 * 1.1:.5f}")))
    results = check_views.compare_timing(arcs, FLAT)
    assert [passed for passed, _ in results] == [False, True]
    assert "rise model 0.27500 flat 0.25000 (+25.00 ps)" in results[0][1]


def test_tolerance_edge():
    assert check_views.compare_arc(1.0100, 1.0)[1]
    assert not check_views.compare_arc(1.0105, 1.0)[1]
    assert not check_views.compare_arc(0.9895, 1.0)[1]


def test_model_pins_and_clocks_fail(macro):
    supply = '    pin("VDD") {\n      direction : input;\n    }\n'
    pins = model_pins(liberty(extra_pin=supply).replace("clock : true;", ""))
    pins["data_out"].direction = "input"
    assert check_views.check_liberty(pins, macro, ["clk"]) == [
        "supply pin VDD (POWER in the LEF) is a signal input in the model",
        "pin data_out: model direction input, LEF OUTPUT",
        "clock port clk is not a clock in the model",
    ]


def test_unclosed_liberty_fails():
    with pytest.raises(ViewError, match="not closed"):
        check_views.parse_liberty(liberty().rstrip().rstrip("}"))


def test_flat_run_without_every_arc_fails():
    arcs = check_views.model_arcs(model_pins(liberty()))
    lines = ["flat input data_in[0] clk rise 0.25", "flat input data_in[0] clk fall -0.31",
             "flat output data_out clk rise 2.6", "flat output data_out clk fall none", "flat done"]
    with pytest.raises(ViewError, match="output data_out fall"):
        check_views.parse_flat("\n".join(lines), arcs)
    with pytest.raises(ViewError, match="did not finish"):
        check_views.parse_flat("\n".join(lines[:3]), arcs)


# ----------------------------------------------------------------------------
# Pin file script
# ----------------------------------------------------------------------------


def pin_file(tmp_path, pins):
    """Runs pin_file.tcl on a database made from a small DEF."""
    build = tmp_path / "build"
    build.mkdir()
    write(tmp_path / "tech.lef", TECH_LEF)
    write(tmp_path / "satl.def", layout_def(pins))
    write(tmp_path / "make_db.tcl", f"read_lef {tmp_path}/tech.lef\nread_def {tmp_path}/satl.def\n"
                                    f"write_db {build}/11_final.odb\n")
    openroad = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]
    made = subprocess.run([*openroad, str(tmp_path / "make_db.tcl")], capture_output=True, text=True)
    assert made.returncode == 0, made.stdout + made.stderr
    environment = dict(os.environ, BUILD_DIR=str(build), PIN_FILE=str(tmp_path / "pins.csv"))
    return subprocess.run([*openroad, str(PIN_FILE_TCL)], capture_output=True, text=True,
                          env=environment, cwd=ROOT)


def test_pin_file_script_matches_layout(tmp_path, layout):
    assert shutil.which("openroad"), "openroad is not on the PATH"
    result = pin_file(tmp_path, DEF_PINS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "pins.csv").read_text().splitlines() == PIN_ROWS
    rows = check_views.read_pin_file(tmp_path / "pins.csv")
    assert check_views.check_pin_file(rows, layout) == []


def test_pin_file_script_fails_off_edge(tmp_path):
    assert shutil.which("openroad"), "openroad is not on the PATH"
    pins = dict(DEF_PINS, ready=DEF_PINS["ready"].replace("( 40000 50000 )", "( 40000 40000 )"))
    result = pin_file(tmp_path, pins)
    assert result.returncode != 0
    assert "ready at (39900 39280) (40100 40000) touches 0 die edges" in result.stdout
    assert not (tmp_path / "pins.csv").exists()


def test_pin_file_script_fails_without_shape(tmp_path):
    assert shutil.which("openroad"), "openroad is not on the PATH"
    pins = dict(DEF_PINS, ready="- ready + NET ready + DIRECTION OUTPUT + USE SIGNAL ;")
    result = pin_file(tmp_path, pins)
    assert result.returncode != 0
    assert "ready has 0 pin shapes, one expected" in result.stdout
