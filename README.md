# Cattolica-DBBC channel bank

The channel bank is the digital baseband converter of a VLBI backend chip.
It takes four complex IF streams of 120 Msps, splits each into eight
15 MHz subbands in a polyphase filter bank and FFT, tunes four 7.5 MHz
channels out of each IF with their own NCOs and halfband decimators,
requantizes the sixteen channels to two bits, packs them into 1 KB blocks
in sixteen SRAMs and sends the blocks, time-stamped, with per-epoch
statistics on one 32-bit AXI4-Stream. It is built on IHP SG13G2 with the
fab's approved subset of the standard cells, at 120 MHz, in two levels:
the IF partition `dbbc_if`, hardened once and placed four times, and the
top `dbbc_bank`.

![Placed top level](runs/pictures/dbbc_bank_place.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports,
registers and packet formats in [doc/interface.rst](doc/interface.rst),
and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

STATUS_TABLE

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `if/` partition, `top/` top level, `common/` wrappers |
| `model/` | bit-exact Python model of the bank |
| `tb/`, `tests/` | self-checking benches, test cases and their generators, unit tests, four-state and scan checks |
| `flow/` | synthesis, constraints, floorplan, power grid, placement and clock scripts per level, and the cell-list scripts |
| `signoff/` | sign-off configuration per level, locked limits, pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools

The flow uses the tools installed on the machine: Yosys 0.69 with
`read_slang`, OpenROAD 26Q2 and OpenSTA, Verilator 5.046, Icarus Verilog
13, KLayout, Python 3.11 with NumPy and pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. Sign-off is the machine's `signoff` command, which this
project needs and does not contain: only its `SIGNOFF PASS` counts as
signed off.

## Test command

    make ci

It runs the unit, model and cell-list tests, `signoff run --only
lock,design,bench,coverage,mutants` and `signoff run --early` at both
levels, the four-state check, synthesis and placement of `dbbc_if`, and the
floorplan check. `.ci/run` calls it on a clean clone.
