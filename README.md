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

<img src="doc/images/dsync_layout.png" alt="Layout L42 of release 1.3" width="420">

## Releases

A fresh clone carries no tags, so each release is listed with the commit it
was built from.

| Release | Layout | Change | Built from | Sign-off |
|---|---|---|---|---|
| 1.3 | L42 | clock gates on the enable-loaded registers, on a new layout in release 1.2's outline and pins (run record r15) | commit d4d2dc3 | recorded `make signoff` on a clean checkout of 8ed26db with the kit's extra DRC rules: SIGNOFF PASS (30 checks, both goals met); `make release` on a clean checkout of d4d2dc3: SIGNOFF PASS (31 checks, record 20 of 20); `make views` on a clean checkout of 59181c2, the same layout: every check passed, every twin failed (run record r15) |
| 1.2 | L40 with the ECO of STATUS[5] | client-lost flag STATUS[5], by an ECO on the routed database of L40 (run record r14) | commit e5d17db | recorded `make signoff` on a clean checkout of bec3282 with the kit's extra DRC rules: SIGNOFF PASS for L40 (29 checks) and for the ECO configuration (30 checks); `make release` on that build at e5d17db: SIGNOFF PASS (31 checks, record 20 of 20) |
| 1.1 | L40 | balanced clk_core tree (run record r12) | commit f28e145 | recorded run with the kit's extra DRC rules on commit e0071ff, `make release` on f28e145, SIGNOFF PASS (run record r13) |
| 1.0 | L38 | first release | commit 173c7fa | `make release` on 173c7fa, SIGNOFF PASS (run record r10) |

Releases 1.2 and 1.1 rebuild from their commits: `git checkout e5d17db`
(or `f28e145`), then `make signoff THREADS=8` for the recorded run,
`make release THREADS=8` for the release bars and `make views` for the
hand-off views (`make release-l40` and `make views-l40` at e5d17db judge
and hand off L40 of release 1.1). Release 1.2's build needs patch.

## Targets and results

Release 1.3 is **signed off**: the recorded run of `make signoff` on a clean
checkout of commit 8ed26db, with the kit's extra DRC rules, gave SIGNOFF PASS
with 30 checks, the goals of power and cell area met, the frozen outline,
pins and pin order of release 1.2 unchanged, and every own check passing with
its twin failing (runs/signoff_summary.txt, run record r15). Commits after
8ed26db change only runs/, doc/, this file, the CI's package list and the
views' make rule (59181c2). The
figures of release 1.2 come from its recorded run at commit bec3282 (run
record r14).

