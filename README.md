# Qomolangma-DSYNC

Qomolangma-DSYNC (level `dsync`) is the GMP demapper and desynchronizer for the
SDI clients of a broadcast-over-OTN transport chip. It takes the payload of
five SDI channels from the ODU demultiplexer as one 128-bit beat stream,
extracts each client's bytes by the GMP sigma-delta rule, buffers them in four
256x64 SRAMs per channel and sends them to the serializers as valid-gated
40-bit pairs, with a 32-bit frequency word per channel from a second-order
jitter filter. Configuration and status ride a register ring on clk_ring.
Channels 3 and 4 and their SRAMs are on the switched supply VDD_SW. The block
is built in IHP SG13G2 at 155 MHz as one flat level.

<img src="doc/images/dsync_cells.png" alt="Placed cells of dsync by unit and by supply, layout L40" width="560">

## Releases

A fresh clone carries no tags, so the releases are listed here with the
commit that each was built from.

| Release | Layout | Built from | Sign-off |
|---|---|---|---|
| 1.1 | L40 | commit f28e145 (tag v1.1 where tags were fetched) | recorded whole run of `make signoff` on a clean checkout of commit e0071ff, SIGNOFF PASS with the kit's extra DRC rules; `make release` on a clean checkout of commit f28e145, SIGNOFF PASS (runs/r13_release.rst) |
| 1.0 | L38 | commit 173c7fa (tag v1.0) | recorded run on commit 6f0bb31 and `make release` on commit 173c7fa, SIGNOFF PASS without the extra rules (runs/r10_release.rst) |

Release 1.0 stays buildable from a clean checkout of commit 173c7fa, which
holds every layout input of L38; release 1.1 changed nothing in that commit.
Its `make signoff` was not run again for release 1.1.

## Targets and results

