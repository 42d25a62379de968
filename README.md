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

![Routed top level, run R27](runs/pictures/dbbc_bank_final.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports,
registers and packet formats in [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst), and the
release notes in [doc/release.rst](doc/release.rst).

## Status

Release 1.3 puts an antenna diode (`sg13g2_antennanp`) beside every gate
at the edge of the top's hardened blocks: each SRAM input, each partition
input and each top gate that a partition output drives, 2,968 gates
(`flow/lib/diodes.tcl`). The SRAM and partition views carry only part of
the metal behind their pins, so OpenROAD's antenna check and sign-off's
pass gates that a stricter reading of the merged GDS puts over the ratio
of 200 (227.1 at an SRAM address input of the release 1.2 flow's top, run
A1). After detailed routing, both levels also put a diode beside each
gate that OpenROAD's check reads at 190 or more (`flow/lib/antennas.tcl`),
since that check and the kit's deck read a ratio up to about 1.5% apart.
`make antenna-strict`, which runs the kit's antenna deck with a driver's or
diode's diffusion counted only from the metal that joins it, is a step of
`make signoff` and fails on any gate over 200. The partition's setup
repairs after the tree keep a margin of 0.1 ns, so that every instance's
internal paths stay positive at the top with either cell Liberty. The RTL
and the benches are release 1.2's; both levels are laid out again
([runs/release_1_3.rst](runs/release_1_3.rst),
[runs/antenna_strict.rst](runs/antenna_strict.rst)).

Release 1.3 is closed at ba5a500: both levels pass `signoff`, the
partition by run R26 (`make THREADS=4 signoff-if SIGNOFF_FLAGS=--record`,
`SIGNOFF PASS`, 28 checks) and the top by run R27 (`make THREADS=4
signoff-bank SIGNOFF_FLAGS=--record`, `SIGNOFF PASS`, 30 checks), both in
both modes with `lock` and the locked goals, and every other step of
`make signoff` passes on them: the strict antenna reading (run A4, no gate
over 200), flat timing with both cell Liberties (setup +0.286 ns with
sign-off's and +0.114 ns with the kit's newer one), the clock targets,
partition targets, outline, four-state check, reset sweep, `clock-slew`,
the audit by stage (no removed cell) and the scan shift through every
chain. Both levels were laid out in this checkout, whose build folder held
the previous layouts, make redoing by content each stage whose inputs
changed; the steps ran as make targets of their own, not as one `make
signoff`, and not in a fresh clone. The figures below are R26's, R27's
and the own checks' at ba5a500 unless the table names another run
([runs/release_1_3.rst](runs/release_1_3.rst)).

The first release 1.3 layouts (R23 to R25, at c97ecb7 and 3914d00) passed
`signoff` but missed two own checks, the strict antenna reading at three
plain top gates (up to 202.4) and flat setup with the kit's Liberty
(-0.001 ns at a partition count path); ba5a500 repairs both.

Release 1.2 was signed off by run M5, `make THREADS=4 signoff
SIGNOFF_FLAGS=--record` in a fresh clone with an empty build folder
(partition R21, top R22; [runs/make_signoff.rst](runs/make_signoff.rst)).

Release 1.2 repairs four faults of the top's RTL and lays the top out
afresh: a statistics packet could carry the next epoch's count, a write to
the epoch load register (`0x08`) could not withdraw a pending load, the
channel enable numbering and the partitions' `TUNERS` were wrong for
`TUNERS` other than 4, and a reset of one clock domain alone cleared the
configuration link's registers of the other domain at any point of its
clock cycle. It keeps the channel enable register (`0x09`) of release 1.1.
The released RTL and benches stay as they were; the changes are patches in
`eco/channel_enable/` and `eco/top_repairs/` that make applies to a copy
under `build/`, and the top is built from that copy
([doc/plan.rst](doc/plan.rst), "Releases 1.1 and 1.2";
[runs/release_1_2.rst](runs/release_1_2.rst)). The partition's RTL is not
touched. Each repair has a test that fails before it and passes after it:
a bench run for the statistics count and the epoch load, a runner at
`TUNERS` 3, 4 and 5, and a timing simulation of the link's netlist with
each reset swept across the other clock's cycle.

The release 1.1 ECO, which the new layout no longer needs, stays in the
tree outside the build and CI: `flow/eco.mk` and `flow/eco/channel_enable/`
build and sign off release 1.1 at commit a062f62.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, `smp_clk` 120 MHz, slow corner, 5% OCV, 250 ps | slack >= 0 | partition +0.260 ns; top +0.579 ns; flat +0.286 ns with sign-off's Liberty, +0.114 ns with the kit's | R26, R27, own check |
| hold, slow and fast, 50 ps, both modes | slack >= 0 | partition +0.067 ns; top +0.047 ns; flat +0.213 ns (slow) and +0.037 ns (fast) with sign-off's Liberty, +0.146 ns and +0.021 ns with the kit's | R26, R27, own check |
| insertion delay to every flop and SRAM clock pin | <= 5.1 ns | 4.740 ns flat | own check |
| skew across both levels (aim 0.60 ns) | <= 0.7 ns | 0.543 ns flat | own check |
| port-register skew (sign-off, with macros) | <= 0.5 ns | partition 0.092 ns; top 0.182 ns | R26, R27 |
| clock-pin slew, typical corner | <= 150 ps | partition 118 ps; top 77 ps | R26, R27 |
| IF input delay / stream in and out / link in and out | 3.3 / 3.75 / 8.0 ns | in the SDC; `sdc`, `constrained` and `exceptions` pass at both levels | R26, R27 |
| partition utilisation | 58% | 58.40% at floorplan, 68.04% routed | own check |
| channels between partitions | <= 30 um | 29.82 um | own check |
| outline (locked goals) | partition <= 1,327,600 um2; top <= 8,816,800 um2 | 2,438.88 x 544.32 um; 3,756.00 x 2,347.38 um (1.600); `goals` pass | R26, R27 |
| shapes past the outline | none | none in either level's GDS or LEF | own check |
| static IR drop per rail | 3% (partition 1.0%, top 2.0%) | partition 0.101%; top 0.211% at the 736 feed points a net | R26, R27 |
| removed cells in final layouts | 0 | 0 in every stage group of both levels ([runs/audit](runs/audit)) | own check |
| DRC, LVS, antennas, routing, electrical | clean | clean at both levels | R26, R27 |
| antenna ratio of the merged top, diffusion counted from the joining metal | <= 200 | no gate over 200 | A4 |
| throughput, `TUNERS` = 4, all channels enabled | <= 8.0 cycles per payload word | 8.0 (goal passes) | R27 |
| latency, input register to requantized sample | <= 64 cycles, equal in all channels | 44 cycles | R26 |
| mutants caught | 85% of 30, 70% of 20 | partition 93% and 90%; top 90% and 95% | R26, R27 |
| coverage, lines and branches | 90% | partition 98.3% and 96.4%; top 98.8% and 97.4% | R26, R27 |
| reset crossing of the configuration link | no register of a domain changes off its clock's edge | no fault in 1,657 timed runs; 29 and 160 faulty offsets before the repair | own check |
| power, workload, typical corner | - | top 317.8 mW; partition 67.9 mW | R27, R26 |
| cells | about 83,000 (estimate) | 127,842 logic cells over both levels in sign-off's count | R27 |

The cell count is well over the estimate of 83,000. The corrected planned
size is about 128,000 cells at `TUNERS` = 4; [doc/plan.rst](doc/plan.rst)
gives the reason and [runs/tuners.rst](runs/tuners.rst) the weighing.

Closed: the specification, the bit-exact model, the RTL of both levels
(release 1.0 frozen at 62a9b44) with the patches of releases 1.1 and 1.2,
the two self-checking benches with the channel enable and repair runs,
coverage and mutants, the cell-list script and its audit by stage,
constraints in both modes, the floorplans, scan chains stitched and
simulated through at both levels, the four-state check on both final
netlists, both levels routed to GDS and signed off, nothing past either
outline, antenna figures in both abstracts, the clock balanced on the
routed trees of both levels, and the hand-off package with its read-back.
How the earlier closure runs came about is in
[runs/closure.rst](runs/closure.rst); the run table is
[runs/README.rst](runs/README.rst).

Open points and weaknesses:

- A rebuild is not exact. The partition's second routed clock round gave
  other wires to some nets in two runs from the same database in this
  session, and the top built on the rebuilt partition differs: M5's top
  and the workspace's (R20) differ in their routed ECO and meet setup by
  +0.550 ns and +0.527 ns. Both passed every sign-off check; R20 failed
  only `record`, against release 1.0's recorded figures.
- The top's routed ECO needed a direct upsizing of drivers that the
  extracted wires read over their capacitance limit, because its repair
  works on the incremental route's estimates (two pins at 309 fF against
  300 fF in the first R20 layout).
