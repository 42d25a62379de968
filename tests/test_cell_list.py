# Cell list and audit

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "cell_list"
LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"

PLANNED = {
    "sg13g2_and4_1", "sg13g2_and4_2", "sg13g2_nand4_1", "sg13g2_nor4_1", "sg13g2_nor4_2",
    "sg13g2_or4_1", "sg13g2_or4_2", "sg13g2_a22oi_1", "sg13g2_a221oi_1", "sg13g2_mux4_1",
    "sg13g2_mux2_1", "sg13g2_nand2_1", "sg13g2_nand2b_1", "sg13g2_nand3_1", "sg13g2_nand3b_1",
    "sg13g2_nor2_1", "sg13g2_nor2b_1", "sg13g2_nor3_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
    "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
}

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def run(script, *args):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "lib" / script), *map(str, args)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def read_list(path):
    return {line.strip() for line in path.read_text().splitlines() if line.strip()}


@pytest.fixture(scope="module")
def lists(tmp_path_factory):
    out = tmp_path_factory.mktemp("cell_list")
    result = run("cell_list.py", LIBERTY / "sg13g2_stdcell_slow_1p08V_125C.lib", "--out", out)
    assert result.returncode == 0
    return out


def test_removed_cells_are_the_planned_23(lists):
    removed = read_list(lists / "removed_cells.txt")
    assert len(removed) == 23
    assert removed == PLANNED


def test_scan_flops_and_kept_cells_stay(lists):
    removed = read_list(lists / "removed_cells.txt")
    for cell in ["sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_a21o_1", "sg13g2_nand2_2", "sg13g2_mux2_2",
                 "sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_slgcp_1"]:
        assert cell not in removed


def test_dont_use_holds_every_removed_cell(lists):
    assert read_list(lists / "removed_cells.txt") <= read_list(lists / "dont_use.txt")


def test_adder_rule_reports_none(lists):
    result = run("cell_list.py", LIBERTY / "sg13g2_stdcell_slow_1p08V_125C.lib", "--out", lists)
    assert "no full- or half-adder cell found" in result.stdout


@pytest.mark.parametrize("corner", CORNERS)
def test_every_corner_gives_the_same_list(corner, tmp_path):
    result = run("cell_list.py", LIBERTY / f"sg13g2_stdcell_{corner}.lib", "--out", tmp_path)
    assert result.returncode == 0
    assert read_list(tmp_path / "removed_cells.txt") == PLANNED


def test_cell_list_fails_on_truncated_liberty(tmp_path):
    result = run("cell_list.py", CASES / "truncated.lib", "--out", tmp_path)
    assert result.returncode != 0
    assert "FAIL" in result.stderr
    assert not (tmp_path / "removed_cells.txt").exists()


def test_audit_passes_on_approved_netlist(lists):
    result = run("audit_cells.py", CASES / "approved_cells.v", "--removed", lists / "removed_cells.txt")
    assert result.returncode == 0
    assert "PASS" in result.stdout


def test_audit_fails_on_removed_cell(lists):
    result = run("audit_cells.py", CASES / "removed_cell.v", "--removed", lists / "removed_cells.txt")
    assert result.returncode != 0
    assert "sg13g2_nand2_1 (removed cell)" in result.stderr
