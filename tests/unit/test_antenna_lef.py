# Antenna figures on the partition's abstract

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "flow" / "lib" / "antenna_lef.py"

TECH = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.16 ;
  ANTENNACUMAREARATIO 200 ;
END Metal1
LAYER Via1
  TYPE CUT ;
  ANTENNAAREARATIO 20 ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
  ANTENNACUMAREARATIO 200 ;
END Metal2
LAYER Via2
  TYPE CUT ;
  ANTENNAAREARATIO 20 ;
END Via2
LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.2 ;
  ANTENNACUMAREARATIO 200 ;
END Metal3
LAYER Via3
  TYPE CUT ;
  ANTENNAAREARATIO 20 ;
END Via3
LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
  ANTENNACUMAREARATIO 200 ;
END Metal4
"""

VIAS = "".join(f"""VIA V{level} DEFAULT
  LAYER Metal{level} ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via{level} ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER Metal{level + 1} ;
    RECT -0.1 -0.1 0.1 0.1 ;
END V{level}
""" for level in (1, 2, 3))


def cell(name, pins, extra=""):
    text = f"MACRO {name}\n  CLASS CORE{extra} ;\n  ORIGIN 0 0 ;\n  SIZE 2 BY 4 ;\n"
    for pin, direction, antenna, left in pins:
        text += (f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n{antenna}"
                 f"    PORT\n      LAYER Metal1 ;\n        RECT {left} 1.0 {left + 0.4:.1f} 3.0 ;\n    END\n  END {pin}\n")
    return text + f"END {name}\n"


# Give the flop's D two gate entries, as the kit does for sg13g2_sdfbbp_1, so that it must count once
CELLS = "VERSION 5.8 ;\n" + cell("BUF", [
    ("A", "INPUT", "    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA 0.2 LAYER Metal1 ;\n", 0.2),
    ("X", "OUTPUT", "    ANTENNADIFFAREA 0.7 LAYER Metal1 ;\n", 1.4),
]) + cell("FLOP", [
    ("D", "INPUT", "    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA 0.1 LAYER Metal1 ;\n"
                   "      ANTENNAGATEAREA 0.1 LAYER Metal2 ;\n", 0.2),
]) + cell("DIODE", [
    ("A", "INPUT", "    ANTENNADIFFAREA 2.0 LAYER Metal1 ;\n", 0.2),
], " ANTENNACELL") + "END LIBRARY\n"


def abstract_pin(name, direction, use="SIGNAL", layer="Metal3", y=20.0):
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n      LAYER {layer} ;\n"
            f"        RECT  49.4 {y - 0.1:.1f} 50 {y + 0.1:.1f} ;\n    END\n  END {name}\n")


ABSTRACT = ("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n    DATABASE MICRONS 1000 ;\nEND UNITS\n\n"
            "MACRO blk\n  FOREIGN blk 0 0 ;\n  CLASS BLOCK ;\n  SIZE 50 BY 40 ;\n"
            + abstract_pin("in", "INPUT") + abstract_pin("hop", "INPUT", y=10.0)
            + abstract_pin("out", "OUTPUT", y=30.0) + abstract_pin("late", "OUTPUT", y=25.0)
            + abstract_pin("spare", "INPUT", y=35.0)
            + abstract_pin("VDD", "INOUT", use="POWER", layer="Metal4", y=5.0)
            + "  OBS\n    LAYER Metal1 ;\n     RECT  0 0 50 40 ;\n  END\nEND blk\nEND LIBRARY\n")


def def_pin(name, direction, y, net=True, use="SIGNAL"):
    joined = f" + NET {name}" if net else ""
    return (f"    - {name}{joined} + DIRECTION {direction} + USE {use}\n"
            f"      + PORT\n        + LAYER Metal3 ( -300 -100 ) ( 300 100 )\n        + PLACED ( 49700 {y} ) N ;\n")


# Input 'in' reaches a flop and a diode on Metal3. Input 'hop' reaches its buffer only through a
# Metal4 jumper, so its gate and the Metal3 beyond the jumper join the pin at Metal4. Output 'late'
# reaches its driver through a jumper too.
NETS = {
    "in": """    - in ( PIN in ) ( u_flop D ) ( u_diode A ) + USE SIGNAL
      + ROUTED Metal3 ( 10400 20000 ) ( 49700 * )
      NEW Metal2 ( 10400 2000 ) ( * 20000 )
      NEW Metal2 ( 12400 2000 ) ( * 20000 )
      NEW Metal1 ( 10400 2000 ) V1
      NEW Metal1 ( 12400 2000 ) V1
      NEW Metal2 ( 10400 20000 ) V2
      NEW Metal2 ( 12400 20000 ) V2 ;
