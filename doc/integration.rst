==================================
Qomolangma-DSYNC Integration Notes
==================================

Qomolangma-DSYNC is delivered as one hard block for the chip's client side. It
sits in an L-shaped outline whose north-east quarter is left to the ODU
demultiplexer's SRAM field, takes the demultiplexer's payload at the notch,
drives the serializers on the south edge and joins the register ring on the
west edge. These notes give what the chip needs to place, supply, clock,
time and sequence it. Ports and registers are specified in the
Qomolangma-DSYNC Interface Specification, and the floorplan and its sizes in
the Qomolangma-DSYNC Specification.

Release 1.7 is layout L84 of release 1.5's RTL, with release 1.6's
floorplan, placement and spare cells, its scan chains taken in the order of
the clock tree once it is built, and power recovery in the routed ECO (run
record r19). Release 1.6 is layout L80 of the same RTL, in release 1.4's
outline, pins, supplies, taps and spare grid, with the clock gates placed
beside their registers before the tree (run record r18). Release 1.5's RTL
holds three repairs (the rate decision and the two reset crossings of the
register ring, Qomolangma-DSYNC Interface Specification, sections 5.4, 6.4
and 7; run record r17). The clock figures of section 6 are L84's, the spare
map L80's, whose spare cells L84 keeps in place, and the others L42's unless
marked. Release 1.3 is layout L42, a new layout of the RTL with clock gates on the
enable-loaded registers (Qomolangma-DSYNC Specification, section 16; run
record r15). Its function at the ports, its outline, pin shapes, pin order,
supplies and taps are those of release 1.2, which was layout L40 with the
ECO of STATUS[5] (run record r14). Its views come from ``make views`` in
``build/dsync/views``. Releases 1.2 and 1.1 rebuild from their commits, as
the README gives them.

Figures marked L42 come from the recorded whole sign-off of layout L42 (run
record r15) or from the views that ``make views`` built from that layout on
a clean checkout. Figures marked L40 are those of releases 1.1 and 1.2 (run
records r12 to r14), and figures marked L38 those of release 1.0, where they
were not taken again.


1 Hand-off views
================

1.1 Views and corners
---------------------

``make views`` writes the views in the following table into
``build/dsync/views``, from the finished layout and from its sign-off run
(``SIGNOFF_OUT``, by default ``build/dsync/signoff_full``). A layout that has
no sign-off run yet gets the run's slack, power and ir checks first.
``SHA256SUMS`` beside the views lists every file.

========================================  ===================================================================
File                                      Contents
========================================  ===================================================================
dsync.gds                                 The finished layout merged with the cells' and SRAMs' layouts,
                                          the file that the sign-off's drc and lvs judged
dsync.lef                                 Abstract: the L outline, pins, blockages and supply pins
                                          (section 2)
dsync_func_CORNER.lib                     Timing view for func and func_off, one for each corner
dsync_shift_CORNER.lib                    Timing view for scan shift, one for each corner
dsync.v                                   Final netlist, the one that the equivalence job proves equal
                                          to the RTL
dsync_pg.v                                The same netlist with the supply pins VDD, VDD_SW and VSS
dsync_CORNER.spef                         Parasitics with coupling, one file for each corner
dsync_func.sdc, dsync_func_off.sdc,       Constraints of each mode, which need no other file
dsync_shift.sdc
dsync.upf                                 Power intent (section 4)
ir/dsync_ir_VDD.rpt,                      Static IR drop of each rail with VSS, with feed points and
ir/dsync_ir_VDD_SW.rpt                    currents (section 10)
========================================  ===================================================================

The corners are the following three, with the SRAM's own view at each.

================  ===========  ==========  ==========================  ============================
Corner            Supply       Junction    SRAM view                   SPEF capacitance
================  ===========  ==========  ==========================  ============================
slow_1p08V_125C   1.08 V       125 C       slow_1p08V_125C             1.12 times nominal
typ_1p20V_25C     1.20 V       25 C        typ_1p20V_25C               nominal
fast_1p32V_m40C   1.32 V       -40 C       fast_1p32V_m55C             0.88 times nominal
================  ===========  ==========  ==========================  ============================

