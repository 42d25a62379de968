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
The top `dbbc_bank` is routed to GDS, with the partitions' GDS merged in,
and its whole run in both modes gave `SIGNOFF OPEN`: 23 checks pass and
seven stay open (routing, antenna, drc, lvs, slack, clocks, electrical),
each on [signoff/pending](signoff/pending) with its figure
([runs/signoff_dbbc_bank.txt](runs/signoff_dbbc_bank.txt),
[runs/top_signoff.rst](runs/top_signoff.rst)). So the bank is not signed
off. Three of the project's own checks fail as well: flat setup, flat
skew across the levels, and the four-state check, where `scan_out` stays
unknown after reset since the chains now end on flops without reset.

Figures are from run R4, whose layout the flow files of this landing
build (each stage's content stamp matches them), on the RTL frozen at
62a9b44. The partition's figures come from its whole run
(`build/signoff_full_if`, run R1), the top's from its second whole run
(`build/signoff_full_bank`), and the flat ones from the project's checks
on both runs' netlists and parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, `smp_clk` 120 MHz, slow corner, 5% OCV, 250 ps | slack >= 0 | partition +0.238 ns; top -0.286 ns (open, epoch counter); flat -0.903 ns (open) | R1, R4 |
| hold, slow and fast, 50 ps, both modes | slack >= 0 | partition +0.069 ns; top +0.001 ns; flat +0.007 ns | R1, R4 |
| insertion delay to every flop and SRAM clock pin | <= 5.1 ns | 4.794 ns flat | R4, own check |
| skew across both levels | <= 0.7 ns | 1.133 ns flat (open); partition alone 0.326 ns; top by sign-off's measure 0.930 ns | R4, own check |
| port-register skew (sign-off, with macros) | <= 0.5 ns | partition passes; top 0.502 ns (open) | R1, R4 |
| clock-pin slew, typical corner | <= 150 ps | partition passes; top 262 ps at 29 pins (open) | R1, R4 |
| IF input delay / stream in and out / link in and out | 3.3 / 3.75 / 8.0 ns | in the SDC; `sdc`, `constrained` and `exceptions` pass at both levels | R1, R4 |
| partition utilisation | 58% | 58.00% at floorplan, 65.91% routed | R1, own check |
| channels between partitions | <= 30 um | 29.82 um | own check |
| top outline | 1.6:1 | 3,756.00 x 2,347.38 um (1.600) | R4 |
| static IR drop per rail | 3% (partition 1.0%, top 2.0%) | partition 0.089%; top 0.547% at the 736 feed points a net | R1, R4 |
| removed cells in final netlists | 0 | 0 in both levels' final netlists and DEFs | own check |
| DRC, LVS, antennas | clean | partition clean; top 793 DRC (NW.b1 792 at the SRAMs, M2.b 1), one LVS short and four routing shorts at north-edge pins, one antenna net (open) | R1, R4 |
| throughput, `TUNERS` = 4 | <= 8.0 cycles per payload word | 8.0 (goal passes) | R4 |
| latency, input register to requantized sample | <= 64 cycles, equal in all channels | 44 cycles | R1 |
| mutants caught | 85% of 30, 70% of 20 | partition 87% and 80%; top 90% and 85% | R1, R4 |
| coverage, lines and branches | 90% | partition 98.3% and 96.2%; top 98.8% and 97.2% | R1, R4 |
| cells | about 83,000 | 127,753 at both levels in sign-off's count; 132,500 synthesised (4 x 28,902 + 16,908) | R4, S3 |

The cell count is well over the estimate, mostly in flip-flops; the run
record [runs/tuners.rst](runs/tuners.rst) explains why `TUNERS` stays at 4.
The partition's mutants sit near the bar (26 of 30), since four survivors
cannot be seen by any bench, so a loaded machine can fail that check (see
[runs/partition_route.rst](runs/partition_route.rst)).

What stays open at the top, and why (details in
[runs/top_signoff.rst](runs/top_signoff.rst)):

- The timing ECO on the routed database stops in detailed route with
  DRT-1010 (a non-orthogonal wire on 77 nets at ports, partition pins and
  SRAM pins); the cause is not found. Without it, the epoch counters'
  setup (-0.286 ns), the leaf clock slews, the west tap's port skew, the
  `scan_en` tree's slew, 22 capacitance misses and one antenna net stay.
- `place_pins` put four configuration pins on the north edge onto a via
  stack from the top row's rail to a TopMetal1 strap (four shorts, one LVS
  short, one M2.b).
- The 1.0 um gaps between back-to-back SRAMs, and strips inside the upper
  SRAMs of three bands, break NW.b1 as the deck connects the wells.
- The flat skew: the tree is balanced on placement parasitics (0.405 ns
  flat there) and routing took it to 1.133 ns.
- A rerun with the first layout fixes together (R5) was stopped in
  detailed route: the wider SRAM gap moved the SRAMs off the track pitch
  and global-route overflow rose from 523 to 2,081.
- `make signoff` runs every step, but was not run from a clean checkout in
  this pass: the partition's whole run is from the previous landing, and
  the top's steps were run one by one on the build folder.

Closed: the specification, the bit-exact model, the RTL of both levels, the
two self-checking benches with coverage and mutants, the cell-list script
and audit, constraints in both modes, the floorplans, scan chains stitched
and simulated through at the partition (the top's run is to be repeated,
as its chain file changed under it), the partition routed to GDS with its views and signed off,
and the top routed to GDS with a whole sign-off run recorded and every miss
on the pending list. `make ci` passed on a clean clone of this landing's
flow in about 20 minutes. The run table is [runs/README.rst](runs/README.rst),
and the worst path of each mode and level is in
[runs/paths_worst.txt](runs/paths_worst.txt).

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