The block is **signed off** as release 1.1: the whole sign-off of layout L40,
run by `make signoff` from a clean checkout of commit e0071ff with the kit's
extra DRC rules applied, gives SIGNOFF PASS at dsync with no check open
(signoff/pending holds only the tb: rows that list the bench's weak points).
That run passed all 29 checks that apply (frozen, rebuilt, levels and
faults had nothing to judge), ran every own check with its twin, and recorded
its figures in runs/signoff.csv and runs/signoff_summary.txt (commit f28e145).
`make release` on a clean checkout of commit f28e145 rebuilt the same layout
and passed the release bars (SIGNOFF PASS, 30 checks, the record check among them with 20 of 20 figures; runs/r13_release.rst). The commits
after f28e145 change only README.md, doc/ and runs/. L40 in the source column
names the recorded run, whose figures the release run repeated; the L38
column gives release 1.0's figures for comparison.

| Target | Limit | Result, L40 (release 1.1) | L38 (release 1.0) | Source |
|---|---|---|---|---|
| clk_core setup, slow corner, OCV | 155 MHz (6.451 ns) | met, +0.385 ns (aim +0.05 ns) | +0.162 ns | sign-off slack |
| Hold, fast and slow corners | 0 ns | met, +0.054 ns at the fast corner (aim +0.05 ns met) | +0.094 ns | sign-off slack |
| clk_ring and shift mode | 25 MHz | met (shift setup +9.654 ns) | met | sign-off slack |
| Port-register skew, every corner | 0.5 ns of the mean (aim 0.30 ns) | clk_core 0.210 ns slow, 0.135 ns typical, 0.132 ns fast; clk_ring 0.075, 0.034 and 0.025 ns (limit 1.2 ns) | clk_core 0.474, 0.367, 0.297 ns | sign-off clocks |
| Mean insertion delay, clk_core, slow corner | none (target 2.0 ns, specification 6.1) | 2.097 ns: **target missed by 0.097 ns** (typical 1.337 ns, fast 0.915 ns) | 2.654 ns | sign-off clocks |
| Port-register skew and insertion delay, own script | 0.5 ns of the mean | clk_core 0.197 ns, mean insertion at the port registers 1.941 ns (1.744 to 2.033 ns); clk_ring 0.026 ns (flow parasitics, slow corner) | 0.313 ns, 2.474 ns | scripts/port_clocks |
| Clock slew, typical corner | 150 ps (aim 130 ps) | 115.8 ps | 126.2 ps | sign-off clocks |
| Hold buffers, flow at global route | aim: no more than L38 | 2,235 | 2,248 | make clock-figures, run record r12 |
| Clock tree power, peak workload window, typical | none | 60.7 mW of 227.5 mW (4,645 cells) | 62.0 mW of 229.2 mW | sign-off power, per instance |
| Slew, capacitance, fanout, port buffers | kit and SDC limits | met: no pin over in any mode or corner; worst slew 0.274 ns of 0.595 ns, at an SRAM address pin, slow corner | met | sign-off electrical |
| Payload words per cycle | at least 1.0 | 1.0000 | 1.0000 | sign-off bench, workload run |
| Pair rate, slowest channel | at least 74.2 M/s | 74.252 M/s | 74.252 M/s | sign-off bench, workload run |
| Payload port to write port | at most 8 cycles, equal on every channel | 6 cycles by design; first pair 19 cycles after the fill's beat on every channel | same | bench |
| Cells without synthesis buffers | planned 105,000, at most 210,000 | 94,039 at NUM_CHAN = 5 (103,030 as the sign-off counts them) | same netlist | scripts/count_cells; sign-off size |
| Outline, the L's bounding box | at most 8,090,000 um2 | 8,080,147 um2 (side 2,842.56 um) | 8,080,147 um2 | sign-off goals |
| Utilization over the L, own check | 72% (specification 13.1) | 69.2% placed, 71.6% finished | 69.2%, 71.5% | scripts/check_floorplan |
| Static IR drop per rail at the peak workload's power | 1.6% | VDD 0.869%, VDD_SW 0.160%, VSS 0.745% at 227.5 mW | 0.885%, 0.154%, 0.750% | sign-off ir and power |
| Static IR drop at 1.25 times that power | 2% | VDD 1.087%, VDD_SW 0.201%, VSS 0.932% | 1.106%, 0.192%, 0.938% | scripts/ir_scaled |
| Router violations, opens, shorts | 0 | 0 violations, 0 of 131,075 nets open, 0 shorts | 0 | sign-off routing |
| DRC and LVS on both rails | clean | both clean: 862 DRC rules, the kit's extra rules included (590 without them); LVS compared 235,622 instances and 131,078 nets | clean without the extra rules | sign-off drc, lvs |
| Equivalence, final netlist with RTL | proved | proved: 383 outputs, 23,799 registers and 5,640 macro inputs equal to the synthesized netlist and to the RTL | proved | sign-off equiv and rtl; make equivalence |
| Four-state domain off and on | under 50,000 cycles, nothing unknown past a clamp | 18,788 cycles (VDD_SW off at cycle 9,376, on at 13,940), pass | pass | tools/sim_domain_x.sh |
| No control output unknown after reset | none | 2,692 cycles, pass | pass | tools/sim_reset_x.sh |
| Overflow run's last case: overflow and underflow of channel 4 in consecutive cycles | must meet | pass in the L40 and release runs; moved by one cycle it fails (overflow at cycle 37,136, underflow at 37,137 in run record r11) | not checked | make overflow-meet (tools/sim_overflow_meet.sh) |
| Every PD_SW output clamped on VDD | all | 254 outputs through 254 clamps, pass | pass | scripts/check_clamps |
| Scan shift through every chain | all | 32 chains, 23,794 flops, longest 802, pass | pass | scripts/scan_shift_sim |
| Coverage, lines and branches, the design's own bench | 90% | 98.7% lines, 95.0% branches | 98.7%, 95.0% | sign-off coverage |
| Mutants, the design's own bench | 26 of 30 and 14 of 20 | 27 of 30 (90%) and 18 of 20 (90%); mutants 6 and 19 set aside by rule and redrawn | 27 of 30, 18 of 20 | sign-off mutants |

Each own script has a twin that runs it on a corrupted copy (a cut chain, a
bypassed clamp, a cell in the notch, a resistive clock wire, a raised drop,
the overflow run's last case moved by one cycle) and must fail; in the L40
run each failed as it should (scan shift: 18 broken chains; clamps,
floorplan, port clocks and IR scaled: one finding each; the overflow case:
its two events not in consecutive cycles). The block is one flat level, so
there is no flat-timing script across a hierarchy.

## What is closed and open

Closed: the RTL of every unit at full size (RTL freeze at commit b7daf53), the
bench with twelve runs and a frame-jitter bench, the workload figures,
four-state reset and domain runs, coverage and the mutant score on the
design's own bench, equivalence of the synthesized and finished netlists with
the RTL (in CI), constraints in three modes with their crossings, and a routed
full-size layout that meets every limit in every mode and corner, now with
the kit's extra DRC rules applied. Release 1.1 made the clock tree balanced
(run record r12, reviewed in the Qomolangma-DSYNC Design Review, section 3):
the port registers lie within 0.210 ns of the mean at the slow corner
against 0.474 ns, the mean insertion fell from 2.654 to 2.097 ns, clock-pin
slew from 126.2 to 115.8 ps, setup rose from +0.162 to +0.385 ns, and hold
buffers at global route fell from 2,248 to 2,235. The overflow run now proves
that its last case happened. The hand-off views are built and checked by
`make views` (doc/integration.rst). Run records r06 to r13 in runs/ give the
steps, with the failed runs.

Open:

- The specification's target of 2.0 ns of mean insertion at the slow corner
  is missed by 0.097 ns (2.097 ns). Three structures were tried: two designed
  trunks (run records r07 and r12), which lost on hold buffers, clock power
  and setup because neighbouring registers in different taps shared too
  little clock path, and the builder's tree balanced, which is adopted. The
  floor is the tree's depth from the notch to the outer corners of both arms
  (16 to 21 cells); the balanced tree gave up the late tail, not depth.
- The tree builder treats its skew argument as an aim, not a bound; the flow
  does not stop when a tree passes it (Design Review, case D1). The
  sign-off's port-skew check and scripts/port_clocks judge the result.
- Hold at the fast corner is +0.054 ns, against +0.094 ns on L38, 4 ps over
  the aim of +0.05 ns.
- The bench's weak points, each a tb: row of signoff/pending, and the
  survivors of the mutant draws (4, 14 and 31 of 'all', 102 and 106 of
  'control'), with the stimulus tried for each in the specification's
  verification plan. The overflow run's meeting check runs in its own
  wrapper under `make signoff`, not in the sign-off's bench runs or in
  `make test`.
- The kit's density rules were not run, nor was a stricter antenna deck than
  the sign-off's.
- With the kit's extra rules on, the deck also reports 12,902 markers of rule M2.b (Metal2 spacing), every one inside the outlines of the 20 instances of the kit's SRAM, which the sign-off checks as a black box and does not count; none lies in the block's own layout. Their place was checked against the SRAM outlines; the SRAM's own layout was not examined further.

## Build and test

The test command is `make test`: the sign-off command's lock, design, bench,
coverage and mutant checks. `make route` builds the layout from synthesis,
`make gds` merges its GDS, and `make signoff` builds all of it from a clean
checkout, runs the project's own checks with their twins (scan shift, clamps,
floorplan on the placed and the finished layout, port clocks, four-state
runs, the overflow run's last case watched inside the channel), the whole sign-off with `--record` (figures in runs/signoff.csv) and
the IR drop at 1.25 times the power. It takes about 85 minutes at 8
threads: the recorded run on L40 took 82 minutes, of which the sign-off run
took 61, set by its DRC with the kit's extra rules (their deck in six parts,
each on one core, beside the other checks). `make release` runs the same with the release bars, which compare
the figures with the committed runs/signoff.csv and, at this size, leave the
extra DRC rules out by the sign-off's own rule, so it follows a recorded run
of the same layout. `make area` tabulates the cell area by class,
`make pictures` draws the layout pictures, and `make clock-figures` reads the
clock tree's flow figures at the tree stage and at global route, one corner
a session (run record r12). `make views` then writes and checks the
hand-off views in build/dsync/views (GDS, LEF, Liberty per mode and corner,
netlists, SPEF and SDC, UPF, IR reports) from the finished layout and its
sign-off run, in about 6 minutes at 2 threads; doc/integration.rst describes
them. CI is `.ci/run`: `make test` at 4 threads and, beside it,
`make ci-flow` at 8, which runs the flow through routing, the early sign-off,
the floorplan check and its twin, the proof of the finished netlist against
the RTL, and the sign-off's routing and slack checks on the finished layout.
Each writes its log to build/ci/, printed when it ends, and CI fails when
either fails.

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts with the
IHP SG13G2 platform, Verilator, Yosys, KLayout and Python 3. The synthesis,
layout, simulation and equivalence tools, their versions and the step each one
runs are listed in tools/README.rst. The build folder `build/` may be a link
to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, and the UPF |
| tb/ | self-checking testbenches |
| model/ | reference model |
| constraints/ | SDC by mode |
| flow/ | flow settings and layout scripts |
| tools/ | tool-specific make include, scripts and notes |
| scripts/ | floorplan, clamp, scan, port-clock and scaled IR checks, cell count, layout pictures |
| signoff/ | sign-off configuration, limits and open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/cases/ | inputs and corruptions the project's checks use |