The kit's extraction rules hold one nominal model, so the three SPEF files
are one extraction whose capacitance unit is scaled, as in the sign-off. On
L42 each equals the sign-off's parasitics of its corner line by line, apart
from the date.

1.2 Constraints
---------------

Each SDC view is the project's constraints of one mode, written out on the
finished layout with all three corners loaded. The port budgets count from
the mean clock arrival at the registers. The written files express that as a
reference register, the one that the project's constraints find nearest the
mean at every corner once the tree is built (gen_chan[0].rep_data[44] for
clk_core and u_ring.copy_bank[799] for clk_ring on L42). Its distance from
the sign-off's mean was not computed on L42; the Liberty check of section
1.4, which times the views under these files against the sign-off, holds
every port's figures within its tolerance. The port drivers (sg13g2_buf_8 on the
clocks, sg13g2_buf_2 on the other inputs) are named by cell, so that a
session of any corner reads the file.

1.3 Timing views
----------------

Each timing view is written in a session of its own with one corner loaded,
from the mode's SDC view without its set_driving_cell lines, so that no
driver's delay enters the arcs. The func views serve func and func_off, and
the shift views scan shift. The views hold the clock tree, so the clocks
enter them as ideal edges. Their cell and wire delays carry no OCV derate,
and the chip applies its own, as the block's sign-off applied 5% early and
late. Their setup and hold arcs include the derates. The views carry no
exception between clk_core and clk_ring, which the chip times as
asynchronous (section 5).

Every port has arcs in the func or the shift views but test_mode and
scan_en, which every mode holds at a constant, and the nine reserved JC bits
that the block does not read (pl_jc[0], [1], [2], [8], [9], [10], [16], [17]
and [18]). scan_out has arcs in the shift views only, since test_mode holds
it at 0 in the functional modes. rst_core_n and rst_ring_n have setup arcs
to both clocks, through the reset synchronizers of either side.

The views see the clock pin's load as one lumped capacitance, where the flat
timing of the sign-off sees it spread over the port's wire. A driver at the
clock pin is therefore up to about 0.045 ns later in the views at the slow
corner, which makes input setup that much more optimistic and input hold
that much more pessimistic, and the reverse at the outputs. The Liberty
check of section 1.4 allows 0.075 ns for this and the tables' interpolation.

1.4 Checks
----------

Each view is checked as the following table gives, by ``make views`` unless
stated otherwise. Each check of the project's own has a twin that runs it on a
corrupted input, and every twin failed as it should on L42, in ``make views``
on a clean checkout of commit 59181c2 with an empty HOME (run record r15).

============  ==================================================================  ==========================================
View          Check and what it compares                                           Result on L42
============  ==================================================================  ==========================================
GDS, SPEF     scripts/check_views_source: the DEF and GDS have the SHA-256 that    pass; twin (report of another DEF) fails
              the sign-off run recorded for its inputs, and each SPEF equals
              the run's parasitics of its corner apart from the date
LEF           scripts/check_lef against the DEF: size and the OVERLAP outline      pass; 655 pins, signal pins on the
              equal to the DIEAREA polygon, every pin with its direction, use      south (365), west (104) and notch
              and shapes, signal pins within 0.5 um of the outline, every layer    (91 south, 92 west) edges; twin
              from Metal1 to TopMetal1 blocked over the whole L except within      (obstruction in the notch, pin moved
              1 um of its pins, nothing outside the L, nothing on TopMetal2        1 um) fails with 3 findings
