..
   -----------------------------------------------------------------------------
   r06_closure.rst  Power grid, clock drivers, port latency and the routed ECO
   -----------------------------------------------------------------------------

=========================================================
r06 Power grid, port latency and ECO, layouts L19 to L22
=========================================================

1 IR drop of L17
================

The sign-off of L17 (run record r05) dropped 3.24% on VDD and 1.69% on VSS
against 1.6%. Its VDD report read::

  Total power      : 1.71e-01 W
  Average IR drop  : 1.69e-02 V
  Worstcase IR drop: 3.89e-02 V
  Percentage drop  : 3.24 %

The average drop alone was 1.4%, so the whole grid was too weak, not only
one corner. Each of the six VDD taps feeds about 24 mA into one TopMetal1
strap. Current spreads sideways only through Metal5, and each TopMetal1 to
Metal5 crossing of two 2.2 um straps holds four TopVia1 cuts of 4 ohm, about
1 ohm, as much as the Metal5 segment between two TopMetal1 straps. The worst
point lay at the east end of the always-on strip south of R_SW, 41.58 um
tall, which takes VDD along one Metal5 strap from its west end only. Clusters
of 10 to 20 clock buffers at the west edge of R_SW and at the notch's west
edge drew their current over up to 37 um of Metal1 rail to the next Metal4
strap.

2 Grid trial
============

The grid was rebuilt on the L18 placement, with signal wires removed, and the
drop analysed with the sign-off's instance powers of L17 at the tap positions
of the integration notes. The analysis is the router's, so its figures are
not sign-off figures. On the L18 grid it read 18.4 mV average and 101 mV worst
on VDD against the sign-off's 16.9 and 38.9 mV, so it serves only to compare grids.

