"""Removed-cell audit by stage on a small made-up level."""

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
AUDIT = ROOT / "flow" / "checks" / "audit_stages.py"
LIBERTY = (pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
           / "sg13g2_stdcell_slow_1p08V_125C.lib")

STAGES = [
    ("synth", "1_synth.v"),
    ("floorplan", "2_floorplan.txt"),
    ("pdn", "3_pdn.txt"),
    ("place", "4_place.txt"),
    ("cts", "5_cts.txt"),
    ("route", "6_final.txt"),
    ("eco", "7_eco.txt"),
]

CLASSES = {
    "sg13g2_antennanp": "CORE_ANTENNACELL",
    "sg13g2_fill_1": "CORE_SPACER",
    "sg13g2_fill_2": "CORE_SPACER",
}

# Instance: first stage, master, pins (pin, direction, net). The clock runs from the port clk
# through the tree buffer to the clock gate and on to the flop.
INSTANCES = {
    "u_and": (0, "sg13g2_and2_1", [("A", "INPUT", "a"), ("B", "INPUT", "b"), ("X", "OUTPUT", "n0")]),
    "u_flop": (0, "sg13g2_sdfrbp_1", [("CLK", "INPUT", "gated_clock"), ("D", "INPUT", "n3"),
                                       ("RESET_B", "INPUT", "b"), ("SCD", "INPUT", "a"),
                                       ("SCE", "INPUT", "tie_net"), ("Q", "OUTPUT", "y")]),
    "u_gate": (0, "sg13g2_slgcp_1", [("CLK", "INPUT", "clock_leaf"), ("GATE", "INPUT", "a"),
                                      ("SCE", "INPUT", "tie_net"), ("GCLK", "OUTPUT", "gated_clock")]),
    "tie_0": (1, "sg13g2_tielo", [("L_LO", "OUTPUT", "tie_net")]),
    "place_0": (3, "sg13g2_buf_1", [("A", "INPUT", "n0"), ("X", "OUTPUT", "n1")]),
    "clkbuf_0": (4, "sg13g2_buf_8", [("A", "INPUT", "clk"), ("X", "OUTPUT", "clock_leaf")]),
    "clkload_0": (4, "sg13g2_inv_1", [("A", "INPUT", "clock_leaf")]),
    "hold_0": (4, "sg13g2_buf_1", [("A", "INPUT", "n1"), ("X", "OUTPUT", "n2")]),
    "hold_1": (5, "sg13g2_buf_2", [("A", "INPUT", "b"), ("X", "OUTPUT", "n4")]),
    "ANTENNA_0": (5, "sg13g2_antennanp", [("A", "INPUT", "n1")]),
    "FILLER_0_0": (5, "sg13g2_fill_1", []),
    "eco_0": (6, "sg13g2_buf_2", [("A", "INPUT", "n2"), ("X", "OUTPUT", "n3")]),
}
PORTS = [("clk", "INPUT", "clk"), ("a", "INPUT", "a"), ("b", "INPUT", "b"), ("y", "OUTPUT", "y")]