Liberty       scripts/check_liberty against the sign-off's port timing at each     pass at every corner and mode; twin
              corner and mode: arcs for every port (section 1.3); each view        (pl_data[0] setup 0.3 ns optimistic,
              timed as one cell under the SDC view, with the sign-off's            ser_valid[0] without arcs) fails with
              reference arrivals; every output's setup and hold slack within       8 findings
              0.075 ns of the sign-off's, no input's above it by more, and the
              worst input of each clock within 0.075 ns
Netlist       make equivalence proves dsync.v equal to the RTL; CI runs it on      proved on L42 (README); not run by
              every landing. dsync_pg.v must hold the same cells as dsync.v        make views. Same cell count: pass
SDC           the build stops on a file that sources another file or names a       pass; the timing views and the Liberty
              path under /opt                                                      check read them alone
UPF           none beyond the sign-off's LVS on both rails and the clamp check     --
IR reports    the feed currents of each rail add up to its power over the          pass (VDD +0.03%, VDD_SW +0.15%,
              supply within 2%                                                     VSS +0.14%)
============  ==================================================================  ==========================================

The Liberty check's figures on L42 are given in the following table, as the
view's slack less the sign-off's. The figures that fall outside the
tolerance, 16 or 17 in func and func_off and 17 or 18 in shift at each corner, are input
setup figures lower in the view than in the sign-off; the check lets an
input read lower, never higher, and every hold figure lies within the
tolerance. On L23 the 16 were setup figures of ring inputs: the sign-off
keeps the worst path of each register, and the worst paths of those inputs
end at registers that another ring input reaches later, so the sign-off
lists a better path for them, and the worst ring input agreed within
0.005 ns. Which inputs they are on L42 was not listed.

=========  ================  =======  ===============  =====================  =====================
Mode       Corner            Figures  Within 0.075 ns  Setup, ns (L42)        Hold, ns (L42)
=========  ================  =======  ===============  =====================  =====================
func       slow_1p08V_125C   1,210    1,194            -10.370 to +0.017      -0.019 to +0.017
func_off   slow_1p08V_125C   918      902              -10.370 to +0.017      -0.019 to +0.016
shift      slow_1p08V_125C   1,275    1,258            -10.370 to +0.017      -0.019 to +0.025
func       typ_1p20V_25C     1,210    1,193            -6.095 to +0.013       -0.015 to +0.012
func_off   typ_1p20V_25C     918      901              -6.095 to +0.013       -0.015 to +0.012
shift      typ_1p20V_25C     1,275    1,257            -6.095 to +0.013       -0.015 to +0.017
func       fast_1p32V_m40C   1,210    1,193            -3.601 to +0.010       -0.011 to +0.009
func_off   fast_1p32V_m40C   918      901              -3.601 to +0.010       -0.011 to +0.009
shift      fast_1p32V_m40C   1,275    1,257            -3.601 to +0.010       -0.011 to +0.011
=========  ================  =======  ===============  =====================  =====================

1.5 What was not run
--------------------

The recorded sign-off of L42 ran the kit's DRC deck with its extra rules
(862 rules, clean); the release run leaves the extra rules out at this size
by the sign-off's own rule, and neither ran the kit's density rules. With
the extra rules on, the deck also marks 12,902 Metal2 spacings (rule M2.b)
inside the 20 instances of the kit's SRAM, which the sign-off checks as a
black box and does not count; none lies outside the SRAM outlines. The GDS holds no
metal fill. The views include no power model, no noise model and no CDL
netlist, and the Liberty views carry no power tables. The resets and the
constraints on inner pins (func_off's clamp enables) are not compared in the
Liberty check, and the netlist with supply pins is not proved equal to the
RTL apart from holding the cells of the proved netlist. A view is checked
against the sign-off run that SIGNOFF_OUT names, so views of a layout whose
GDS was merged again after that run fail the source check, even with the same
shapes, until the run is made again.


2 Outline, pins and layers
==========================

The outline is an L in a square of 2,842.56 um side, 6,060,111 um2, whose
north-east quarter from (1,421.28, 1,421.28) um to the corner is the notch.
The abstract gives it as the OVERLAP layer, and the notch holds no
obstruction, pin or wire of the block. Coordinates are in um from the
south-west corner of the L.

The pins lie on the edges in the following table (L38, L40 and L42, which share
their floorplan). The payload pins lie
on both inner edges of the notch within 300 um of its inner corner, where
clk_core and rst_core_n also enter. The serializer pins run along the south
edge channel by channel, from channel 0 in the west to the last channel in
the east, 73 pins a channel. The ring, clk_ring and rst_ring_n pins stand on
the west edge at y 867 to 987 um, with scan_en and test_mode beside them and
the scan pins along the rest of that edge.

==================  ==========  =====  ================================================================
Edge                Layer       Pins   Ports
==================  ==========  =====  ================================================================
Notch south edge    Metal2      91     clk_core, pl_data[127:64], pl_jc[47:22]
Notch west edge     Metal3      92     rst_core_n, pl_valid, pl_fp, pl_chan, pl_data[63:0], pl_jc[21:0]
South edge          Metal2      365    ser_valid, ser_data and ser_freq of every channel
West edge           Metal3      104    clk_ring, rst_ring_n, ring_in_*, ring_out_*, scan_en, test_mode,
                                       scan_in, scan_out
==================  ==========  =====  ================================================================

The notch pins stand 0.21 um back from the notch edge on their routing
tracks, Metal2 at a 0.48 um pitch and Metal3 at 0.42 um. The exact positions
are in the LEF view, and the places are explained in the Qomolangma-DSYNC
Specification, section 8.3. The payload wires from the demultiplexer must
reach the notch without crossing the block's outline.

The block routes its signals on Metal2 to Metal5 and uses Metal1 for the cell
rails. TopMetal1 carries only its supply straps. The abstract blocks Metal1
to TopMetal1 and the cuts between them over the whole L. Each signal pin has
a lane to the outline edge, 0.6 um wider on each side than the pin, and the
TopMetal1 straps are pins of VDD, VDD_SW and VSS. TopMetal2 and its cut
layer TopVia2 belong to the chip and are not blocked.


3 Supplies and taps
===================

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

TopMetal2 belongs to the chip, which drops VDD at six taps and VDD_SW at four
onto the block's TopMetal1 straps, with VSS beside each. The block's grid is
built for the tap positions in the following table, in um for five channels
and a side of 2,842.56 um. Each VSS tap stands 11.24 um west of its supply
tap at the same height, and every x lies on a TopMetal1 strap of its net. The
positions are those of the floorplan as built (Qomolangma-DSYNC
Specification, sections 8.2 and 9). The currents are those that the static
analysis of L42 gives at the peak workload's power, one TopMetal1 feed box of
6 um by 6 um at each tap. At 1.25 times the power they are 1.25 times these.

=====  ======  ========  ========  ========  =============  =============  =================================================
Tap    Net     x, um     y, um     VSS x     Supply, mA     VSS, mA        Area served
                                             (L42)          (L42)
=====  ======  ========  ========  ========  =============  =============  =================================================
1      VDD     423.48    2,400.0   412.24    13.2           13.3           Tiles 0 and 1
2      VDD     2,042.04  30.0      2,030.80  1.0            3.5            Always-on strip south of R_SW (clamps, output
                                                                           stage)
3      VDD     423.48    430.0     412.24    14.1           13.5           Tiles 1 and 2
4      VDD     1,120.36  1,500.0   1,109.12  20.4           16.1           Demapper at the notch's inner corner
5      VDD     1,030.44  550.0     1,019.20  16.1           12.7           Shared area between tile 2 and R_SW
6      VDD     2,109.48  1,270.0   2,098.24  7.4            5.2            Shared area in the south arm above R_SW
7      VDD_SW  1,457.56  550.0     1,446.32  5.9            12.4           Channel 3, west pair of SRAMs
8      VDD_SW  1,862.20  550.0     1,850.96  6.2            6.8            Channel 3, east pair of SRAMs
9      VDD_SW  2,244.36  550.0     2,233.12  5.7            6.3            Channel 4, west pair of SRAMs
10     VDD_SW  2,649.00  550.0     2,637.76  6.9            7.0            Channel 4, east pair of SRAMs
=====  ======  ========  ========  ========  =============  =============  =================================================

The VDD taps carry 72.2 mA and the VDD_SW taps 24.6 mA, and the VSS taps
96.8 mA (L42; L40: 151.8, 37.8 and 189.6 mA). The VSS tap beside a VDD_SW
tap also returns current of the always-on logic around it. The busiest tap,
tap 4 at the demapper, carries 25.5 mA at 1.25 times the power (L42). The
chip may keep the tap sizes of release 1.2 (55.7 mA at 1.25 times on L40),
which cover a return to ungated power.


4 Power intent and sequencing
=============================

4.1 Power states
----------------

The UPF view declares the domains PD_AON, which holds everything but the
switched channels, and PD_SW, which holds channels 3 and 4 with their SRAMs.
Its power states are given in the following table.

=========  ======  ========  ======  ==================================================
State      VDD     VDD_SW    VSS     Use
=========  ======  ========  ======  ==================================================
ALL_ON     1.2 V   1.2 V     0 V     Every channel may run, and scan
SW_OFF     1.2 V   off       0 V     Channels 3 and 4 clamped and in reset, or absent
=========  ======  ========  ======  ==================================================

The library has no isolation cells, so isolation is done by clamps in the
RTL, which the UPF names as its isolation strategy with no cell to insert.
Every output of PD_SW passes a clamp, an sg13g2_and2_1 on VDD, 124 for each
switched channel in release 1.1 and 125 from release 1.2: ser_valid,
ser_data[39:0] and ser_freq[31:0] of the channel and the status bits that
the channel drives, with STATUS[5] through a clamp of its own
(u_clamp_lost) from release 1.2. The scan outputs of the
PD_SW chains are clamped as well. A clamped output is 0, so valid is low
and a status read returns 0 in the channel's own fields. Each channel's
clamps are enabled by u_pwr/clamp_pass[c], low while sw_iso is 1, and sw_iso
reaches them synchronized into clk_core. In test mode the clamps are open.
The ring, the register bank, the rate detectors and all domain control are
on VDD, so the ring stays closed with VDD_SW off.

4.2 Ring registers
------------------

The power sequence is driven by the registers in the following table, on
page 0 of the register ring (Qomolangma-DSYNC Interface Specification,
section 6.2).

========  ==========  ======  ======  ===============================================================
Register  Bits        Access  Reset   Function
========  ==========  ======  ======  ===============================================================
CTRL      [7:0]       RW      0       chan_en, one bit a channel
CTRL      [8]         RW      1       sw_iso, clamp the switched channels
CTRL      [9]         RW      1       sw_rst, hold the switched channels in reset
DOMAIN    [0]         RO      1       The clamps are on (sw_iso is 1 and test_mode is 0)
DOMAIN    [1]         RO      1       sw_rst is 1 and every switched channel is held in reset
========  ==========  ======  ======  ===============================================================

4.3 Power-down and power-up
---------------------------

Each write below is sent again until the ring answers it done, and each is
applied only after the one before. VDD_SW is removed in the following steps.

1. Write CTRL with sw_iso = 1. The clamps hold the switched channels'
   outputs at 0.
2. Write CTRL with chan_en cleared for channels 3 and 4.
3. Write CTRL with sw_rst = 1.
4. Read DOMAIN until it is answered done with bits [1:0] = 11.
5. Remove VDD_SW.

VDD_SW is restored in the following steps.

1. Restore VDD_SW and wait until the supply is within its limits.
2. Write CTRL with chan_en set for channels 3 and 4.
3. Write CTRL with sw_rst = 0. The channel clock gates open and the channel
   resets are released 4 clk_core cycles later.
4. Write CTRL with sw_iso = 0, at least 12 clk_core cycles after step 3.
5. Read STATUS of each switched channel. Running rises once the channel has
   filled.

The reset values of CTRL leave the switched channels clamped and in reset, so
a card without VDD_SW needs no writes at all. VDD must be on whenever the chip
is on, and scan needs VDD_SW on. The steps are specified in the
Qomolangma-DSYNC Interface Specification, section 9.


5 Clocks
========

The block has two clocks and no generated clock. Both enter as pins and are
asynchronous to each other, as the following table shows.

=========  ==========================  ============  ==============  =============
Clock      Period                      Setup margin  Hold margin     Modes
=========  ==========================  ============  ==============  =============
clk_core   6.451 ns (155 MHz)          0.194 ns      0.05 ns         func, func_off
clk_ring   40 ns (25 MHz)              1.2 ns        0.05 ns         func, func_off
both       40 ns                       1.2 ns        0.05 ns         shift
=========  ==========================  ============  ==============  =============

The insertion delay of each clock at each corner is given in the following
table. The mean is that of every register of the clock, midway between early
and late, with the sign-off's sg13g2_buf_8 driving the pin. The spread is the
largest distance of a register at a port from that mean in the functional
modes, which the sign-off holds to 0.5 ns for clk_core and 1.2 ns for
clk_ring. The range is that of the timing views' clock tree paths from an
ideal rising edge at the pin, at the smallest input slew of the view's table,
macros included. Release 1.3 (layout L42) gated the enable-loaded registers
and built the tree again (Qomolangma-DSYNC Specification, section 16.2),
release 1.4 (layout L58) kept it, release 1.5 (layout L73) sized the cells
behind the gates after it, release 1.6 (layout L80) places the gates
beside their registers before it, and release 1.7 (layout L84) keeps that
tree and orders the scan chains after it (Qomolangma-DSYNC Specification,
sections 6.1 and 18): the chip must balance to the L84 figures, from the
views of ``make views`` on L84. The view range was read on L42's views and not read again.

=========  ================  ===================  ====================  ======================
Clock      Corner            Mean, ns L84 (L80)   Spread, ns L84 (L80)  View range, ns (L42)
=========  ================  ===================  ====================  ======================
clk_core   slow_1p08V_125C   3.003 (3.002)        0.329 (0.365)         2.015 to 3.799
clk_core   typ_1p20V_25C     1.891 (1.887)        0.263 (0.342)         1.264 to 2.385
clk_core   fast_1p32V_m40C   1.273 (1.267)        0.252 (0.325)         0.827 to 1.633
clk_ring   slow_1p08V_125C   1.566 (1.582)        0.057 (0.082)         1.637 to 1.872
clk_ring   typ_1p20V_25C     1.032 (1.044)        0.046 (0.074)         1.067 to 1.245
clk_ring   fast_1p32V_m40C   0.732 (0.741)        0.055 (0.077)         0.747 to 0.885
=========  ================  ===================  ====================  ======================

On L84 the ingress registers are still the latest port registers of
clk_core, 0.329 ns after the mean of all registers at the slow corner,
within the sign-off's 0.5 ns, and in shift mode, where every register is a
port register, the latest (u_sigma.bank_bias[24]) lies 0.878 ns after it,
within 1.2 ns. The clock tree's cells (451 gates and 6,171 buffers,
inverters and delay cells) take 33.3 mW of the block's 116.30 mW in the
peak workload's window at the typical corner (scripts/clock_gates in the
recorded run of L84; L80: 33.8 of 117.68 mW).

