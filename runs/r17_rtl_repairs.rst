..
   -----------------------------------------------------------------------------
   r17_rtl_repairs.rst  Release 1.5: three RTL repairs and the layout that takes them
   -----------------------------------------------------------------------------

=====================================================================
r17 Release 1.5: three RTL repairs and the layout that takes them
=====================================================================

1 Faults and repairs
====================

Three faults were found in the RTL of release 1.4 (commit bcc334c), each by
working a case through the code; none shows in a zero-delay run of the
ports alone for the two reset faults.

Rate decision after a lowered rate_log2. dsync_rate ended a count when its
frame count reached 2^L of the rate_log2 of the moment and shifted the whole
sum right by that L, kept to 14 bits. A write that lowered rate_log2 below
the frames already counted therefore compared something that is not a mean:
a 3G-SDI client at five channels with every Cm at 11,401, rate_log2 going
from 2 to 1 after three JCs of a count, read (4 x 11,401) >> 1 = 22,802,
kept as 6,418, which lies in no window; rate valid fell and the running
client was dropped as a loss. Repair (commit 1e00192): a count takes its L
at its first frame (count_log2) and ends after 2^L frames under it, so the
mean of 2^L values of 14 bits always fits 14 bits; a write to rate_log2 is
used from the next count. The Interface Specification, section 6.4, states
the rule.

Ring reset and the write strobe. The core half of the write handshake
(dsync_regbank: the request synchronizer's output and wr_ack, whose XOR is
the write strobe) was cleared asynchronously by the ring reset released in
clk_core. The strobe loads registers that a ring reset does not clear, so a
clk_core edge between the two clears, by the skew of the reset tree,
applied the held write once more; after an odd number of writes ending in a
write of 1 to STATUS[3], a CRC-8 flag set since was cleared. Repair: the
core half of both handshakes has no reset and follows the ring's toggle in
every state; the strobe and the snapshot capture need link_up, the ring
reset's clk_core release registered once more, which blocks them one
clk_core cycle before the synchronizer can pass the toggle's return to 0.

Core reset and the read answer. dsync_ring decided its answer from
core_ready, fresh and wr_ack_sync, which a core reset clears asynchronously,
and the header's status bits and the 32 read_value flops sampled them
through separate paths, so a read decided in the clk_ring cycle in which
rst_core_n fell could leave with DONE and part of its value cleared. Repair:
the answer is decided from clk_ring registers alone: ready (core_ready
registered once), and fresh, snap_clean and the write handshake, which the
ring reset alone clears and the core state clears synchronously through
ready. An access answered at the first clk_ring edge after rst_core_n falls
is answered as before the reset, whole; status 3 follows from the second
edge (Interface Specification, sections 5.2 and 7).

Every handshake between clk_ring and clk_core was read for the same
structures: the snapshot handshake had the same reset of its core half and
now follows the write handshake's rule; wr_addr and wr_data keep their core
reset, which clears them only while the registers they load are in reset.

2 Tests
=======

