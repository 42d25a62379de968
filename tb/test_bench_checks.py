"""Bench checks on faulty RTL"""

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Faults as edits of a copy of rtl/, each a file, a text found there once, and its replacement
SLOT_BUSY_KEPT = [
    ("if/tuner_bank.sv",
     "      slot_busy <= 1'b0;\n      slot      <= '0;\n    end else if (frame_end) begin\n"
     "      slot_busy <= 1'b1;\n",
     "      slot      <= '0;\n    end else if (frame_end) begin\n"),
    ("if/tuner_bank.sv",
     "      if (slot == SLOT_BITS'(TUNERS - 1)) begin\n        slot_busy <= 1'b0;\n      end\n",
     ""),
    ("if/tuner_bank.sv",
     "  // Carry the slot's control along the pipeline\n",
     "  always_ff @(posedge clk) begin\n"
     "    if (frame_end) slot_busy <= 1'b1;\n"
     "    else if (slot_busy && slot == SLOT_BITS'(TUNERS - 1)) slot_busy <= 1'b0;\n"
     "  end\n\n  // Carry the slot's control along the pipeline\n"),
]

BYPASS_LOST = [
    ("common/reset_sync.sv", "test_mode ? rst_in_n : stages[1]", "test_mode ? 1'b1 : stages[1]"),
]

ALIGNED_SAMPLE_KEPT = [
    ("if/if_align.sv", "      al_i       <= '0;\n", ""),
    ("if/if_align.sv", "      al_i       <= sample_i;\n", ""),
    ("if/if_align.sv", "\nendmodule",
     "\n  always_ff @(posedge clk) al_i <= sample_i;\n\nendmodule"),
]

STATUS_SYNCHRONOUS_RESET = [
    ("if/dbbc_if.sv", "      reg_status <= '0;\n", ""),
    ("if/dbbc_if.sv", "      reg_status <= status;\n", ""),
    ("if/dbbc_if.sv", "\nendmodule",
     "\n  always_ff @(posedge clk) reg_status <= rst_n ? status : 2'b00;\n\nendmodule"),
]

STREAM_VALID_KEPT = [
    ("top/out_fifo.sv", "      m_axis_tvalid <= 1'b0;\n", ""),
    ("top/out_fifo.sv", "      m_axis_tvalid <= available;\n", ""),
    ("top/out_fifo.sv", "\nendmodule",
     "\n  always_ff @(posedge clk) if (take) m_axis_tvalid <= available;\n\nendmodule"),
]

WRITE_STROBE_KEPT = [
    ("if/dbbc_if.sv", "      reg_wr_pin    <= 1'b0;\n", ""),
    ("if/dbbc_if.sv", "      reg_wr_pin    <= reg_wr;\n", ""),
    ("if/dbbc_if.sv", "  // Configuration\n",
     "  always_ff @(posedge clk) reg_wr_pin <= reg_wr;\n\n  // Configuration\n"),
]


def plant(tree, fault):
    for name, text, replacement in fault:
        path = tree / name
        source = path.read_text()
        count = source.count(text)
        assert count == 1, f"{name}: the text to replace occurs {count} times"
        path.write_text(source.replace(text, replacement))


def build(work, level, fault):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    tree = work / "rtl"
    shutil.copytree(ROOT / "rtl", tree)
    plant(tree, fault)
    sources = [ROOT / "tb/cells/sg13g2_slgcp_1.v", tree / "common/clock_gate.sv",
               tree / "common/reset_sync.sv"]
    sources += sorted((tree / "if").glob("*.sv"))
    if level == "bank":
        sources += [tree / "common/sync_2ff.sv", tree / "common/sram_512x32.sv",
                    SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                    SRAM_MODELS / "RM_IHPSG13_1P_512x32_c2_bm_bist.v"]
        sources += sorted((tree / "top").glob("*.sv"))
    sources.append(ROOT / f"tb/tb_{level}.sv")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", f"tb_{level}", "-Mdir", str(work / "obj"), "-o", "bench"]
    command += [str(source) for source in sources]
    print(f"building the {level} bench in {work}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr[-4000:]
    return work / "obj" / "bench"


def run(bench, test):
    print(f"running {test}", flush=True)
    result = subprocess.run([str(bench), "+verilator+seed+1", "+verilator+rand+reset+1",
                             f"+test={test}", "+period_ns=8.333"],
                            capture_output=True, text=True, timeout=300, cwd=ROOT)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    assert verdicts, f"{test}: no verdict\n{result.stdout[-2000:]}{result.stderr[-2000:]}"
    print(f"  {verdicts[-1]}", flush=True)
    return verdicts[-1]


@pytest.mark.parametrize("level, fault, tests, message", [
    ("if", [], ["reset", "bypass"], None),
    ("if", SLOT_BUSY_KEPT, ["reset"], "sooner than the latency"),
    ("if", BYPASS_LOST, ["bypass"], "during reset"),
    ("if", ALIGNED_SAMPLE_KEPT, ["bypass"], "expected"),
    ("if", STATUS_SYNCHRONOUS_RESET, ["bypass"], "reg_status not zero during reset"),
    ("bank", [], ["bypass"], None),
    ("bank", WRITE_STROBE_KEPT, ["bypass"], "statistics of IF"),
    ("bank", STREAM_VALID_KEPT, ["bypass"], "the clock stopped"),
], ids=["if-clean", "if-slot-busy-kept", "if-bypass-lost", "if-aligned-sample-kept",
        "if-status-synchronous-reset", "bank-clean", "bank-write-strobe-kept",
        "bank-stream-valid-kept"])
def test_check(tmp_path, level, fault, tests, message):
    bench = build(tmp_path, level, fault)
    for test in tests:
        verdict = run(bench, test)
        if message is None:
            assert verdict == "BENCH PASS"
        else:
            assert verdict.startswith("BENCH FAIL") and message in verdict, verdict
