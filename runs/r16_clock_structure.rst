..
   -----------------------------------------------------------------------------
   r16_clock_structure.rst  Release 1.4, gated clock tree and spare cells
   -----------------------------------------------------------------------------

=====================================================
r16 Release 1.4: the gated clock tree and spare cells
=====================================================

1 Cause on layout L42
=====================

Release 1.3 (layout L42) raised the mean clk_core insertion at the slow corner
from 2.116 to 3.127 ns. Its clock paths were traced on the finished database
with the sign-off's slow extraction and the flow constraints (arrivals with
the 5% late derate, so about 5% above the sign-off's own figures):

::

  regs 20609 mean 3.283
  ngates 0  2688 mean 3.221 min 2.899 max 3.695 depth 19.6
  ngates 1 10806 mean 3.340 min 2.916 max 4.080 depth 22.3
  ngates 2  7115 mean 3.220 min 2.882 max 3.591 depth 22.6
  gate CLK arr: mean 2.628 min 0.604 max 3.123
  gate delay CLK->GCLK mean 0.267 max 0.664
   sinks 17-32: 215 gates, below 0.524 ns, levels 4.9
   sinks 65-999: 26 gates, below 0.952 ns, levels 8.7

The latest branches (mean register arrival about 4.0 ns) are top-level
gates: the sigma-delta lane table entry gates (19 registers, five levels
below the gate, the first of them up to 200 um from the gate at the trunk),
the bank Cm gates, u_jc.g_chan[2].u_cm_gate (29 registers up to 407 um from
the gate) and u_jc.u_result_gate. Their slgcp_1 outputs are slow (0.44 ns on
average for the 25 latest) and the builder's trees behind them deep. The
builder balanced every other leaf to them: on the path to
u_sigma.bank_cm[3] thirteen buffers stand within 50 um of each other, levels
4 to 17, and ungated registers sit 19 to 21 levels below the port. The
branches behind the channel gates were not the latest. The review of the
plan (Qomolangma-DSYNC Design Review, section 6) reached the same reading.

2 Structures tried
==================

Each structure was laid out in the flow and judged at the tree stage with
scripts/clock_figures.tcl (placement estimate, slow corner, flow
constraints), and the later ones by the sign-off's slack and clocks checks
on the finished layout. The hooks were committed as they were tried
(commits 3b45bbb, a828719 and 27d654b) and left the flow in commit 08f6a6b.
The tree-stage figures are given in the following table.

======================================  ==========  ==========  ==========  ===========  ============
Structure (tree stage, slow corner)     Mean, ns    Least, ns   Most, ns    Port from    Hold buffers
                                                                            mean, ns     after tree
======================================  ==========  ==========  ==========  ===========  ============
L42, the builder's tree                 2.985       2.183       3.598       0.289        3,819
1: branches built behind the group      3.182       1.444       4.810       1.510        12,023
gates, builder on ports and channel
gates
2: builder allowed to copy gates        2.985       2.183       3.598       0.289        3,819
(no copy made, same tree as L42)
3: channel gates copied by location     2.752       2.177       3.334       0.467        5,405
(95 copies), builder on ports only
3 with gates among their registers      2.473       1.866       3.266       0.578        7,522
and own leaf and middle levels on
the port nets
the same, buffer distance left to the   2.025       1.430       2.810       0.565        6,677
builder
3 with gates among their registers,     2.318       1.705       2.714       0.419        4,172
buffer distance left to the builder
(L43)
======================================  ==========  ==========  ==========  ===========  ============

Structure 1 hands the builder the nets of the five channel gates, which
stand in the power unit up to 2.4 mm from their registers; it built trees
26 levels deep below them, and the registers behind two gates came to
4.46 ns. Structure 3 copies each channel gate once for each cluster of 32
loads, beside the cluster, so that the channel's clock reaches its tile
ungated. The builder's distance of 100 um between buffers, which it took as
151 um, put 14 to 20 buffers between the port and the gates' clock pins;
left to the builder, the mean fell by 0.43 to 0.45 ns. Own leaf and middle
levels on the port nets lowered the mean further, but the builder then
delayed the ungated clusters 0.5 ns past the gated ones. The finished
layouts read as follows in the sign-off.

=====  ==========================================  ==========  =======  =======  ==========  ========
Run    Change                                      Insertion,  Setup,   Hold,    Port skew,  Clock
                                                   slow, ns    ns       ns       slow, ns    slew, ps
=====  ==========================================  ==========  =======  =======  ==========  ========
L42    release 1.3                                 3.127       +0.301   +0.003   0.392       124.7
L43    structure 3, gates among their registers    2.321       -0.032   +0.072   within      222.3
L44    SRAM pins on gate copies, wide groups       2.554       +0.412   +0.054   0.503       202.9
       copied (400 copies)
L46    no group copies, leaves within 200 um       2.461       +0.056   -0.060   0.675       within
L50    with spares, ECO extraction, late port      2.604       +0.159   -0.199   0.529       156.1
       registers lifted, branches sized first
L53    one gate copy for each SRAM pin             2.387       +0.052   -0.035   within      164.4
=====  ==========================================  ==========  =======  =======  ==========  ========

