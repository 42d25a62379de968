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
the integration notes in [doc/integration.rst](doc/integration.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst), and the
release notes in [doc/release.rst](doc/release.rst).

## Status

Release 1.0 is commit 6c46fec, and it is signed off. `make THREADS=8
signoff` on a fresh clone of 6c46fec rebuilt both levels to GDS and ran
both whole sign-off runs and every own check, and ended `signoff: PASS`
(run M3, [runs/make_signoff.rst](runs/make_signoff.rst)). The partition
`dbbc_if` gave `SIGNOFF PASS` with 28 checks passed (run R16,
[runs/signoff_dbbc_if.txt](runs/signoff_dbbc_if.txt)) and the top
`dbbc_bank`, routed to GDS with the partitions' GDS merged in, gave
`SIGNOFF PASS` with 30 checks passed in both modes (run R17,
[runs/signoff_dbbc_bank.txt](runs/signoff_dbbc_bank.txt)), both with
`lock` and the locked outline goals. Flat timing passed with both cell
Liberties, the sign-off one and the kit's, and the pending list is empty.
The first release run, M2 on commit 4ef28e5, had failed flat timing with
the kit's Liberty (hold -0.035 ns at six IF input registers); the top's
routed ECO now chooses the port budgets' reference register on the
extracted wires, as sign-off does ([runs/closure.rst](runs/closure.rst),
runs E1 to E4). Every figure below is from run M3 unless another run is
named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, `smp_clk` 120 MHz, slow corner, 5% OCV, 250 ps | slack >= 0 | partition +0.138 ns; top +0.469 ns; flat +0.164 ns with sign-off's Liberty, +0.001 ns with the kit's | R16, R17, own check |
| hold, slow and fast, 50 ps, both modes | slack >= 0 | partition +0.067 ns; top +0.062 ns; flat +0.173 ns (slow) and +0.062 ns (fast) with sign-off's Liberty, +0.113 ns and +0.034 ns with the kit's | R16, R17, own check |
| insertion delay to every flop and SRAM clock pin | <= 5.1 ns | 4.765 ns flat | own check |
| skew across both levels (aim 0.60 ns) | <= 0.7 ns | 0.546 ns flat; partition alone 0.209 ns from its pin | own check, R16 |
| port-register skew (sign-off, with macros) | <= 0.5 ns | partition 0.090 ns; top 0.265 ns | R16, R17 |
| clock-pin slew, typical corner | <= 150 ps | partition 108 ps; top 78 ps | R16, R17 |
| IF input delay / stream in and out / link in and out | 3.3 / 3.75 / 8.0 ns | in the SDC; `sdc`, `constrained` and `exceptions` pass at both levels | R16, R17 |
| partition utilisation | 58% | 58.40% at floorplan, 68.06% routed | own check |
| channels between partitions | <= 30 um | 29.82 um | own check |
| outline (locked goals) | partition <= 1,327,600 um2; top <= 8,816,800 um2 | 2,438.88 x 544.32 um; 3,756.00 x 2,347.38 um (1.600); `goals` pass | R16, R17 |
| shapes past the outline | none | none in either level's GDS or LEF | own check |
| static IR drop per rail | 3% (partition 1.0%, top 2.0%) | partition 0.101%; top 0.178% and 0.212% at the 736 feed points a net | R16, R17 |
| removed cells in final layouts | 0 | 0 in every stage group of both levels ([runs/audit](runs/audit)) | own check |
| DRC, LVS, antennas, routing, electrical | clean | clean at both levels; the top's antenna check covers the partition inputs | R16, R17 |
| throughput, `TUNERS` = 4 | <= 8.0 cycles per payload word | 8.0 (goal passes) | R17 |
| latency, input register to requantized sample | <= 64 cycles, equal in all channels | 44 cycles | R16 |
| mutants caught | 85% of 30, 70% of 20 | partition 93% and 90%; top 90% and 95% | R16, R17 |
| coverage, lines and branches | 90% | partition 98.3% and 96.4%; top 98.8% and 97.4% | R16, R17 |
| power, workload, typical corner | - | top 316.7 mW; partition 68.0 mW | R17, R16 |
| cells | about 83,000 (estimate) | 127,753 logic cells over both levels in sign-off's count; 177,679 placed with buffers and clock cells | R16, R17 |

