..
   -----------------------------------------------------------------------------
   r15_clock_gating.rst  Release 1.3, clock gates on enable-loaded registers
   -----------------------------------------------------------------------------

=======================================================
r15 Release 1.3: clock gates on the enable-loaded groups
=======================================================

1 Change
========

Release 1.2 clocked 23,814 flip-flops of which only the five channel clocks
were gated, and its recorded sign-off measured 227.7 mW at the peak
workload, 141.6 mW of it in the registers and 60.9 mW in the clock tree.
The kit has no flip-flop with an enable, so every register that loads on a
condition held its value through a multiplexer. Release 1.3 takes release
1.2's function into rtl/, tb/ and model/ (the bench as locked), and gives
every enable-loaded group of 8 bits or more that loads in fewer than three
quarters of the workload's cycles its clock through a dsync_cgate
(Qomolangma-DSYNC Specification, section 16.1). The plan was reviewed
before the RTL changed (Qomolangma-DSYNC Design Review, section 5, cases G1
to G5), and the review's estimate set the goals: power at most 150 mW and
cell area at most 2,320,000 um2. The outline, the pin shapes, the pin order
and the taps stay those of release 1.2, held by the sign-off's frozen check
against an abstract of release 1.2's finished DEF.

2 RTL
=====

The synthesis of commit d8c21ff holds 451 gates (446 new and the five
channel gates), 23,814 flip-flops as before, 65,407 cells without synthesis
buffers against 94,157, and 3,475,117 um2 with the SRAMs against 3,737,245.
Every gate is enabled by its group's load term or by its group's reset. The
reset term was added after the bench's register reads after reset returned 0
in place of the configuration defaults in 11 of 16 runs: the bench holds the
reset from time zero, so the asynchronous reset sees no edge, and a closed
gate gave the registers no clock edge in reset either. The sigma-delta
phase contexts stay on their multiplexers, since synthesis lengthened the
byte-position loop by 0.28 ns with them gated. make test on the gated RTL:

::

  PASS  bench        16 of 16 items passed, 161 s
  PASS  coverage     3 of 3 items passed, 165 s
        note: lines: 98.8% by the design's own bench alone, which is what binds at a release
        note: branches: 95.9% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 667 s
        note: all: 90.0% by the design's own bench alone, which is what binds at a release
        note: control: 90.0% by the design's own bench alone, which is what binds at a release

The survivors are 4, 15 and 24 of the 'all' draw and 98 and 110 of the
'control' draw. Mutant 4 inverts the clock of one lane table entry's gate,
a weak point of the locked bench (tb:gate_clock_edge in signoff/pending).

3 Layouts
=========

The first layout stopped in scan stitching: the ring's copy registers now
take the snapshot straight from clk_core registers, which the stitcher took
for synchronizer first stages, so one clk_ring chain held nothing else. A
first stage is now also one whose Q feeds a second stage of its own clock.
The held R_SW also failed the floorplan's width check, since the common
density of the smaller netlist asked for a wider switched region; R_SW is
now judged by the density of the switched cells in it (48.5%, limit 60%).

L41 routed clean and read, in a sign-off run of slack, electrical, clocks
and power on its finished layout:

::

  FAIL  clocks       21 of 24 items passed, 647 s
        fail slew/func/typ_1p20V_25C: 160.91 ps (at most 150), u_compact.bus_chan[0]$_DFF_PP0_/CLK; 6 of 23814 pins over
  figures: power_mw=115.97 period_ns=6.451 setup_slack_ns=0.053002 hold_slack_ns=0.030397

Its worst setup paths were recovery checks from the core reset synchronizer
into the snapshot and configuration registers, behind 30 repair buffers
(rebuffer and load_slew cells of 16x) on the reset net. The reset net also
fed the gates' enables, whose setup is timed against the gates' early clock,
and repair had strung the reset tree to speed those. The reset tree hook now
builds the enables' loads as subtrees of their own beside the RESET_B
subtrees (329 pins), and the clock slew hook upsizes drivers from 170 ps at
the slow corner in place of 210 ps, since the leaf of u_compact.bus_chan read
210 ps slow and 161 ps typical. L42, from the same placement:

::

  PASS  clocks       24 of 24 items passed, 542 s
  figures: power_mw=116.17 period_ns=6.451 setup_slack_ns=0.30143 hold_slack_ns=0.003407

Its worst setup path is the byte-position path from u_ingress.beat_fp to
u_sigma.s1_step, the design's own loop, and its worst hold paths are
u_jc.tbl_cm into the gated u_sigma.bank_cm (+0.003 ns) and the payload
inputs into the ingress registers (+0.010 ns) at the fast corner. The
flow's timer read hold +0.061 ns after its routed ECO, which repairs to
0.08 ns. No further layout was made.

4 Before and after
==================

The figures of release 1.2 come from its recorded run (run record r14),
those of L42 from the sign-off run of section 3 and from scripts/clock_gates
on it. Power is the sign-off's, at the typical corner over the workload
window, by the groups of its power report.

