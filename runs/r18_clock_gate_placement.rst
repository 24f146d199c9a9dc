..
   -----------------------------------------------------------------------------
   r18_clock_gate_placement.rst  Release 1.6: clock gates beside their registers
   -----------------------------------------------------------------------------

=====================================================================
r18 Release 1.6: clock gates beside their registers
=====================================================================

1 Cause
=======

Release 1.5 (layout L73) missed the port-register skew limit in two places.
Its clk_core registers were read on the routed database of L73 with the
sign-off's slow extraction, without derates, as the clocks check reads them:

- The latest registers were sigma-delta lane entries, 4.651 ns against the
  mean of 3.326 ns. Every reset pin reaches every register in shift mode, so
  every register is a port register there, and the bound is 1.2 ns. The
  entry gates (slgcp_1, the kit's one clock gate) stood 80 to 150 um from
  the centre of their 19 registers, drove an inv_16 at the start of a long
  wire with an edge of 0.77 ns, and took 0.5 to 0.7 ns from CLK to GCLK.
  Setup into these registers had 2.7 ns of slack and out of them 3.0 ns, so
  they needed no useful skew.
- Twelve ingress registers (u_ingress.beat_data[84], [86] to [95], [99])
  were 0.616 ns after the mean, behind the padding of ten fanout-one buffers
  with which the tree builder delayed the ungated branches towards the
  latest gated ones. The routed ECO's lift had taken eight of their
  neighbours onto a buffer on the only net with room.

The placer pulls a clock gate towards its enable logic, because the clock
nets carry no weight in placement, so the late branches are made before the
tree is built.

2 Changes
=========

Clock gates beside their registers (flow/gate_place.tcl, before the tree).
Every gate of at most 64 registers moves beside the register nearest the
centre of its registers, in that register's group, and the legalizer places
it. A first version put the gates at the centre itself (L78), which lay
inside an SRAM or the switched region for some gates, and the legalizer
moved one 470 um. On L80, 405 gates moved, 154 um on average, and the
largest displacement of that legalization was 77.6 um.

Late clock pins up the tree (flow/clock_lift.tcl, first in the routed ECO).
A register later than the bound (0.37 ns for port registers and 1.05 ns for
the others by the ECO's timer, which counts the 5% derate) moves the lowest
clock pin above it that can go: its own, a buffer's or a gate's. The pin
joins the net one to three buffers higher, where that net is within 40 um of
the pin, stays within the fanout limit of 8, and every setup path into the
moved branch keeps 0.40 ns after losing the gain. Without the reach rule
(L77) pins joined trunk nets from about 200 um away, the branches above them
came 0.19 ns later, and the ingress registers ended 0.853 ns after the mean.
On L80 six ingress registers moved.

3 Layouts
=========

Every layout is in release 1.2's outline and pins, at 8 threads, on the RTL
of release 1.5. Figures marked flow are the routed ECO's timer at its end
(slow corner setup, fast corner hold, flow constraints with scan_en free);
the others are the sign-off's slack and clocks checks
(``signoff run --only slack,clocks``) on the build.

=====  ===============================================  ================  ================  ============================
Run    Change                                           Setup, ns         Hold, ns          Clocks
=====  ===============================================  ================  ================  ============================
L77    L73, clock lift in both ECO rounds, any reach    +0.208 flow       -0.012 flow       clock-pin slew 533 ps slow
                                                                                            (flow), ingress 0.853 ns
L77b   L73, clock lift within 40 um, first round only   +0.362 flow       +0.009 flow       two pins moved
L78    gates of up to 64 registers at their centre      -1.542 flow       +0.083 flow       port registers +0.33 ns
                                                                                            (ECO extraction)
L79    gates of up to 32 registers, 40 um or more       +0.022 flow       +0.076 flow       port registers +0.335 ns
                                                                                            (ECO extraction)
L80    gates beside the register nearest the centre     +0.225            +0.082            port skew 0.365, 0.342,
                                                                                            0.325 ns; shift 0.940 ns;
                                                                                            slew 115.1 ps
L81    L80, gates kept below 1.0 ns of enable slack     as L80            as L80            same DEF as L80
L82    L80 for gates of up to 24 registers              -0.278 flow       +0.080 flow       --
=====  ===============================================  ================  ================  ============================

L78. The worst path after the ECO was a recovery check from the core reset's
synchronizer into u_compact.bus_data[57] at -1.54 ns: a reset leaf net
detoured round the new congestion and the ECO's slew repair strung about
twenty buffers along it. The ports were already within 0.33 ns of the mean.

L80. Sign-off read slack 63 of 63, setup +0.225 ns and hold +0.082 ns, every
port-register skew item within its bound (clk_core 0.365, 0.342 and
0.325 ns in the functional modes, 0.940 ns in shift mode, where the latest
is u_sigma.bank_quot[88]) and clock-pin slew 115.1 ps. The mean clk_core
insertion fell from 3.327 to 3.002 ns at the slow corner. The worst setup
paths run from the core reset's synchronizer into the enables of the u_jc
gates, which now stand beside their registers (+0.225 and +0.281 ns).
``signoff run --only power,placement,size`` read 117.68 mW and a cell area
of 2,345,800 um2, above the goals of 116.2 mW and 2,340,000 um2.

L81 and L82. A rule that kept gates whose enable had less than 1.0 ns of
setup before the tree kept none, since the slack before the tree does not
show the enable wire to come; it was not kept in the flow. Moving only gates
of up to 24 registers (L82) left the u_jc gates in place but ended the ECO
at -0.278 ns.

4 Sign-off
==========

The recorded run, ``make signoff THREADS=8`` on a clean checkout of commit
3729231 with an empty HOME and the kit's extra DRC rules, 14:36 to 16:11 UTC,
rebuilt L80 to the byte (DEF SHA-256 3ad236c5...) and ended:

::

  SIGNOFF OPEN dsync (not signed off): 29 passed; open: goals;
    not applicable: rebuilt, levels, faults, record
  setup_slack_ns: 0.22495 (at least 0.3); power_mw: 117.68 (at most 116.2);
  cell_area_um2: 2.3458e+06 (at most 2.34e+06)

Every other check passed: slack 63 of 63 items, clocks 24 of 24 (port
registers of clk_core within 0.365, 0.342 and 0.325 ns of the mean in the
functional modes and 0.940 ns in shift mode, clock-pin slew 115.1 ps), hold
+0.082 ns at the fast corner, DRC with the extra rules and LVS clean, equiv,
rtl and crossings proved, coverage 98.8% and 95.9%, mutants 27 of 30 and 18
of 20, IR 0.460, 0.117 and 0.350% (0.575, 0.147 and 0.438% at 1.25 times).
Every own check passed and every twin failed (runs/signoff_summary.txt). The
clock tree (451 gates and 6,171 buffers, inverters and delay cells) took
33.8 mW of 117.68 mW; 3,112 delay cells of 48,051 um2 (L73: 3,610, 56,109
um2). Utilization over the L 65.1% placed and 69.5% finished. CI (.ci/run on
a clean clone of 3729231, empty HOME) passed in 29.6 minutes, beside the
recorded run.

Not done: the setup, power and cell area goals of release 1.4, which L80
misses; ``make release``, whose bars allow nothing open. ``make views``
ran afterwards in the same checkout and build, 16:10 to 16:24 UTC: every
check passed and every twin failed.