| Target | Limit | Release 1.3 (L42) | Release 1.2 (ECO on L40) | Source |
|---|---|---|---|---|
| clk_core setup, slow corner, OCV, every mode | 155 MHz (6.451 ns); release aim +0.30 ns | +0.301 ns | +0.363 ns | sign-off slack |
| Hold, fast and slow corners | 0 ns (aim +0.05 ns) | +0.003 ns fast, **aim missed**; +0.123 ns slow | +0.052 ns | sign-off slack |
| clk_ring and shift mode | 25 MHz | met, shift setup +10.806 ns | met, +9.793 ns | sign-off slack |
| Power, peak workload window, typical | goal at most 150 mW (release: 205 mW) | 116.2 mW | 227.7 mW | sign-off power, goals |
| Power by group: clock tree, registers, logic, SRAMs | none | 32.3, 60.5, 18.2, 5.1 mW | 60.9, 141.6, 20.2, 5.1 mW | sign-off power, scripts/clock_gates |
| Cell area without SRAMs | goal at most 2,320,000 um2 (release: 2,350,000) | 2,309,742 um2 | 2,474,272 um2 | sign-off goals |
| Flip-flops behind a clock gate, gates, mean enable duty | at least 80% | 88.4% of 23,814, 451 gates, duty 0.239 by flip-flops | 42.2%, 5 gates, 1.0 | scripts/clock_gates |
| Ports, pin shapes, pin order, outline against release 1.2 | unchanged | 0 changes | -- | sign-off frozen |
| Port-register skew, clk_core, slow, typical, fast | 0.5 ns of the mean | 0.392, 0.339, 0.303 ns | 0.220, 0.143, 0.129 ns | sign-off clocks |
| Port-register skew, clk_ring | 1.2 ns | 0.113, 0.086, 0.068 ns | 0.069, 0.038, 0.027 ns | sign-off clocks |
| Mean insertion delay, clk_core, slow corner | target 2.0 ns (specification 6.1) | 3.127 ns, **missed by 1.127 ns** | 2.116 ns, missed by 0.116 ns | sign-off clocks |
| Port clocks, own script, slow corner | 0.5 ns of the mean | clk_core 0.230 ns, port mean 2.815 ns; clk_ring 0.085 ns | 0.205 ns, 1.951 ns; 0.038 ns | scripts/port_clocks |
| Clock slew, typical corner | 150 ps (aim 130 ps) | 124.7 ps | 115.9 ps | sign-off clocks |
| Slew, capacitance, fanout | kit and SDC limits | met, worst slew 0.240 of 0.595 ns | met | sign-off electrical |
| Payload words per cycle, pair rate | at least 1.0, 74.2 M/s | 1.0000, 74.252 M/s | same | sign-off bench |
| Cells without synthesis buffers | at most 210,000 | 65,407 | 94,157 | sign-off size |
| Utilization over the L, own check | 72% | 68.9% finished (65.0% placed) | 71.6% | scripts/check_floorplan |
| Static IR drop VDD, VDD_SW, VSS | 1.6% | 0.466, 0.120, 0.380% | 0.871, 0.161, 0.746% | sign-off ir |
| IR drop at 1.25 times the power | 2% | 0.582, 0.150, 0.475% | 1.089, 0.201, 0.933% | scripts/ir_scaled |
| Router violations, opens, shorts | 0 | 0, 0 of 109,561 nets, 0 | 0, 0 of 131,130, 0 | sign-off routing |
| DRC (862 rules, extra rules in) and LVS on both rails | clean | clean, 222,962 instances | clean, 235,614 instances | sign-off drc, lvs |
| Equivalence with the synthesis and the RTL | proved | proved, 23,819 next states, clock gates as enables | proved | sign-off equiv, rtl; CI |
| Four-state domain run and reset run | nothing unknown past a clamp | 33,726 and 2,692 cycles, pass | same | tools/sim_domain_x.sh, sim_reset_x.sh |
| Every PD_SW output clamped on VDD | all | 256 through 256 clamps | same | scripts/check_clamps |
| Scan shift through every chain, gates passing the clock | all | 32 chains, 23,814 flops, longest 802 | same | scripts/scan_shift_sim |
| Coverage, lines and branches | 90%; release 1.3: no lower than 98.7%, 95.1% | 98.8%, 95.9% | 98.7%, 95.1% | sign-off coverage |
| Mutants, 'all' and 'control' | 26 of 30, 14 of 20; release 1.3: no lower than 27, 18 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off mutants |

Every own check has a twin that runs it on a corrupted copy (a cut chain, a
bypassed clamp, a cell in the notch, a resistive clock wire, a raised drop,
the overflow case moved by one cycle, a clock gate without enable activity)
and must fail; each did in the recorded run (runs/signoff_summary.txt).

## Open items

- Hold at the fast corner is +0.003 ns, above the limit of 0 ns and below
  the specification's aim of +0.05 ns; the flow's routed ECO repairs hold to
  0.08 ns by its own timer, which read the gated sigma-delta table's Cm
  registers about 0.06 ns better than the sign-off (run record r15).
- The mean clk_core insertion at the slow corner is 3.127 ns against the
  specification's target of 2.0 ns: the tree builder delays the ungated
  leaves to the latest gated branch. No other clock structure was tried for
  release 1.3. The builder's skew argument is an aim, not a bound (Design
  Review, case D1).
- The delay cells for hold rose to 2,980 (46,053 um2) from 1,081, above the
  review's budget (Design Review, case G2); chains were not ordered inside
  gate groups.
- The bench is locked: mutant 4, an inverted clock on one lane table
  entry's gate, survives (tb:gate_clock_edge); the STATUS[5] weak points and
  the older ones are the tb: rows of signoff/pending. The other survivors
  are 15, 24, 98 and 110.
- The sigma-delta phase contexts stay ungated, since gating them lengthened
  the byte-position loop (specification section 16.1).
- Enable duties were measured in the workload window only.
- The kit's density rules and a stricter antenna deck were not run; the
  extra rules' M2.b markers inside the SRAMs are not examined (run record
  r13).
- No limit was found to misstate the requirements.

## Build and test

The test command is `make test`: the sign-off's lock, design, bench,
coverage and mutant checks. `make signoff` builds everything from a clean
checkout, synthesis to GDS, runs the project's own checks with their twins,
the whole sign-off (signoff/dsync.toml, with the frozen check against
release 1.2's outline and pins and the power and area goals), and records its
figures in runs/signoff.csv; the recorded run took 1 hour 32 minutes at 8 threads.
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
