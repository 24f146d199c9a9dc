..
   -----------------------------------------------------------------------------
   r12_clock_structure.rst  clk_core structure for release 1.1, L39 and L40
   -----------------------------------------------------------------------------

========================================================
r12 Clock structure balanced across the taps, L39 to L40
========================================================

1 Aim
=====

The clk_core tree of release 1.0 (layout L38) is the tree builder's, left
free to spend skew on timing, with drivers raised after it. Its sign-off
read a mean insertion of 2.654 ns at the slow corner, against the
specification's target of 2.0 ns (section 6.1), and the ingress registers at
the notch 0.474 ns after the mean of all registers, 26 ps under the limit of
0.5 ns. The aims for the record were port registers within 0.30 ns of the
mean at every corner, a mean insertion of at most 2.0 ns at the slow corner,
clock-pin slew of at most 130 ps at the typical corner, no more hold buffers
than L38, and setup and hold each at +0.05 ns or more. Each candidate was
reviewed before it was adopted (Qomolangma-DSYNC Design Review, section 3)
and judged at the clock tree stage and at global route against L38.

2 Candidates
============

Three structures have now been tried. The designed trunk of run record r07
(L25 and L26) was the first. The other two are these.

- **L39, designed trunk with taps of one arrival** (commit ee697fc, where
  ``flow/clock_trunk.tcl`` is sourced by the flow). The hook before the
  tree splits the sinks of clk_core by query into 172 taps of at most 300
  sinks within 400 um: port registers, registers south of R_SW, SRAM clock
  pins and the rest, always-on and behind each channel's gate. The gates
  stand beside the root; a trunk of sg13g2_buf_16 with a segment of at most
  500 um and wires of double width and spacing branches to the taps as a
  tree, with hubs where the way first meets each group of taps. The tree
  builder builds the trees below the taps, each aimed at 0.1 ns of skew.
  After the tree, delay cells (sg13g2_dlygate4sd3_1) and buffers beside the
  early taps bring every register tap to the latest one's mean and the SRAM
  taps 0.5 ns ahead of it, in rounds before and after the driver hooks. Two
  earlier drafts of the same hook, with buf_16 padding, chains of one tap
  each and hubs at the tap nearest a group's centre, reached a latest tap of
  2.6 to 3.0 ns at the tree stage with 1,000 to 1,500 padding buffers, and
  are not listed.
