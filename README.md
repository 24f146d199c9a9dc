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

![Layout of dsync, layout L17](doc/images/dsync_layout.png)

## Targets and results

The block is **not signed off**. The figures below come from the whole
sign-off run of layout L17 (runs/r05_signoff.rst), built from commit 511a911,
unless the source column names another run. Layout L18 (commit bbf97bb) corrects a naming fault
of L17's port buffers; the checks that fault touched were run again on L18.
Every miss stands in signoff/pending with its figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| clk_core setup, slow corner, OCV | 155 MHz (6.451 ns) | WNS -0.011 ns on 1 of 49,098 endpoints | sign-off slack, L17 |
| Hold, fast corner | 0 ns | met | sign-off slack, L17 |
| clk_ring and shift mode | 25 MHz | met | sign-off slack, L17 |
| Port-register skew | 0.5 ns of the mean | 0.799 ns on 1 of 565 registers | sign-off clocks, L17 |
| Slew, capacitance, fanout, port buffers | kit and SDC limits | met | sign-off electrical, L17 |
| Payload words per cycle | at least 1.0 | 1.0000 | bench, workload |
| Pair rate, slowest channel | at least 74.2 M/s | 74.252 M/s | bench, workload |
| Payload port to write port | at most 8 cycles, equal on every channel | 6 cycles by design; first pair 19 cycles after the fill's beat on every channel | bench |
| Cells without synthesis buffers | planned 105,000, at most 210,000 | 92,904 at NUM_CHAN = 5 | runs/r02 |
| Starting utilization over the L | 62% | 61.3% (side rounded to the track grid) | doc/spec.rst, section 8 |
| Static IR drop per rail at the workload's power | 1.6% (2% at 1.25 times) | VDD 3.24%, VSS 1.69%, VDD_SW 0.38% | sign-off ir |
| Router violations, opens, shorts | 0 | 0 | sign-off routing |
| DRC and LVS on both rails | clean | both clean; DRC without the kit's extra rules | sign-off drc, lvs |
| Equivalence, final netlist with RTL | proved | proved on L18 | sign-off equiv, L18 |
| Four-state domain off and on | under 50,000 cycles, nothing unknown past a clamp | 17,579 cycles, pass | tools/sim_domain_x.sh |
| Every PD_SW output clamped on VDD | all | 254 of 254 | scripts/check_clamps, L17 and L18 |
| Scan shift through every chain | all | 32 chains, 23,794 flops, pass | scripts/scan_shift_sim, L17 |
| Coverage, lines and branches | 90% | met | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 24 of 30 and control met | sign-off mutants |

## What is closed and open

Closed: the RTL of every unit at full size, the bench and a second bench for
frame-period jitter, the workload figures, four-state reset and domain runs,
coverage, equivalence of the synthesized and final netlists with the RTL,
constraints in three modes with their crossings, a routed full-size layout
with no router violation, LVS, the clamp check and the scan shift simulation.

Open, each with its figure in signoff/pending: one setup endpoint at -0.011 ns,
one port register 0.3 ns beyond the skew limit, the IR drop of VDD and VSS,
the mutant score, the floorplan check's utilization and R_SW density
(72.4% and 75.4% against the project's own 72% and 75%), and the weak points
of the bench, and the proof of the routed netlist by the equivalence tool,
which ended inconclusive (CI proves the synthesized netlist). No ECO stage has
been written yet.

RTL freeze is declared at commit b7daf53. Later RTL changes need a reason from
a report, a review or a failing test.

## Build and test

The test command is `make test`: the sign-off command's lock, design, bench,
coverage and mutant checks. `make route` builds the layout from synthesis,
`make gds` adds the hand-off views (GDS, LEF, Liberty per corner, netlist,
SPEF, SDC), and `make signoff` runs the project's own checks and the whole
sign-off, with its figures recorded in runs/signoff.csv. CI is `.ci/run`.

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
| scripts/ | floorplan, clamp and scan checks, cell count, layout picture |
| signoff/ | sign-off configuration, limits and open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/cases/ | inputs and corruptions the project's checks use |