def make_level(folder, masters=None, extra=None, absent=(), def_extra=None, truncate=None):
    """Write the stage inputs and final views of the level; returns the audit's arguments.

    masters: {(instance, from stage index): master}, extra: more INSTANCES entries,
    absent: (instance, stage index) pairs left out, def_extra: a component only in the DEF,
    truncate: a stage list written without its end line."""
    instances = dict(INSTANCES, **(extra or {}))
    overrides = masters or {}

    def master_at(name, index):
        master = instances[name][1]
        for (other, start), value in sorted(overrides.items(), key=lambda item: item[0][1]):
            if other == name and start <= index:
                master = value
        return master

    def present(name, index):
        return instances[name][0] <= index and (name, index) not in absent

    arguments = []
    for index, (kind, file_name) in enumerate(STAGES):
        path = folder / file_name
        names = [name for name in instances if present(name, index)]
        if kind == "synth":
            body = [f"  {master_at(name, index)} {name} ();" for name in names]
            path.write_text("module level (clk, a, b, y);\n  input clk, a, b;\n  output y;\n"
                            + "\n".join(body) + "\nendmodule\n")
        else:
            lines = [f"# made-up stage {file_name}", "design level"]
            masters_used = {master_at(name, index) for name in instances} | set(CLASSES)
            lines += [f"master {master} {CLASSES.get(master, 'CORE')}" for master in sorted(masters_used)]
            lines += [f"port {port} {direction} {net}" for port, direction, net in PORTS]
            for position, name in enumerate(names):
                lines.append(f"inst {name} {master_at(name, index)} PLACED {position * 480} 0 R0")
                lines += [f"pin {name} {pin} {direction} {net}" for pin, direction, net in instances[name][2]]
            if file_name != truncate:
                lines.append(f"end {len(names)}")
            path.write_text("\n".join(lines) + "\n")
        arguments += ["--stage", f"{kind}={path}"]

    # Final netlist and DEF, from the last stage
    last = len(STAGES) - 1
    names = [name for name in instances if present(name, last)]
    cells = [f"  {master_at(name, last)} {name} ();" for name in names
             if CLASSES.get(master_at(name, last)) != "CORE_SPACER"]
    (folder / "final.v").write_text("module level (clk, a, b, y);\n  input clk, a, b;\n  output y;\n"
                                    + "\n".join(cells) + "\nendmodule\n")
    components = [f"    - {name} {master_at(name, last)} + PLACED ( {position * 480} 0 ) N ;"
                  for position, name in enumerate(names)]
    if def_extra:
        components.append(f"    - {def_extra[0]} {def_extra[1]} + PLACED ( 99840 0 ) N ;")
    (folder / "final.def").write_text("VERSION 5.8 ;\nDESIGN level ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                                      f"COMPONENTS {len(components)} ;\n" + "\n".join(components)
                                      + "\nEND COMPONENTS\nEND DESIGN\n")
    return arguments + ["--netlist", folder / "final.v", "--def", folder / "final.def"]


@pytest.fixture(scope="module")
def removed_list(tmp_path_factory):
    if not LIBERTY.is_file():
        pytest.fail(f"the kit's Liberty {LIBERTY} is missing")
    out = tmp_path_factory.mktemp("cell_list")
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "lib" / "cell_list.py"), str(LIBERTY), "--out", str(out)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return out / "removed_cells.txt"


