==================================
Qomolangma-DSYNC Integration Notes
==================================

Qomolangma-DSYNC is delivered as one hard block for the chip's client side. It
sits in an L-shaped outline whose north-east quarter is left to the ODU
demultiplexer's SRAM field, takes the demultiplexer's payload at the notch,
drives the serializers on the south edge and joins the register ring on the
west edge. These notes give what the chip needs to place, supply, clock and
sequence it. Ports and registers are specified in the Qomolangma-DSYNC
Interface Specification, and the floorplan and its sizes in the
Qomolangma-DSYNC Specification.


1 Supplies
==========

The block has three supply nets, as the following table shows.

=======  =======================================================================================
Net      Supplies
=======  =======================================================================================
VDD      Everything except the switched channels, including the clamps, the ring and the rate
         detectors. Always on while the chip is on.
VDD_SW   The switched channels (3 and 4 at five channels) and their SRAMs, in region R_SW. The
         board regulator removes it during power sequencing and on two-port cards.
VSS      Common ground, one net joined in metal across the region boundary
=======  =======================================================================================

The block routes its signals on Metal2 to Metal5, and TopMetal1 carries only
its supply straps. TopMetal2 belongs to the chip, which drops VDD at six taps
and VDD_SW at four onto the block's TopMetal1 straps.


2 TopMetal2 taps
================

The block's grid is built for the tap positions in the following table, given
in um from the south-west corner of the L for five channels and a side of
2,842.56 um. Each supply tap has a VSS tap 11.24 um west of it at the same
height, and every x lies on a TopMetal1 strap of its net. The positions are
those of the floorplan as built, described in the Qomolangma-DSYNC
Specification, sections 8.2 and 9.

=====  ======  ==========  ==========  ==========  ======================================================
Tap    Net     x, um       VSS x, um   y, um       Area served
=====  ======  ==========  ==========  ==========  ======================================================
1      VDD     423.48      412.24      2,400.0     Tiles 0 and 1
2      VDD     2,042.04    2,030.80    30.0        Always-on strip south of R_SW (clamps, output stage)
3      VDD     423.48      412.24      430.0       Tiles 1 and 2
4      VDD     1,120.36    1,109.12    1,500.0     Demapper at the notch's inner corner
5      VDD     1,030.44    1,019.20    550.0       Shared area between tile 2 and R_SW
6      VDD     2,109.48    2,098.24    1,270.0     Shared area in the south arm above R_SW
7      VDD_SW  1,457.56    1,446.32    550.0       Channel 3, west pair of SRAMs
8      VDD_SW  1,862.20    1,850.96    550.0       Channel 3, east pair of SRAMs
9      VDD_SW  2,244.36    2,233.12    550.0       Channel 4, west pair of SRAMs
10     VDD_SW  2,649.00    2,637.76    550.0       Channel 4, east pair of SRAMs
=====  ======  ==========  ==========  ==========  ======================================================

The block holds its static IR drop to 1.6% per rail at the peak workload's
power, measured from these taps, which is its limit of 2% at 1.25 times that
power. The whole sign-off of layout L23 gives VDD 0.93%, VSS 0.82% and VDD_SW
0.16% at the workload's power, that is 1.16%, 1.03% and 0.20% at 1.25 times
it (run record r06). The drop in
the chip's TopMetal2 network above the taps adds to it and must be budgeted at
chip level.


3 Pins
======

The payload pins lie on both inner edges of the notch within 300 um of its
inner corner, where clk_core and rst_core_n also enter. The serializer pins
run along the south edge channel by channel, from channel 0 in the west to
the last channel in the east, 73 pins a channel and 365 at five channels. The
ring, clk_ring and rst_ring_n pins stand on the west edge at y 867 to 987 um,
with scan_en and test_mode beside them and the scan pins along the rest of
that edge. The places are listed in the Qomolangma-DSYNC Specification,
section 8.3, and the exact positions are in the LEF view. The payload wires
from the demultiplexer must reach the notch without crossing the block's
outline.


4 Clocks and constraints
========================

The block has two clocks and no generated clock. Both enter as pins and are
asynchronous to each other, as the following table shows.

=========  ==========================  ============  ==============  =============
Clock      Period                      Setup margin  Hold margin     Modes
=========  ==========================  ============  ==============  =============
clk_core   6.451 ns (155 MHz)          0.194 ns      0.05 ns         func, func_off
clk_ring   40 ns (25 MHz)              1.2 ns        0.05 ns         func, func_off
both       40 ns                       1.2 ns        0.05 ns         shift
=========  ==========================  ============  ==============  =============

Timing is closed at the slow corner (1.08 V, 125 C) with OCV, and hold also at
the fast corner. The port budgets are given in the Interface Specification,
section 2. The chip's constraints must meet them. Clock pins are assumed to be
driven by sg13g2_buf_8 and the other inputs by sg13g2_buf_2, and outputs are
loaded with 20 fF. Paths between the two clocks are synchronized inside the
block and constrained to 6.4 ns, so the chip needs no constraint between them.

The modes are func (domain on), func_off (switched channels clamped, VDD_SW
may be off) and shift (test_mode and scan_en at 1, both clocks at 40 ns,
VDD_SW on). test_mode must be held at 0 in the functional modes.


5 Payload arrival
=================

The demultiplexer must keep each channel's arrival of data bytes within 1,792
bytes either side of its average rate, as defined in the Interface
Specification, section 3.4. The default rate windows assume the nominal
server rate, at which each channel has 1/NUM_CHAN of the beats, one in every
five clk_core cycles at five channels (Interface Specification, section 6.4).
A chip that serves another rate must program the windows.


6 Reset and power sequencing
============================

rst_core_n and rst_ring_n can be asserted at any time, with or without their
clocks, and released in any order once the clocks run. Each release passes a
two-stage synchronizer. A core reset returns all configuration to its
defaults, with every channel disabled, so software configures the block again
after it. A ring reset alone leaves the channels running.

VDD must be on whenever the chip is on. VDD_SW may be off only while the
switched channels are clamped and held in reset, which is their state after
core reset. The power-down and power-up sequences through the ring are given
in the Interface Specification, section 9. A card without VDD_SW needs no
writes, and scan needs VDD_SW on.


7 Hand-off views
================

The views in the following table are built from the block's checkout by its
Makefile.

=====================  ==============================================================
View                   Contents
=====================  ==============================================================
GDS                    Layout, merged with the kit's cell and SRAM layouts
LEF                    Abstract with pins, blockages and the TopMetal1 supply straps
Liberty                Timing model of the block at the slow and fast corners
Netlist                Final gate-level netlist in Verilog
SPEF                   Extracted parasitics of the routed block
SDC                    Constraints for func, func_off and shift
UPF                    Domains, supplies, power states and the clamp strategy
IR reports             Static drop of VDD and of VDD_SW at the workload's power
=====================  ==============================================================

Figures that rest on the kit's abstract or typical-only SRAM model are marked
as estimates in the Specification and in the run records.
