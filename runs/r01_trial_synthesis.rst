..
   -----------------------------------------------------------------------------
   r01_trial_synthesis.rst  Trial synthesis at four channels and the choice of N
   -----------------------------------------------------------------------------

=========================================
r01 Trial synthesis and the channel count
=========================================

The first synthesis ran on the whole RTL at NUM_CHAN = 4 with the flow's
synthesis step (``make synth``, slow corner, constraints/flow.sdc, 8 threads).
It gave 78,753 cells, of which 6,740 are synthesis buffers and ties, so the
count without them is 71,879, with 17,450 flip-flops and sixteen SRAMs. The
synthesized netlist was proved equal to the RTL, and the early sign-off on it
passed lock, sdc, constrained and exceptions in all three modes.

The count is 32% under the planned 105,000 cells, because each channel came
to about 9,750 cells against 17,300 in the plan. Within the accepted range of
2 to 5 channels, five come nearest the planned size, so NUM_CHAN was set to 5.
The planned size in the specification follows the synthesis at five channels
(run r02).

The synthesis report's worst paths at the slow corner showed four families over
25 logic levels: the loop's error, sum and integral, and the line buffer's fill
count. They were split into registered steps before the next synthesis, which
took the channel's deepest path from 26 to 18 levels.

The following table gives the cells per unit, without synthesis buffers and
ties, all copies together.

==============================  ==========  ==========
Unit                            Cells       Flip-flops
==============================  ==========  ==========
dsync_loop (4)                  11,711      1,896
dsync_sigma                     11,298      3,326
dsync_readout (4)               9,416       1,920
dsync_regbank                   7,956       2,884
dsync_ring                      7,722       2,085
dsync_linebuf (4)               6,488       2,364
dsync_pack (4)                  5,854       924
dsync_trs (4)                   4,383       604
other units                     7,051       1,447
Total                           71,879      17,450
==============================  ==========  ==========
