..
   -----------------------------------------------------------------------------
   r09_mutants.rst  Mutant check on the extended bench
   -----------------------------------------------------------------------------

======================================
r09 Mutant check on the extended bench
======================================

1 Cause
=======

The whole sign-off of L23 caught 25 of the 30 mutants of the 'all' draw
against 26 (run record r06). Its survivors were the lane table quotient of
dsync_sigma and the SRAM output capture registers of channel 1, each without
its reset, a constant in compaction slot 15, the frame pulse of channel 4's
packer in the cycle after a stop, and ``~restart`` stuck at 1 in the underflow
event of channel 4's status. The sign-off sets the capture registers aside
only when its analysis of RAM reads finishes, so the score could not rest on
them.

The status change shows only when a pair of channel 4 falls due with the
gearbox short in the cycle after an overflow, while the channel is already
stopped. That needs the read side starved with the buffer full, so FW must
be near 0.9 x 2^32 while the fill passes 8,128 bytes. The other three change
nothing that a stimulus within the specification can show, as the
specification's verification plan sets out (Qomolangma-DSYNC Specification,
section 11).

2 Bench changes
===============

The overflow run now ends with channel 4 alone. It fills from a frame of
9,004 bytes sent in 952 consecutive cycles, so the loop's first mean period
is 952 cycles. The next frames carry Cm = P at 3 beats in 20 cycles, the
expected count runs ahead of the bytes written, and with kp at 15 the sample
about 4,600 cycles after the second frame pulse sets FW to 0xE9EB5DBB, 0.91 x
2^32.
Beats then come in every cycle from 4,650 cycles after that pulse and in
threes from 5,118 cycles, which leaves the read side about one word every
other cycle. The fill passes the overflow threshold at cycle 37,136 and a
pair falls due with the gearbox short at cycle 37,137. The run checks that
the stop sets one flag and counts one restart.

The two cycle counts and the Cm of the burst frame were found by sweeping
them in a copy of the bench, kept outside the repository, with probes on the
status inputs of channel 4. Of 2,091 combinations of the burst frame's Cm
(8,980 to 9,020 bytes) and the switch to threes (5,100 to 5,150 cycles), 34
put the two events in consecutive cycles. The chosen one holds for a Cm from
9,001 to 9,007 bytes.

In a trial of the scenario one loop sample at 0.67 x 2^32 read 50 bytes
below the count from the pairs, against the model's 48, because three pairs
left between the EAV and the sample. The model now allows 5 bytes more for each pair beyond two.
jc_errors now runs channel 2 at Cm = P, and the workload prints the times of
its measurement window as FIGURE window_start_ns and window_end_ns.

3 Figures
=========

The sign-off's bench, coverage and mutant checks were run with ``--only`` at
4 threads before and after the changes, as the following table shows.

==========================  ===========================  ===========================
Figure                      Before (commit dbfb245)      After (commit 2c38c06)
==========================  ===========================  ===========================
Mutants, 'all' draw         26 of 30                     27 of 30
Same, DOUT capture counted  25 of 30                     26 of 30
Mutants, control draw       18 of 20                     18 of 20
Coverage, lines             98.7%                        98.7%
Coverage, branches          94.8%                        95.0%
Bench runs, RTL             6.2 s                        9.4 s
==========================  ===========================  ===========================

In both runs the sign-off's analysis finished and set the capture registers
aside. The first run after the changes failed only on the stale row of the
mutant check in signoff/pending, and passed once the row was removed. The
whole sign-off, the netlist runs of the bench included, was not run on the
extended bench.