On L84 the port registers of clk_core are clocked between 2.577 and
2.991 ns at the slow corner, mean 2.807 ns, by the flow's timer
(scripts/port_clocks in the recorded run of L84; L80: 2.554 to 2.978 ns,
mean 2.801 ns). The figures of L42 follow.

The port registers of clk_core (the 539 registers behind the ``pl_`` inputs
and ahead of the ``ser_`` outputs) are clocked between 2.668 and 3.086 ns at
the slow corner, mean 2.815 ns, by the flow's timer on the finished layout
(scripts/port_clocks in the recorded run of L42). The ingress registers at
the notch are the latest at the slow corner in the sign-off, 0.392 ns after
the mean of all registers. Every port register stays on the ungated clock.
The SRAM clock pins are clocked about 0.5 ns ahead of their registers. The
clock tree's cells (451 clock gates and 6,420 buffers and inverters) take
32.3 mW of the block's 116.2 mW in the peak workload's window at the typical
corner (L40: 4,645 cells, 60.7 mW of 227.5 mW), summed from the sign-off's
power analysis per instance by scripts/clock_gates.

The chip balances each clock pin of the block as a sink whose insertion delay
is the mean above. Its edge at the pin is then that mean ahead of the edge at
the chip's registers that exchange data with the block, and the port budgets
of section 6, which count from that mean, hold as stated. Paths between the
two clocks are synchronized inside the block and bounded to 6.4 ns with the
clock latency ignored, so the chip times clk_core and clk_ring as
asynchronous and needs no other constraint between them.


