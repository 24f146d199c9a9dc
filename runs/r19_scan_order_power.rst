..
   -----------------------------------------------------------------------------
   r19_scan_order_power.rst  Release 1.7: chains in tree order, power recovery
   -----------------------------------------------------------------------------

=====================================================================
r19 Release 1.7: chains in the order of the tree, power recovery
=====================================================================

1 Cause
=======

Release 1.6 (layout L80) missed three goals of release 1.4: setup
(+0.225 ns against +0.30 ns), power (117.68 mW against 116.2 mW) and cell
area (2,345,836 um2 against 2,340,000 um2). Its finished database held
10,423 hold cells of 100,670 um2: 7,366 sg13g2_buf_1 and 3,057 delay cells.
They were counted on the finished database of L80 by the net that each
chain of hold cells feeds:

=============================================  ======  ==========
Pin fed                                        Cells   Area, um2
=============================================  ======  ==========
SCD of a scan flop (the shift path)            5,482   49,704
D of a flop                                    2,279   21,722
D and SCD of the same flop                     612     5,922
SRAM A_DIN and A_ADDR                          1,655   19,463
Other                                          395     3,859
=============================================  ======  ==========

The chains are stitched by location after global placement, before the tree
exists, so a Q to SCD link often joins registers on different branches. In
shift mode such a link is a hold path that pays the skew and the 5% derate
on the clock paths below the point where they part. Each of the 22,915 Q to
SCD links of L80 was sorted by the level above the launching register's
leaf at which the two clock paths meet:

=====================================  ======  ====================
Paths meet                             Links   Links with hold cells
=====================================  ======  ====================
At the leaf buffer (level 0)           8,195   0
One level up                           3,293   9
Two levels up                          823     5
Three to nine levels up                7,000   1,033
Ten to 22 levels up                    3,604   2,519
=====================================  ======  ====================

Links whose clock paths meet within a level of the leaf take almost no hold
cells. The 6,082 hold cells found on the links sit on 3,566 links, all but
14 of which part three or more levels up.

2 Changes
=========

Chains in the order of the tree (flow/scan_order.tcl, after the tree is built
and the chain heads are chosen). The first and last flop of each chain keep
their places: the first is a port register through scan_in, and the last
never a synchronizer's first stage. The flops between them are taken in the
order of the tree. From the root down, the branches of each node, and the
registers it drives, are taken nearest first from the last register taken,
starting at the first flop. Placement stays. Each SCD pin joins its new
predecessor's Q net, buffers that fed only old links go, and scan_chains.txt
is written again.

Power recovery in the routed ECO (flow/eco.tcl). After the first setup
sizing, ``repair_timing -recover_power 100`` runs with the ECO's setup margin
of 0.45 ns and sizes down cells on paths with room.

3 Layouts
=========

Every layout is in release 1.2's outline and pins, on the RTL of release 1.5,
at 8 threads unless marked. L83 starts from L80's placement, which the flow
rebuilds to the byte; each later layout changes one thing against the run
named. Flow figures are the routed ECO's timer at its end (slow corner setup,
fast corner hold, flow constraints with scan_en free). Sign-off figures come
from ``signoff run --only slack,power`` on the build, with other checks
where the notes below the table say so.

=====  ==============================================  ===============  ========  ========  =========
Run    Change                                          Flow setup/hold  Setup     Hold      Power, mW
=====  ==============================================  ===============  ========  ========  =========
L83    L80, chains in the order of the tree            +0.235 / +0.085  +0.337    +0.085    116.68
L84    L83, power recovery in the ECO at 0.45 ns       +0.409 / +0.082  +0.443    +0.082    116.30
L85    L84, the same recovery after the tree too       -0.359 / +0.065  --        --        --
L86    L84, recovery at 0.30 ns (6 threads)            +0.299 / +0.080  +0.356    +0.081    116.66
L87    L86, ECO hold margin 0.065 ns (6 threads)       +0.279 / +0.050  +0.302    +0.052    116.63
L88    L84, ECO hold margin 0.065 ns                   +0.360 / +0.077  +0.448    +0.077    116.29
L89    L84, recovery in both ECO rounds (5 threads)    +0.369 / +0.081  +0.428    +0.080    116.37
L90    L84, slew margin 30 (6 threads)                 +0.031 / +0.072  +0.061    +0.070    119.49
L91    L84, registers sized down before repair         +0.340 / +0.084  +0.382    +0.078    116.33
L92    L84, SRAM clocks 0.8 ns ahead                   +0.234 / +0.084  +0.236    +0.080    117.04
L93    L84, SRAM clocks 1.0 ns ahead (6 threads)       -0.361 / +0.046  --        --        --
L94    L84, recovery at 0.40 ns (7 threads)            +0.349 / +0.101  +0.372    +0.102    116.33
L95    L84, recovery at 0.55 ns (7 threads)            +0.294 / +0.081  +0.379    +0.082    116.69
=====  ==============================================  ===============  ========  ========  =========

