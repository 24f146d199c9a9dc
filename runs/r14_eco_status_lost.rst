..
   -----------------------------------------------------------------------------
   r14_eco_status_lost.rst  Release 1.2, the ECO of STATUS[5] on layout L40
   -----------------------------------------------------------------------------

===================================================
r14 Release 1.2: the ECO of STATUS[5] on layout L40
===================================================

1 Change
========

A channel that lost rate valid, or met a beat with Cm unknown or 0 while it
wrote, returned to Stopped with no trace in its registers, so chip software
could not tell a lost client from a disable. Release 1.2 adds the sticky
channel field STATUS[5], client lost (Qomolangma-DSYNC Interface
Specification, sections 4.3 and 6.3). Release 1.1 (layout L40) was signed
off, so the change was made as it is made on a released block: the RTL,
bench and model change is held in eco/ as patches on a copy under build/,
and the ECO is a scripted stage on the routed database of L40. rtl/, tb/,
model/, constraints/ and flow/ keep release 1.1, and ``make signoff`` still
rebuilds L40 and judges it with signoff/dsync.toml before the ECO.

The plan was reviewed before the ECO was applied (Qomolangma-DSYNC Design
Review, section 4, cases E1 to E17). Case E1 found that the snapshot and
ring copy of STATUS[5] are registers of L40 already, since synthesis keeps
every register, so the ECO adds 20 flip-flops and not 30, and the ring node
does not change. Case E14 set the goals of the ECO's configuration at 150
cells added and 450 nets routed again.

2 ECO stage
===========

``make eco-layout`` runs eco/eco_layout.tcl in one session of the router on
the finished database of L40, which it only reads. Every object is found by
query on the names of the routed design, and the stage stops if one is
missing:

- Per channel, the loss term writing & ~restart & stop, where stop is the
  packer's existing stop net. It is found in the cone behind the writing
  register's D pin as the net whose support is exactly restart, rate valid
  and the channel's S4 repeater registers (valid, channel, Cm), and whose
  function, or its complement, matches the stop term of the RTL on fixed
  vectors. The flag register lost_sticky and status[5] follow it. The cells
  of channels 3 and 4 stand in R_SW on VDD_SW.
- The two clamps u_clamp_lost of channels 3 and 4, beside the status[4]
  clamp of their channel in the always-on strip, on a clamp-enable leaf of
  their own channel.
- Per channel, clr_lost from the register bank's existing decode of a write
  to index 0x08 of the channel's page, found behind clr_sticky in the same
  way, and wr_data[5]. stage_lost registers the clamped status[5], and one
  a21o loads it into the existing snapshot bit at each capture.

New cells go only onto sites that fill cells covered. The fill under them is
removed and the gaps filled again, and no cell of L40 moves. Each new
flip-flop takes the nearest clock leaf, reset net and scan-enable net of its
own register group, clock and domain that has room under the fanout limit of
8, and is stitched into the nearest scan chain of its clock and domain; the
chain list is written again. Global routing is incremental. While the
detailed router runs, every routed net that the ECO did not touch is held as
special wiring and given its own wires back afterwards, apart from the nets
with Metal1 or Metal2 shapes over a new cell, which are left free and counted
when they change. Repair sizes or buffers only new cells and nets, and one
hold cell was added on a new scan input.

3 Runs
======

``make signoff THREADS=8`` on a clean checkout of commit bec3282, with an
empty HOME and the build folder a link to an empty cache folder, from 01:58
to 04:48 UTC. It rebuilt synthesis and L40, ran L40's own checks and its
whole sign-off with ``--record`` (signoff/dsync.toml, 01:58 to 03:20), then
the ECO's sources, synthesis and stage (03:20 to 03:21, the stage itself
about one minute), the ECO's own checks with their twins (03:21 to 03:36) and
the ECO configuration's whole sign-off with ``--record``
(signoff/dsync_eco.toml, 03:36 to 04:48), each with the kit's extra DRC
rules, whose DRC took 62 and 72 minutes. The summaries are
runs/signoff_summary.txt and runs/signoff_eco_summary.txt, and
runs/signoff.csv holds both sets of figures, under dsync and dsync_eco.

``SIGNOFF PASS dsync: 29 passed`` for L40, whose figures are those of the
run on commit e0071ff to the last digit, so ``make signoff`` still rebuilds
release 1.1 exactly. ``SIGNOFF PASS dsync_eco: 30 passed; not applicable:
rebuilt, levels, faults, record`` for release 1.2. Its frozen check compared
the ECO's DEF with L40's finished DEF as the same run rebuilt it and found 0
changes of ports, pins, pin order, outline and placement; its goals were 0
cells moved (at most 0), 55 cells added (at most 150) and 205 nets routed
again (at most 450). The sign-off counts no fill cell: the ECO removed 166
fill cells under its new cells and placed 103 in the gaps left.

The ECO's own checks passed and each twin failed: scan shift through 32
chains of 23,814 flops, the longest 802 (twin: 18 broken chains), 256 outputs
of VDD_SW through 256 clamps, two more than L40 (twin: one bypassed), the
floorplan at 71.6% of the L (twin: a cell in the notch), the port clocks
(twin: a late ring leaf), the four-state domain run of the patched bench,
33,726 cycles with VDD_SW off from cycle 24,357 to 28,920, and the reset
run of 2,692 cycles, the overflow run's last case (twin, moved by one cycle:
fails at cycle 37,210), and the IR drop at 1.25 times the power (twin: VDD_SW
at 2.125%).