6 Port budgets
==============

The budgets by mode are given in the following table, as external delays
that count from the clock's mean arrival at the block's registers (the
reference register of the SDC views). Inputs are driven by sg13g2_buf_2 and
outputs loaded with 20 fF. The chip's constraints must meet them.

=============================  ==========  ====================================  ===============================
Ports                          Clock       func, func_off                        shift
=============================  ==========  ====================================  ===============================
pl_valid, pl_fp, pl_chan,      clk_core    input at most 2.6 ns, at least 0      input at most 16 ns, at least 0
pl_data, pl_jc
ser_valid, ser_data, ser_freq  clk_core    output at most 3.2 ns, at least 0     output at most 16 ns,
                                                                                 at least 0
ring_in_*                      clk_ring    input at most 18 ns, at least 0       input at most 16 ns, at least 0
ring_out_*                     clk_ring    output at most 18 ns, at least 0      output at most 16 ns,
                                                                                 at least 0
scan_in[3:0], scan_out[3:0]    clk_ring    at most 16 ns, at least 0             at most 16 ns, at least 0
scan_in[31:4], scan_out[31:4]  clk_core    at most 2.58 ns, at least 0           at most 16 ns, at least 0
test_mode, scan_en             clk_core    held at 0                             held at 1
rst_core_n, rst_ring_n         none        asynchronous, at most 6.4 ns to       input at most 16 ns against
                                           their synchronizers, no hold check    either clock, at least 0