- After `smp_rst_n` falls alone, the link takes up to two more words before
  `cfg_ready` falls; they are dropped with the packet in progress. The
  release 1.0 bench, which fails any word taken while a reset is low, fails
  `reset_sample` on the repaired RTL; the patched bench allows those two
  edges.
- The reset sweep times the link alone with a wire-load model and ideal
  clocks, at the slow corner, and models a violation as an unknown until
  the next clean edge; it leaves out the ARM and cancel paths and
  `test_mode`. It reports setup violations at the FIFO word that a link
  reset catches being written, which lies past the cleared write pointer,
  and does not count them as faults.
- The `TUNERS` 3 and 5 builds are checked by simulation only
  (`tests/tuners/run_tuners.py`); only `TUNERS` = 4 is laid out.
- Release 1.3 was built and checked in this checkout, whose build folder
  held the previous layouts, not in a fresh clone, and its own checks ran
  as separate make targets, not as one `make signoff` (see Status). The
  partition's clock ECO stage began before the last change to
  `flow/lib/antennas.tcl` (a pin at 98% of the antenna limit or more may
  get a second diode); no such pin came up in that stage, and its content
  stamp was written for the committed files without running it again
  ([runs/release_1_3.rst](runs/release_1_3.rst)).
- Nine gates of the final top, eight IF data inputs of `u_if2` and the
  hold buffer `hold16540` on `stat_rdata[73]`, have their diodes farther
  than 25 um away, in the crowded strips beside the partitions' pins; the
  strict reading finds nothing at them.