+test=rate_lowered (an extra bench of dsync_tb, since the bench holds the
sign-off's twelve runs) drives both cases of the fault at the ports.
+test=reset_ring_skew and +test=reset_core_skew run inside the wrapper
tb/dsync_reset_skew_tb.sv (make reset-skew), which models the slower reset
path by holding one flop, or the status of the leaving header, at its value
from before the reset pin fell. On the RTL of release 1.4 with these files
the three runs failed:

::

  BENCH FAIL cycle 14752: channel 0 STATUS 00000400: rate valid rose after three JCs
    under rate_log2 6 and one under 1, with no window holding Cm 11401
  STATUS 00000020 after rate_log2 went from 2 to 1 in a count
  BENCH FAIL cycle 2239: channel 0 STATUS 00000000 after the ring reset of round 0:
    the CRC-8 flag set since the last write of 1 was cleared
  header 4153 left the node as 4151
  BENCH FAIL cycle 311: read of SCRATCH answered done with 00000000, SCRATCH holds c3a55a3c

On the repaired RTL all pass, with the whole bench, make four-state and
make test (lock, design, bench, coverage 98.8% and 95.9%, mutants 27 of 30
and 18 of 20). Without the wrapper the two reset runs pass on both RTLs:
the skew model is what exposes the faults. make reset-skew-fail forces a
repeated strobe and a done read with cleared data, and fails. Not covered:
the snapshot handshake's skew is not modelled, and the model holds one flop
at a time, at one phase.

3 Starting utilization
======================

scripts/check_floorplan took the starting utilization from the text of the
floorplan hook (62%), whose held side then replaced the one sized for 62%.
It now measures it on the floorplan database once synthesis buffers are
removed: 66,003 cells of 1.571 mm2 and 20 SRAMs of 1.864 mm2 over the core L
of 5.939 mm2, 57.8% on a build of commit 1e00192 (the floorplan script's own
log reads 57.8% too). The outline, held by the chip's floorplan since
release 1.2, stays; the miss is listed.

4 Layouts
=========

The repaired RTL was laid out with release 1.4's flow, then the flow was
changed one cause at a time. Figures marked flow are the routed ECO's own
timer at its end (slow corner setup, fast corner hold); the others are the
sign-off's slack and clocks checks (``signoff run --only``) on the build.
Every layout is in release 1.2's outline and pins, at 8 threads unless
marked.

=====  ===============================================  ================  ================  ============================
Run    Change                                           Setup, ns         Hold, ns          Clocks
=====  ===============================================  ================  ================  ============================
L59    repaired RTL (1e00192), release 1.4's flow       -0.304 flow       +0.079 flow       slew 205 ps slow (flow)
L60    leaf drivers stronger in the ECO's 2nd round     -0.115            -0.013            port skew 1.304 ns; slew met
L61    setup sizing in the 2nd round                    -0.189 flow       +0.002 flow       --
L62    ECO's sizing priced for speed, 10                -0.129 flow       +0.026 flow       slew 245 ps slow (flow)
L63    the same, 30                                     -0.165 flow       -0.002 flow       slew 250 ps slow (flow)
L64    tree skew aim 0.1 ns (tree stage only)           --                --                latency 3.33 to 4.80 ns
L65    no useful skew (tree stage only)                 --                --                tree as L60
L66    cells behind the gates sized (first level)       -0.016 flow       +0.064 flow       slew 272 ps slow (flow)
L67    lift slew rule, sizing after hold, 7 threads     +0.117            +0.075            port skew 1.086 ns, shift 1.276
L68    chain ends by gating, lift and all levels of     -0.215 flow       +0.054 flow       latency 2.43 to 5.13 ns
       gate loads after the tree
L69    L67 at 8 threads                                 as L67            as L67            same DEF as L67
L70    late chain heads replaced after the tree         +0.232            +0.079            port skew 0.767 ns (one
                                                                                            register lifted 0.77 ns
                                                                                            early), shift 1.328
L71    lift never early; all levels of gate loads       +0.107 flow       -0.001 flow       slew 250 ps slow (flow)
       in the ECO too
L72    ECO's gate loads on the first level only         +0.362            -0.004            port skew 0.693 ns, shift
                                                                                            1.330
L73    lift slew rule 0.2 ns, one lift buffer a net     +0.231            +0.043            port skew 0.616 ns, shift
                                                                                            1.324; slew met
L74    buffers beside slow clock gates                  -0.213 flow       +0.062 flow       --
L75    two lift buffers a net                           +0.355            +0.015            port skew 0.711 ns, shift
                                                                                            1.423
L76    buffers beside the gates after the tree only     -0.214 flow       +0.003 flow       --
=====  ===============================================  ================  ================  ============================

L60. The ECO's second round, now also run when a clock pin is over its slew
limit, took the clock-pin slew within the limit at sign-off, but the new
placement gave a tree whose registers lay 2.2 ns apart (tree stage: latency
2.87 to 4.66 ns), and the worst setup path ran from an ingress register
clocked at 3.90 ns into u_sigma.s1_step[13] clocked at 3.16 ns. The
sign-off also counted the first flop of each chain, whose SCD takes scan_in,
as a port register in the functional modes: chain 20 began at
u_sigma.bank_quot[400], 1.30 ns after the mean.

L61 to L65. Sizing in the second round (L61) and a higher price of speed for
the ECO's sizing (L62, L63) gained up to 0.06 ns and raised the clock slew.
The tree builder's aim on skew (L64) made the whole tree later without
evening it out, and useful skew was not the cause (L65).

L66. The latest registers were sigma-delta lane entries behind their clock
gates: the kit's one gate, slgcp_1, drove an inv_16 that the slew repair had
chosen, at 0.76 ns from CLK to GCLK, and three more levels with inv_1 among
them. Sizing the cells behind each gate by their registers' arrival took
the routed setup from -0.079 to +0.206 ns before the ECO. The ECO then lost
it again: three lift buffers on a leaf net already driven by a 16x buffer
took that net's slew to 0.27 ns, and a 0.40 ns hold buffer sat on the worst
setup path.

L67 to L73. A lift buffer takes a net only while its loads see sharp edges,
sizing follows the hold repair, and a chain whose first flop is late
begins at the nearest flop clocked near the mean (two chains). Moving the
chain ends at stitching instead (L68) changed the placement, and the tree
came out later (5.13 ns). With the lift never taking a register more than
its margin before the mean and at most one buffer a net, L73 read setup
+0.231 ns and hold +0.043 ns with every slack item met, the clock slew
within its limit, the port registers 0.616 ns after the mean at the slow
corner (ingress registers, 13 of 564 over 0.5 ns) and 1.324 ns in shift
mode (sigma-delta lane entries, against 1.2 ns). L73 is release 1.5.

L74 to L76. A buffer beside each clock gate whose branch saw slow edges
(67 gates after the tree) clocked the lane entries earlier, but the routed
setup fell to -0.154 ns before the ECO, and two lift buffers a net (L75)
spread the port registers further (0.711 ns) and took hold to +0.015 ns.
port_latency_unpad, which takes a padding buffer out above late port
registers, found none on L73: every candidate's input net was at the
fanout limit of 8 or its registers would have come too early.

5 Sign-off
==========

The recorded run, ``make signoff THREADS=8`` on a clean checkout of commit
3eb1a74 with an empty HOME and the kit's extra DRC rules, 06:56 to 08:31 UTC,
rebuilt L73 to the byte (DEF SHA-256 1a1b4f18...) and ended:

::

  SIGNOFF OPEN dsync (not signed off): 28 passed; open: clocks, goals;
    not applicable: rebuilt, levels, faults, record
  port_skew/func/slow/clk_core: 0.61565 ns (at most 0.5), u_ingress.beat_data[84] at 3.943, mean 3.327
  port_skew/func/typ/clk_core: 0.50819 ns (at most 0.5)
  port_skew/shift/slow/clk_core: 1.3236 ns (at most 1.2), u_sigma.bank_bias[459] at 4.651
  setup_slack_ns: 0.23115 (at least 0.3); hold_slack_ns: 0.042543 (at least 0.05);
  power_mw: 117.87 (at most 116.2)

Every other check passed: slack 63 of 63 items, clock-pin slew 126.3 ps at
the typical corner, cell area 2,336,695 um2 within its goal, DRC with the
extra rules and LVS clean, equiv, rtl and crossings proved, coverage 98.8%
and 95.9%, mutants 27 of 30 and 18 of 20, IR 0.443, 0.113 and 0.537% (0.554,
0.141 and 0.671% at 1.25 times). Every own check passed and every twin
failed (runs/signoff_summary.txt), among them make reset-skew and its twin
and the floorplan check, which reads 57.8% at the start, open. The clock
tree took 34.2 mW of 117.87 mW; 3,610 delay cells of 56,109 um2 (L58: 4,328,
67,461 um2). Mean insertion 3.327, 2.097 and 1.410 ns at the slow, typical
and fast corners. CI (.ci/run on a clean clone of 3eb1a74, empty HOME)
passed in 24.8 minutes.

Not done: make release, whose bars allow nothing open; a fix of the port
registers' spread that holds setup; the shift-mode spread of the lane
entries, whose gates drive long wires from the trunk.