=============================  ==========  ====================================  ===============================

test_mode and scan_en change only between modes, with the clocks stopped.
The budgets of the interface are the Qomolangma-DSYNC Interface
Specification's, section 2.


7 Resets
========

rst_core_n and rst_ring_n are active low. Each is asserted asynchronously
and released through a two-stage synchronizer in its own clock, so beats and
ring beats in the first two cycles after a release are ignored. They can be
asserted at any time, with or without their clocks, and released in any
order once the clocks run.

A core reset alone returns the datapath and every configuration register to
its reset value. While rst_core_n is 0 every serializer output is 0 and
payload beats are ignored. The ring keeps forwarding packets and answers
accesses to this node with status 3 (not ready), and a write in flight is
lost. After it every channel is disabled, because chan_en resets to 0, and
the switched channels are clamped and in reset, because sw_iso and sw_rst
reset to 1. Software configures the block again.

A ring reset alone clears the ring node, and the core's half of each crossing
follows it. Packets in the node are lost, a write in flight is applied whole or not at
all, and every ring output is 0 while rst_ring_n is 0. The registers and the
channels keep running with the values they have.

No port accepts a transfer while the logic behind it is in reset. The
outcomes at the ports are specified in the Qomolangma-DSYNC Interface
Specification, section 7.


