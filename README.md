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

![Layout of dsync, layout L38](doc/images/dsync_layout.png)

## Targets and results

The block is **signed off**: the whole sign-off of layout L38 gives SIGNOFF
PASS at dsync with no check open (signoff/pending holds only the tb: rows
that list the bench's weak points). L38 was built by `make signoff` from a
clean checkout of commit 6f0bb31, whose layout inputs are those of commit
971c4ae. That run passed all 29 checks that apply (frozen, rebuilt, levels
and faults had nothing to judge), ran every own check with its twin, and
recorded its figures in runs/signoff.csv and runs/signoff_summary.txt
(commit 173c7fa). This is **release 1.0**, built from commit 173c7fa, which
is tagged v1.0: `make release` on a clean checkout of that commit rebuilt the
same layout and passed the release bars (SIGNOFF PASS, 30 checks, the record
check among them; runs/r10_release.rst). The commits after the tag change
only README.md, doc/ and runs/. In the table, L38 in the source column names
both the recorded run (commit 6f0bb31) and the release run (commit 173c7fa),
which gave the same figures; a source naming another run says so.

| Target | Limit | Result | Source |
|---|---|---|---|
| clk_core setup, slow corner, OCV | 155 MHz (6.451 ns) | met, +0.162 ns (aim +0.05 ns) | sign-off slack, L38 |
| Hold, fast and slow corners | 0 ns | met, +0.094 ns at the fast corner (aim +0.05 ns met) | sign-off slack, L38 |
| clk_ring and shift mode | 25 MHz | met | sign-off slack, L38 |
| Port-register skew, every corner | 0.5 ns of the mean | clk_core 0.474 ns slow, 0.367 ns typical, 0.297 ns fast; clk_ring 0.083, 0.046 and 0.026 ns (limit 1.2 ns) | sign-off clocks, L38 |
| Port-register skew and insertion delay, own script | 0.5 ns of the mean | clk_core 0.313 ns, mean insertion 2.474 ns (2.305 to 2.787 ns); clk_ring 0.091 ns (flow parasitics, slow corner) | scripts/port_clocks, L38 |
| Clock slew, typical corner | 150 ps (aim 140 ps) | 126.2 ps | sign-off clocks, L38 |
| Slew, capacitance, fanout, port buffers | kit and SDC limits | met: no pin over in any mode or corner; worst slew 0.281 ns of 0.595 ns, at an SRAM address pin, slow corner | sign-off electrical, L38 |
| Payload words per cycle | at least 1.0 | 1.0000 | sign-off bench, workload run |
| Pair rate, slowest channel | at least 74.2 M/s | 74.252 M/s | sign-off bench, workload run |
| Payload port to write port | at most 8 cycles, equal on every channel | 6 cycles by design; first pair 19 cycles after the fill's beat on every channel | bench |
| Cells without synthesis buffers | planned 105,000, at most 210,000 | 94,039 at NUM_CHAN = 5 (103,030 as the sign-off counts them, synthesis buffers and ties included) | scripts/count_cells on the netlist of L38; sign-off size, L38 |
| Outline, the L's bounding box | at most 8,090,000 um2 | 8,080,147 um2 (side 2,842.56 um) | sign-off goals, L38 |
| Utilization over the L, own check | 72% (specification 13.1) | 69.2% placed, 71.5% finished | scripts/check_floorplan, L38 |
| Static IR drop per rail at the peak workload's power | 1.6% | VDD 0.885%, VDD_SW 0.154%, VSS 0.750% at 229.2 mW | sign-off ir and power, L38 |
| Static IR drop at 1.25 times that power | 2% | VDD 1.106%, VDD_SW 0.192%, VSS 0.938% | scripts/ir_scaled, L38 |
| Router violations, opens, shorts | 0 | 0 violations, 0 of 129,832 nets open, 0 shorts | sign-off routing, L38 |
| DRC and LVS on both rails | clean | both clean: 590 DRC rules; LVS compared 234,928 instances and 129,835 nets; DRC without the kit's extra rules and density | sign-off drc, lvs, L38 |
| Equivalence, final netlist with RTL | proved | proved: 383 outputs, 23,799 registers and 5,640 macro inputs equal to the synthesized netlist and to the RTL | sign-off equiv and rtl, L38; make equivalence, L38 |
| Four-state domain off and on | under 50,000 cycles, nothing unknown past a clamp | 18,788 cycles (VDD_SW off at cycle 9,376, on at 13,940), pass | tools/sim_domain_x.sh, L38 run |
| No control output unknown after reset | none | 2,692 cycles, pass | tools/sim_reset_x.sh, L38 run |
| Every PD_SW output clamped on VDD | all | 254 outputs through 254 clamps, pass | scripts/check_clamps, L38 |
| Scan shift through every chain | all | 32 chains, 23,794 flops, longest 802, pass | scripts/scan_shift_sim, L38 |
| Coverage, lines and branches, the design's own bench | 90% | 98.7% lines, 95.0% branches | sign-off coverage, L38 |
| Mutants, the design's own bench | 26 of 30 and 14 of 20 | 27 of 30 (90%) and 18 of 20 (90%); the DOUT-capture mutant was proved equivalent in this run, and counted as a survivor it would leave 27 of 31 (87.1%, bar 85%); the release run set it aside by rule and redrew it, 27 of 30 again | sign-off mutants, L38 and release run |

Each own script has a twin that runs it on a corrupted copy (a cut chain, a
bypassed clamp, a cell in the notch, a resistive clock wire, a raised drop)
and must fail; in the L38 run and in the release run each failed as it
should (scan shift: 18 broken chains; clamps, floorplan, port clocks and IR
scaled: one finding each). The block is one flat level, so there is no
flat-timing script across a hierarchy.

## What is closed and open

Closed: the RTL of every unit at full size (RTL freeze at commit b7daf53), the
bench with twelve runs and a frame-jitter bench, the workload figures,
four-state reset and domain runs, coverage and the mutant score on the
design's own bench, equivalence of the synthesized and finished netlists with
the RTL (in CI), constraints in three modes with their crossings, and a routed
full-size layout that meets every limit in every mode and corner. The aims of
the closure work are met on L38: setup +0.162 ns and hold +0.094 ns against
+0.05 ns, clock-pin slew 126.2 ps against 140 ps at the typical corner, 71.5%
of the L on the finished layout against 72%, the outline inside the die-area
goal, and the IR drop taken at the peak workload's window. The hand-off views
are built and checked by `make views` (doc/integration.rst). Run records
r06 to r10 in runs/ give the steps, with the failed runs.

Open:

- The designed clk_core trunk of run record r07 was worse than the present
  tree at the clock tree stage and at global route, so the present tree
  stays. The mean insertion delay at the port registers is 2.65 ns at the
  slow corner in the sign-off, against the specification's target of 2.0 ns
  (a target, not a limit), and the slow-corner port skew of 0.474 ns leaves
  26 ps under the 0.5 ns limit.
- The bench's weak points, each a tb: row of signoff/pending, and the
  survivors of the mutant draws (4, 14 and 31 of 'all', 102 and 106 of
  'control'), with the stimulus tried for each in the specification's
  verification plan.
- The kit's extra DRC rules and density rules were not run (the sign-off
  leaves them out of a design of over 10,000 cells), nor was a stricter
  antenna deck than the sign-off's.

## Build and test

The test command is `make test`: the sign-off command's lock, design, bench,
coverage and mutant checks. `make route` builds the layout from synthesis,
`make gds` merges its GDS, and `make signoff` builds all of it from a clean
checkout, runs the project's own checks with their twins (scan shift, clamps,
floorplan on the placed and the finished layout, port clocks, four-state
runs, the overflow run's last case watched inside the channel), the whole sign-off with `--record` (figures in runs/signoff.csv) and
the IR drop at 1.25 times the power. It takes about 60 minutes at 8
threads. `make release` runs the same with the release bars, which compare
the figures with the committed runs/signoff.csv, so it follows a recorded run
of the same layout. `make area` tabulates the cell area by class and
`make pictures` draws the layout pictures. `make views` then writes and checks the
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