def audit(folder, removed_list, arguments):
    report = folder / "level.rpt"
    command = [sys.executable, str(AUDIT), "--design", "level", "--liberty", str(LIBERTY), "--removed", str(removed_list),
               "--clock", "clk", "--work", str(folder / "work"), "--report", str(report)] + [str(item) for item in arguments]
    print(f"auditing the level in {folder}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result, report.read_text() if report.exists() else ""


def row(report, stage, group):
    """Instances, resized and removed of one row of the stage table."""
    section = report.split("Final instances by the stage that inserted them\n", 1)[1].split("\n\n", 1)[0]
    for line in section.splitlines():
        if line.split()[0] == stage and group in line:
            return [int(word) for word in line.split()[-3:]]
    raise AssertionError(f"no row for {stage} {group} in the report")


def test_clean_level_passes(tmp_path, removed_list):
    result, report = audit(tmp_path, removed_list, make_level(tmp_path))
    assert result.returncode == 0
    assert "Result: PASS, 0 removed cells" in report
    assert report.splitlines()[1].startswith("Generated by flow/checks/audit_stages.py")
    assert row(report, "1_synth", "synthesis logic and flip-flops") == [2, 0, 0]
    assert row(report, "1_synth", "clock-tree buffers and gates") == [1, 0, 0]
    assert row(report, "2_floorplan", "ties") == [1, 0, 0]
    assert row(report, "4_place", "hold and repair buffers") == [1, 0, 0]
    # The tree buffer drives the clock network and the dummy load hangs on it
    assert row(report, "5_cts", "clock-tree buffers and gates") == [2, 0, 0]
    assert row(report, "5_cts", "hold and repair buffers") == [1, 0, 0]
    assert row(report, "6_final", "antenna diodes") == [1, 0, 0]
    assert row(report, "6_final", "fill and tap cells") == [1, 0, 0]
    assert row(report, "6_final", "hold and repair buffers") == [1, 0, 0]
    assert row(report, "7_eco", "routed ECO") == [1, 0, 0]


# A removed cell in each group that the specification names, from the stage that inserts it
@pytest.mark.parametrize("instance, start, master, stage, group", [
    ("clkbuf_0", 4, "sg13g2_dlygate4sd3_1", "5_cts", "clock-tree buffers and gates"),
    ("hold_0", 4, "sg13g2_dlygate4sd1_1", "5_cts", "hold and repair buffers"),
    ("hold_1", 5, "sg13g2_dlygate4sd2_1", "6_final", "hold and repair buffers"),
    ("tie_0", 5, "sg13g2_nand2_1", "2_floorplan", "ties"),
    ("eco_0", 6, "sg13g2_nand2_1", "7_eco", "routed ECO"),
    ("u_and", 3, "sg13g2_and4_1", "1_synth", "synthesis logic and flip-flops"),
])
def test_removed_cell_fails(tmp_path, removed_list, instance, start, master, stage, group):
    print(f"putting {master} on {instance} from stage {start}")
    result, report = audit(tmp_path, removed_list, make_level(tmp_path, masters={(instance, start): master}))
    assert result.returncode != 0
    assert "Result: FAIL" in report
    assert "FAIL  no removed cell in the netlist or the DEF" in report
    assert f"1 x {master} in the DEF" in report
    assert row(report, stage, group)[2] == 1


@pytest.mark.parametrize("extra, message", [
    ({"pdn_0": (2, "sg13g2_buf_1", [("A", "INPUT", "a"), ("X", "OUTPUT", "n9")])},
     "3_pdn does not insert hold and repair buffers"),
    ({"place_1": (3, "sg13g2_mystery_1", [("A", "INPUT", "a")])},
     "master sg13g2_mystery_1 of LEF class CORE has no Liberty cell"),
    ({"FILLER_9_9": (3, "sg13g2_fill_2", [])},
     "4_place does not insert fill and tap cells"),
])
def test_unknown_group_fails(tmp_path, removed_list, extra, message):
    result, report = audit(tmp_path, removed_list, make_level(tmp_path, extra=extra))
    assert result.returncode != 0
    assert "FAIL  every instance has a group that its stage inserts" in report
    assert message in report


def test_instance_only_in_def_fails(tmp_path, removed_list):
    result, report = audit(tmp_path, removed_list, make_level(tmp_path, def_extra=("stray_0", "sg13g2_buf_1")))
    assert result.returncode != 0
    assert "stray_0 (sg13g2_buf_1) is in the DEF only" in report
    assert "stray_0 (sg13g2_buf_1, CORE) is in the DEF and not in the netlist" in report


def test_name_that_comes_back_fails(tmp_path, removed_list):
    result, report = audit(tmp_path, removed_list, make_level(tmp_path, absent=[("place_0", 4)]))
    assert result.returncode != 0
    assert "place_0 is missing from 5_cts" in report


def test_incomplete_stage_list_fails(tmp_path, removed_list):
    result, report = audit(tmp_path, removed_list, make_level(tmp_path, truncate="5_cts.txt"))
    assert result.returncode != 0
    assert "the audit could not run" in report
    assert "no end line" in report


def test_missing_stage_database_fails(tmp_path, removed_list):
    arguments = make_level(tmp_path)
    (tmp_path / "3_pdn.txt").unlink()
    result, report = audit(tmp_path, removed_list, arguments)
    assert result.returncode != 0
    assert "3_pdn.txt is missing" in report


def test_stale_removed_list_fails(tmp_path, removed_list):
    stale = tmp_path / "removed_cells.txt"
    stale.write_text(removed_list.read_text().replace("sg13g2_nand2_1\n", ""))
    result, report = audit(tmp_path, stale, make_level(tmp_path))
    assert result.returncode != 0
    assert "sg13g2_nand2_1 is removed by the Liberty's rules only" in report
