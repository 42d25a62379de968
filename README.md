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

The partition `dbbc_if` is signed off: its whole run gave `SIGNOFF PASS`
with 28 checks passed ([runs/signoff_dbbc_if.txt](runs/signoff_dbbc_if.txt)).
The top `dbbc_bank` is placed with its own clock tree, but detailed routing
stops in pin access at the partitions' north and south scan pins
(DRT-0073), so it has no GDS and no whole sign-off run yet, and the bank is
not signed off. The open items stand in [signoff/pending](signoff/pending),
and `make signoff` runs them.

Figures are from the flow and sign-off runs at commit e30e121, on the RTL
frozen at 62a9b44. The partition's sign-off figures come from its whole run
(`build/signoff_full_if`), the top's from the flow with placement
parasitics, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, `smp_clk` 120 MHz, slow corner, 5% OCV, 250 ps | slack >= 0 | partition +0.238 ns (sign-off); top +0.75 ns after the tree (estimate) | R1, C4 |
| hold, slow and fast, 50 ps | slack >= 0 | partition +0.069 ns (sign-off); top +0.05 ns (estimate); flat shift-mode hold -2.89 ns (open) | R1, C4 |
| insertion delay to every flop and SRAM clock pin | <= 5.1 ns | 4.39 ns flat (routed partition, top estimate) | own check |
| skew across both levels | <= 0.7 ns | 0.876 ns flat (open); partition alone 0.326 ns | own check |
| IF input delay / stream in and out / link in and out | 3.3 / 3.75 / 8.0 ns | in the SDC; `sdc` and `constrained` pass at both levels | early runs |
| partition utilisation | 58% | 58.0% at floorplan, 65.9% routed | R1 |
| channels between partitions | <= 30 um | 29.82 um | own check |
| top outline | 1.6:1 | 3,756.00 x 2,347.38 um (1.600) | P4 |
| static IR drop per rail | 3% (partition 1.0%, top 2.0%) | partition 0.089%; top not measured | R1 |
| removed cells in final netlists | 0 | 0 in the partition's final netlist and both synthesised netlists | own check |
| DRC, LVS, antennas | clean | partition clean; top not routed | R1 |
| throughput, `TUNERS` = 4 | <= 8.0 cycles per payload word | 8.0 | bench workload |
| latency, input register to requantized sample | <= 64 cycles, equal in all channels | 44 cycles | partition bench |
| mutants caught | 85% of 30, 70% of 20 | partition 26 and 16; top 27 and 17 | CI |
| coverage, lines and branches | 90% | partition 98.3% and 96.2%; top 98.8% and 97.2% | CI |
| cells | about 83,000 | 132,500 synthesised (4 x 28,902 + 16,908); partition 35,121 placed | S3, R1 |

The cell count is well over the estimate, mostly in flip-flops; the run
record [runs/tuners.rst](runs/tuners.rst) explains why `TUNERS` stays at 4.
Of the partition's whole sign-off runs, the first passed every check but
`record`, before `runs/signoff.csv` existed; the one with `--record` lost
one mutant to an equivalence proof that timed out on a loaded machine; the
last, on a quiet machine, passed (see
[runs/partition_route.rst](runs/partition_route.rst)). The partition's
mutants sit at the bar (26 of 30), since four survivors cannot be seen by
any bench, so a loaded machine can fail that check.

Closed: the specification, the bit-exact model, the RTL of both levels, the
two self-checking benches with coverage and mutants, the cell-list script
and audit, constraints in both modes, the floorplans, both levels placed,
scan chains stitched and simulated through, the partition routed to GDS
with its views and signed off. Open: routing and sign-off of the top, the
flat skew and shift-mode hold across the levels, and so the signed-off
state of the bank.
The run table is [runs/README.rst](runs/README.rst).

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