8 Scan
======

Scan is mux-D with the kit's sg13g2_sdfrbpq flops, swapped in after the
floorplan and chained by location after placement; once the clock tree is
built, each chain's flops between its first and last are taken in the order
of the tree (from release 1.7 on). The 32 chains never cross
a clock or a power domain, and no chain ends on a synchronizer's first stage.
They are given in the following table for release 1.3 (L42), beside L40 of
releases 1.1 and 1.2, whose ECO stitched its 20 new flip-flops into the
nearest chain of their clock and domain.

====================  ==========  ======  ======================  ===============  ======================  ===============
Chains, L42           Clock       Domain  Flops a chain, L42      Flops, L42       Flops a chain, 1.2      Flops, 1.2
====================  ==========  ======  ======================  ===============  ======================  ===============
0 to 3                clk_ring    PD_AON  801 or 802              3,205            801 or 802              3,205
4-8, 14, 16-31        clk_core    PD_AON  754 or 755              16,591           753 to 758              16,591
9, 12, 13             clk_core    PD_SW   669 or 670 (channel 3)  2,009            669 to 671 (channel 3)  2,009
10, 11, 15            clk_core    PD_SW   669 or 670 (channel 4)  2,009            669 to 671 (channel 4)  2,009
====================  ==========  ======  ======================  ===============  ======================  ===============

The chains of release 1.2 were those of L40: 4-8, 14-16 and 18-31 always-on,
9, 11 and 12 channel 3, and 10, 13 and 17 channel 4.

Chain n runs from scan_in[n] to scan_out[n]. Shift needs test_mode = 1,
scan_en = 1, both clocks at 40 ns (25 MHz) from one waveform, and VDD_SW on.
While test_mode is 1 the clamps are open and every internal reset follows its
reset pin. scan_out is 0 while test_mode is 0. Clock gates pass the clock
while scan_en is 1. A shift through every chain of the final netlist is
simulated by ``make scan-shift``, from the chain list that the flow writes
beside the finished layout (scan_chains.txt); on L42 it passed through 32
chains and 23,814 flip-flops, with every gate passing the clock.


