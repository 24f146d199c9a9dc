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

<img src="doc/images/dsync_layout.png" alt="Layout L84 of release 1.7" width="420">

## Releases

A fresh clone carries no tags, so each release is listed with the commit it
was built from.

| Release | Layout | Change | Built from | Sign-off |
|---|---|---|---|---|
| 1.7 | L84 | release 1.5's RTL and release 1.6's placement; scan chains taken in the order of the clock tree once it is built, and power recovery in the routed ECO (run record r19) | commit 1ab02ae (layout), 9d0500d (recorded run) | recorded `make signoff` on a clean checkout of 9d0500d with the kit's extra DRC rules: SIGNOFF OPEN (29 checks passed, every limit met; the power goal open in signoff/pending, 116.30 against 116.2 mW); `make views` in the same clean checkout after it: every check passed, every twin failed; **not signed off**, `make release` not run |
| 1.6 | L80 | release 1.5's RTL; clock gates of up to 64 registers placed beside their registers before the tree, and late clock pins moved up the tree in the routed ECO (run record r18) | commit b654f4a (layout), 3729231 (recorded run) | recorded `make signoff` on a clean checkout of 3729231 with the kit's extra DRC rules: SIGNOFF OPEN (29 checks passed, every limit met; the setup, power and cell area goals open in signoff/pending); `make views` in the same clean checkout after it: every check passed, every twin failed; **not signed off**, `make release` not run |
| 1.5 | L73 | three RTL repairs (the rate decision counts under one rate_log2; no reset of one domain clears the other's handshake half or the ring node's answer), with their tests; the floorplan check measures the starting utilization; the cells behind the clock gates sized, late chain heads replaced and the routed ECO's second round for clock slew and setup (run record r17) | commit 2525892 (layout), 3eb1a74 (recorded run) | recorded `make signoff` on a clean checkout of 3eb1a74 with the kit's extra DRC rules: SIGNOFF OPEN (28 checks passed; clk_core port-register skew and the setup, hold and power goals open in signoff/pending); `make views` in the same clean checkout after it: every check passed, every twin failed; **not signed off**, `make release` not run |
| 1.4 | L58 | spare cells in the base layers, the routed ECO's extraction and hold repair in line with the sign-off; release 1.3's clock tree kept after three other structures (run record r16) | commit e6de49a | recorded `make signoff` on a clean checkout of e6de49a with the kit's extra DRC rules: SIGNOFF FAIL (28 checks passed; clock-pin slew 154.8 ps on 4 pins and the setup, power and cell area goals missed, all in signoff/pending); `make views` on a clean checkout of e6de49a: every check passed, every twin failed; **not signed off**, `make release` not run |
| 1.3 | L42 | clock gates on the enable-loaded registers, on a new layout in release 1.2's outline and pins (run record r15) | commit d4d2dc3 | recorded `make signoff` on a clean checkout of 8ed26db with the kit's extra DRC rules: SIGNOFF PASS (30 checks, both goals met); `make release` on a clean checkout of d4d2dc3: SIGNOFF PASS (31 checks, record 20 of 20); `make views` on a clean checkout of 59181c2, the same layout: every check passed, every twin failed (run record r15) |
| 1.2 | L40 with the ECO of STATUS[5] | client-lost flag STATUS[5], by an ECO on the routed database of L40 (run record r14) | commit e5d17db | recorded `make signoff` on a clean checkout of bec3282 with the kit's extra DRC rules: SIGNOFF PASS for L40 (29 checks) and for the ECO configuration (30 checks); `make release` on that build at e5d17db: SIGNOFF PASS (31 checks, record 20 of 20) |
| 1.1 | L40 | balanced clk_core tree (run record r12) | commit f28e145 | recorded run with the kit's extra DRC rules on commit e0071ff, `make release` on f28e145, SIGNOFF PASS (run record r13) |
| 1.0 | L38 | first release | commit 173c7fa | `make release` on 173c7fa, SIGNOFF PASS (run record r10) |

Releases 1.6, 1.5, 1.4, 1.3, 1.2 and 1.1 rebuild from their commits: `git checkout 3729231`
(or `3eb1a74`, `e6de49a`, `d4d2dc3`, `e5d17db`, `f28e145`), then `make signoff THREADS=8` for the recorded run,
`make release THREADS=8` for the release bars and `make views` for the
hand-off views (`make release-l40` and `make views-l40` at e5d17db judge
and hand off L40 of release 1.1). Release 1.2's build needs patch.

