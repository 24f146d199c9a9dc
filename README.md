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

![Layout of dsync, layout L23](doc/images/dsync_layout.png)

## Targets and results

The block is **not signed off**: the whole sign-off of layout L23 passes every
check but one, the mutant score. The figures below come from that run, made by
`make signoff` from a clean checkout (layout built from commit 5a69faa, sign-off
configuration at commit f678d81; runs/r06_closure.rst, runs/signoff_summary.txt
and runs/signoff.csv), unless the source column names another run. The bench
has since been extended, and the sign-off's bench, coverage and mutant checks
pass on it (bench at commit 2c38c06, runs/r09_mutants.rst); the whole
sign-off has not been run again.

| Target | Limit | Result | Source |
|---|---|---|---|
| clk_core setup, slow corner, OCV | 155 MHz (6.451 ns) | met, +0.007 ns | sign-off slack, L23 |
| Hold, fast and slow corners | 0 ns | met, +0.057 ns | sign-off slack, L23 |
| clk_ring and shift mode | 25 MHz | met | sign-off slack, L23 |
| Port-register skew, slow corner | 0.5 ns of the mean | 0.312 ns (clk_core), 0.074 ns (clk_ring) | sign-off clocks, L23 |
| Port-register skew and insertion delay, own script | 0.5 ns of the mean | clk_core mean 2.500 ns, 2.311 to 2.781 ns, 0.281 ns; clk_ring 0.024 ns (flow parasitics) | scripts/port_clocks, L23 |
| Clock slew, typical corner | 150 ps | 149.1 ps | sign-off clocks, L23 |
| Slew, capacitance, fanout, port buffers | kit and SDC limits | met | sign-off electrical, L23 |
| Payload words per cycle | at least 1.0 | 1.0000 | bench, workload |
| Pair rate, slowest channel | at least 74.2 M/s | 74.252 M/s | bench, workload |
| Payload port to write port | at most 8 cycles, equal on every channel | 6 cycles by design; first pair 19 cycles after the fill's beat on every channel | bench |
| Cells without synthesis buffers | planned 105,000, at most 210,000 | 92,904 at NUM_CHAN = 5 | runs/r02 |
| Starting utilization over the L | 62% | 61.6% (side rounded to the track grid) | floorplan, L23 |
| Utilization over the L, own check | 72% (specification 13.1) | 69.5% placed, 72.3% finished (open) | scripts/check_floorplan, L23 |
| Static IR drop per rail at the workload's power | 1.6% | VDD 0.93%, VSS 0.82%, VDD_SW 0.16% | sign-off ir, L23 |
| Static IR drop at 1.25 times the power | 2% | VDD 1.16%, VSS 1.03%, VDD_SW 0.20% | scripts/ir_scaled, L23 |
| Router violations, opens, shorts | 0 | 0 | sign-off routing, L23 |
| DRC and LVS on both rails | clean | both clean; DRC without the kit's extra rules and density | sign-off drc, lvs, L23 |
| Equivalence, final netlist with RTL | proved | proved (sign-off equiv and rtl); the project's own proof of the finished netlist passes on L19 and L23 and runs in CI | sign-off, L23; make equivalence, L23 |
| Four-state domain off and on | under 50,000 cycles, nothing unknown past a clamp | 18,788 cycles, pass | tools/sim_domain_x.sh, L23 run |
| No control output unknown after reset | none | pass | tools/sim_reset_x.sh, L23 run |
| Every PD_SW output clamped on VDD | all | pass | scripts/check_clamps, L23 |
| Scan shift through every chain | all | 32 chains, 23,794 flops, pass | scripts/scan_shift_sim, L23 |
| Coverage, lines and branches | 90% | 98.7% and 95.0% | sign-off coverage, bench at commit 2c38c06 |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20, with the unobservable DOUT-capture mutant set aside; counted as a survivor it leaves 26 of 30 | sign-off mutants, bench at commit 2c38c06 |

Each own script has a twin that runs it on a corrupted copy (a cut chain, a
bypassed clamp, a cell in the notch, a resistive clock wire, a raised drop) and
must fail; all five failed as they should in the L23 run. The block is one
flat level, so there is no flat-timing script across a hierarchy.

## What is closed and open

Closed: the RTL of every unit at full size (RTL freeze at commit b7daf53), the
bench with twelve runs and a frame-jitter bench, the workload figures,
four-state reset and domain runs, coverage, equivalence of the synthesized and
finished netlists with the RTL (in CI), constraints in three modes with their
crossings, and a routed full-size layout that meets setup, hold, port skew,
electrical limits and IR drop in every mode and corner, with no router
violation, DRC and LVS clean. The power grid, the clock-driver and port-latency
scripts and the routed ECO stage are described in runs/r06_closure.rst.

Open:

- The whole sign-off on the extended bench. Its mutant check was 25 of 30 in
  the sign-off of L23; the overflow run now brings an underflow into the cycle
  after an overflow, which catches one more, so the check holds 26 of 30 even
  when the DOUT-capture mutant is counted as a survivor. The remaining
  survivors change nothing that a stimulus within the specification can show
  (Qomolangma-DSYNC Specification, section 11).
- The floorplan check's utilization over the finished L, 72.3% against the
  project's 72% (signoff/pending).
- The bench's weak points, each a tb: row of signoff/pending.
- Margins: setup +0.007 ns and clock slew 149.1 ps against 150 ps leave no
  room, and the kit's extra DRC rules and density rules were not run.

## Build and test

The test command is `make test`: the sign-off command's lock, design, bench,
coverage and mutant checks. `make route` builds the layout from synthesis,
`make gds` merges its GDS, and `make signoff` builds all of it from a clean
checkout, runs the project's own checks with their twins (scan shift, clamps,
floorplan, port clocks, four-state runs), the whole sign-off with `--record`
(figures in runs/signoff.csv) and the IR drop at 1.25 times the power. It
takes about 100 minutes at 8 threads. `make views` then writes and checks the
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