- The strict deck's report lists only the gates at or over its limits, so
  a clean layout gives no margin figure. The diodes' margin rests on
  OpenROAD's reading, which put the three gates that the deck read at
  200.4 to 202.4 in R25 at 199.1 to 199.8; the flow gives a diode to each
  gate at 190 or more. A diode stands within 25 um of its gate, and the
  router chooses the metal on which it joins the net, so only the reading
  of the final layout shows that it protects the gate.
- The antenna rounds after detailed routing stop after three; a gate still
  within the margin then stays, listed in the stage's log.
- The antenna rounds' incremental global route is given no congestion
  report file, and OpenROAD then writes its congestion report, when there
  is one, to a file with an unreadable name in the working folder. Such
  files are not results of the flow.
- Against R25, the top's sign-off hold fell from +0.062 ns to +0.047 ns,
  and flat hold at the fast corner from +0.062 ns to +0.037 ns with
  sign-off's Liberty and from +0.033 ns to +0.021 ns with the kit's; each
  is met.
- The cycle counts at the ports that the plan and the interface give for
  each `TUNERS` (latencies, time in flight, outcome windows) are measured
  by `make port-timing` (run T1, [runs/port_timing.rst](runs/port_timing.rst)),
  which compares them with nothing and runs in neither CI nor `make signoff`.