""",
    "hop": """    - hop ( PIN hop ) ( u_load A ) + USE SIGNAL
      + ROUTED Metal3 ( 40000 10000 ) ( 49700 * )
      NEW Metal4 ( 38000 10000 ) ( 40000 * )
      NEW Metal3 ( 20000 10000 ) ( 38000 * )
      NEW Metal3 ( 40000 10000 ) V3
      NEW Metal3 ( 38000 10000 ) V3
      NEW Metal2 ( 20000 2000 ) ( * 10000 )
      NEW Metal1 ( 20000 2000 ) V1
      NEW Metal2 ( 20000 10000 ) V2 ;
""",
    "out": """    - out ( PIN out ) ( u_driver X ) + USE SIGNAL
      + ROUTED Metal3 ( 31600 30000 ) ( 49700 * )
      NEW Metal2 ( 31600 2000 ) ( * 30000 )
      NEW Metal1 ( 31600 2000 ) V1
      NEW Metal2 ( 31600 30000 ) V2 ;
""",
    "late": """    - late ( PIN late ) ( u_far X ) + USE SIGNAL
      + ROUTED Metal3 ( 32000 25000 ) ( 49700 * )
      NEW Metal4 ( 30000 25000 ) ( 32000 * )
      NEW Metal3 ( 25600 25000 ) ( 30000 * )
      NEW Metal3 ( 30000 25000 ) V3
      NEW Metal3 ( 32000 25000 ) V3
      NEW Metal2 ( 25600 2000 ) ( * 25000 )
      NEW Metal1 ( 25600 2000 ) V1
      NEW Metal2 ( 25600 25000 ) V2 ;
