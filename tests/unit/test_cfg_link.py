"""Unit tests of the configuration link (cfg_link) on Verilator."""

import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "cfg" / "unit"
SOURCES = [
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/top/cfg_fifo.sv",
    "rtl/top/cfg_parser.sv",
    "rtl/top/cfg_regs.sv",
    "rtl/top/cfg_link.sv",
    "tests/unit/cfg_partition_stub.sv",
    "tests/unit/cfg_link_tb.sv",
]
TESTS = ["packets", "cancel", "stall", "link_reset", "sample_reset",
         "link_reset_slow", "sample_reset_slow"]


@pytest.fixture(scope="module")
def simulator():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "cfg_link_tb",
        "--Mdir", str(BUILD / "obj"),
        "-o", "cfg_link_tb",
    ] + [str(ROOT / name) for name in SOURCES]
    print("building cfg_link_tb")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail("verilator build failed:\n" + result.stdout + result.stderr)
    return BUILD / "obj" / "cfg_link_tb"


@pytest.mark.parametrize("name", TESTS)
def test_cfg_link(simulator, name):
    print(f"running {name}")
    result = subprocess.run([str(simulator), f"+test={name}"], cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    print(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("TEST ")]
    assert result.returncode == 0, result.stderr
    assert verdicts == [f"TEST PASS {name}"], result.stdout