## Targets and results

Release 1.7 is **not signed off**. The recorded run of `make signoff` on a
clean checkout of commit 9d0500d (layout L84, built by the flow of commit
1ab02ae), with the kit's extra DRC rules, gave SIGNOFF OPEN: 29 checks
passed, every limit is met, the setup, hold and cell area goals are met, and
what failed is on the pending list: the power goal, 116.30 mW against
116.2 mW. Every own check passed and every twin failed
(runs/signoff_summary.txt, run record r19). Commits after 9d0500d change
only runs/, doc/, the layout pictures and this file. Release 1.3 (commit
d4d2dc3) stays the signed-off release. The figures of release 1.6 come from
its recorded run (run record r18).

| Target | Limit or goal | Release 1.7 (L84) | Release 1.6 (L80) | Source |
|---|---|---|---|---|
| clk_core setup, slow corner, OCV, every mode | 155 MHz (6.451 ns); goal +0.30 ns | +0.443 ns | +0.225 ns, goal missed | sign-off slack, goals |
| Hold, fast and slow corners, every mode | 0 ns; goal +0.05 ns | +0.082 ns fast, +0.247 ns slow | +0.082 ns fast, +0.230 ns slow | sign-off slack, goals |
| clk_ring and shift mode | 25 MHz | met, shift setup +8.345 ns | met, +8.595 ns | sign-off slack |
| Power, peak workload window, typical | goal at most 116.2 mW | 116.30 mW, **goal missed** | 117.68 mW, goal missed | sign-off power, goals |
| Power by group: clock tree, registers, logic, SRAMs | clock tree at most 32.3 mW | 33.3, 60.1, 17.7, 5.1 mW, **clock tree missed** | 33.8, 60.2, 18.5, 5.1 mW | scripts/clock_gates |
| Cell area without SRAMs | goal at most 2,340,000 um2 | 2,280,470 um2 | 2,345,836 um2, goal missed | sign-off goals, scripts/spares |
| Spare cells | about 1% of the cell area | 168 groups (119 VDD, 49 VDD_SW), 2,520 cells, 28,653 um2, 1.26% | the same, 1.22% | scripts/spares |
| Delay cells | at most 29,000 um2 | 1,777, 27,450 um2 | 3,112, 48,051 um2, missed | scripts/clock_gates |
| Mean insertion delay, clk_core, slow, typical, fast | target 2.0 ns at slow (specification 6.1) | 3.003, 1.891, 1.273 ns, **missed** | 3.002, 1.887, 1.267 ns | sign-off clocks |
| Port-register skew, clk_core, slow, typical, fast | 0.5 ns of the mean (1.2 ns in shift mode); target 0.30 ns | 0.329, 0.263, 0.252 ns, **target missed** at slow; shift mode 0.878 ns | 0.365, 0.342, 0.325 ns; shift 0.940 ns | sign-off clocks |
| Port-register skew, clk_ring | 1.2 ns | 0.057, 0.046, 0.055 ns | 0.082, 0.074, 0.077 ns | sign-off clocks |
| Clock-pin slew, typical corner | 150 ps; target 130 ps | 108.1 ps | 115.1 ps | sign-off clocks |
| Flip-flops behind a clock gate, gates, duty | at least 80% | 88.4%, 451 gates, 0.239 by flip-flops | the same | scripts/clock_gates |
| Ports, pin shapes, pin order, outline against release 1.2 | unchanged | 0 changes | 0 changes | sign-off frozen |
| Payload words per cycle, pair rate | at least 1.0, 74.2 M/s | 1.0000, 74.252 M/s | same | sign-off bench |
| Cells without synthesis buffers | at most 210,000 | 65,416 | 65,416 | sign-off size |
| Starting utilization over the core L, own check | 62% (61.5% to 62.5%) | 57.8%, **missed** (outline held since release 1.2) | 57.8% | scripts/check_floorplan |
| Utilization over the L, own check | 72% | 68.4% finished (65.1% placed) | 69.5% (65.1%) | scripts/check_floorplan |
| Static IR drop VDD, VDD_SW, VSS | 1.6% | 0.463, 0.110, 0.381% | 0.460, 0.117, 0.350% | sign-off ir |
| IR drop at 1.25 times the power | 2% | 0.578, 0.137, 0.476% | 0.575, 0.147, 0.438% | scripts/ir_scaled |
| Router violations, DRC (extra rules in) and LVS on both rails | 0, clean | 0, clean, clean | 0, clean, clean | sign-off routing, drc, lvs |
| Equivalence with the synthesis and the RTL; crossings | proved | proved; crossings 9 of 9; finished netlist EQUIVALENT by the project's job in CI | proved | sign-off; CI |
| Four-state domain run, reset run, reset skew runs, clamps, scan shift | pass | pass; 32 chains in the order of the clock tree, 23,831 flops, spares set apart | pass | own checks |
| Coverage, lines and branches | no lower than 98.8%, 95.9% | 98.8%, 95.9% | 98.8%, 95.9% | sign-off coverage |
| Mutants, 'all' and 'control' | no lower than 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off mutants |