""",
}


def write_def(path, nets=NETS, components=None):
    components = components or {"u_flop": ("FLOP", 10000), "u_diode": ("DIODE", 12000),
                                 "u_load": ("BUF", 19600), "u_far": ("BUF", 24000), "u_driver": ("BUF", 30000)}
    text = ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN blk ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 50000 40000 ) ;\n")
    text += f"COMPONENTS {len(components)} ;\n"
    text += "".join(f"    - {name} {master} + PLACED ( {x} 0 ) N ;\n" for name, (master, x) in components.items())
    text += "END COMPONENTS\nPINS 6 ;\n"
    text += def_pin("in", "INPUT", 20000) + def_pin("hop", "INPUT", 10000) + def_pin("out", "OUTPUT", 30000)
    text += def_pin("late", "OUTPUT", 25000)
    text += def_pin("spare", "INPUT", 35000, net=False) + def_pin("VDD", "INOUT", 5000, use="POWER")
    text += f"END PINS\nNETS {len(nets)} ;\n" + "".join(nets.values()) + "END NETS\nEND DESIGN\n"
    path.write_text(text)


@pytest.fixture
def files(tmp_path):
    (tmp_path / "tech.lef").write_text(TECH + VIAS + "END LIBRARY\n")
    (tmp_path / "cells.lef").write_text(CELLS)
    (tmp_path / "raw.lef").write_text(ABSTRACT)
    write_def(tmp_path / "blk.def")
    return tmp_path


def run(folder, def_name="blk.def"):
    command = [sys.executable, str(GENERATOR), "--def", str(folder / def_name),
               "--cell-lef", str(folder / "tech.lef"), str(folder / "cells.lef"),
               "--abstract", str(folder / "raw.lef"), "--out", str(folder / "annotated.lef")]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def pin_lines(text, name):
    body = re.search(rf"  PIN {re.escape(name)}\n(.*?)  END {re.escape(name)}\n", text, re.S).group(1)
    return [line.strip() for line in body.splitlines() if line.strip().startswith("ANTENNA")]


def test_input_with_diode_gets_gate_diffusion_and_metal(files):
    result = run(files)
    assert result.returncode == 0
    text = (files / "annotated.lef").read_text()
    assert text.startswith("# Generated by flow/lib/antenna_lef.py")

    # Metal3 from x 10.3 to 49.8 um and the pin's last 0.2 um, 0.2 um wide
    assert pin_lines(text, "in") == [
        "ANTENNAPARTIALMETALAREA 7.94 LAYER Metal3 ;",
        "ANTENNADIFFAREA 2 LAYER Metal3 ;",
        "ANTENNAMODEL OXIDE1 ;",
        "ANTENNAGATEAREA 0.1 LAYER Metal3 ;",
    ]
    assert "inputs with a diode inside: 1" in result.stdout


def test_gate_behind_a_jumper_joins_at_the_upper_layer(files):
    assert run(files).returncode == 0
    text = (files / "annotated.lef").read_text()

    # Only the pin's side of the jumper counts on Metal3 and Via3; the gate joins at Metal4
    assert pin_lines(text, "hop") == [
        "ANTENNAPARTIALMETALAREA 2.02 LAYER Metal3 ;",
        "ANTENNAPARTIALMETALAREA 0.44 LAYER Metal4 ;",
        "ANTENNAPARTIALCUTAREA 0.01 LAYER Via3 ;",
        "ANTENNAMODEL OXIDE1 ;",
        "ANTENNAGATEAREA 0.2 LAYER Metal4 ;",
    ]


def test_output_gets_driver_diffusion_and_spare_pins_stay_bare(files):
    result = run(files)
    assert result.returncode == 0
    text = (files / "annotated.lef").read_text()
    assert pin_lines(text, "out") == [
        "ANTENNAPARTIALMETALAREA 3.7 LAYER Metal3 ;",
        "ANTENNADIFFAREA 0.7 LAYER Metal3 ;",
    ]
    assert pin_lines(text, "spare") == []
    assert pin_lines(text, "VDD") == []
    assert "annotated 2 inputs and 2 outputs; left 1 supply pins and 1 pins without a net" in result.stdout
    assert "gate area on the inputs: 0.3000 um2" in result.stdout


def test_driver_behind_a_jumper_gives_no_diffusion(files):
    result = run(files)
    assert result.returncode == 0
    text = (files / "annotated.lef").read_text()

    # The driver joins at Metal4, above the pin's layer, so its diffusion is not stated
    assert pin_lines(text, "late") == [
        "ANTENNAPARTIALMETALAREA 3.62 LAYER Metal3 ;",
        "ANTENNAPARTIALMETALAREA 0.44 LAYER Metal4 ;",
        "ANTENNAPARTIALCUTAREA 0.01 LAYER Via3 ;",
    ]
    assert "left without that diffusion: 0 inputs, 1 outputs" in result.stdout


def test_missing_net_fails_and_writes_nothing(files):
    write_def(files / "broken.def", nets={name: text for name, text in NETS.items() if name != "hop"})
    result = run(files, "broken.def")
    assert result.returncode != 0
    assert "FAIL: port hop: net hop is not in the DEF's NETS" in result.stdout
    assert not (files / "annotated.lef").exists()


def test_unknown_instance_fails(files):
    write_def(files / "broken.def", components={"u_flop": ("FLOP", 10000), "u_diode": ("DIODE", 12000),
                                                "u_far": ("BUF", 24000), "u_driver": ("BUF", 30000)})
    result = run(files, "broken.def")
    assert result.returncode != 0
    assert "instance u_load on net hop is not in COMPONENTS" in result.stdout


def test_wiring_that_misses_a_cell_fails(files):
    write_def(files / "broken.def", components={"u_flop": ("FLOP", 10000), "u_diode": ("DIODE", 15000),
                                                "u_load": ("BUF", 19600), "u_far": ("BUF", 24000),
                                                "u_driver": ("BUF", 30000)})
    result = run(files, "broken.def")
    assert result.returncode != 0
    assert "the wiring of net in reaches 1 of its 2 cell pins" in result.stdout


def test_openroad_reads_the_figures(files):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not installed")
    assert run(files).returncode == 0
    script = files / "query.py"
    script.write_text(f"""import odb
db = odb.dbDatabase.create()
odb.read_lef(db, "{files / 'tech.lef'}")
odb.read_lef(db, "{files / 'annotated.lef'}")
for mterm in db.findMaster("blk").getMTerms():
    gate = [area for area, _ in mterm.getDefaultAntennaModel().getGateArea()] if mterm.hasDefaultAntennaModel() else []
    diff = [area for area, _ in mterm.getDiffArea()]
    print("figures", mterm.getName(), max(gate, default=0.0), max(diff, default=0.0))
""")
    result = subprocess.run(["openroad", "-python", "-no_init", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    figures = {line.split()[1]: (float(line.split()[2]), float(line.split()[3]))
               for line in result.stdout.splitlines() if line.startswith("figures ")}
    assert figures == {"in": (0.1, 2.0), "hop": (0.2, 0.0), "out": (0.0, 0.7), "late": (0.0, 0.0),
                       "spare": (0.0, 0.0), "VDD": (0.0, 0.0)}
