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

The partition `dbbc_if` is signed off: its whole run gave `SIGNOFF PASS`
with 28 checks passed ([runs/signoff_dbbc_if.txt](runs/signoff_dbbc_if.txt)).
The top `dbbc_bank` is routed to GDS (run R8), with the partitions' GDS
merged in, and is not signed off: its whole run in both modes gives
`SIGNOFF OPEN` with 26 checks passed and four open, routing, lvs, drc and electrical,
each on [signoff/pending](signoff/pending) with its figure
([runs/signoff_dbbc_bank.txt](runs/signoff_dbbc_bank.txt),
[runs/top_closure.rst](runs/top_closure.rst)). Routing, lvs and drc come
from one place, where the router left shorts at the pin side of band 1's
lower SRAMs by the column gap; electrical holds six slew and ten
capacitance misses that the routed ECO did not reach and four leaves of
the west strip's new clock tree over the fanout limit. Setup, hold,
clocks, antennas and NW.b1, open in R4, now pass at the top.

Figures are from run R8, whose layout the flow files of this landing
build (each stage's content stamp matches them), on the RTL frozen at
62a9b44. The partition's figures come from its
whole run (`build/signoff_full_if`, run R1), the top's from its whole run
on R8 (`build/signoff_full_bank`), and the flat ones from the project's
checks on both runs' netlists and parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, `smp_clk` 120 MHz, slow corner, 5% OCV, 250 ps | slack >= 0 | partition +0.238 ns; top +0.287 ns; flat -0.210 ns (open) | R1, R8 |
| hold, slow and fast, 50 ps, both modes | slack >= 0 | partition +0.069 ns; top +0.043 ns; flat +0.169 ns (slow), -0.006 ns (fast, open) | R1, R8 |
| insertion delay to every flop and SRAM clock pin | <= 5.1 ns | 4.790 ns flat | R8, own check |
| skew across both levels | <= 0.7 ns | 0.961 ns flat (open); partition alone 0.326 ns; top by sign-off's measure 0.644 ns | R8, own check |
| port-register skew (sign-off, with macros) | <= 0.5 ns | partition passes; top 0.272 ns | R1, R8 |
| clock-pin slew, typical corner | <= 150 ps | partition passes; top 77 ps | R1, R8 |
| IF input delay / stream in and out / link in and out | 3.3 / 3.75 / 8.0 ns | in the SDC; `sdc`, `constrained` and `exceptions` pass at both levels | R1, R8 |
| partition utilisation | 58% | 58.00% at floorplan, 65.91% routed | R1, own check |
| channels between partitions | <= 30 um | 29.82 um | own check |
| top outline | 1.6:1 | 3,756.00 x 2,347.38 um (1.600) | R8 |
| static IR drop per rail | 3% (partition 1.0%, top 2.0%) | partition 0.089%; top 0.601% at the 736 feed points a net | R1, R8 |
| removed cells in final netlists | 0 | 0 in both levels' final netlists and DEFs | own check |
| DRC, LVS, antennas | clean | partition clean; top: antennas clean, DRC 2 (M2.b, M4.b), one LVS short, 62 router violations, all at band 1's lower SRAMs (open) | R1, R8 |
| throughput, `TUNERS` = 4 | <= 8.0 cycles per payload word | 8.0 (goal passes) | R8 |
| latency, input register to requantized sample | <= 64 cycles, equal in all channels | 44 cycles | R1 |
| mutants caught | 85% of 30, 70% of 20 | partition 87% and 80%; top 90% and 85% | R1, R8 |
| coverage, lines and branches | 90% | partition 98.3% and 96.2%; top 98.8% and 97.2% | R1, R8 |
| cells | about 83,000 | 127,753 at both levels in sign-off's count (R4); 132,500 synthesised (4 x 28,902 + 16,908) | R4, S3 |

The cell count is well over the estimate, mostly in flip-flops; the run
record [runs/tuners.rst](runs/tuners.rst) explains why `TUNERS` stays at 4.
The partition's mutants sit near the bar (26 of 30), since four survivors
cannot be seen by any bench, so a loaded machine can fail that check (see
[runs/partition_route.rst](runs/partition_route.rst)).

What stays open at the top, and why (details in
[runs/top_closure.rst](runs/top_closure.rst)):

- Routing, LVS and DRC: detailed route does not converge at the pin side
  of band 1's lower SRAMs by the column gap (x = 2,780 to 3,010 um,
  y = 1,290 to 1,350 um): 62 router violations, mostly Metal5 shorts with
  the SRAM grid's straps, one LVS short and two spacing markers there.
  Global route overflow tripled against R4 (1,688 against 523), and the
  cause is not found; the routed picture shows heavy Metal5 traffic across
  the field in the channels of bands 1 and 2. The next pass should look at
  that traffic (which nets, from where) before changing the floorplan.
- Electrical: six slew and ten capacitance misses at the slow corner that
  the ECO's repair did not reach, and four leaves of the west strip's line
  tree over the fanout limit (up to 20 against 8): the tree splits spans
  down to 150 um but not by count.
- Three of the project's own checks fail: flat setup -0.210 ns (a top
  timebase counter, and the partitions' `u_requant` count paths by
  0.19 ns), flat hold -0.006 ns at the fast corner at the partitions'
  configuration input registers, and the skew across both levels,
  0.961 ns against 0.7: with capacitance at sign-off's scale the
  partitions' flops come late (mean 4.58 ns) and the field's registers
  early (mean 4.14 ns). The balance stage took the partitions' insertion
  from their nominal view and the top's branches from global-route
  parasitics; the next pass should balance on extracted wires at
  sign-off's scale. The four-state check and the top's scan shift
  simulation now pass.
- The detailed route's pass limit (45, and 10 in each antenna round) was
  added while R8 ran; the layout comes from that stage run on R8's
  balanced database in a folder of its own, then copied into the build
  folder with its stamp (its inputs and script are the committed ones).
- `make signoff` was not run from a clean checkout in this pass.
- The TopMetal1 straps end 0.63 um beyond the die's north edge (2,348.01
  against 2,347.38 um), so the top's LEF reaches past its outline there;
  no check flags it.

Closed: the specification, the bit-exact model, the RTL of both levels, the
two self-checking benches with coverage and mutants, the cell-list script
and audit, constraints in both modes, the floorplans, scan chains stitched
and simulated through at both levels, the four-state check on both final
netlists, the partition routed to GDS with its views and signed off, and
the top routed to GDS with a whole sign-off run recorded and every miss on
the pending list. The hand-off views of both levels (GDS, LEF, Liberty at
three corners, netlist, SPEF, SDC) come from `make handoff`. `.ci/run`
(`make ci`) passed without a home folder on a clean clone of 7c91565 in
about 17 minutes. The run table is
[runs/README.rst](runs/README.rst), and the worst path of each mode and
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
