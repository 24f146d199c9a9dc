..
   -----------------------------------------------------------------------------
   r04_routing.rst  Layout runs to detailed routing at five channels
   -----------------------------------------------------------------------------

===============================================
r04 Routing at full size, layout runs L8 to L14
===============================================

Seven layout runs (L8 to L14) continued from run L7 of run record r03 with the
flow at 8 threads. L8 and L9 used the synthesis of run record r02, section 1,
on the outline of r03 (side 2,782.08 um, 62.4% starting utilization). L10 to
L14 used the resynthesis of r02, section 2 (RTL commit e0d6855), on an outline
of side 2,842.56 um, 61.3% starting utilization over the core L after the side
was rounded to the 60.48 um grid. From L8 on, the constraints hold test_mode at
0 in the functional modes, the scan chains take their ports by clock, and the
committed stitch script runs without a corrected copy.

Timing is at the slow corner with the flow's constraints and global-route
parasitics, and hold at the fast corner, unless stated. Every figure in this
record is the flow's own and none is a sign-off figure.

1 Global-route reserves (L8)
============================

Global routing on the placement of L7 alone gave 11,316 tracks of overflow with
reserves of 65% on Metal2 and 50% on Metal3, and 508 with 30% and 25%. The
lower reserves double the Metal2 capacity and are now the flow's. With them L8
completed global routing for the first time: 79 tracks of overflow at first,
1,591 after the repair at global route and 234 at the end. The worst setup
after that repair was -0.89 ns, an SRAM DOUT capture behind a buffer that the
repair had put on the macro's A_DOUT pin (section 3).

2 Legalization round R_DEMAP (L8, L9)
=====================================

On the placement of L8 the cause of the congested band at y 800 to 1,200 um
was found. Detailed placement treats the inclusive region R_DEMAP as a fence
for every cell that is not a member. Global placement had put 2,086 such cells
inside it: the payload port buffers, bus repeaters, repair buffers on the
demapper's nets, and ring and rate cells. Legalization pushed them out by up to
636 um (951,000 um in all, 8% more wire length). All 172 payload port buffers
ended 520 to 570 um from their pins, in the band under R_DEMAP and west of
R_SW, and every later legalization did the same again.

From L9 on, every placed cell that belongs to no group and stands inside
R_DEMAP joins it before each legalization. From L10 the same applies within
30 um of the region. In L9 the displacement fell to 425,000 um and the wire
length grew by 2%.

3 SRAM A_DOUT capacitance (L9)
==============================

The kit's SRAM Liberty view gives A_DOUT a max_capacitance of 6.4e-14 in a
library whose unit is the picofarad. No net can meet that limit, so every
repair pass buffered all 1,280 A_DOUT nets (1,280 of the 5,013 buffers added at
global route in L8) and put a buffer into the SRAM read path. From L9 on, the
A_DOUT nets are kept from repair once the scan flops are swapped in. The 1,280
entries remain as the only design-rule violations in the final report and will
stand in the sign-off capacitance check.

L9 also puts every clamp that drives a port on the edge of R_SW that faces the
port. It gave 7 tracks of overflow at first and 4 at the end, setup +0.156 ns
with no failing end and hold +0.101 ns. L9 was not routed in detail, because
the resynthesis of r02, section 2 replaced its netlist.

4 Reset chains and clustered reset trees (L10 to L12)
=====================================================

L10 took the new netlist onto the larger outline. Overflow stayed small (23
tracks at first, 87 at the end), but setup after the repair at global route
was -2.93 ns. The recovery path from the core reset synchronizer to the
registers' RESET_B pins ran through about 80 buffers in series and arrived at
11.7 ns, because the repair had buffered the 13,700-pin reset nets along their
Steiner trees. With the 5,040 reset buffers taken out, a second repair built
the same chains (-3.03 ns).

From L11 on, a script run after the clock tree takes the buffers out of the
reset nets and builds each net again as a clustered tree. The registers are
split in halves along the longer side of their group until a group has at
most 8, each buffer stands at the centre of its group, and the registers in
R_SW hang under a subtree of their own inside R_SW. Repair then runs as
before. In L11 the script took only the three synchronizers' nets (13,733
pins, 2,851 buffers), and setup after the repair at global route was -0.56 ns
on the per-channel reset registers that the new RTL adds, which still drove
chains.

In L12 the script finds every net that reaches RESET_B pins and follows it
back through its buffers to its root: the synchronizers, the per-channel reset
registers and the reset multiplexers, 10 nets with 23,675 pins and 4,645
buffers taken out. Every register-to-register and reset path then met. After
the repair at global route the 138 failing ends, worst -1.04 ns, were all
scan_en paths, which the flow's constraints time as a clk_core input while
shift runs at 40 ns in its own mode. A timing run on the global-route
parasitics gave ser_data[17] at -0.111 ns and ser_freq[159] at -0.043 ns as
the worst functional ends. Hold was +0.068 ns.