Beside the run, CI's two jobs were run by hand on a clean checkout of commit
918ee3d (which adds to bec3282 only the targets of the views, the release and
the ECO picture): ``make test THREADS=4 BUILD=build/test`` passed in 8 minutes, with
the bench of the patched copy 16 of 16, and ``make ci-flow THREADS=8``
passed in 30 minutes with the machine shared with the recorded run; both
proofs, of L40's and of the ECO's finished netlists, ended EQUIVALENT.

4 Before and after
==================

The ECO's figures against L40, from the two configurations of the recorded
run, are given in the following table. The slack on the ECO's own 64 changed
endpoints comes from its stage, one corner a session with the stage's
extraction: at least +1.317 ns of setup at the slow corner (the D pin of
lost_sticky of channel 1) and +0.112 ns of hold at the fast corner (the scan
input of status[5] of channel 2).

==========================================  ===================  ===================  ===================
Item                                        Limit                L40 (release 1.1)    ECO (release 1.2)
==========================================  ===================  ===================  ===================
Setup slack, slow corner, every mode        0 ns                 +0.385 ns            +0.363 ns
Hold slack, fast corner, every mode         0 ns                 +0.054 ns            +0.052 ns
Shift setup slack                           0 ns                 +9.654 ns            +9.793 ns
Port-register skew, clk_core, slow          0.5 ns               0.210 ns             0.220 ns
Mean clk_core arrival, slow, typ, fast      --                   2.097, 1.337, 0.915  2.116, 1.349, 0.922
Clock-pin slew, typical corner              150 ps               115.8 ps             115.9 ps
Power, peak workload window                 --                   227.5 mW             227.7 mW
IR drop VDD, VDD_SW, VSS, %                 1.6                  0.869, 0.160, 0.745  0.871, 0.161, 0.746
Registers                                   --                   23,794               23,814
Cells placed, fill aside                    --                   129,582              129,637
Signal nets, none open                      --                   131,075              131,130
LVS instances and nets compared             --                   235,622 and 131,078  235,614 and 131,133
Router, DRC (862 rules) and LVS faults      0                    0                    0
Lines and branches covered                  90%                  98.7%, 95.0%         98.7%, 95.1%
Mutants caught, 'all' and 'control'         26 of 30, 14 of 20   27 of 30, 18 of 20   27 of 30, 18 of 20
==========================================  ===================  ===================  ===================

The worst setup path of the ECO is not one of its own: slow-corner setup fell
by 22 ps on an existing path whose wires were held, which was not traced. The
mean clk_core arrival at the slow corner rose by 19 ps, from the loads that
the new flip-flops put on 20 clock leaves, so the specification's target of
2.0 ns is now missed by 0.116 ns. The hold aim of +0.05 ns is still met.

5 What failed or was not checked
================================

- The bench reaches a loss in the clk_core cycle of its write-1-to-clear but
  cannot tell that cycle from its neighbours at the ports, so a design in
  which the clear wins would pass (signoff/pending, tb:lost_clear_cycle).
  The other weak points of the patched bench are the rows of signoff/pending whose keys begin with tb:lost.
- The sign-off's mutant draws of the ECO configuration placed no mutant in
  the new logic. The bench caught 19 one-bit mutants and 10 faulty copies of
  the new RTL in simulator runs outside the sign-off, which are not kept.
- The four-state domain run of the patched bench does not drive the new
  input clr_lost unknown while the domain is off (Design Review, case E17;
  signoff/pending, tb:lost_domain_x).
- The functions of the stop net and the write decode that the ECO reuses
  are checked by the stage on fixed vectors only; the equivalence proofs
  settle them.
- The 22 ps loss of slow-corner setup on an existing path and the hold of
  paths between existing registers on the 20 touched clock leaves were seen
  only in the sign-off's totals (Design Review, case E7): both stayed met.
- ``make release`` and ``make views`` of release 1.2 ran on the recorded
  run's build folder, not on a clean checkout of their own (section 6).

6 Release run
=============

``make release THREADS=8`` ran on the build folder of the recorded run
(section 3), a clean checkout of bec3282 brought to commit e5d17db, which
adds the recorded figures, with an empty HOME, from 04:52 to 05:28 UTC. The
layout was not built again: no input of the flow or of the ECO stage had
changed. The ECO's own checks passed and each twin failed as in the recorded
run, and the sign-off under the release bars gave ``SIGNOFF PASS dsync_eco:
31 passed; not applicable: rebuilt, levels, faults``, the record check
passing 20 of 20 figures. At this size the release leaves the kit's extra
DRC rules out by the sign-off's own rule, which is why the recorded run
applied them. The summary is runs/release_1.2_summary.txt.

``make views THREADS=8`` on the same folder then wrote the hand-off views of
release 1.2 in build/dsync/eco/views from the ECO's layout, the release run
and the patched UPF (which names u_clamp_lost). Its first run failed the
view source check, which took the start layout's 6_final.def among the ECO
run's inputs, both being of that name; with the check pairing files by path
(commit 92bd2e9) every view check passed and every twin failed (view
source, LEF, Liberty), in 16 seconds on the views already written.
