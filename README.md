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

Release 1.1 is release 1.0 with the channel enable register (top address
`0x09`, one bit a channel) added as a functional ECO on the routed top.
Observations that record fewer than sixteen channels clear bits, and the
bank then neither writes nor sends those channels' blocks, so the
formatter's data rate drops with them; with no write to `0x09` the bank
behaves exactly as release 1.0. The partition is not touched. The release
1.0 RTL, benches and flow scripts stay as they were, so `make` rebuilds the
release 1.0 top exactly (the flow's stages now run at a pinned eight
threads), and the change is a patch in `eco/channel_enable/` applied to a
copy under `build/` plus a script in `flow/eco/channel_enable/` that edits
the rebuilt routed top ([doc/plan.rst](doc/plan.rst), "Release 1.1:
channel enable"; [runs/eco_channel_enable.rst](runs/eco_channel_enable.rst)).

The ECO top gave `SIGNOFF PASS` with 31 checks passed in both modes (run
R18), with `lock`, the `[frozen]` check (pins, outline and placement of
the release 1.0 top), `equiv` against the patched RTL synthesised afresh,
`rtl` against the patched RTL, and its goals: 134 cells added (limit 150,
under 1% of the top's 31,559 cells) and none moved, resized or removed.
Every own check passed on the ECO top: flat timing with both cell
Liberties, the clock targets, scan shift through the lengthened chains,
the four-state check, the audit (no removed cell in the functional ECO's
group) and the outline check. R18 ran on the workspace's build of the release 1.0
top, whose databases are those of release 1.0's run M3 (commit 6c46fec),
and the ECO run again from its stamps wrote the same layout byte for byte.
Figures of release 1.0 are from M3.

Release 1.1 is not signed off by a clean-clone run. `make signoff` with no
argument on a fresh clone of the release commit f1825f7 (run M4,
[runs/make_signoff.rst](runs/make_signoff.rst)) rebuilt the partition
equal to M3's up to its routed clock round, whose incremental route then
gave 51 of 43,678 nets other wires. The partition passed sign-off again.
The release 1.0 top built on it differed from M3's from its first repair
on, and its routed ECO ended its three rounds with one antenna violation
(ratio 201.91 against 200) and one SRAM output at 69.43 fF against its
64 fF limit, so its sign-off failed `antenna`, `electrical` and `record`
(setup +0.263 ns, met, against the +0.469 ns recorded from M3). The
channel enable ECO, which holds every released net, inherited both, and
its timing stage added three antenna misses of its own; that stage now
repairs antennas and keeps to sign-off's bars, and reproduces R18 on the
workspace build, and in a trial on M4's top it left only the two
inherited misses (not signed off). The ECO top's run of M4 also failed
`record` (setup +0.053 ns, met, against R18's +0.467 ns). These six misses
stand in `signoff/pending`. Pinning the flow at
eight threads (review row DR-29) is needed for a repeatable rebuild but not
enough.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, `smp_clk` 120 MHz, slow corner, 5% OCV, 250 ps | slack >= 0 | partition +0.138 ns; ECO top +0.467 ns (release top +0.469 ns); flat with the ECO top +0.164 ns with sign-off's Liberty, +0.001 ns with the kit's | R16, R18, own check |
| hold, slow and fast, 50 ps, both modes | slack >= 0 | partition +0.067 ns; ECO top +0.063 ns; flat +0.174 ns (slow) and +0.063 ns (fast) with sign-off's Liberty, +0.114 ns and +0.034 ns with the kit's | R16, R18, own check |
| insertion delay to every flop and SRAM clock pin | <= 5.1 ns | 4.765 ns flat with the ECO top | own check |
| skew across both levels (aim 0.60 ns) | <= 0.7 ns | 0.539 ns flat with the ECO top (release 0.546 ns) | own check |
| port-register skew (sign-off, with macros) | <= 0.5 ns | partition 0.090 ns; ECO top 0.221 ns | R16, R18 |
| clock-pin slew, typical corner | <= 150 ps | partition 108 ps; ECO top 78 ps | R16, R18 |
| IF input delay / stream in and out / link in and out | 3.3 / 3.75 / 8.0 ns | in the SDC; `sdc`, `constrained` and `exceptions` pass at both levels | R16, R18 |
| partition utilisation | 58% | 58.40% at floorplan, 68.06% routed | M3 |
| channels between partitions | <= 30 um | 29.82 um | M3 |
| outline (locked goals) | partition <= 1,327,600 um2; top <= 8,816,800 um2 | 2,438.88 x 544.32 um; 3,756.00 x 2,347.38 um (1.600); `goals` pass | R16, R18 |
| shapes past the outline | none | none in either level's GDS or LEF | own check |
| static IR drop per rail | 3% (partition 1.0%, top 2.0%) | partition 0.101%; ECO top 0.212% at the 736 feed points a net | R16, R18 |
| removed cells in final layouts | 0 | 0 in every stage group of both levels, the functional ECO's 172 cells included ([runs/audit](runs/audit)) | own check |
| DRC, LVS, antennas, routing, electrical | clean | clean at both levels | R16, R18 |
| throughput, `TUNERS` = 4, all channels enabled | <= 8.0 cycles per payload word | 8.0 (goal passes) | R18 |
| latency, input register to requantized sample | <= 64 cycles, equal in all channels | 44 cycles | R16 |
| mutants caught | 85% of 30, 70% of 20 | partition 93% and 90%; ECO top 90% and 95% | R16, R18 |
| coverage, lines and branches | 90% | partition 98.3% and 96.4%; ECO top 98.8% and 97.4% | R16, R18 |
| ECO cells added / moved | <= 150 / 0 | 134 / 0 (0 resized, 0 removed, 601 nets rerouted) | R18 |
| power, workload, typical corner | - | ECO top 316.9 mW; partition 68.0 mW | R18, R16 |
| cells | about 83,000 (estimate) | 127,953 logic cells over both levels in sign-off's count | R18 |

The cell count is well over the estimate of 83,000. The corrected planned
size is about 128,000 cells at `TUNERS` = 4, against about 122,000 cells
and 12 SRAMs at 3 and about 131,000 cells and 16 SRAMs at 4 after
synthesis; [doc/plan.rst](doc/plan.rst) gives the reason and the run
record [runs/tuners.rst](runs/tuners.rst) the weighing.

Closed: the specification, the bit-exact model, the RTL of both levels
(frozen at 62a9b44) and the release 1.1 patch, the two self-checking
benches with the ECO's three enable runs, coverage and mutants, the
cell-list script and its audit by stage, constraints in both modes, the
floorplans, scan chains stitched and simulated through at both levels,
the four-state check on both final netlists, both levels routed to GDS and
signed off, the channel enable ECO on the routed top signed off with its
`[frozen]` check, nothing past either outline, antenna figures in both
abstracts, the clock balanced on the routed trees of both levels, and the
hand-off package with its read-back. How the closure runs came about is in
[runs/closure.rst](runs/closure.rst); the run table is
[runs/README.rst](runs/README.rst).

Open points and weaknesses:

- The release does not rebuild exactly from a clean clone (run M4): the
  partition's routed clock round is not repeatable in its wires, and the
  release top built on it failed sign-off's `antenna` (one net) and
  `electrical` (one SRAM output) checks, which the ECO top inherited, and
  both tops' setup fell outside the recorded figures. The pending list
  holds these six rows. Release 1.1's sign-off therefore
  rests on R18 on the workspace's build of M3's databases, and the
  clean-clone run of release 1.1 is not signed off.
- The ECO's mutant draw passes with one mutant to spare (27 of 30). The
  mutant that gives the spare, the statistics reader's blank timer, is
  caught by a bench check on the spacing of one partition's statistics
  packets (at least 20 cycles) whose figure was measured on the RTL, not
  taken from the specification; a change of that latency would need the
  case measured again. The locked release notes on the test cases still
  call that mutant uncaught. The ECO's own survivor, channel (3,0)'s SRAM
  enable stuck at 1, changes only writes into a half that is rewritten
  before it is read, and the SRAM probe (`make eco-probe`) checks the
  enable pins of every disabled channel instead.
- The release 1.0 bench ends a segment at once when the segment is shorter
  than the previous one's end sample. The ECO bench's patch corrects this;
  no release case meets it, and the locked bench keeps it.
- A statistics snapshot can, by reading the model, be taken in the
  reader's blank time when an off-phase marker follows another marker by 8
  to 15 samples, far below the 1,024-sample minimum epoch; the packet would
  then carry the next epoch's count. This was found by reasoning and is not
  reproduced in RTL.
- Two of the 32 new flops hang on two new clock leaf buffers, driven from
  the tree nets above full leaves, because no leaf with a spare load lay
  within 150 um of the enable register.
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
- Six mutants survive at the two levels of release 1.0. For each, the test
  cases' notes argue why no in-spec input shows it at the ports; the top's
  sample-count saturation would need about 23 days of simulation.
- The top's antenna check reads only the gate and diffusion areas of the
  partition pins: OpenROAD's `check_antennas` ignores the partial metal
  areas that the abstract also carries, so the partition's own metal on a
  pin net is not counted at the top.
- No timing mode covers scan capture (`test_mode` 1, `scan_en` 0); the
  shift mode is timed.
- A GDS stream is not byte for byte repeatable (it carries its date), so a
  partition GDS streamed again after its sign-off run no longer matches
  that run, and the top's `lvs` then asks for the partition to be signed
  off again, as it did once while the ECO was tried.

## Hand-off

`make handoff` writes the views of release 1.1 into `build/handoff`: the
partition's of release 1.0 and the ECO top's, each with GDS, LEF with
antenna figures, Liberty at slow, typical and fast, netlist, SPEF for each
corner and SDC for each mode, and a manifest of checksums tied to the
commit and the sign-off runs (R16 and R18). `make handoff-check` reads them
back in KLayout and OpenSTA
([runs/handoff_readback.rst](runs/handoff_readback.rst)). `make audit` and
`make eco-audit` write the cell-list audit of each level by stage; the
release runs' reports are in [runs/audit](runs/audit).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0: `if/` partition, `top/` top level, `common/` wrappers |
| `eco/channel_enable/` | release 1.1: the RTL and bench patches, the enable cases and their generator, the SRAM probe |
| `model/` | bit-exact Python model of the bank |
| `tb/`, `tests/` | self-checking benches, test cases and their generators, unit tests, four-state and scan checks |
| `flow/` | synthesis, constraints, floorplan, power grid, placement, clock and ECO scripts per level, the channel enable ECO (`flow/eco/`), the cell-list scripts and the own checks |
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
audit and read-back checks failing on bad inputs, the bench checks on
faulty RTL, and every locked test case regenerated bit for bit from the
model), `signoff run --only lock,design,bench,coverage,mutants` at both
levels and on the channel enable ECO's patched RTL and bench, the SRAM
probe of the ECO (which must also fail on the release 1.0 RTL),
`signoff run --early` at both levels, the four-state check, synthesis and
placement of `dbbc_if`, and the floorplan check. `.ci/run` calls it on a
clean clone; it passed without a home folder on a clean clone of a404973
(after the release run's fixes) in 19 minutes, on a machine shared with the
release run.