=============================================  ==================  ==================
Item                                           Release 1.2         L42
=============================================  ==================  ==================
Power, total                                   227.7 mW            116.2 mW
Clock tree (gates, buffers and inverters)      60.9 mW             32.3 mW
Registers                                      141.6 mW            60.5 mW
Logic                                          20.2 mW             18.2 mW
SRAMs                                          5.1 mW              5.1 mW
Flip-flops behind a clock gate                 10,045 (42.2%)      21,057 (88.4%)
Clock gates                                    5                   451
Gates' enable duty, mean, by flip-flops        1.000               0.239
Cells without synthesis buffers (synthesis)    94,157              65,407
Cells of the finished netlist                  129,633             108,064
Flip-flops                                     23,814              23,814
Multiplexer cells (sg13g2_mux*)                11                  11
Buffers and inverters                          52,680              45,594
Delay cells (hold)                             1,081               2,980
Cell area without SRAMs, own script            2,476,299 um2       2,314,310 um2
Setup, slow corner                             +0.363 ns           +0.301 ns
Hold, fast corner                              +0.052 ns           +0.003 ns
Port-register skew, clk_core, slow             0.220 ns            0.392 ns
Mean clk_core insertion, slow corner           2.116 ns            3.127 ns
Clock-pin slew, typical                        115.9 ps            124.7 ps
Utilization over the core L at the floorplan   61.6%               57.7%
Utilization over the L, finished              71.6%               68.9%
=============================================  ==================  ==================

The synthesized cells by unit are given in the following table, from
scripts/count_cells on the synthesis of release 1.2's patched RTL (build of commit bec3282)
and of release 1.3 (commit d8c21ff). Cells are counted without the
synthesis buffers, which the last two columns give; the flip-flops of every
unit are unchanged.

======================  ============  ============  ============  ============
Unit                    Cells, 1.2    Cells, 1.3    Buffers, 1.2  Buffers, 1.3
======================  ============  ============  ============  ============
dsync_sigma             14,078        7,680         1,875         1,036
dsync_readout           13,298        10,435        1,363         960
dsync_loop              13,074        10,826        873           648
dsync_ring              11,943        5,686         1,476         474
dsync_regbank           11,783        5,511         1,107         282
dsync_linebuf           8,433         6,918         1,115         952
dsync_pack              7,666         6,612         604           608
dsync_trs               5,067         4,031         189           55
dsync_rate              2,698         2,466         221           172
dsync_jc                1,712         991           89            10
dsync_compact           1,412         1,414         18            19
dsync (own)             1,122         1,090         45            70
dsync_status            736           635           1             0
dsync_chan (own)        576           562           49            109
dsync_clamp             278           276           0             3
dsync_ingress           174           174           0             0
dsync_pwr               107           100           0             0
total, buffers aside    94,157        65,407        9,025         5,398
======================  ============  ============  ============  ============

The hold multiplexers were mapped as nand2, o21ai and a22oi gates, not as
multiplexer cells, so their removal shows in the logic and inverter counts.
The delay cells nearly tripled, as review case G2 foresaw. The mean
insertion rose by 1.0 ns: the builder balances every leaf to the latest
gated branch, a gate and the tree behind it, so ungated leaves were
delayed to match.

5 Failed or unchecked
=====================

- Hold at the fast corner is +0.003 ns, above the limit of 0 ns and below
  the specification's aim of +0.05 ns.
- Mean clk_core insertion at the slow corner is 3.127 ns against the
  specification's target of 2.0 ns. No other clock structure was tried.
- Chains were not ordered inside gate groups (review case G2).
- Duty was measured only in the workload window.

6 Recorded run
==============

``make signoff THREADS=8`` ran on a clean checkout of commit 8ed26db with an
empty HOME, 08:09 to 09:41 UTC, with the kit's extra DRC rules. Its layout
is L42 to the byte (the same DEF as section 3, SHA-256 c730d008...). It
ended:

::

  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS dsync: 30 passed; not applicable: rebuilt, levels, faults, record

with frozen 4 of 4 (0 changes of ports, pins, pin order and outline), power
116.17 mW against 150 mW, cell area 2,309,742 um2 against 2,320,000 um2,
equiv and rtl proving 23,819 next states and 23,814 clocks, gatesim passing
every run on both netlists from three random starts and from all ones, and
DRC (862 rules) and LVS clean. Every own check passed and every twin failed
(runs/signoff_summary.txt): scan shift through 32 chains and 23,814
flip-flops, 256 outputs through 256 clamps, the floorplan at 65.0% placed
and 68.9% finished, port clocks, the four-state domain run of 33,726 cycles
and the reset run, the overflow meeting, IR at 1.25 times the power (0.582,
0.150 and 0.475%) and the clock gates (88.4% of the flip-flops behind 451
gates). The test half of CI (make test THREADS=4) passed on a clean checkout
of 3bdc859, and its flow half (make ci-flow THREADS=8) passed there in 24
minutes with the finished netlist proved EQUIVALENT.

7 Release run and views
=======================

``make release THREADS=8`` on a clean checkout of commit d4d2dc3 with an
empty HOME, 09:51 to 10:42 UTC, rebuilt the same layout (the same DEF) and
ended with the record check 20 of 20 against runs/signoff.csv:

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dsync: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed and every twin failed (runs/release_1.3_summary.txt).
The release leaves the kit's extra DRC rules out at this size by the
sign-off's own rule; the recorded run applied them.

``make views THREADS=8`` first ran on a clean checkout of d4d2dc3 and failed
the view source check on the GDS:

::

  6_final.gds: the run records 0 inputs of this name and none at build/dsync/flow/results/ihp-sg13g2/dsync/base/6_final.gds
  VIEWS SOURCE FAIL: 1 findings

A layout without a sign-off run gets one of slack, power and ir for its
views, and none of these reads the merged GDS. The run now includes lvs as
well (commit 59181c2). On a clean checkout of 59181c2 with an empty HOME,
10:15 to 10:37 UTC, every view check passed and every twin failed: the source
check (DEF, GDS and the three SPEF files against the run), the LEF check
(655 pins), the Liberty check at every corner and mode, and the IR reports,
whose feed currents add up to the power within 0.15%. The integration notes
give the figures.
