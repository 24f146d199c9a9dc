..
   -----------------------------------------------------------------------------
   r13_release.rst  Release run of layout L40, release 1.1
   -----------------------------------------------------------------------------

===========================================
r13 Release run of layout L40 (release 1.1)
===========================================

1 Cause
=======

The recorded whole sign-off of layout L40, with the kit's extra DRC rules
applied, gave SIGNOFF PASS with nothing pending, and its figures were
committed in runs/signoff.csv (commit f28e145, run record r12). A release
judges the design by the release bars: nothing may be open, coverage and the
mutant scores count the design's own bench alone, and the record check
compares the run's figures with the committed ones. At this size a release
leaves the kit's extra DRC rules out by the sign-off's own rule, which is why
the recorded run applied them. Release 1.1 is made on that layout.

2 Run
=====

``make release THREADS=8`` from a clean checkout of commit f28e145, with an
empty HOME and the build folder a link to an empty cache folder, from
22:05 to 23:01 UTC. The run built synthesis and the whole layout again from
the committed files, ran the project's own checks with their twins, the
whole sign-off with ``--release``, and the IR drop at 1.25 times the power.
By the times of its files it took 56 minutes: synthesis and layout through
routing about 5 minutes, the finished layout and the own checks about 18
minutes, and the sign-off 32 minutes. The summary is in
runs/release_1.1_summary.txt.

The layout is that of the recorded run: the SHA-256 of the finished DEF
begins d2b42c95 in both, as the view source check of ``make views`` read it
against the release run's output, and the finished netlist is the same file
byte for byte. The GDS differs only by the date that the merge writes into
it (SHA-256 beginning 45b0d712 here).

3 Verdict and figures
=====================

``SIGNOFF PASS dsync: 30 passed; not applicable: frozen, rebuilt, levels,
faults``. The record check passed 20 of 20 items. Under the release bars,
against release 1.0 (run record r10):

==========================================  ===================  ===================  ===================
Item                                        Bar                  Release 1.1, L40     Release 1.0, L38
==========================================  ===================  ===================  ===================
Open items                                  none                 none                 none
Lines covered by the design's own bench     90%                  98.7%                98.7%
Branches covered by the design's own bench  90%                  95.0%                95.0%
Mutants of the 'all' draw caught            26 of 30             27 of 30 (90.0%)     27 of 30 (90.0%)
Mutants of the 'control' draw caught        14 of 20             18 of 20 (90.0%)     18 of 20 (90.0%)
Setup slack, slow corner, every mode        0 ns                 +0.385 ns            +0.162 ns
Hold slack, fast corner, every mode         0 ns                 +0.054 ns            +0.094 ns
Clock-pin slew, typical corner              150 ps               115.8 ps             126.2 ps
Mean clock arrival, clk_core, slow corner   --                   2.097 ns             2.654 ns
IR drop VDD, VDD_SW, VSS, %                 1.6                  0.869, 0.160, 0.745  0.885, 0.154, 0.750
Power at the peak workload's window         --                   227.5 mW             229.2 mW
Outline, the L's bounding box               8,090,000 um2        8,080,147 um2        8,080,147 um2
Router, DRC and LVS violations              0                    0                    0
DRC rules run (release bars)                --                   590                  590
==========================================  ===================  ===================  ===================

The 'all' draw set aside mutants 6 and 19 by rule (each changes only a RAM's
idle pins, unused reads or order of words, or scan mode) and redrew them; the
survivors are 4, 14 and 31, and those of 'control' 102 and 106, as in the
recorded run and in release 1.0. The specification's verification plan gives
the stimulus tried for each.

The own checks passed and each twin failed, as in the recorded run: scan
shift through 32 chains of 23,794 flops (twin: 18 broken chains), 254 outputs
of VDD_SW through 254 clamps (twin: one finding), the floorplan at 69.2% of
the L placed and 71.6% finished (twin: one cell in the notch), the port
clocks (twin: one finding), the four-state runs of 18,788 and 2,692 cycles,
the overflow run's last case with its overflow and underflow in consecutive
cycles (twin, moved by one cycle: fails), and the IR drop at 1.25 times the
power, 1.087%, 0.201% and 0.932% (twin: VDD_SW at 2.125%).

After the run, ``make views THREADS=4`` built the hand-off views from this
build and its sign-off output in about 3 minutes: the IR reports (feed currents
within +0.22% of the power), the view source check (DEF, GDS and the three
SPEF files against the run), the LEF check (655 pins) and the Liberty check at
every corner and mode passed, and each twin failed (another layout's report:
one finding; an obstruction in the notch and a moved pin: 3; a port without
arcs and an optimistic input: 8). Their figures are those of the
Qomolangma-DSYNC Integration Notes, section 1. ``make equivalence`` was not
run on this build; the sign-off's equiv and rtl checks of this run proved the
finished netlist equal to the synthesized netlist and to the RTL, and
``make equivalence`` proved the same netlist file (equal byte for byte) in the
build of the candidate run of L40 (EQUIVALENT). CI (``.ci/run``) passed on a
clean clone of commit 472bd4f with an empty HOME in 24.4 minutes (make test
and make ci-flow).

4 Not run
=========

- The kit's density rules, in this run and in the recorded one.
- The extra DRC rules in this run, by the release bars; the recorded run of
  the same layout applied them (862 rules, clean).
- The pictures were not drawn again from this build; those in doc/images
  were drawn from the candidate build of L40, whose finished DEF and netlist
  are those of this run.