5 TopVia1 and notch-pin markers (L12 to L14)
============================================

L12 and L13 went on to detailed routing. Signal routing converged to 0
violations in the router's iterations. The final check of L12 left 2,131
markers, none from congestion, as the following table shows with their fixes.

===========================  =====  ========================================  ========================================
Markers                      Count  Cause                                     Fix
===========================  =====  ========================================  ========================================
TopVia1 Cut Short and Cut    1,478  The via pairs that join the R_SW SRAMs'   Where a Metal5 strap of the pin's net
Spacing, net VSS, over the          supply pins to R_SW's TopMetal1 straps    crosses the pin, only the Metal4 to
R_SW SRAMs                          were also put where a VSS Metal5 strap    Metal5 via is put (L13)
                                    crosses the pin, beside the grid's own
                                    TopVia1
Metal2 and Metal3 Off Grid   653    The notch lies inside the die's bounding  The notch pins are snapped to their
and Min Area at the payload         box, so nothing snapped the notch pins    tracks, Metal2 at 0.48 um and Metal3 at
pins of the notch edges             to their tracks. The router's wire ends   0.42 um (L14)
                                    under them fell off the 5 nm grid, and
                                    pieces under min area were left once the
                                    pin shapes were taken away
===========================  =====  ========================================  ========================================

L13 repeated the global route and timing of L12 exactly and left only the 653
markers at the notch pins.

6 Result (L14)
==============

With the pins on their tracks the placement changed a little. Global routing
left 1 track of overflow at first and 8 at the end, on 8 edges that all keep
free tracks. After the repair at global route, setup was +0.356 ns with no
failing end, scan_en included, and hold +0.100 ns. A timing run on the
global-route parasitics gave setup +0.399 ns and hold +0.046 ns at the fast
corner.

Detailed routing ended with 0 violations: 9.93 m of wire on Metal2 to Metal5
and 1.07 million vias. The antenna check found none after 30 diodes and
jumpers. The finishing step then wrote the final database, GDS and the
router's extraction for one RC corner. With that extraction and propagated
clocks, setup is met at every end, with the figures in the following table.

=============================================  ===========
Check                                          Worst, ns
=============================================  ===========
clk_core setup (channel 1 SRAM address)        +0.34
Recovery                                       +0.62
Crossing path delays                           +0.83
clk_ring setup                                 +6.06
Hold, fast corner (a demapper scan input)      +0.04
=============================================  ===========

The only design-rule violations are the 1,280 A_DOUT entries of section 3.
The placed and routed area is 4.328 mm2, of which 2.464 mm2 are cells, 72.9%
of the core L of 5.939 mm2. The picture in the Qomolangma-DSYNC
Specification, section 8.2 was drawn from the final GDS of L14.

The following table gives the figures of each run, with L7 of r03 as the
starting point. Overflow is in tracks of global routing, first and final.
Setup and hold are the worst after the repair at global route.

=====  ============================================  =================  ===============  ========  =====================
Run    Change                                        Overflow           Setup, ns        Hold, ns  Detailed route
=====  ============================================  =================  ===============  ========  =====================
L7     (r03) reserves 65% and 50%                    11,316 to 85,809   stopped          --        --
L8     reserves 30% and 25%, new constraints         79 to 234          -0.89            +0.10     --
L9     cells join R_DEMAP, A_DOUT kept from repair   7 to 4             +0.156           +0.101    --
L10    resynthesis, side 2,842.56 um                 23 to 87           -2.93            +0.092    --
L11    clustered trees on the synchronizer nets      4 to 8             -0.56            +0.100    --
L12    clustered trees on every reset net            5 to 4             -1.04 (scan_en)  +0.068    2,131 markers
L13    SRAM joins without a second TopVia1           5 to 4             -1.04 (scan_en)  +0.068    653 markers
L14    notch pins on their tracks                    1 to 8             +0.356           +0.100    0 violations
=====  ============================================  =================  ===============  ========  =====================

In L12 and L13 all the failing ends were scan_en paths, and the functional
worst on the global-route parasitics was -0.111 ns (section 4).

7 What was not run
==================

These runs are the flow's own. This record holds no sign-off run: no static
timing in every mode with the sign-off extraction at both corners, no DRC or
LVS of the GDS, no IR drop and no power figure. It holds no scan shift
simulation and no clamp check on the final netlist either.
