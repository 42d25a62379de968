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

![Routed top level](runs/pictures/dbbc_bank_final.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports,
registers and packet formats in [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), and
the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are signed off. The partition `dbbc_if` gave `SIGNOFF PASS`
with 28 checks passed in its whole run
([runs/signoff_dbbc_if.txt](runs/signoff_dbbc_if.txt), run R1), and the
top `dbbc_bank`, routed to GDS with the partitions' GDS merged in, gave
`SIGNOFF PASS` with 30 checks passed in its whole run in both modes
([runs/signoff_dbbc_bank.txt](runs/signoff_dbbc_bank.txt), run R9). The
pending list [signoff/pending](signoff/pending) is empty. The project's
own checks pass on both runs: flat timing across both levels in both
modes and corners, insertion delay and skew across both levels, partition
utilisation and channels, the cell audit, the clock-slew step, scan shift
simulation at both levels and the four-state check.

Figures are from run R9, built by the flow of commit b6ba469 on the RTL
frozen at 62a9b44 and rebuilt with the same figures by `make signoff` from
a clean clone of 0c2888f, and its whole sign-off run (`build/signoff_full_bank`);
the partition's from its whole run (`build/signoff_full_if`, run R1); the
flat ones from the project's checks on both runs' netlists and
parasitics, as corrected in commit 1eab1a5 (below). How R9 came about is
in [runs/top_closure.rst](runs/top_closure.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, `smp_clk` 120 MHz, slow corner, 5% OCV, 250 ps | slack >= 0 | partition +0.238 ns; top +0.783 ns; flat +0.070 ns | R1, R9 |
| hold, slow and fast, 50 ps, both modes | slack >= 0 | partition +0.069 ns; top +0.058 ns; flat +0.058 ns (slow), +0.039 ns (fast) | R1, R9 |
| insertion delay to every flop and SRAM clock pin | <= 5.1 ns | 4.362 ns flat | R9, own check |
| skew across both levels | <= 0.7 ns | 0.627 ns flat; partition alone 0.326 ns; top by sign-off's measure 0.572 ns | R1, R9, own check |
| port-register skew (sign-off, with macros) | <= 0.5 ns | partition passes; top 0.203 ns | R1, R9 |
| clock-pin slew, typical corner | <= 150 ps | partition passes; top 71 ps | R1, R9 |
| IF input delay / stream in and out / link in and out | 3.3 / 3.75 / 8.0 ns | in the SDC; `sdc`, `constrained` and `exceptions` pass at both levels | R1, R9 |
| partition utilisation | 58% | 58.00% at floorplan, 65.91% routed | R1, own check |
| channels between partitions | <= 30 um | 29.82 um | own check |
| top outline | 1.6:1 | 3,756.00 x 2,347.38 um (1.600) | R9 |
| static IR drop per rail | 3% (partition 1.0%, top 2.0%) | partition 0.089%; top 0.202% (VSS), 0.168% (VDD) at the 736 feed points a net | R1, R9 |
| removed cells in final netlists | 0 | 0 in both levels' final netlists and DEFs | own check |
| DRC, LVS, antennas, routing, electrical | clean | clean at both levels | R1, R9 |
| throughput, `TUNERS` = 4 | <= 8.0 cycles per payload word | 8.0 (goal passes) | R9 |
| latency, input register to requantized sample | <= 64 cycles, equal in all channels | 44 cycles | R1 |
| mutants caught | 85% of 30, 70% of 20 | partition 87% and 80%; top 90% and 85% | R1, R9 |
| coverage, lines and branches | 90% | partition 98.3% and 96.2%; top 98.8% and 97.2% | R1, R9 |
| power, workload, typical corner | - | top 304 mW (259 mW in the SRAMs) | R9 |
| cells | about 83,000 | 127,753 at both levels in sign-off's count; 132,500 synthesised (4 x 28,902 + 16,908) | R9, S3 |

The cell count is well over the estimate, mostly in flip-flops; the run
record [runs/tuners.rst](runs/tuners.rst) explains why `TUNERS` stays at 4.
The partition's mutants sit near the bar (26 of 30), since four survivors
cannot be seen by any bench, so a loaded machine can fail that check (see
[runs/partition_route.rst](runs/partition_route.rst)).

Open points and weaknesses:

- Until commit 1eab1a5 the flat timing and clock-target checks read
  sign-off's corner SPEF files, which carry the corner's factor in their
  capacitance unit, and scaled them once more, so they judged the slow
  corner at 1.25 times its capacitance. Their R8 figures in the run
  records overstate the misses; R9's figures are from the corrected
  checks. The first, over-scaled reading of R9 failed flat setup by
  -0.192 ns on the partitions' `u_requant` count paths.
- The balance stage corrects global route's reading of each kind of clock
  branch by a bias measured on R8's and R9's trees (0.30 to 0.35 ns for
  the field and the clock gates, 0.1 ns for the west line and the
  partition pins). A tree that differs much from these would need the
  biases measured again; the clock-target check would show it.
- The partition's own skew (0.326 ns alone, 0.35 ns in flat timing) takes
  half of the 0.7 ns window; the margin across both levels is 73 ps.
- The TopMetal1 straps end 0.63 um beyond the die's north edge (2,348.01
  against 2,347.38 um), so the top's LEF reaches past its outline there;
  no check flags it.

Closed: the specification, the bit-exact model, the RTL of both levels, the
two self-checking benches with coverage and mutants, the cell-list script
and audit, constraints in both modes, the floorplans, scan chains stitched
and simulated through at both levels, the four-state check on both final
netlists, both levels routed to GDS with their views and signed off. The
hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist,
SPEF, SDC) come from `make handoff`. `make THREADS=8 signoff` on a fresh
clone of 0c2888f rebuilt both levels to GDS, ran both whole sign-off runs
and every own check, and ended `signoff: PASS` in 102 minutes, with the
same figures as R1 and R9 ([runs/make_signoff.rst](runs/make_signoff.rst));
its first run, on 1eab1a5, found a make rule that only worked in a used
build folder. `.ci/run` (`make ci`) passed without a
home folder on a clean clone of 1c15488 in about 12 minutes. The run table
is [runs/README.rst](runs/README.rst), and the worst path of each mode and
level is in [runs/paths_worst.txt](runs/paths_worst.txt).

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
