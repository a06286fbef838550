import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
UNITS = 1000

BLOCKS_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO deconv_phase
  CLASS BLOCK ;
  SIZE 138.000 BY 200.000 ;
{pins}END deconv_phase
MACRO test_ram
  CLASS BLOCK ;
  SIZE 16.720 BY 42.000 ;
  PIN rd_out
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.024 1.024 ;
    END
  END rd_out
END test_ram
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.404 BY 0.270 ;
END SDFHx1_ASAP7_75t_L
MACRO DLLx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.810 BY 0.270 ;
END DLLx1_ASAP7_75t_L
END LIBRARY
"""

SETTINGS = """set channel 12.0
set passage {18.0 12.0}
set keepout 2.0
set_routing_layers -signal M2-M7 -clock M4-M7
"""


def blocks_lef():
    pins = ""
    for chain in range(8):
        for name, direction, y in ((f"scan_in[{chain}]", "INPUT", 60 + 2 * chain),
                                   (f"scan_out[{chain}]", "OUTPUT", 60.5 + 2 * chain)):
            pins += (f"  PIN {name}\n    DIRECTION {direction} ;\n    PORT\n      LAYER M4 ;\n"
                     f"        RECT 137.600 {y:.3f} 138.000 {y + 0.024:.3f} ;\n    END\n  END {name}\n")
    return BLOCKS_LEF.format(pins=pins)


def top_def(channel=12.0, register_port_edge="left", stitch="tail"):
    """A top with the planned L, four partitions, two memories, the scan chains and a few pins."""
    inner_x = 12.0 + 138 + channel
    notch_x = inner_x + 138 + 18
    notch_y = 212.0
    width, height = 2 * notch_x, 424.0
    components = [("u_phase0", "deconv_phase", 12.0, 212.0, "N"), ("u_phase1", "deconv_phase", 12.0, 0.0, "N"),
                  ("u_phase2", "deconv_phase", inner_x, 0.0, "N"), ("u_phase3", "deconv_phase", width - 138, 0.0, "FN"),
                  ("u_input_path.ram0", "test_ram", notch_x - 40, 370.0, "N"),
                  ("u_output_banks.ram0", "test_ram", notch_x + 80, 100.0, "FN")]
    pins, nets = [], []

    def pin(name, layer, x, y, direction):
        shape = "( -192 -16 ) ( 192 16 )" if layer in ("M4", "M6") else "( -16 -192 ) ( 16 192 )"
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER {layer} {shape} "
                    f"+ FIXED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")

    components += [("port_flop", "SDFHx1_ASAP7_75t_L", 2.0, 300.0, "N"),
                   ("scan_lockup", "DLLx1_ASAP7_75t_L", 5.0, 300.0, "N")]
    for chain in range(8):
        pin(f"scan_in[{chain}]", "M4", 0.192, 190 + chain, "INPUT")
        pin(f"scan_out[{chain}]", "M4", 0.192, 180 + chain, "OUTPUT")
        head, tail = f"head{chain}", f"tail{chain}"
        components += [(head, "SDFHx1_ASAP7_75t_L", 153.0, 203 + 0.7 * chain, "N"),
                        (tail, "SDFHx1_ASAP7_75t_L", 2.0, 180.0 + chain, "N")]
        port = ["port_flop", "scan_lockup"] if chain == 7 else []
        if stitch == "tail":
            order = ["PIN", "u_phase0", "u_phase1", "u_phase2", "u_phase3", head, *port, tail, "PIN"]
        elif stitch == "port_last":
            order = ["PIN", "u_phase0", "u_phase1", "u_phase2", "u_phase3", head, tail, *port, "PIN"]
        else:
            order = ["PIN", *port, head, "u_phase0", "u_phase1", "u_phase2", "u_phase3", tail, "PIN"]
        outputs = {"PIN": f"scan_in[{chain}]", "scan_lockup": "Q"}
        inputs = {"PIN": f"scan_out[{chain}]", "scan_lockup": "D"}
        links = []
        for source, target in zip(order, order[1:]):
            out = f"scan_out[{chain}]" if source.startswith("u_phase") else outputs.get(source, "QN")
            into = f"scan_in[{chain}]" if target.startswith("u_phase") else inputs.get(target, "SI")
            links.append(f"( {source} {out} ) ( {target} {into} )")
        nets += [f"- chain{chain}_{index} {text} ;" for index, text in enumerate(links)]
    clocked = " ".join(f"( head{chain} CLK ) ( tail{chain} CLK )" for chain in range(8))
    nets += [f"- clk ( PIN clk ) {clocked} ;", "- csr_clk ( PIN csr_clk ) ( port_flop CLK ) ( scan_lockup CLK ) ;"]
    pin("clk", "M6", notch_x - 0.192, notch_y + 2, "INPUT")
    pin("rst_n", "M6", notch_x - 0.192, notch_y + 4, "INPUT")
    pin("in_data[0]", "M6", notch_x - 0.192, notch_y + 10, "INPUT")
    pin("out_data[0]", "M5", notch_x + 10, notch_y - 0.192, "OUTPUT")
    pin("csr_clk", "M4", 0.192, 300.0, "INPUT")
    if register_port_edge == "left":
        pin("csr_req", "M4", 0.192, 302.0, "INPUT")
    else:
        pin("csr_req", "M5", 100.0, height - 0.192, "INPUT")

    corners = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gromwell_deconv ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             "DIEAREA " + " ".join(f"( {round(x * UNITS)} {round(y * UNITS)} )" for x, y in corners) + " ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"- {name} {master} + FIXED ( {round(x * UNITS)} {round(y * UNITS)} ) {orient} ;"
              for name, master, x, y, orient in components]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;", *pins, "END PINS", f"NETS {len(nets)} ;", *nets,
              "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def check(folder, definition, settings=SETTINGS):
    (folder / "blocks.lef").write_text(blocks_lef())
    (folder / "top.def").write_text(definition)
    (folder / "settings.tcl").write_text(settings)
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "top",
               "--def", str(folder / "top.def"), "--lef", str(folder / "blocks.lef"),
               "--settings", str(folder / "settings.tcl"),
               "--limits", str(ROOT / "signoff" / "gromwell_deconv.limits.toml")]
    return subprocess.run(command, capture_output=True, text=True)


def test_planned_floorplan_passes(tmp_path):
    result = check(tmp_path, top_def())
    assert result.returncode == 0, result.stdout + result.stderr


def test_wide_channel_and_pin_off_the_left_edge_fail(tmp_path):
    result = check(tmp_path, top_def(channel=20.0, register_port_edge="top"))
    assert result.returncode == 1
    assert "MISS channels of u_phase1: west 12.00, east 20.00" in result.stdout
    assert "['csr_req']" in result.stdout


def test_wide_channel_setting_fails(tmp_path):
    result = check(tmp_path, top_def(), SETTINGS.replace("set channel 12.0", "set channel 20.0"))
    assert result.returncode == 1
    assert "MISS channel setting 20.0 um" in result.stdout


def test_top_flops_ahead_of_the_partitions_fail(tmp_path):
    result = check(tmp_path, top_def(stitch="head"))
    assert result.returncode == 1
    assert "MISS scan chains: 0 of 8 run scan_in" in result.stdout


def test_chain_ending_on_a_register_port_flop_fails(tmp_path):
    result = check(tmp_path, top_def(stitch="port_last"))
    assert result.returncode == 1
    assert "MISS scan chain 7:" in result.stdout
    assert "MISS scan chains: 7 of 8" in result.stdout