Setup, Hold and Power are the sign-off's. The clocks check also ran and
passed on L83, L84 and L86; placement and size on L83, L84 and L86 (cell
area 2,297,200, 2,280,500 and 2,296,800 um2); electrical on L84 and L86,
passing. L86 and L95 recovered nothing. L90 was laid out again from the
floorplan, since the slew margin is read from placement on.

L83. The reorder changed 20,733 SCD connections in 32 chains and removed 139
buffers of old links. Hold repair after the tree added 2,221 buffers (L80:
3,761) and the routed ECO 2,472 and 346 (L80: 3,314 and 1,501). The
finished database holds 5,335 hold cells of 52,534 um2 (L80: 10,423 of
100,670 um2), of which 1,689 delay cells of 26,073 um2. The worst setup
paths of L80, from the core reset's synchronizer into the u_jc gate enables,
are gone from the top; the worst of L83 run from the same synchronizer into
sigma-delta entry gates at +0.337 ns. ``make scan-shift`` passed on the
finished netlist (32 chains, 23,831 flops), as did the scan, clamp, port
clock, spare and reset skew checks with their twins.

L84. Recovery sized 3,994 cells down and 448 up (area -0.4% by the
repair's count); setup rose, since smaller cells load their drivers less.
Sign-off power by instance group: registers 60.10 mW, clock buffers and
inverters 31.64 mW, clock gates 1.41 mW, SRAMs 5.14 mW, hold cells 0.90 mW,
the rest 17.11 mW.

L85 to L95. The power goal is not reached. The recovery step gave about
0.38 mW at margins of 0.40 and 0.45 ns and changed nothing at 0.30 and
0.55 ns, where its last step was taken back; after the tree it took too
much from paths that routing then lengthened (L85). Hold margins, a second
recovery and smaller registers moved power by under 0.1 mW. In L91, 789 of
869 sg13g2_sdfrbpq_2 registers took sg13g2_sdfrbpq_1, and register power
fell by only 0.04 mW, since those registers are the busy ones and not the
large ones. The clock network holds about 33 mW, most of it in the leaf
buffers (876 buf_4 at 13.0 uW and 474 buf_8 at 19.7 uW each in L84), and
is not changed in this release.

4 Sign-off
==========

The recorded run, ``make signoff THREADS=8`` on a clean checkout of commit
9d0500d with an empty HOME and the kit's extra DRC rules, 21:46 to 23:26
UTC, built L84 from synthesis (DEF SHA-256 e2042706..., the same as the
build of L84 and as CI's clean build of 1ab02ae) and ended:

::

  SIGNOFF OPEN dsync (not signed off): 29 passed; open: goals;
    not applicable: rebuilt, levels, faults, record
  fail power_mw: 116.3 (at most 116.2)

Every other check passed: slack 63 of 63 items, setup +0.443 ns (from
gen_rate[1].u_rate.cm_mean into detect_code) and hold +0.082 ns at the fast
corner and +0.247 ns at the slow one; clocks 24 of 24 (port registers of
clk_core within 0.329, 0.263 and 0.252 ns of the mean in the functional
modes and 0.878 ns in shift mode, clock-pin slew 108.06 ps, mean insertion
3.003, 1.891 and 1.273 ns); DRC with the extra rules and LVS clean; equiv,
rtl and crossings proved; coverage 98.8% and 95.9%; mutants 27 of 30 and
18 of 20; IR 0.463, 0.110 and 0.381% (0.578, 0.137 and 0.476% at 1.25
times). Goals: setup, hold and cell area (2,280,470 um2) met, power
116.296 mW against 116.2 mW open. Every own check passed and every twin
failed (runs/signoff_summary.txt), among them the scan shift of the 32
reordered chains. scripts/clock_gates: the clock tree (451 gates and 6,171
buffers, inverters and delay cells) took 33.3 mW, registers 60.1 mW, logic
17.7 mW and the SRAMs 5.1 mW; 1,777 delay cells of 27,450 um2 (L80: 3,112
of 48,051 um2). Utilization over the L 65.1% placed and 68.4% finished.
CI (.ci/run on a clean clone of 1ab02ae, empty HOME) passed, 21:37 to
22:08 UTC, beside this run; its clean build gave the same DEF. A first start
of this run on 1ab02ae was stopped after three minutes, so that the rows of
the met goals left signoff/pending first.

``make views THREADS=8`` ran afterwards in the same checkout and build,
ending at 23:34 UTC: the IR, source, LEF and Liberty checks of the views
passed and each of their twins failed.

Not done: the power goal, which L84 misses by 0.1 mW; ``make release``,
whose bars allow nothing open.