9 SRAM BIST pins
================

The twenty SRAMs are RM_IHPSG13_1P_256x64_c2_bm_bist macros whose BIST port
is not used. Their pins are tied inside the block as the following table
shows, each through a tie cell of the kit, so the chip sees none of them.

=================================================  ========  ===============================================
Pins                                               Tied to   Reason
=================================================  ========  ===============================================
A_BIST_EN                                          0         Functional port selected
A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN     0         BIST port idle
A_BIST_ADDR[7:0], A_BIST_DIN[63:0], A_BIST_BM      0         BIST port idle
A_BM[63:0]                                         1         Every bit written on the functional port
A_DLY                                              1         As the SRAM's datasheet asks
=================================================  ========  ===============================================


10 IR drop
==========

The IR reports are those of the sign-off's static analysis of L42, with each
rail fed only at its taps of section 3. The power comes from the workload
run on the routed netlist, all channels at 3G-SDI with maximum-toggle
payload, 116.2 mW in mode func at the typical corner, counted over the
workload's 8,000-cycle measurement window from 43,405.6 to 95,013.6 ns (L42;
L40: 227.5 mW).
The following
table gives each rail's power and worst drop at that power and at 1.25 times
it, against the limit of 2% at 1.25 times the power.

========  ===============  ==========================  ==========================  ============================================
Rail      Power, mW (L42)  Drop, mV and % (L42)        At 1.25 times, mV and %     Worst point (L42)
========  ===============  ==========================  ==========================  ============================================
VDD       86.6             5.59, 0.466%                6.98, 0.582%                gen_chan[0].u_chan.readout._2906_ (17.4, 2,109.6)
VDD_SW    29.5             1.44, 0.120%                1.80, 0.150%                gen_chan[4].u_chan.readout.gear[64]
                                                                                   (2,814.3, 120.5)
VSS       116.0            4.56, 0.380%                5.70, 0.475%                clkbuf_leaf_69__2110_ (79.6, 2,112.6)
========  ===============  ==========================  ==========================  ============================================

A static drop is linear in the current, so the figures at 1.25 times the
power are the reports' figures times 1.25. The block is one flat level, so
the whole limit applies from the TopMetal2 taps down to the cells, and the
drop in the chip's TopMetal2 network above the taps adds to it and must be
budgeted at chip level. The reports list every feed box with its current.


11 Payload arrival
==================

The demultiplexer must keep each channel's arrival of data bytes within 1,792
bytes either side of its average rate, as defined in the Interface
Specification, section 3.4. The default rate windows assume the nominal
server rate, at which each channel has 1/NUM_CHAN of the beats, one in every
five clk_core cycles at five channels (Interface Specification, section 6.4).
A chip that serves another rate must program the windows.


12 Spare cells
==============

The block holds 168 spare cell groups in its base layers for changes by the
metal masks alone. Each group has two nand2, two nor2, two inverters, a
buffer, a mux2, an a21oi, an xor2 and a dfrbp flip-flop, with every input
tied by a tie cell in the group and every output open (Qomolangma-DSYNC
Specification, section 8.4). A change to a switched channel (3 or 4) must
use a group on VDD_SW, whose names begin with spare_sw\_, and any other change
a group on VDD, so that no connection crosses the domain boundary without a
clamp. Every standard cell lies within 150 um of a group of its own supply.
The flip-flop's clock and reset are tied, so a change that uses it must
connect a clock leaf of its domain and take the timing of that path.

The groups of the finished layout of release 1.6 (L80), at the places they
had in release 1.4 and keep in release 1.7 (L84), are listed by name and
centre in Qomolangma-DSYNC Spare Cell Groups, which ``make spares-map``
writes from the layout with the same check that ``make spares`` runs. The
following picture, drawn by the same target, shows the 119 groups on VDD in
blue and the 49 on VDD_SW in orange, each with a circle of 150 um.

.. image:: images/dsync_spares.png
   :width: 500px
   :alt: Spare cell groups over the outline, R_SW and the SRAMs, with their
         150 um reach
