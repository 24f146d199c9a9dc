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

<img src="doc/images/dsync_layout.png" alt="Layout L58 of release 1.4" width="420">

## Releases

A fresh clone carries no tags, so each release is listed with the commit it
was built from.

| Release | Layout | Change | Built from | Sign-off |
|---|---|---|---|---|
| 1.4 | L58 | spare cells in the base layers, the routed ECO's extraction and hold repair in line with the sign-off; release 1.3's clock tree kept after three other structures (run record r16) | commit e6de49a | recorded `make signoff` on a clean checkout of e6de49a with the kit's extra DRC rules: SIGNOFF FAIL (28 checks passed; clock-pin slew 154.8 ps on 4 pins and the setup, power and cell area goals missed, all in signoff/pending); `make views` on a clean checkout of e6de49a: every check passed, every twin failed; **not signed off**, `make release` not run |
| 1.3 | L42 | clock gates on the enable-loaded registers, on a new layout in release 1.2's outline and pins (run record r15) | commit d4d2dc3 | recorded `make signoff` on a clean checkout of 8ed26db with the kit's extra DRC rules: SIGNOFF PASS (30 checks, both goals met); `make release` on a clean checkout of d4d2dc3: SIGNOFF PASS (31 checks, record 20 of 20); `make views` on a clean checkout of 59181c2, the same layout: every check passed, every twin failed (run record r15) |
| 1.2 | L40 with the ECO of STATUS[5] | client-lost flag STATUS[5], by an ECO on the routed database of L40 (run record r14) | commit e5d17db | recorded `make signoff` on a clean checkout of bec3282 with the kit's extra DRC rules: SIGNOFF PASS for L40 (29 checks) and for the ECO configuration (30 checks); `make release` on that build at e5d17db: SIGNOFF PASS (31 checks, record 20 of 20) |
| 1.1 | L40 | balanced clk_core tree (run record r12) | commit f28e145 | recorded run with the kit's extra DRC rules on commit e0071ff, `make release` on f28e145, SIGNOFF PASS (run record r13) |
| 1.0 | L38 | first release | commit 173c7fa | `make release` on 173c7fa, SIGNOFF PASS (run record r10) |

Releases 1.3, 1.2 and 1.1 rebuild from their commits: `git checkout d4d2dc3`
(or `e5d17db`, `f28e145`), then `make signoff THREADS=8` for the recorded run,
`make release THREADS=8` for the release bars and `make views` for the
hand-off views (`make release-l40` and `make views-l40` at e5d17db judge
and hand off L40 of release 1.1). Release 1.2's build needs patch.

## Targets and results

Release 1.4 is **not signed off**. The recorded run of `make signoff` on a
clean checkout of commit e6de49a (layout L58), with the kit's extra DRC rules,
gave SIGNOFF FAIL: 28 checks passed, clocks failed on the clock-pin slew of 4
pins, and three of its seven goals were missed (setup, power, cell area).
Every own check passed and every twin failed (runs/signoff_summary.txt, run
record r16). The misses stand in signoff/pending. Commits after e6de49a
change only runs/, doc/, signoff/pending and this file. Release 1.3 (commit
d4d2dc3) stays the signed-off release. The figures of release 1.3 come from
its recorded run (run record r15).