- **L40, the builder's tree balanced** (commit 4a8facd). No trunk; the
  builder builds one tree a clock with an aim of 0.25 ns on all skew (the
  layout tool's argument, set in tools/tools.mk). A hook after the tree
  (``flow/sram_clock.tcl``) moves each of the 20 SRAM clock pins onto a
  buffer of its own beside it, driven from the first net up its clock path,
  below its channel's gate, that arrives 0.5 ns earlier, or short of that the
  closest. The same layout without that hook was run first (column "L40
  without SRAM hook" below, the flow of commit 4a8facd with the call of
  ``sram_clock_lead`` left out, at 6 threads; the 8-thread run of it gave the
  same tree).

Every layout started from the synthesis of release 1.0 and ran at 8 threads
unless said; placement is identical to L38's, since the floorplan and
placement inputs did not change.

3 Results
=========

The figures are the flow's timer on the saved databases of each stage, one
corner a session, with the corner's wire capacitance, the placement estimate
at the tree stage and the global-route estimate at global route, as
``make clock-figures`` reads them (scripts/clock_figures.tcl). Insertion is
the mean clock arrival at the clk_core registers, midway between early and
late; the port-register figure is the largest distance of a port register
from that mean, as the sign-off measures it. Setup is at the slow corner
and hold at the fast corner. Clock power is the clock network's at the
typical corner with the timer's default activity. The clock cells of L40
count its 20 SRAM clock buffers. None of these are sign-off figures.

At the clock tree stage:

=============================================  ===============  ===============  ===============  ===============
Figure                                         L38              L39 trunk        L40 without      L40
                                                                                 SRAM hook
=============================================  ===============  ===============  ===============  ===============
Insertion mean, slow / typ / fast, ns          2.562 / 1.656 /  2.324 / 1.475 /  1.996 / 1.275 /  2.035 / 1.299 /
                                               1.145            1.012            0.877            0.891
Insertion range, slow, ns                      1.685 to 3.066   1.770 to 2.564   1.801 to 2.224   1.440 to 2.222
Port registers from the mean, slow / typ /     0.430 / 0.364 /  0.127 / 0.110 /  0.222 / 0.214 /  0.188 / 0.190 /
fast, ns                                       0.341            0.113            0.213            0.199
Clock-pin slew, typical, ps                    149.0            162.0            149.4            147.2
Hold WNS, fast, ns                             +0.062           +0.067           +0.076           +0.084
Hold buffers                                   1,764            2,909            3,113            1,929
Clock power, typical, mW                       40.3             60.6             39.2             39.2
Clock cells / their area, um2                  4,537 / 72,017   5,970 / 142,327  4,625 / 70,515   4,645 / 70,987
=============================================  ===============  ===============  ===============  ===============

At global route:

=============================================  ===============  ===============  ===============  ===============
Figure                                         L38              L39 trunk        L40 without      L40
                                                                                 SRAM hook
=============================================  ===============  ===============  ===============  ===============
Insertion mean, slow / typ / fast, ns          2.849 / 1.837 /  2.436 / 1.540 /  2.195 / 1.398 /  2.230 / 1.410 /
                                               1.264            1.048            0.954            0.955
Insertion range, slow, ns                      1.895 to 3.390   1.878 to 2.716   1.915 to 2.498   1.506 to 2.512
Port registers from the mean, slow / typ /     0.509 / 0.385 /  0.153 / 0.140 /  0.221 / 0.156 /  0.260 / 0.161 /
fast, ns                                       0.306            0.125            0.159            0.126
Clock-pin slew, typical, ps                    127.9            142.4            118.2            120.9
Setup WNS, slow, ns                            -0.226           -0.451           +0.154           -0.069
Hold WNS, fast, ns                             0.000            +0.072           +0.047           +0.057
Hold buffers                                   2,248            4,416            3,369            2,235
Clock power, typical, mW                       40.7             63.1             39.5             39.6
Global-route overflow, tracks                  43               272              43               61
=============================================  ===============  ===============  ===============  ===============

The setup figures at the tree stage (L38 -3.029 ns, L39 -7.095 ns) are
those of the saved database after the detailed placement that ends the
stage, before the repair at global route, and are left out of the first
table.

4 Diagnosis
===========

**L39.** The trunk did what it was built for at the port registers: within
0.15 ns of the mean at every corner at global route, against 0.31 to 0.51 ns
for L38, at 0.4 ns less insertion. It lost everything else. Neighbouring
registers in different taps share only the root and the first hubs of their
clock paths, so a hold check between them pays the 5% derate on almost the
whole insertion, and the scan chains, stitched by location, cross taps
everywhere: hold buffers doubled, most of them at scan data pins. The taps
lay at 1.0 to 2.2 ns before padding, since the trunk's ways from the root
differ by up to 1.1 ns, and the 1,027 padding cells and 606 trunk buffers
raised the clock power by 55%. 272 tracks overflowed at global route, mostly
round the notch, and setup at global route fell to -0.451 ns, since the tree
no longer delays the demapper's registers where its paths need it.

**L40.** Aimed at 0.25 ns of skew, the builder builds the same kind of tree
as in L38 but spends no skew on timing. The registers' latest arrival falls
from 3.39 to 2.51 ns at the slow corner while the earliest stays at about
1.9 ns: the late tail that held the demapper units about 0.25 ns late as
useful skew is gone, and with it 0.6 ns of mean insertion (Qomolangma-DSYNC
Design Review, case D2). The ingress registers, the latest port registers of
L38, now lie 0.20 ns early. The aim is not a bound: the builder warns that
its tree has 934 ps of skew and passes it (tools/README.rst, section 4), and the flip-flops
span about 0.55 ns at the slow corner at global route (case D1). Setup at global route
gained 0.38 ns, from the shorter paths that launch and capture do not share,
under the same 5% derate. Without a lead, the SRAM clock pins arrived with
the registers that feed them, so almost all 1,280 SRAM data pins took a hold
cell (3,369 hold buffers) and the SRAM read path set the worst setup slack;
with the SRAM clock hook, hold buffers fell to 2,235, fewer than L38's, and
setup at global route to -0.069 ns, still 0.16 ns better than L38.

An earlier trial had bounded the builder at 0.5 ns on another placement (L30,
run record r08), which raised the mean insertion to 2.97 ns; it was not the
present argument list and was not taken further.

5 Decision
==========

L40 is adopted: it beat L38 at global route on port-register distance, with
setup and hold both in hand, and the sign-off of the routed layout confirmed
it (section 6). The designed trunk leaves the flow: ``flow/clock_trunk.tcl``
and its hook ``flow/pre_cts.tcl`` were removed in commit 4a8facd, and commit
ee697fc is the last that holds and runs them. The driver hooks after the
tree stay, since they keep the clock-pin slew under the aim (Design Review,
case D9).

6 Sign-off of L40
=================

``make signoff THREADS=8`` on a clean checkout of commit e0071ff, with an
empty HOME and the kit's extra DRC rules applied, rebuilt L40 (its finished
netlist is byte for byte that of the layout judged above) and gave SIGNOFF
PASS at dsync, 29 checks passed (runs/signoff_summary.txt, figures in
runs/signoff.csv, commit f28e145). Every own check passed and every twin
failed. Against the recorded run of L38:

==========================================================  ===================  ===================
Figure (sign-off unless said)                               L38                  L40
==========================================================  ===================  ===================
Setup WNS, func, slow corner, ns                            +0.162               +0.385
Hold WNS, fast corner, ns                                   +0.094               +0.054
Mean insertion, clk_core, slow / typ / fast, ns             2.654 / 1.707 /      2.097 / 1.337 /
                                                            1.174                0.915
Port registers from the mean, clk_core, slow / typ /        0.474 / 0.367 /      0.210 / 0.135 /
fast, ns (functional modes)                                 0.297                0.132
Port registers from the mean, clk_ring, slow / typ /        0.083 / 0.046 /      0.075 / 0.034 /
fast, ns                                                    0.026                0.025
Clock-pin slew, typical, ps                                 126.2                115.8
Port clocks, own script: deviation, mean at the port        0.313 / 2.474        0.197 / 1.941
registers, clk_core, slow, flow parasitics, ns
Power in the workload's window, typical, mW                 229.2                227.5
Clock tree cells and their power in that window, mW         4,537 / 62.0         4,645 / 60.7
IR drop VDD / VDD_SW / VSS, %                               0.885 / 0.154 /      0.869 / 0.160 /
                                                            0.750                0.745
Utilization over the L, finished (own script)               71.5%                71.6%
DRC rules run                                               590                  862, the extra
                                                                                 rules included
==========================================================  ===================  ===================

The aims against the sign-off of L40: port registers within 0.30 ns at every
corner, met (0.210 ns at most); clock-pin slew under 130 ps, met (115.8 ps);
hold buffers no more than L38's, met at global route (2,235 against 2,248);
setup and hold at +0.05 ns or more, met (+0.385 and +0.054 ns, hold 4 ps
over the aim); mean insertion of at most 2.0 ns at the slow corner, missed
by 0.097 ns (2.097 ns). The clock tree power is summed per instance from the
sign-off's power analysis (its cells named by the tree builder and the SRAM
clock hook).

7 Not run or not checked
========================

- L39 and the L40 layout without the SRAM hook were not routed or signed
  off; their figures are the flow's.
- The flow does not stop when the builder's tree passes its skew aim; only
  the sign-off's port-skew check and the project's port-clock script judge
  the result.
- The floorplan targets script does not walk the clock network for cells in
  R_SW that feed always-on sinks (Design Review, case D7); LVS on both rails
  and the four-state domain run cover the result, not the cause.
- Clock power uses the timer's default activity, not the workload's; the
  sign-off's power figure is the workload's.