The cell count is well over the estimate of 83,000. The corrected planned
size is about 128,000 cells at `TUNERS` = 4, against about 122,000 cells
and 12 SRAMs at 3 and about 131,000 cells and 16 SRAMs at 4 after
synthesis; [doc/plan.rst](doc/plan.rst) gives the reason and the run
record [runs/tuners.rst](runs/tuners.rst) the weighing.

Closed: the specification, the bit-exact model, the RTL of both levels
(frozen at 62a9b44), the two self-checking benches with coverage and
mutants, the cell-list script and its audit by stage, constraints in both
modes, the floorplans, scan chains stitched and simulated through at both
levels, the four-state check on both final netlists, both levels routed
to GDS and signed off, nothing past either outline, antenna figures in
both abstracts, the clock balanced on the routed trees of both levels, and
the hand-off package with its read-back. How the closure runs came about
is in [runs/closure.rst](runs/closure.rst); the run table is
[runs/README.rst](runs/README.rst).

Open points and weaknesses:

- The kit's newer cell Liberty (0.1.4) reads the partition slower than
  sign-off's (0.1.3): flat setup with it is met by 1 ps, at the
  partitions' `u_requant` count paths, and the hand-off read-back with it,
  recorded and not judged, reads the partition alone at -0.030 ns of
  setup. Sign-off and the flat check with sign-off's Liberty meet setup by
  +0.138 ns and +0.164 ns there.
- The top's IF input registers are clocked 0.15 to 0.5 ns after the
  register that the port budgets count from, at the end of the west
  strip's tree, so their hold rests on 171 hold buffers of the routed ECO
  in a strip 30 um wide. A larger hold margin there did not route
  (runs E1 and E2 in [runs/closure.rst](runs/closure.rst)).
- The partition's tree stage pads about 1,050 leaves on placement
  estimates, and its routed stage corrects 200 of them; the partition's
  clock power is 24.1 mW against 20.3 mW in R1.
- The top still balances first on global route, which reads clock nets 38%
  longer than detailed route does. The routed clock stage takes the spread
  from 0.730 to 0.528 ns; without it the top would miss the 0.7 ns skew
  limit ([runs/clock_balance.rst](runs/clock_balance.rst)).
- Six mutants survive at the two levels. For each, the test cases' notes
  argue why no in-spec input shows it at the ports; the top's sample-count
  saturation would need about 23 days of simulation.
- The top's antenna check reads only the gate and diffusion areas of the
  partition pins: OpenROAD's `check_antennas` ignores the partial metal
  areas that the abstract also carries, so the partition's own metal on a
  pin net is not counted at the top.
- No timing mode covers scan capture (`test_mode` 1, `scan_en` 0); the
  shift mode is timed.

## Hand-off

`make handoff` writes each level's views into `build/handoff`: GDS, LEF
with antenna figures, Liberty at slow, typical and fast, netlist, SPEF for
each corner and SDC for each mode, with a manifest of checksums tied to the
commit and the sign-off runs. `make handoff-check` reads them back in
KLayout and OpenSTA ([runs/handoff_readback.rst](runs/handoff_readback.rst)).
`make audit` writes the cell-list audit of each level by stage; the
release run's reports are in [runs/audit](runs/audit).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `if/` partition, `top/` top level, `common/` wrappers |
| `model/` | bit-exact Python model of the bank |
| `tb/`, `tests/` | self-checking benches, test cases and their generators, unit tests, four-state and scan checks |
| `flow/` | synthesis, constraints, floorplan, power grid, placement, clock and ECO scripts per level, the cell-list scripts and the own checks |
| `signoff/` | sign-off configuration per level, locked limits, pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools

The flow uses the tools installed on the machine: Yosys 0.69 with
`read_slang`, OpenROAD 26Q2 and OpenSTA, Verilator 5.046, Icarus Verilog
13, KLayout with its Python module, Python 3.11 with NumPy and pytest, and
the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the machine's `signoff`
command, which this project needs and does not contain: only its
`SIGNOFF PASS` counts as signed off.

## Test command

    make ci

It runs the unit, model and cell-list tests (with the outline, antenna,
audit and read-back checks failing on bad inputs, and the bench checks on
faulty RTL), `signoff run --only lock,design,bench,coverage,mutants` and
`signoff run --early` at both levels, the four-state check, synthesis and
placement of `dbbc_if`, and the floorplan check. `.ci/run` calls it on a
clean clone; it passed without a home folder on a clean clone of 9e5492a
(the release record) in 13 minutes.