| Target | Limit or goal | Release 1.4 (L58) | Release 1.3 (L42) | Source |
|---|---|---|---|---|
| clk_core setup, slow corner, OCV, every mode | 155 MHz (6.451 ns); goal +0.30 ns | +0.262 ns, **goal missed** | +0.301 ns | sign-off slack, goals |
| Hold, fast and slow corners, every mode | 0 ns; goal +0.05 ns | +0.068 ns fast, +0.096 ns slow | +0.003 ns fast, +0.123 ns slow | sign-off slack, goals |
| clk_ring and shift mode | 25 MHz | met, shift setup +10.930 ns | met, +10.806 ns | sign-off slack |
| Power, peak workload window, typical | goal at most 116.2 mW | 119.66 mW, **goal missed** | 116.2 mW | sign-off power, goals |
| Power by group: clock tree, registers, logic, SRAMs | clock tree at most 32.3 mW | 34.6, 60.6, 19.3, 5.1 mW | 32.3, 60.5, 18.2, 5.1 mW | scripts/clock_gates |
| Cell area without SRAMs | goal at most 2,340,000 um2 | 2,411,093 um2, **goal missed** | 2,309,742 um2 | sign-off goals |
| Spare cells | about 1% of the cell area | 168 groups (119 VDD, 49 VDD_SW), 2,520 cells, 28,653 um2, 1.19%; every cell within 142.7 um of a group of its supply | none | scripts/spares |
| Delay cells | at most 29,000 um2 | 4,328, 67,461 um2, **missed** | 2,980, 46,053 um2 | scripts/clock_gates |
| Mean insertion delay, clk_core, slow, typical, fast | target 2.0 ns at slow (specification 6.1) | 3.085, 1.953, 1.308 ns, **missed**; best structure tried 2.321 ns (L43, run record r16) | 3.127, 1.976, 1.323 ns | sign-off clocks |
| Port-register skew, clk_core, slow, typical, fast | 0.5 ns of the mean; target 0.30 ns | 0.458, 0.403, 0.381 ns, **target missed** | 0.392, 0.339, 0.303 ns | sign-off clocks |
| Port-register skew, clk_ring | 1.2 ns | 0.099, 0.076, 0.078 ns | 0.113, 0.086, 0.068 ns | sign-off clocks |
| Clock-pin slew, typical corner | 150 ps; target 130 ps | 154.8 ps on 4 of 23,814 pins, **limit missed** | 124.7 ps | sign-off clocks |
| Flip-flops behind a clock gate, gates, duty | at least 80% | 88.4%, 451 gates, 0.239 by flip-flops | the same | scripts/clock_gates |
| Ports, pin shapes, pin order, outline against release 1.2 | unchanged | 0 changes | 0 changes | sign-off frozen |
| Payload words per cycle, pair rate | at least 1.0, 74.2 M/s | 1.0000, 74.252 M/s | same | sign-off bench |
| Cells without synthesis buffers | at most 210,000 | 65,407 | 65,407 | sign-off size |
| Utilization over the L, own check | 72% | 70.5% finished (65.0% placed) | 68.9% (65.0%) | scripts/check_floorplan |
| Starting utilization over the core L, own check | 62% (61.5% to 62.5%) | 57.8% on the floorplan of a build of commit 1e00192 in release 1.2's outline, **missed**; L58 not measured | 57.7% (run record r15) | scripts/check_floorplan |
| Static IR drop VDD, VDD_SW, VSS | 1.6% | 0.464, 0.138, 0.379% | 0.466, 0.120, 0.380% | sign-off ir |
| IR drop at 1.25 times the power | 2% | 0.580, 0.172, 0.473% | 0.582, 0.150, 0.475% | scripts/ir_scaled |
| Router violations, DRC (extra rules in) and LVS on both rails | 0, clean | 0, clean, clean | 0, clean, clean | sign-off routing, drc, lvs |
| Equivalence with the synthesis and the RTL | proved | proved (sign-off equiv and rtl); finished netlist EQUIVALENT by the project's job | proved | sign-off; CI |
| Four-state domain run, reset run, clamps, scan shift | as in release 1.3 | pass; 256 clamps; 32 chains, 23,814 flops, spares set apart | pass | own checks |
| Coverage, lines and branches | no lower than 98.8%, 95.9% | 98.8%, 95.9% | 98.8%, 95.9% | sign-off coverage |
| Mutants, 'all' and 'control' | no lower than 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off mutants |

Every own check has a twin that runs it on a corrupted copy (a cut chain, a
bypassed clamp, a cell in the notch, a resistive clock wire, a raised drop,
the overflow case moved by one cycle, a clock gate without enable activity,
a spare input left open and a switched spare on VDD) and must fail; each did
in the recorded run.

## Open items

- Release 1.4 is not signed off: the clock-pin slew of 154.8 ps on 4 pins
  at the typical corner is over the limit of 150 ps, and the goals of setup
  (+0.262 ns against +0.30 ns, on the sigma-delta loop), power (119.66 mW
  against 116.2 mW) and cell area (2,411,093 um2 against 2,340,000 um2) are
  missed. The hold repair's second round, which met the hold goal, added
  delay cells to power and area.
- Mean clk_core insertion 3.085 ns at the slow corner against 2.0 ns. Three
  structures with hand-built gated branches and gate copies were laid out;
  the best read 2.321 ns (L43) but the tree builder left their registers up
  to 1.4 ns apart and the equivalence job did not prove the gate copies, so
  release 1.3's tree was kept (run record r16).
- Port-register skew 0.458 ns at the slow corner against the target of
  0.30 ns; delay cells 67,461 um2 against 29,000 um2; clock-tree power
  34.6 mW against 32.3 mW; chains are not ordered inside gate groups (the
  ordering made a later tree on layout L47 and was taken out).
- `make release` was not run for release 1.4; `make views` passed on a
  clean checkout of e6de49a.
- The bench is locked: mutant 4 survives (tb:gate_clock_edge), with the
  other tb: rows of signoff/pending; survivors 15, 24, 98 and 110.
- The sigma-delta phase contexts stay ungated; enable duties were measured
  in the workload window only; the kit's density rules and a stricter
  antenna deck were not run.
- No limit was found to misstate the requirements.

## Build and test

The test command is `make test`: the sign-off's lock, design, bench,
coverage and mutant checks. `make signoff` builds everything from a clean
checkout, synthesis to GDS, runs the project's own checks with their twins,
the whole sign-off (signoff/dsync.toml, with the frozen check against
release 1.2's outline and pins and the goals), and records its figures in
runs/signoff.csv; the recorded run took 1 hour 28 minutes at 8 threads.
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
| rtl/, tb/, model/ | RTL and UPF, testbenches (locked) and reference model |
| eco/ | the ECO scripts of release 1.2, kept as the base of later ECOs |
| constraints/ | SDC by mode |
| flow/ | flow settings and layout scripts |
| tools/ | tool-specific make includes, scripts and notes |
| scripts/ | the project's own checks, cell count, layout pictures |
| signoff/ | sign-off configuration, limits, open items, the frozen abstract of release 1.2 |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/cases/ | inputs and corruptions the project's checks use |