- The unit tests of `cfg_link` and `block_path` (`tests/unit/`) exercise
  the release 1.0 RTL; the current top's function is checked by the bank
  bench and the runner above.
- The mutant draw of the top passes with one mutant to spare (27 of 30).
  Four survive: the sample count saturating, `u_if2.reg_wdata_pin` never
  reset and the arbiter's statistics word load, whose arguments are in the
  test cases' notes, and channel (3,0)'s SRAM enable stuck at 1, which the
  SRAM probe checks instead (`make ci-probe`).
- The top's IF input registers are clocked 0.15 to 0.5 ns after the
  register that the port budgets count from, so their hold rests on the
  routed ECO's hold buffers in the west strip.
- The partition's tree stage pads about 1,050 leaves on placement
  estimates, and its routed stage corrects 200 of them; the partition's
  clock power is 24.1 mW.
- The top still balances first on global route, which reads clock nets
  longer than detailed route does; the routed clock stage brings the spread
  under the limit ([runs/clock_balance.rst](runs/clock_balance.rst)).
- The top's antenna check reads only the gate and diffusion areas of the
  partition pins: OpenROAD's `check_antennas` ignores the partial metal
  areas that the abstract also carries. The diodes at the partitions' pins
  and the strict reading of the merged layout stand in for it.
- No timing mode covers scan capture (`test_mode` 1, `scan_en` 0); the
  shift mode is timed.
- A GDS stream is not byte for byte repeatable (it carries its date), so a
  partition GDS streamed again after its sign-off run no longer matches
  that run, and the top's `lvs` then asks for the partition to be signed
  off again.
- The release 1.0 bench ends a segment at once when it is shorter than the
  previous one's end sample; the channel enable's bench patch corrects it.

## Hand-off

`make handoff` writes the views of the current build into `build/handoff`: for
each level GDS, LEF with antenna figures, Liberty at slow, typical and
fast, netlist, SPEF for each corner and SDC for each mode, and a manifest
of checksums tied to the commit and the sign-off runs. `make
handoff-check` reads them back in KLayout and OpenSTA; on M5's build it
passed, with every compared slack equal to sign-off's
([runs/handoff_readback.rst](runs/handoff_readback.rst)). Release 1.3's
package, written from R26's and R27's views at ba5a500, read back alike.
`make audit` writes the cell-list audit of each level by stage; R26's and
R27's reports are in [runs/audit](runs/audit).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0: `if/` partition, `top/` top level, `common/` wrappers |
| `eco/channel_enable/` | release 1.1: the RTL and bench patches, the enable cases and their generator, the SRAM probe |
| `eco/top_repairs/` | release 1.2: the RTL and bench patches, the repair cases and their generator, the `TUNERS` bench and the link's reset sweep |
| `model/` | bit-exact Python model of the bank |
| `tb/`, `tests/` | self-checking benches, test cases and their generators, unit tests, four-state and scan checks |
| `flow/` | synthesis, constraints, floorplan, power grid, placement, clock and ECO scripts per level, the cell-list scripts and the own checks; the release 1.1 ECO (`flow/eco.mk`, `flow/eco/`), outside the build |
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
strict antenna, audit and read-back checks failing on bad inputs, the bench checks on
faulty RTL, and every locked test case regenerated bit for bit from the
model), `signoff run --only lock,design,bench,coverage,mutants` at both
levels (the top on the patched RTL and bench), the SRAM probe of the
channel enable (which must also fail on the release 1.0 RTL), the
`TUNERS` 3, 4 and 5 runner, `signoff run --early` at both levels, the
four-state check, synthesis and placement of `dbbc_if`, and the floorplan
check. The link's reset sweep runs in `make signoff`, not in CI. `.ci/run`
calls it on a clean clone; it passed without a home folder on clean
clones of bd6a0d6 (19 minutes, beside the release run), 9d6f05f (14
minutes), 0deaccd (17 minutes), 3914d00 (19 minutes, beside the top's
layout run) and ba5a500 (16 minutes, beside the top's layout run).