L43 missed setup on the SRAM read path: the SRAM of channel 4, bank 3, hung
on one gate copy and its capture registers on another, clocked 0.52 ns
apart. L44 gave the SRAM clock pins copies of their own, which the SRAM
clock hook takes 0.6 to 0.8 ns up the tree. L45 copied every group of over
32 registers or 400 um (752 copies); its mean rose to 2.90 ns at global
route and an enable check of u_pointer_gate failed setup by 0.216 ns. L46
held the clock-pin slew but clocked the ingress registers 0.675 ns after
the mean, and a removal check from rst_ring_n into the ring reset
synchronizer failed by 0.060 ns in shift. L47 added the spare cells, the
chains ordered inside gate groups and the ECO's new extraction; setup fell
to -0.822 ns and the port skew to 1.03 ns, and the ordered chains were
taken out again (commit 94d7b7f). L50 and L53 lifted late port registers
up their clock path and slowed early ones; their worst setup paths were the
sigma-delta loop (s1_phase into lane_flag) with the capture clocked 0.48 ns
before the launch, their hold misses SRAM data pins and the ring reset. L54
left the channel gates uncopied, placed among their registers, and its
channel trees were 1.2 to 2.5 ns deep: mean 2.907 ns, the latest register
at 5.06 ns and 12,993 hold buffers at global route.

The copies also failed the project's proof. The equivalence job of the
finished netlist of L43 ended inconclusive after its budget of 2,380 s
(two threads), with 161 points unproved in u_jc; that of L50 was still
searching after 1,620 s with seven threads, where L42's netlist took eight
minutes. Run with registers paired, L53's netlist left 457 registers
without a partner, 220 of them the gate copies, and run with the clock
gates read as enables it was still searching after 2,100 s with eight
threads when it was stopped. The sign-off's own equiv,
rtl and structure checks passed on L45 with 752 copies.

3 Outcome
=========

None of the structures met the target of 2.0 ns with setup and hold met.
The best insertion was L43's 2.321 ns at the slow corner, limited by the
builder's balance of the copied and hand-built branches (registers up to
1.4 ns apart, which the design's own sigma-delta loop pays in setup) and by
the proof of the gate copies. Release 1.4 keeps release 1.3's tree, and the
miss stays in signoff/pending with L43's figure.

The spare cells, the ECO's extraction with the sign-off's cut resistances
and its second hold round stay. The ECO read hold on L42 0.061 ns above the
sign-off with the platform's cut resistances and within 0.003 ns with the
kit's; after rerouting its repair decayed from 0.08 to 0.029 ns (layout
L55), and the second round ends at 0.080 ns by its own reading (L56, the
layout of the recorded run).

4 Recorded run
==============

``make signoff THREADS=8`` ran on a clean checkout of commit e6de49a with an
empty HOME, 19:25 to 20:53 UTC, with the kit's extra DRC rules. Its layout
is L58, release 1.3's tree with the spare cells, the ECO's extraction, its
second hold round and its lift of late port registers (14 registers onto 3
buffers). ``make views`` on another clean checkout of e6de49a rebuilt the
same DEF. The run ended:

::

  FAIL  clocks       21 of 24 items passed, 911 s
          fail slew/func/typ_1p20V_25C: 154.78 ps (at most 150), u_sigma.bank_quot[62]$_DFF_PP0_/CLK; 4 of 23814 pins over
  FAIL  goals        4 of 7 items passed, 0 s
          fail setup_slack_ns: 0.26211 (at least 0.3)
          fail power_mw: 119.66 (at most 116.2)
          fail cell_area_um2: 2.4111e+06 (at most 2.34e+06)
  SIGNOFF FAIL dsync (not signed off): 28 passed; failed: clocks, goals; not applicable: rebuilt, levels, faults, record

Every own check passed and every twin failed (runs/signoff_summary.txt).
An earlier run of the same flow without the lift (layout L56, commit
79acff3) failed the port skew of the ingress registers by 0.060 ns and was
stopped during DRC; its power was 119.44 mW. Before and after against
release 1.3 are given in the following table.

=============================================  ==================  ==================
Item                                           L42 (release 1.3)   L58 (release 1.4)
=============================================  ==================  ==================
Mean clk_core insertion, slow, typ, fast       3.127, 1.976,       3.085, 1.953,
                                               1.323 ns            1.308 ns
Port-register skew, clk_core, slow, typ, fast  0.392, 0.339,       0.458, 0.403,
                                               0.303 ns            0.381 ns
Clock-pin slew, typical corner                 124.7 ps            154.8 ps
Clock-tree power                               32.3 mW             34.6 mW
Power, total                                   116.2 mW            119.66 mW
Clock gates; tree buffers, inverters, delay    451; --             451; 6,566
cells in the tree
Delay cells, area                              2,980, 46,053 um2   4,328, 67,461 um2
Worst setup path, slow corner                  +0.301 ns,          +0.262 ns,
                                               beat_fp to s1_step  s1_phase to
                                                                   lane_flag
Worst hold path, fast corner                   +0.003 ns,          +0.068 ns
                                               tbl_cm to bank_cm
Spare cells, VDD and VDD_SW                    --                  119 and 49 groups,
                                                                   20,296 and
                                                                   8,357 um2
Cell area without SRAMs                        2,309,742 um2       2,411,093 um2
Utilization over the L, finished               68.9%               70.5%
=============================================  ==================  ==================

5 Failed or unchecked
=====================

- The clock-pin slew limit is missed on 4 pins of u_sigma.bank_quot at the
  typical corner; the cause was not traced.
- The goals of setup, power and cell area are missed. The hold repair's
  second round met the hold goal and added delay cells.
- The insertion target is missed with release 1.3's tree; the structures of
  section 2 were not taken further.
- ``make release`` was not run for release 1.4.
- The chains ordered inside gate groups were tried on one layout only.
- The equivalence job was not given more than its budget on netlists with
  gate copies.
