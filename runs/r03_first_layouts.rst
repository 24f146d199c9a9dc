..
   -----------------------------------------------------------------------------
   r03_first_layouts.rst  First placements and global routes at five channels
   -----------------------------------------------------------------------------

=====================================================
r03 First placements and global routes, five channels
=====================================================

Seven layout runs (L1 to L7) took the synthesis of run r02 through the
floorplan, placement, clock tree and global routing with the flow at 8
threads. Every run had the same outline, an L of side 2,782.08 um with a core
of 5.686 mm2, at 62.4% starting utilization. The scan stitch ran from a
corrected copy in these runs, because the committed script stopped on the row
gap around R_SW. Timing is at the slow corner with the flow's constraints.

1 Buffer chains on high-fanout nets (L1, L2)
============================================

Timing-driven global placement kept its own repair buffers, which left the
reset, scan enable and clamp enable nets as chains of 20 and more buffers,
each with a fanout of 8 feeding the next (rst_core_n to a channel 4 RESET_B in
7.25 ns against 6.08). Placement now keeps no buffers (GPL_KEEP_OVERFLOW = 0)
and the repair builds trees. The sigma unit then landed at the far end of the
west arm, 1 mm from the port registers, so L3 holds the demapper in a region
R_DEMAP round the notch's inner corner.

2 Demapper at the notch, lying SRAMs in R_SW (L3)
=================================================

After the tree the functional paths came within 0.65 ns: the clamp enable
register drove 248 clamps through a chain of 20 inverters to the channel 4
outputs, and the SRAM read path missed by 0.24 ns. Hold was met with its
0.1 ns margin (3,100 hold cells). Global routing began at 20,411 tracks of
overflow, tightest at (1915, 590) um: the lying SRAM blocks of R_SW closed
800 um stretches of Metal2 and Metal4, so north-south wires passed only the
30 to 60 um gaps at the block ends. Repair then raised it to 101,470.

3 Every SRAM block upright (L4, L7)
===================================

Over an SRAM only Metal5 is free, and it runs east-west, so every block now
stands upright. The grid generator made no SRAM grid inside R_SW (PDN-0232),
and the R_SW SRAMs' supply pins are joined to R_SW's TopMetal1 straps by a
script of via pairs. The first overflow halved to 10,526, tightest at R_SW's
north-west corner, in a band at y 800 to 1200 um and x 600 to 1600 um between
always-on tiles 1 and 2. Repair at global route then strung over 100 buffers
on rst_core_n, whose test-mode bypass reaches every flop, and raised the
overflow to 40,218 (L4) and 85,809 (L7).

4 Fences and blockages (L5, L6)
===============================

Inclusive fences per always-on tile (L5) and a 45% partial blockage over the
junction (L6) each pushed the rest of the top level past 70% and raised the
routing demand by 60% and 100%. Both were removed.

5 Results
=========

The following table gives the figures of each run. The functional WNS leaves
out the scan ports and scan pins, whose chains and constraints were not yet
right in these runs (section 6).

=====  =============================  =====  ================  ==============  ======  =====================
Run    Change                         Stage  WNS / TNS, ns     Functional WNS  Hold    Overflow
=====  =============================  =====  ================  ==============  ======  =====================
L1     lying R_SW                     place  -12.4             -2.9            --      --
L2     no buffers kept by placement   place  -12.4 / -1,614    -2.6            --      --
L3     demapper at the notch          cts    -11.66 / -3,728   -0.65           +0.10   20,411 to 101,470
L4     every block upright            grt    -11.8 / -8,523    -7.9            -0.03   10,526 to 40,218
L5     fences per always-on tile      grt    -12.1 (cts)       --              --      283,051, stopped
L6     partial blockage at junction   grt    -14.5 (cts)       --              --      351,399, stopped
L7     L4 with the SRAM via pairs     grt    -11.8 / -3,083    -0.79           +0.10   11,316 to 85,809
=====  =============================  =====  ================  ==============  ======  =====================

6 What follows
==============

The -11.8 ns figures come from the scan chains: the stitch gave core flops to
chain 0, which the constraints time on clk_ring, and scan_en into the clk_ring
flops fell under the 6.4 ns crossing bound. The RTL paths found after the tree
were the bus repeater's Cm into every channel's packer (-3.1 ns), the rate
detector's Cm sum (-2.4 ns), the packer's word pointer into the SRAM address
and fill (-1.9 ns), the loop's divider and the gearbox (-1.8 ns), the snapshot
capture (-1.5 ns) and the clamp enable (-0.65 ns). None of the runs reached
detailed routing. Run record r02, section 2 gives the resynthesis that closes
these paths, and run record r04 continues with layout runs L8 to L14.
