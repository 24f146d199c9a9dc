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

<img src="doc/images/dsync_eco_cells.png" alt="Layout L40 with the 55 cells that the ECO of release 1.2 added" width="420">

## Releases

A fresh clone carries no tags, so each release is listed with the commit it
was built from.

| Release | Layout | Change | Built from | Sign-off |
|---|---|---|---|---|
| 1.2 | L40 with the ECO of STATUS[5] | client-lost flag STATUS[5], by an ECO on the routed database of L40 (run record r14) | commit e5d17db | recorded `make signoff` on a clean checkout of bec3282 with the kit's extra DRC rules: SIGNOFF PASS for L40 (29 checks) and for the ECO configuration (30 checks); `make release` on that build at e5d17db: SIGNOFF PASS (31 checks, record 20 of 20); `make views`: every check passed, every twin failed (run record r14) |
| 1.1 | L40 | balanced clk_core tree (run record r12) | commit f28e145 | recorded run with the kit's extra DRC rules on commit e0071ff, `make release` on f28e145, SIGNOFF PASS (run record r13) |
| 1.0 | L38 | first release | commit 173c7fa | `make release` on 173c7fa, SIGNOFF PASS (run record r10) |

## Targets and results

Release 1.2 is **signed off**: the recorded run of `make signoff` on a clean
checkout of commit bec3282, with the kit's extra DRC rules, gave SIGNOFF PASS
for the frozen layout L40 (signoff/dsync.toml, figures unchanged from release
1.1) and for the ECO on it (signoff/dsync_eco.toml), with every own check
passing and its twin failing (runs/signoff_summary.txt,
runs/signoff_eco_summary.txt, run record r14). Commits after bec3282 change
only the make targets of the views, the release and the ECO picture (with
its script), the tb: rows of signoff/pending, tools/README.rst, the records,
doc/ and this file. The figures of both columns come from that run; those of
release 1.1 repeat its recorded run of commit e0071ff to the last digit.

| Target | Limit | Release 1.2 (ECO on L40) | Release 1.1 (L40) | Source |
|---|---|---|---|---|
| clk_core setup, slow corner, OCV | 155 MHz (6.451 ns) | +0.363 ns | +0.385 ns | sign-off slack |
| Hold, fast and slow corners | 0 ns (aim +0.05 ns) | +0.052 ns | +0.054 ns | sign-off slack |
| clk_ring and shift mode | 25 MHz | met, shift setup +9.793 ns | met, +9.654 ns | sign-off slack |
| Port-register skew, clk_core, slow, typical, fast | 0.5 ns of the mean | 0.220, 0.143, 0.129 ns | 0.210, 0.135, 0.132 ns | sign-off clocks |
| Port-register skew, clk_ring | 1.2 ns | 0.069, 0.038, 0.027 ns | 0.075, 0.034, 0.025 ns | sign-off clocks |
| Mean insertion delay, clk_core, slow corner | target 2.0 ns (specification 6.1) | 2.116 ns, **missed by 0.116 ns** | 2.097 ns, missed by 0.097 ns | sign-off clocks |
| Port clocks, own script, slow corner | 0.5 ns of the mean | clk_core 0.205 ns, port mean 1.951 ns; clk_ring 0.038 ns | 0.197 ns, 1.941 ns; 0.026 ns | scripts/port_clocks |
| Clock slew, typical corner | 150 ps (aim 130 ps) | 115.9 ps | 115.8 ps | sign-off clocks |
| Slew, capacitance, fanout | kit and SDC limits | met, worst slew 0.274 of 0.595 ns | met, same | sign-off electrical |
| Payload words per cycle, pair rate | at least 1.0, 74.2 M/s | 1.0000, 74.252 M/s | same | sign-off bench |
| Cells without synthesis buffers | at most 210,000 | 94,157 | 94,039 | sign-off size |
| ECO: cells moved, added, nets routed again | 0, at most 150, at most 450 (Design Review, E14) | 0, 55, 205 | -- | sign-off frozen and goals |
| Outline, the L's bounding box | at most 8,090,000 um2 | 8,080,147 um2, unchanged | 8,080,147 um2 | sign-off goals, frozen |
| Utilization over the L, own check | 72% | 71.6% finished | 71.6% | scripts/check_floorplan |
| Power, peak workload window, typical; clock tree | none | 227.7 mW; 60.9 mW | 227.5 mW; 60.7 mW | sign-off power |
| Static IR drop VDD, VDD_SW, VSS | 1.6% | 0.871, 0.161, 0.746% | 0.869, 0.160, 0.745% | sign-off ir |
| IR drop at 1.25 times the power | 2% | 1.089, 0.201, 0.933% | 1.087, 0.201, 0.932% | scripts/ir_scaled |
| Router violations, opens, shorts | 0 | 0, 0 of 131,130 nets, 0 | 0, 0 of 131,075, 0 | sign-off routing |
| DRC (862 rules, extra rules in) and LVS on both rails | clean | clean, 235,614 instances | clean, 235,622 instances | sign-off drc, lvs |
| Equivalence with the synthesis and the RTL | proved | proved against the patched RTL and its synthesis | proved | sign-off equiv, rtl; CI |
| Four-state domain run and reset run | nothing unknown past a clamp | 33,726 and 2,692 cycles, pass | 18,788 and 2,692, pass | tools/sim_domain_x.sh, sim_reset_x.sh |
| Every PD_SW output clamped on VDD | all | 256 through 256 clamps | 254 through 254 | scripts/check_clamps |
| Scan shift through every chain | all | 32 chains, 23,814 flops, longest 802 | 23,794 flops | scripts/scan_shift_sim |
| Coverage, lines and branches | 90% | 98.7%, 95.1% | 98.7%, 95.0% | sign-off coverage |
| Mutants, 'all' and 'control' | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off mutants |

