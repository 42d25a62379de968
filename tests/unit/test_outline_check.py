"""Outline check, abstract clipper and the top's partition copy on small layouts."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "checks" / "outline_check.py"
CLIP = ROOT / "flow" / "lib" / "clip_abstract.py"
PIN_ACCESS = ROOT / "flow" / "dbbc_bank" / "pin_access.py"

# Die of 10 x 5 um in units of 1 nm
WIDTH = 10000
HEIGHT = 5000
STEP = 5

DEF_TEXT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
"""

LEF_TEXT = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2205 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2.06 4.4 2.26 5 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  6.06 0 6.26 0.6 ;
    END
  END scan_out
  OBS
    LAYER Metal1 ;
     RECT  0 0 10 5 ;
    LAYER Metal2 ;
     RECT  0 0 10 5 ;
  END
END blk
END LIBRARY
"""


def run(*command):
    print("running", " ".join(str(part) for part in command))
    result = subprocess.run([sys.executable, *map(str, command)], capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def make_gds(path, extra=None):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("blk")
    metal1 = layout.layer(8, 0)
    metal2 = layout.layer(10, 0)
    label = layout.layer(8, 25)

    # Draw rails and pins that touch every edge without crossing it
    top.shapes(metal1).insert(db.Box(0, 0, WIDTH, 440))
    top.shapes(metal1).insert(db.Box(0, HEIGHT - 440, WIDTH, HEIGHT))
    top.shapes(metal2).insert(db.Box(0, 2000, 200, 2600))
    top.shapes(metal2).insert(db.Box(WIDTH - 200, 2000, WIDTH, 2600))
    top.shapes(label).insert(db.Text("VSS", db.Trans(db.Vector(5000, 0))))

    # Place a cell rotated, with its shape ending on the east edge
    child = layout.create_cell("cell")
    child.shapes(metal2).insert(db.Box(0, 0, 1000, 200))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Trans.R90, db.Vector(WIDTH, 1000))))
    if extra:
        extra(db, layout, top, child)
    layout.write(str(path))


def make_level(folder, gds_extra=None, lef_text=LEF_TEXT, def_text=DEF_TEXT):
    folder.mkdir(parents=True, exist_ok=True)
    make_gds(folder / "blk.gds", gds_extra)
    (folder / "blk.def").write_text(def_text)
    (folder / "blk.lef").write_text(lef_text)
    return ["--level", "blk", folder / "blk.def", folder / "blk.gds", folder / "blk.lef"]


def test_inputs_are_readable(tmp_path):
    import klayout.db as db
    make_level(tmp_path)
    for name in ("blk.gds", "blk.lef"):
        layout = db.Layout()
        layout.read(str(tmp_path / name))
        print(f"read {name}: cells {[cell.name for cell in layout.each_cell()]}")
        assert any(cell.name == "blk" for cell in layout.each_cell())


def test_clean_level_passes(tmp_path):
    result = run(CHECK, *make_level(tmp_path))
    assert result.returncode == 0
    assert "PASS" in result.stdout


@pytest.mark.parametrize("side, box", [
    ("west", (-STEP, 3000, 100, 3200)),
    ("south", (3000, -STEP, 3200, 100)),
    ("east", (WIDTH - 100, 3000, WIDTH + STEP, 3200)),
    ("north", (3000, HEIGHT - 100, 3200, HEIGHT + STEP)),
])
def test_gds_shape_past_edge_fails(tmp_path, side, box):
    def extra(db, layout, top, child):
        top.shapes(layout.layer(10, 0)).insert(db.Box(*box))
    result = run(CHECK, *make_level(tmp_path, extra))
    assert result.returncode == 1
    finding = [line for line in result.stdout.splitlines() if "FAIL: blk blk.gds" in line]
    assert len(finding) == 1 and "10/0" in finding[0]
    assert f"{side} 0.005" in finding[0]


def test_gds_shape_in_placed_cell_fails(tmp_path):
    def extra(db, layout, top, child):
        child.shapes(layout.layer(10, 0)).insert(db.Box(0, -STEP, 100, 0))
    result = run(CHECK, *make_level(tmp_path, extra))
    assert result.returncode == 1
    assert "east 0.005" in result.stdout and "in cell 1" in result.stdout


def test_gds_text_past_edge_fails(tmp_path):
    def extra(db, layout, top, child):
        top.shapes(layout.layer(8, 25)).insert(db.Text("VDD", db.Trans(db.Vector(4000, HEIGHT + STEP))))
    result = run(CHECK, *make_level(tmp_path, extra))
    assert result.returncode == 1
    assert "8/25 text" in result.stdout and "north 0.005" in result.stdout


def test_gds_layer_names(tmp_path):
    names = tmp_path / "layers.lyp"
    names.write_text("<layer-properties><properties><name>Metal2.drawing</name><source>10/0@1</source>"
                     "</properties></layer-properties>")

    def extra(db, layout, top, child):
        top.shapes(layout.layer(10, 0)).insert(db.Box(3000, -STEP, 3200, 100))
    result = run(CHECK, "--layer-names", names, *make_level(tmp_path / "level", extra))
    assert result.returncode == 1
    assert "Metal2.drawing 10/0" in result.stdout


@pytest.mark.parametrize("old, new, side", [
    ("RECT  0 0 10 5 ;\n    LAYER Metal2", "RECT  0 0 10.005 5 ;\n    LAYER Metal2", "east"),
    ("RECT  6.06 0 6.26 0.6 ;", "RECT  6.06 -0.005 6.26 0.6 ;", "south"),
])
def test_lef_shape_past_edge_fails(tmp_path, old, new, side):
    assert old in LEF_TEXT
    result = run(CHECK, *make_level(tmp_path, lef_text=LEF_TEXT.replace(old, new, 1)))
    assert result.returncode == 1
    assert f"{side} 0.005" in result.stdout


def test_lef_origin_moves_the_box(tmp_path):
    shifted = LEF_TEXT.replace("SIZE 10 BY 5 ;", "SIZE 10 BY 5 ;\n  ORIGIN 0.5 0 ;")
    result = run(CHECK, *make_level(tmp_path, lef_text=shifted))
    assert result.returncode == 1
    assert "east 0.5" in result.stdout


@pytest.mark.parametrize("case", ["missing gds", "no diearea", "no size", "gds without def", "unknown statement"])
def test_unjudged_input_fails(tmp_path, case):
    arguments = make_level(tmp_path)
    if case == "missing gds":
        (tmp_path / "blk.gds").unlink()
    elif case == "no diearea":
        (tmp_path / "blk.def").write_text(DEF_TEXT.replace("DIEAREA ( 0 0 ) ( 10000 5000 ) ;\n", ""))
    elif case == "no size":
        (tmp_path / "blk.lef").write_text(LEF_TEXT.replace("  SIZE 10 BY 5 ;\n", ""))
    elif case == "gds without def":
        arguments.remove(tmp_path / "blk.def")
    elif case == "unknown statement":
        (tmp_path / "blk.lef").write_text(LEF_TEXT.replace("     RECT  0 0 10 5 ;", "     VIA 1 1 via1 ;", 1))
    result = run(CHECK, *arguments)
    assert result.returncode == 1
    assert "could not be judged" in result.stdout


BLOATED = LEF_TEXT.replace("     RECT  0 0 10 5 ;", "     RECT  0 -0.22 10 5.22 ;").replace(
    "    LAYER Metal2 ;\n     RECT  0 -0.22 10 5.22 ;",
    "    LAYER Metal2 ;\n     RECT  0 0 10 5 ;\n     RECT  0 -0.22 5.56 0 ;\n     RECT  6.76 -0.22 10 0 ;\n"
    "     RECT  0 5 1.56 5.22 ;\n     RECT  2.76 5 10 5.22 ;")


def test_clipped_abstract_passes(tmp_path):
    folder = tmp_path / "level"
    arguments = make_level(folder, lef_text=BLOATED)
    assert run(CHECK, *arguments).returncode == 1

    clipped = folder / "clipped.lef"
    result = run(CLIP, folder / "blk.lef", clipped)
    assert result.returncode == 0
    assert "Metal2 OBS: 0 clipped, 4 dropped" in result.stdout
    assert run(CHECK, *arguments[:-1], clipped).returncode == 0

    # Check that every statement but the clipped shapes is unchanged
    before = [line for line in BLOATED.splitlines() if "RECT" not in line]
    after = [line for line in clipped.read_text().splitlines() if "RECT" not in line]
    assert before == after
    assert "ANTENNAGATEAREA 0.2205 LAYER Metal2 ;" in clipped.read_text()


def test_clipper_splits_a_polygon(tmp_path):
    text = LEF_TEXT.replace("    LAYER Metal2 ;\n     RECT  0 0 10 5 ;",
                            "    LAYER Metal2 ;\n     POLYGON  1 -1 4 -1 4 2 3 2 3 -0.5 2 -0.5 2 2 1 2 ;")
    (tmp_path / "poly.lef").write_text(text)
    result = run(CLIP, tmp_path / "poly.lef", tmp_path / "clipped.lef")
    assert result.returncode == 0
    assert "Metal2 OBS: 1 clipped" in result.stdout
    assert (tmp_path / "clipped.lef").read_text().count("POLYGON") == 2
    assert run(CHECK, "--level", "blk", tmp_path / "poly.lef").returncode == 1
    assert run(CHECK, "--level", "blk", tmp_path / "clipped.lef").returncode == 0


def test_clipper_drops_layers_and_paths(tmp_path):
    text = LEF_TEXT.replace("  END\nEND blk", "    LAYER Metal3 ;\n     RECT  0 -1 10 -0.5 ;\n"
                            "    LAYER Metal4 ;\n     WIDTH 0.2 ;\n     PATH  1 -1 1 3 ;\n  END\nEND blk")
    (tmp_path / "path.lef").write_text(text)
    result = run(CLIP, tmp_path / "path.lef", tmp_path / "clipped.lef")
    assert result.returncode == 0
    assert "Metal3 OBS: 0 clipped, 1 dropped" in result.stdout
    clipped = (tmp_path / "clipped.lef").read_text()
    print(clipped)
    assert "LAYER Metal3" not in clipped
    assert "POLYGON  0.9 0 0.9 3.1 1.1 3.1 1.1 0 ;" in clipped
    assert run(CHECK, "--level", "blk", tmp_path / "path.lef").returncode == 1
    assert run(CHECK, "--level", "blk", tmp_path / "clipped.lef").returncode == 0


def test_pin_access_copy_passes(tmp_path):
    (tmp_path / "blk.lef").write_text(BLOATED)
    result = run(PIN_ACCESS, tmp_path / "blk.lef", tmp_path / "copy.lef")
    assert result.returncode == 0
    assert "1 south and 1 north Metal2 pins" in result.stdout
    assert run(CHECK, "--level", "blk", tmp_path / "copy.lef").returncode == 0


def test_pin_access_without_edge_pins_fails(tmp_path):
    text = BLOATED.replace("RECT  2.06 4.4 2.26 5 ;", "RECT  2.06 4.2 2.26 4.8 ;").replace(
        "RECT  6.06 0 6.26 0.6 ;", "RECT  6.06 0.2 6.26 0.8 ;")
    (tmp_path / "blk.lef").write_text(text)
    result = run(PIN_ACCESS, tmp_path / "blk.lef", tmp_path / "copy.lef")
    assert result.returncode == 1
    assert not (tmp_path / "copy.lef").exists()