=============================================================  ==========  ==========  ==========
Grid (router's analysis, L17 powers)                           VDD mean    VDD worst   VSS worst
=============================================================  ==========  ==========  ==========
L18 grid, taps as before                                       18.4 mV     101 mV      --
TopMetal1 8 um, Metal5 4.4 um, Metal4 at 37.8 um, same taps    6.0 mV      42.6 mV     --
the same with tap 2 moved into the south strip                 6.2 mV      12.8 mV     17.4 mV
TopMetal1 6 um instead of 8 um (layer density 53%)             7.5 mV      14.2 mV     18.3 mV
=============================================================  ==========  ==========  ==========

With Metal4 at its old pitch of 75.6 um and the new tap, the worst VDD point
stayed at 53.8 mV in a cluster of clock buffers, so the narrower Metal4 pitch
is needed. TopMetal1 at 8 um would cover 71% of the layer, over its 70%
density limit, so 6 um was built.

3 Layout L19
============

L19 has the new grid, and clock buffers and inverters below 4x strength that
drive a net spanning over 150 um are set to 8x after the tree is built (507
drivers). A buf_1 and a buf_2 of channel 0's gated clock had driven 1 mm of
wire at 0.9 ns slew in L17. After detailed routing a scripted ECO stage sizes
cells on paths within 0.2 ns of zero and routes the changed nets again. It
changed 10 cells and 21 nets and took the flow's setup slack from 0.103 to
0.224 ns. The router left no violation.

The whole sign-off of L19 (commit 01accf6 for the layout, bench of the
working tree that became 1c64d59) gave the following results.

============  ===========  ================================================================
Check         Result       Finding
============  ===========  ================================================================
ir            pass         VDD 0.87%, VSS 0.81%, VDD_SW 0.14% (rows of L17 to be removed)
drc, lvs      pass         DRC without the kit's extra rules and density; LVS on both rails
routing       pass         no router violation, no open or short
equiv, rtl    pass
gatesim       pass
mutants       pass         26 of 30 in the 'all' draw (stale row to be removed)
electrical    fail         load_slew159207/X 341.5 fF against 300 fF at the slow corner
slack         open         setup -0.121 ns on u_jc.check_chan[1] to u_jc.cur_cm[8]
clocks        open         port skew 0.651 ns, ingress registers at 3.245 ns, mean 2.594 ns
power         pass         222.3 mW on the workload run
============  ===========  ================================================================

The failing path ran through an a221oi_1 and an inv_1 driving 49 and 202 fF
with slews of 1.0 and 1.1 ns. The flow read it 0.34 ns better, because the
sign-off takes 1.12 times the nominal capacitance of the kit's extraction
rules at the slow corner and weak gates on long wires feel that most. The
ingress port registers hung behind a fanout buffer driving 0.27 pF.

4 Layouts L20 and L21
=====================

L20 repeated L19 with a setting of the router's environment that was meant to
have its timing foretell the sign-off's. The layout came out identical, so the
setting had no effect in the stock flow. L21 gave the router that setting as
a command after the floorplan. Its placement then failed in the scan stitch,
which found a scan_out port already driven by a gate, and the trial was
dropped for lack of time.

5 Layout L22
============

L22 moves the leaf buffer of every port register clocked more than 0.25 ns
after the mean of the port registers one level up the tree, where that level
does not invert, in three rounds. At placement this moved 27 leaf buffers,
and the port registers then lay from 2.428 to 2.821 ns about a mean of
2.583 ns. The ECO now repairs slew and capacitance with 20% in hand and aims
0.45 ns of setup slack. It changed 319 cells and 661 nets, the flow read
0.449 ns of setup slack after it, and the router again left no violation.
The project's port-register script reads a worst deviation of 0.293 ns on
clk_core with the flow's parasitics.

The sign-off of L22 (slack, electrical and clocks only) met setup in every
mode and the port skew (0.324 ns against 0.5 ns), but two clock nets that
took the moved leaf buffers had 13 and 25 loads against the fanout limit of
8, and nine clock pins had slews up to 171 ps against 150 ps at the typical
corner.

6 Layout L23 and its whole sign-off
===================================

L23 leaves the tree's shape alone: the last three buffers or inverters on the
clock path of each late port register are set one strength higher, up to
16x. At placement 20 drivers changed, and the port registers lay from 2.428
to 2.885 ns about a mean of 2.584 ns. The ECO changed 94 cells and 183 nets
and took the flow's setup slack from 0.064 to 0.252 ns. The router left no
violation.

L23 was built by ``make signoff`` from a clean checkout of commit 5a69faa,
and the whole sign-off ran with the configuration of commit f678d81 (the
commits between change only signoff/pending and tools/README.rst), at 8
cores. Its verdict was SIGNOFF FAIL on one check. runs/signoff_summary.txt
holds the summary, and runs/signoff.csv its figures.

============  ===========  ================================================================
Check         Result       Finding
============  ===========  ================================================================
lock, design  pass
size, bench   pass         payload 1.0 words a cycle, 74.252 M pairs a second, 12 runs
coverage      pass         lines 98.7%, branches 94.8%
mutants       fail         25 of 30 in the 'all' draw against 26; control 18 of 20
structure     pass
crossings     pass
equiv, rtl    pass
placement     pass
macros, grid  pass
antenna       pass
routing       pass         no router violation, no open or short
drc, lvs      pass         DRC without the kit's extra rules and density; LVS on both rails
slack         pass         setup +0.007 ns (u_jc.check_chan[1] to u_jc.cur_cm[8]), hold +0.057 ns
electrical    pass
clocks        pass         port skew 0.312 ns on clk_core, 0.074 ns on clk_ring; clock slew 149.1 ps
power         pass         222.9 mW on the workload run
ir            pass         VDD 0.93%, VSS 0.82%, VDD_SW 0.16% against 1.6%
gatesim       pass
others        pass         sdc, constrained, exceptions, corners, parasitics, goals
============  ===========  ================================================================

The mutant that failed the check removes the reset of the SRAM output
capture registers of channel 1 (``dsync_linebuf``, ``dout_capture``). These
registers load the SRAM output in every cycle and are read only in the cycle
that a read of the same bank is due, so no port can show the change. The
sign-off sets such a mutant aside when its analysis of RAM reads finishes,
which it did in the sign-off of L19 and in one earlier mutant run (26 of 30),
but not in this run nor in a later run of ``make test`` alone. It stays a
survivor, and the mutant check stands in signoff/pending with this figure. The other survivors change
nothing at the ports either (sigma-delta bank quotient never reset, an
unused byte of compaction slot 15, a frame pulse while the channel is not
writing) or cannot be reached by a stimulus within the specification (a
status flag in the cycle after a stop).

The project's own checks in the same run all passed, and each twin failed
on its corrupted copy: scan shift (32 chains, 23,794 flops), clamps, the
floorplan check on the placed design (69.5% of the L), port-register clocks
(clk_core mean 2.500 ns, worst deviation 0.281 ns; clk_ring 0.024 ns, with
the flow's parasitics), the four-state domain run (18,788 cycles) and reset
run, and the IR drop at 1.25 times the power (VDD 1.16%, VSS 1.03%, VDD_SW
0.20% against 2%). On the finished layout the floorplan check reads 72.3% of
the L against the project's 72%, which stays open.

7 Not run
=========

The kit's extra DRC rules and the density rules were not run. The setup
margin of 0.007 ns and the clock slew of 149.1 ps against 150 ps leave no
room, and a change to the layout scripts is likely to need the ECO again.
The routed design's timing with the router's own sign-off setting (L21) was
not tried again.
