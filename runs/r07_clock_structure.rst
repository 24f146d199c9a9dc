..
   -----------------------------------------------------------------------------
   r07_clock_structure.rst  Designed clk_core trunk against the builder's tree
   -----------------------------------------------------------------------------

=====================================================
r07 Clock structure from the data flow, L24 to L26
=====================================================

1 Runs
======

Three layouts were built from the floorplan of layout L23 at 4 threads and
judged at the clock tree stage and at global route. Placement at 4 threads
came out identical to that of L23 at 8 threads, and L24 repeats L23's tree
exactly, so the three runs differ in the clock structure alone.

- L24 is the present flow: the tree builder alone on clk_core and clk_ring,
  then 507 weak drivers on long clock wires raised to 8x and the last three
  drivers of late port registers raised one strength.
- L25 has the designed trunk (the script ``flow/clock_trunk.tcl``, sourced as
  the hook before the tree, and clock nets that reach no register held to
  Metal4 and Metal5 in global routing). From a root buffer at clk_core, beside
  the notch's inner corner, buf_16 chains with a segment of at most 500 um
  and a rule of double width and spacing run to 23 taps: each channel's gate,
  placed at the centre of its registers (the switched channels' gates on the
  always-on strip north of R_SW), with a tap for the channel and a branch to
  its 73 serializer registers, and taps for the always-on registers of each
  tile, the ingress registers and eight parts of the shared area. Padding
  buffers give every tap 7 cells from the port. The tree builder then worked
  on the 23 tap nets and clk_ring only, with the fanout limit of 8.
- L26 is L25 with each tap's tree bounded to 0.15 ns of skew and the taps
  evened out after the tree by buffers beside the early taps.

2 Results
=========

The figures below were read by the flow's timer on the saved databases of
each stage, one corner per session, with the placement estimate at the clock
tree stage and the global-route estimate at global route. Insertion is the
mean arrival at the flip-flop clock pins, midway between early and late.
Port-register deviation is the largest distance from the port registers' own
mean, over the three corners. The clock power is that of the clock network at
the typical corner with the timer's default activity. None of these are
sign-off figures. L26 stopped at the end of the clock tree stage, so its
figures come from the stage's log.

==============================================  ================  ================  ================  ================  ===============
Figure                                          L24 tree          L25 trunk         L24 tree          L25 trunk         L26 evened
                                                clock tree        clock tree        global route      global route      clock tree
==============================================  ================  ================  ================  ================  ===============
Insertion mean, slow, ns                        2.418             2.501             2.594             2.617             about 3.8
Insertion range, slow, ns                       2.123 to 2.797    1.317 to 4.031    2.385 to 3.110    1.418 to 4.463    3.60 to 3.87
Insertion mean, typical, ns                     1.566             1.622             1.680             1.700             --
Clock-pin slew, typical, largest, ps            145.2             182.4             139.5             134.7             --
Port-register deviation, worst corner, ns       0.295             1.173             0.317             1.227             0.226
Setup WNS, slow, ns                             -2.416            -3.683            +0.280            -0.755            -1.607
Hold WNS, fast, ns                              +0.086            +0.065            +0.094            -0.016            +0.100
Hold buffers added by the stage                 1,631             7,486             696               2,560             4,941
Clock power, typical, mW                        47.4              44.7              48.2              46.5              --
Clock buffers and inverters                     5,599             4,509             5,599             4,509             --
Their area, um2                                 83,649            88,350            83,649            88,350            --
Global-route overflow, tracks                   --                --                8                 14                --
==============================================  ================  ================  ================  ================  ===============

The setup figures at the clock tree stage are those of the saved database,
after the detailed placement that ends the stage. In L24 it moved a scan
enable repeater 1.45 mm, which gave a path of -2.416 ns that global-route
repair then mended; the flow's own repair had read +0.173 ns before it. The
L26 figures are the flow's repair at the clock tree stage and the port
latency lines of its log, at the slow corner only::

  Clock trunk balance, round 1: taps' mean arrival 1.357 to 3.614 ns, 366 buffers added
  Clock trunk balance, round 2: taps' mean arrival 3.600 to 3.873 ns, 28 buffers added
  Port latency: 539 port registers, clock arrival mean 3.875 ns, earliest 3.756 ns, latest 4.101 ns

3 Diagnosis
===========

The trunk does what it was built for. Every tap is the same 7 cells from the
port, the drivers raised on long clock wires fall from 507 to 6, the
clock network has 1,090 fewer cells, its power falls by 3.5%, and the
clock-pin slew at global route falls from 139.5 to 134.7 ps, under the aim of
140 ps but not under the 130 ps that the specification now sets at global
route.

The trees below the taps are what fails. With the tap nets listed, the tree
builder balances each net's tree in itself and none against another, and it
spends skew on setup inside each (0.77 to 0.85 ns in a channel's tree, as the
builder's lines for channel 0 show)::

  Latency 950.8 - 1805.3 ps, skew 854.5 ps, largest slew at a register 83.9 ps   (channel 0)
  Latency 1007.6 - 1113.4 ps, skew 105.8 ps, largest slew at a register 41.2 ps  (channel 0 serializer registers)
  Latency 434.8 - 786.3 ps, skew 351.5 ps, largest slew at a register 230.0 ps   (ingress registers)

A channel's tree of 1,938 registers is 0.7 to 1.2 ns deep, a serializer
branch of 73 registers 0.2 to 1.1 ns, and an area tap of 117 to 455 registers
0.2 to 0.8 ns, so the flip-flops of L25 spread over 2.7 ns at the slow
corner against 0.7 ns in L24. The serializer registers of channel 0 then lie
1.2 ns after the mean of the port registers, and the timing repair adds four
times the hold buffers of L24. The stock tree, built in one piece, spends its
skew where the paths need it and keeps the port registers within 0.32 ns.

Evening out the taps (L26) brought the port registers within 0.23 ns, but
only by raising every tap to the latest, channel 0's gated tree at 3.6 ns,
since a gated tap sits about 1 ns later than an always-on one (the clock gate
and a deeper tree). With 3.8 ns of insertion, setup after the stage's repair
stood at -1.607 ns, and 4,941 hold buffers were added. The stage then stopped
on ODB-0369: the delay buffers beside channel 4's taps were set dont_touch
before the sorting into R_SW could join their supply pins.

4 Decision
==========

The present tree stays. The designed trunk is kept in ``flow/clock_trunk.tcl``
but is not sourced by the flow, and the driver raising of clock_drivers.tcl
and port_latency.tcl stays, since only the trunk made it redundant. The
Makefile counts the script among the late hooks, so that it is no input of
the floorplan. The script is committed in the form of L26, with the fix of
section 5. L25 is the same without the skew bound and without the evening
out, which a hook after the tree calls as clock_trunk_balance.

A trunk would pay only with trees that are balanced across the taps: the
taps' subtrees built to one insertion delay, shallower under the gated taps
than under the always-on ones, so that the port registers meet at about the
present 2.5 ns rather than at the latest tap.

5 Not run or not checked
========================

- No layout was routed in detail, extracted or signed off, so none of the
  figures above is a sign-off figure, and the port-register script of the
  project (which needs extracted parasitics) was not run.
- L26 did not reach global route. The fix for its stop (supplies joined
  before the delay buffers are set dont_touch) is in the script but was not
  run.
- The trunk's routing on Metal4 and Metal5 was set in a run-time copy of the
  global-route settings, not in the flow's own, and the layers that the
  router gave the trunk nets were not inspected.
- Clock power uses the timer's default activity, not the workload's.
- The specification's insertion target of 2.0 ns at the slow corner is met
  by neither structure.
