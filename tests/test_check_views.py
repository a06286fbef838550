import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_views  # noqa: E402

# an L of 20 x 10 um whose upper-right quarter is cut out, at 1000 units a micron
DEF = """VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 10000 ) ( 10000 10000 ) ( 10000 5000 ) ( 20000 5000 ) ( 20000 0 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 15000 5000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( 0 -100 ) ( 20000 100 )
        + FIXED ( 0 1000 ) N ;
END PINS
END DESIGN
"""

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.988 0.084 2.012 ;
    END
  END clk
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.988 4.916 15.012 5 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 0.9 20 1.1 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT 0.000 -0.027 10.000 10.027 ;
     RECT 10.000 -0.027 20.000 5.000 ;
  END
END block

END LIBRARY
"""

LIBERTY = """library (block_SS) {
  /* Early times stand in the groups with an sdf_cond. */
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delays) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,10,40");
  }
  lu_table_template(checks) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("90");
        }
      }
    }
    bus("data_in") {
      bus_type : data_in;
      pin("data_in[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(checks) {
 values("-80,-70",\\
 "-90,-80");
          }
          fall_constraint(checks) {
 values("-75,-65",\\
 "-85,-75");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(checks) {
 values("120,110",\\
 "130,120");
          }
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delays) {
 values("300,310,340",\\
 "320,330,360");
        }
        rise_transition(delays) {
 values("10,20,50",\\
 "10,20,50");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delays) {
 values("350,360,390",\\
 "370,380,410");
        }
      }
    }
  }
}
"""

REFERENCE = """units ps fF
dropped checks {set_max_delay 709 -from [get_ports {data_in[0]}]}
check {data_in[0]} clk setup_rising rise -80.000 0.000 0.000 {q_reg$_DFF_P_/D}
check {data_in[0]} clk setup_rising fall -75.400 0.000 0.000 {q_reg$_DFF_P_/D}
check {data_in[0]} clk hold_rising rise 120.900 0.000 0.000 {q_reg$_DFF_P_/D}
delay data_out clk rising_edge early rise 309.500 0.000 10.0000
delay data_out clk rising_edge late rise 375.200 0.000 25.0000
end
"""


def run(tmp_path, part, **files):
    paths = {}
    for name, text in files.items():
        paths[name] = tmp_path / name.replace("_", ".")
        paths[name].write_text(text)
    if part == "pins":
        args = ["pins", "--lef", paths["block_lef"], "--def", paths["block_def"]]
    else:
        args = ["timing", "--lib", paths["block_lib"], "--reference", paths["reference_txt"]]
    result = subprocess.run([sys.executable, ROOT / "scripts" / "check_views.py", *args],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_pins_agree(tmp_path):
    code, output = run(tmp_path, "pins", block_lef=LEF, block_def=DEF)
    assert code == 0, output
    assert "3 pins" in output


@pytest.mark.parametrize("old, new, lef_side, seen", [
    ("RECT  0 1.988 0.084 2.012", "RECT  0 2.012 0.084 2.036", True, "pin clk"),
    ("LAYER M5 ;", "LAYER M4 ;", True, "pin data_out"),
    ("VDD", "VDD1", True, "pin VDD1: in the LEF"),
    ("DIRECTION OUTPUT ;", "DIRECTION INOUT ;", True, "direction"),
    ("PLACED ( 15000 5000 ) S", "PLACED ( 15000 5000 ) N", False, "pin data_out"),
    ("PINS 3 ;", "PINS 4 ;\n    - spare + NET spare + DIRECTION INPUT + USE SIGNAL ;", False, "pin spare"),
    ("RECT 10.000 -0.027 20.000 5.000", "RECT 10.000 -0.027 20.000 10.027", True, "outside the die"),
    ("    USE POWER ;", "    USE POWER ;\n    RESISTANCE 1 ;", True, "cannot read"),
    ("+ PLACED ( 42 2000 ) N", "+ POLYGON M4 ( 0 0 ) ( 1 1 ) ( 1 0 )", False, "cannot read"),
])
def test_pins_fail(tmp_path, old, new, lef_side, seen):
    lef, layout = (LEF.replace(old, new), DEF) if lef_side else (LEF, DEF.replace(old, new))
    assert (lef, layout) != (LEF, DEF)
    code, output = run(tmp_path, "pins", block_lef=lef, block_def=layout)
    assert code == 1
    assert seen in output


def test_timing_agrees(tmp_path):
    code, output = run(tmp_path, "timing", block_lib=LIBERTY, reference_txt=REFERENCE)
    assert code == 0, output
    assert "5 arcs compared" in output
    assert "timed without set_max_delay" in output


@pytest.mark.parametrize("library, reference, seen", [
    (LIBERTY, REFERENCE.replace("-75.400", "-71.000"), "setup_rising fall: Liberty -75.00 ps, routed -71.00"),
    (LIBERTY, REFERENCE.replace("375.200", "390.000"), "late rise"),
    (LIBERTY, REFERENCE.replace("check {data_in[0]} clk hold_rising rise 120.900 0.000 0.000 {q_reg$_DFF_P_/D}\n",
                                ""), "not in the routed design"),
    (LIBERTY, REFERENCE.replace("end\n", "delay data_out clk rising_edge late fall 380.000 0.000 10.0000\nend\n"),
     "not in the Liberty"),
    (LIBERTY, REFERENCE.replace("end\n", ""), "cannot read"),
    (LIBERTY, REFERENCE.replace("0.000 10.0000", "0.000 ten"), "cannot read"),
    (LIBERTY, REFERENCE.replace("{q_reg$_DFF_P_/D}\ncheck {data_in[0]} clk hold", "{q_reg\ncheck {data_in[0]} clk hold"),
     "cannot read"),
    (LIBERTY.replace('time_unit : "1ps";', 'time_unit : "1ns";'), REFERENCE, "cannot read"),
    (LIBERTY.replace("timing_type : hold_rising;", "timing_type : hold rising;"), REFERENCE, "cannot read"),
    (LIBERTY.replace('sdf_cond : "1\'b1";', 'sdf_cond : "1\'b1"'), REFERENCE, "cannot read"),
    (LIBERTY.replace("timing_type : min_pulse_width;", "timing_type : skew_rising;"), REFERENCE, "cannot read"),
    (LIBERTY.replace(' "320,330,360");', ' "320,330");'), REFERENCE, "cannot read"),
])
def test_timing_fails(tmp_path, library, reference, seen):
    assert (library, reference) != (LIBERTY, REFERENCE)
    code, output = run(tmp_path, "timing", block_lib=library, reference_txt=reference)
    assert code == 1
    assert seen in output


def test_lookup_between_points():
    table = check_views.Table.__new__(check_views.Table)
    table.axes = [("input_net_transition", [0.0, 40.0]), ("total_output_net_capacitance", [1.0, 10.0, 40.0])]
    table.values = [[350.0, 360.0, 390.0], [370.0, 380.0, 410.0]]
    table.where = "test"
    value, allowance = table.lookup({"input_net_transition": 0.0, "total_output_net_capacitance": 25.0})
    assert value == pytest.approx(375.0)
    # slopes of 10/9 and 1 ps/fF: a second derivative of 2 * (1 - 10/9) / 39 at most
    assert allowance == pytest.approx(0.5 * 15 * 15 * 2 * (10 / 9 - 1) / 39)
    assert check_views.Table.lookup(table, {"input_net_transition": 0.0, "total_output_net_capacitance": 10.0}) == \
        (360.0, 0.0)