Every own check has a twin that runs it on a corrupted copy (a cut chain, a
bypassed clamp, a cell in the notch, a resistive clock wire, a raised drop,
the overflow case moved by one cycle) and must fail; each did in the recorded
run (runs/signoff_summary.txt and runs/signoff_eco_summary.txt).

## Open items

- `make release` and `make views` of release 1.2 ran on the build folder of
  the recorded run, not on a clean checkout of their own (run record r14,
  section 6).
- The specification's target of 2.0 ns of mean clk_core insertion at the slow
  corner is missed by 0.116 ns (release 1.1: 0.097 ns); the ECO's 20
  flip-flops on existing clock leaves added 19 ps (run records r12 and r14).
- The tree builder treats its skew argument as an aim, not a bound (Design
  Review, case D1); the sign-off's port-skew check judges the result.
- STATUS[5]: a loss in the cycle of its write-1-to-clear is reached but not
  told apart at the ports, so a design in which the clear wins would pass;
  the sign-off's mutant draws placed no mutant in the new logic; the four-state
  domain run does not drive clr_lost unknown (Design Review, E17). These and
  the older weak points of the bench are the tb: rows of signoff/pending, and
  the mutant survivors are those of release 1.1 (4, 14, 31, 102, 106).
- The kit's density rules and a stricter antenna deck were not run. The extra
  rules' 12,902 M2.b markers lie inside the 20 SRAM instances, which the
  sign-off treats as black boxes (run record r13).
- No limit was found to misstate the requirements.

## Build and test

The test command is `make test`: the sign-off's lock, design, bench,
coverage and mutant checks of the frozen design, then the lock, design and
bench of release 1.2 on its patched copy. `make signoff` builds everything
from a clean checkout: layout L40 and its own checks and whole sign-off
(signoff/dsync.toml), then the ECO of release 1.2 on it with its own checks
and whole sign-off (signoff/dsync_eco.toml), each recorded in
runs/signoff.csv under its own name; the recorded run took 2 hours 50
minutes at 8 threads, most of it the two DRC runs with the kit's extra rules.
`make release` judges release 1.2 by
the release bars, and `make views` writes and checks its hand-off views in
build/dsync/eco/views (`release-l40` and `views-l40` do the same for L40).
CI (`.ci/run`) runs `make test` beside `make ci-flow`, the flow through
routing with the early sign-off, floorplan check, proofs of the finished
netlist and of the ECO's netlist, and the sign-off's routing and slack
checks. The runs behind the figures are in runs/, and the hand-off views in
doc/integration.rst.

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts with the
IHP SG13G2 platform, Verilator, Yosys, KLayout, patch and Python 3. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in tools/README.rst. The build folder `build/` may be a link to a
cache folder.

| Folder | Contents |
|---|---|
| rtl/, tb/, model/ | RTL and UPF, testbenches and reference model of release 1.1 |
| eco/ | release 1.2: the patches of RTL, bench and model, and the ECO's layout scripts |
| constraints/ | SDC by mode |
| flow/ | flow settings and layout scripts |
| tools/ | tool-specific make includes, scripts and notes |
| scripts/ | the project's own checks, cell count, layout pictures |
| signoff/ | sign-off configurations, limits and open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/cases/ | inputs and corruptions the project's checks use |
