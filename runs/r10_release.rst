..
   -----------------------------------------------------------------------------
   r10_release.rst  Release run of layout L38
   -----------------------------------------------------------------------------

==============================
r10 Release run of layout L38
==============================

1 Cause
=======

The recorded whole sign-off of layout L38 gave SIGNOFF PASS with nothing
pending, and its figures were committed in runs/signoff.csv (commit 173c7fa,
run record r08). A release judges the design by the release bars: nothing may
be open, coverage and the mutant scores count the design's own bench alone,
and the record check compares the run's figures with the committed ones. The
release of the block is made on that layout.

2 Run
=====

``make release THREADS=8`` from a clean checkout of commit 173c7fa, with an
empty HOME and the build folder a link to a cache folder. The run built
synthesis and the whole layout again from the committed files, ran the
project's own checks with their twins, the whole sign-off with
``--release``, and the IR drop at 1.25 times the power. By the times of its
files it took 54 minutes: synthesis and layout through routing about 4
minutes, the finished layout and the own checks about 19 minutes, and the
sign-off 31 minutes. The summary is in runs/release_summary.txt.

The layout agrees with that of the recorded run as far as it was compared:
the three pictures that ``make pictures`` drew from this build are equal byte
for byte to those drawn from the recorded run's build, and every figure of
runs/signoff.csv was read again to its printed precision (the record check, and a comparison of
the run's report with the file). The run's SHA-256 of the finished DEF begins
1e1a2eec and that of the GDS f84053f3.

3 Verdict and figures
=====================

``SIGNOFF PASS dsync: 30 passed; not applicable: frozen, rebuilt, levels,
faults``. The record check passed 20 of 20 items. Under the release bars:

==========================================  ===================  ===================
Item                                        Bar                  Release run, L38
==========================================  ===================  ===================
Open items                                  none                 none
Lines covered by the design's own bench     90%                  98.7%
Branches covered by the design's own bench  90%                  95.0%
Mutants of the 'all' draw caught            26 of 30             27 of 30 (90.0%)
Mutants of the 'control' draw caught        14 of 20             18 of 20 (90.0%)
Setup slack, slow corner, every mode        0 ns                 +0.162 ns
Hold slack, fast corner, every mode         0 ns                 +0.094 ns
Clock-pin slew, typical corner              150 ps               126.2 ps
IR drop VDD, VDD_SW, VSS                    1.6%                 0.885, 0.154, 0.750%
Power at the peak workload's window         --                   229.2 mW
Outline, the L's bounding box               8,090,000 um2        8,080,147 um2
Router, DRC and LVS violations              0                    0
==========================================  ===================  ===================

The 'all' draw set aside mutants 6 and 19 by rule (each changes only a RAM's
idle pins, unused reads or order of words, or scan mode) and redrew them; the
survivors are 4, 14 and 31, and those of 'control' 102 and 106, as in the
recorded run. The specification's verification plan gives the stimulus tried
for each.

The own checks passed and each twin failed, as in the recorded run: scan
shift through 32 chains of 23,794 flops (twin: 18 broken chains), 254 outputs
of VDD_SW through 254 clamps (twin: one finding), the floorplan at 69.2% of
the L placed and 71.5% finished (twin: one cell in the notch), the port
clocks (twin: one finding), the four-state runs of 18,788 and 2,692 cycles,
and the IR drop at 1.25 times the power, 1.106%, 0.192% and 0.938% (twin:
VDD_SW at 2.125%).

After the run, ``make views`` built the hand-off views from this build and
its sign-off output: every view check passed and each twin failed; their
figures are those of the Qomolangma-DSYNC Integration Notes, section 1.
``make equivalence`` on the same build proved the finished netlist equal to
the RTL, with scan_en held at 0 and from a reset, as the project's proof
does.

4 Release 1.0
=============

Release 1.0 is built from commit 173c7fa, which is tagged v1.0. The commits
after it change only README.md, doc/ and runs/, which neither the build nor
the sign-off reads.

Not run on this release: the kit's extra DRC rules and density rules, which
the sign-off leaves out of a release of over 10,000 cells, and a stricter
antenna deck than the sign-off's.
