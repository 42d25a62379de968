"""Layout read-back of the hand-off views on a small block written here."""

import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "checks" / "readback_layout.py"
TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
MAP = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "sg13g2.map"

# Pins in um: name, direction, layer, GDS layer, rectangles
PINS = [
    ("data_in", "INPUT", "Metal3", (30, 2), [(0.0, 10.1, 0.72, 10.3)]),
    ("data_out", "OUTPUT", "Metal2", (10, 2), [(20.0, 0.0, 20.2, 0.72)]),
    ("VDD", "INOUT", "Metal5", (67, 2), [(0.0, 4.0, 0.2, 5.6), (39.8, 4.0, 40.0, 5.6)]),
]
LABELS = {(30, 2): (30, 25), (10, 2): (10, 25), (67, 2): (67, 25)}
SIZE = (40.0, 20.16)


def write_lef(path, pins=PINS, size=SIZE):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO blk", "  FOREIGN blk 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {size[0]} BY {size[1]} ;"]
    for name, direction, layer, _, rects in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    PORT", f"      LAYER {layer} ;"]
        lines += [f"        RECT {x0} {y0} {x1} {y1} ;" for x0, y0, x1, y1 in rects]
        lines += ["    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER Metal1 ;", f"     RECT 0 0 {size[0]} {size[1]} ;", "  END", "END blk", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_gds(path, pins=PINS, size=SIZE, labels=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("blk")
    top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, *size))
    top.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, *size))
    for name, _, _, gds_layer, rects in pins:
        for x0, y0, x1, y1 in rects:
            top.shapes(layout.layer(*gds_layer)).insert(db.DBox(x0, y0, x1, y1))
        x0, y0, x1, y1 = rects[0]
        label = (labels or {}).get(name, name)
        top.shapes(layout.layer(*LABELS[gds_layer])).insert(db.DText(label, db.DTrans(db.DVector((x0 + x1) / 2, (y0 + y1) / 2))))
    layout.write(str(path))


def read_back(lef, gds):
    for needed in (TECH_LEF, MAP):
        if not needed.is_file():
            pytest.fail(f"missing {needed}")
    print(f"reading back {lef.name} against {gds.name}")
    result = subprocess.run([sys.executable, str(SCRIPT), str(lef), str(gds), "--tech-lef", str(TECH_LEF), "--map", str(MAP)],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def test_views_agree(tmp_path):
    write_lef(tmp_path / "blk.lef")
    write_gds(tmp_path / "blk.gds")
    result = read_back(tmp_path / "blk.lef", tmp_path / "blk.gds")
    assert result.returncode == 0
    assert "PASS blk" in result.stdout
    assert "3 pins agree" in result.stdout


def test_moved_pin_fails(tmp_path):
    moved = [(name, direction, layer, gds_layer, [(x0, y0 + 0.42, x1, y1 + 0.42) for x0, y0, x1, y1 in rects])
             if name == "data_in" else (name, direction, layer, gds_layer, rects)
             for name, direction, layer, gds_layer, rects in PINS]
    write_lef(tmp_path / "blk.lef", pins=moved)
    write_gds(tmp_path / "blk.gds")
    result = read_back(tmp_path / "blk.lef", tmp_path / "blk.gds")
    assert result.returncode == 1
    assert "Metal3: 1 LEF pin shapes not drawn as pins in the GDS" in result.stdout
    assert "label data_in on Metal3" in result.stdout


def test_pin_on_other_layer_fails(tmp_path):
    swapped = [(name, direction, "Metal4", gds_layer, rects) if name == "data_in" else (name, direction, layer, gds_layer, rects)
               for name, direction, layer, gds_layer, rects in PINS]
    write_lef(tmp_path / "blk.lef", pins=swapped)
    write_gds(tmp_path / "blk.gds")
    result = read_back(tmp_path / "blk.lef", tmp_path / "blk.gds")
    assert result.returncode == 1
    assert "Metal4: 1 LEF pin shapes not drawn as pins in the GDS" in result.stdout


def test_wrong_label_fails(tmp_path):
    write_lef(tmp_path / "blk.lef")
    write_gds(tmp_path / "blk.gds", labels={"data_out": "data_in"})
    result = read_back(tmp_path / "blk.lef", tmp_path / "blk.gds")
    assert result.returncode == 1
    assert "LEF pin data_out has no label in the GDS" in result.stdout


def test_size_differs_fails(tmp_path):
    write_lef(tmp_path / "blk.lef", size=(40.0, 20.58))
    write_gds(tmp_path / "blk.gds")
    result = read_back(tmp_path / "blk.lef", tmp_path / "blk.gds")
    assert result.returncode == 1
    assert "differs from LEF SIZE" in result.stdout


def test_missing_gds_fails(tmp_path):
    write_lef(tmp_path / "blk.lef")
    result = read_back(tmp_path / "blk.lef", tmp_path / "none.gds")
    assert result.returncode == 1
    assert "missing or empty" in result.stdout