Every own check has a twin that runs it on a corrupted copy (a cut chain, a
bypassed clamp, a cell in the notch, a resistive clock wire, a raised drop,
the overflow case moved by one cycle, a clock gate without enable activity,
a spare input left open and a switched spare on VDD, a floorplan far below
62% that no open item lists, a repeated ring write and a read answered done
with cleared data) and must fail; each did in the recorded run.

## Open items

- Release 1.7 is not signed off: the power goal of release 1.4 is missed,
  116.30 mW against 116.2 mW. Chains in the order of the clock tree took
  L80's 117.68 mW to 116.68 mW and the routed ECO's power recovery to
  116.30 mW; eleven other layouts (other recovery margins, hold and slew
  margins, smaller registers, earlier SRAM clocks) moved it by under 0.1 mW
  or raised it (run record r19). Clock-tree power 33.3 mW against 32.3 mW;
  mean insertion 3.003 ns against 2.0 ns; port-register skew 0.329 ns at the
  slow corner against the target of 0.30 ns.
- Starting utilization 57.8% against 62%: the outline was sized at release
  1.0 and the chip's floorplan holds it; the netlist alone would give a side
  of 2,721.60 um (specification 13.1).
- `make release` was not run for release 1.7 (its bars allow nothing open);
  `make views` ran in the recorded run's checkout and build, not in one of
  its own.
- The test of the rate decision after a lowered rate_log2 is an extra bench
  of dsync_tb (the bench holds the sign-off's twelve runs), so the release
  bars do not run it; the reset skew tests model the slower reset path in a
  wrapper (make reset-skew), one flop at a time, and do not model the
  snapshot handshake.
- The bench runs no start with a TARGET below 40, so the Interface
  Specification's start rule for such a TARGET (section 4.3) is unchecked.
- Found in the Interface Specification and not changed: section 8's row on
  a rate decision and a frame pulse meeting at the write port now applies to
  a preset write only.
- The bench's other tb: rows of signoff/pending stay; mutant survivors 4,
  15, 25, 98 and 111 stay (survivor 4 is tb:gate_clock_edge).
- The sigma-delta phase contexts stay ungated; the kit's density rules and
  a stricter antenna deck were not run.
- No limit was found to misstate the requirements.

## Build and test

The test command is `make test`: the sign-off's lock, design, bench,
coverage and mutant checks. `make signoff` builds everything from a clean
checkout, synthesis to GDS, runs the project's own checks with their twins,
the whole sign-off (signoff/dsync.toml, with the frozen check against
release 1.2's outline and pins and the goals), and records its figures in
runs/signoff.csv; the recorded run took 1 hour 40 minutes at 8 threads.
`make release` judges the same build by the release bars, and `make views`
writes and checks the hand-off views in build/dsync/views. CI (`.ci/run`)
runs `make test` beside `make ci-flow`, the flow through routing with the
early sign-off, the floorplan check, the proof of the finished netlist and
the sign-off's routing and slack checks. The runs behind the figures are in
runs/, and the hand-off views in doc/integration.rst.

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts with the
IHP SG13G2 platform, Verilator, Yosys, KLayout and Python 3. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are listed in tools/README.rst. The build folder `build/` may be a
link to a cache folder.

| Folder | Contents |
|---|---|
| rtl/, tb/, model/ | RTL and UPF, testbenches (all but tb/dsync_tb.sv and the reset skew wrapper locked) and reference model |
| eco/ | the ECO scripts of release 1.2, kept as the base of later ECOs |
| constraints/ | SDC by mode |
| flow/ | flow settings and layout scripts |
| tools/ | tool-specific make includes, scripts and notes |
| scripts/ | the project's own checks, cell count, layout pictures |
| signoff/ | sign-off configuration, limits, open items, the frozen abstract of release 1.2 |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/cases/ | inputs and corruptions the project's checks use |
