..
   -----------------------------------------------------------------------------
   r08_margins_area.rst  Corner capacitance, clock edges, ties and hold margin
   -----------------------------------------------------------------------------

===============================================================
r08 Setup, hold and slew margins and the area, L27 to L38
===============================================================

1 Starting point
================

The whole sign-off of L23 (run record r06) met setup by 0.007 ns on
u_jc.check_chan[1] to u_jc.cur_cm[8], clock-pin slew by 0.9 ps (149.1 ps at
u_sigma.bank_quot[189]), and the finished layout took 72.3% of the L against
the specification's 72% (section 13.1). The runs below were built at 8
threads from the same synthesized netlist. L29 to L35 started from copies of
earlier builds, with the stages after the changed input built again.

2 Corner capacitance in the flow, L27
=====================================

The sign-off times the slow corner with 1.12 times the nominal capacitance
of the kit's extraction rules and the fast corner with 0.88 times it. The
flow's estimates and the ECO's extraction used the nominal values at both
corners, so repair stopped where sign-off still saw weak gates on long wires
miss. ``flow/set_rc.tcl`` now gives each of the platform's layer and wire
values again for each corner with the capacitance scaled, before placement
repair, the clock tree and global route, and the ECO reads its extraction at
each corner with the SPEF's capacitance unit scaled alike. On L27 (L23 with
this change alone) the ECO started from -0.247 ns and ended at +0.161 ns by
the flow's timer.

3 Ties, clock edges and hold, L28 to L35
=========================================

``make area`` (scripts/area_by_class) counts the cells that the layout added
or resized against the synthesized netlist. On L23, 6,460 cells of 51,600 um2
had no class. Nearly all were tie cells on the SRAMs' constant BIST, mask
and delay pins, one cell for each pin, which placement repair had split off
the few tie cells of the netlist (3,980 added). ``flow/ties.tcl`` now gives
each SRAM one tie cell for every eight neighbouring pins of one value, and
keeps those ties from repair: 540 tie cells in place of about 4,100 (L28).

L29 also lowered the design repair's slew margin from 40% to 25%. Placement
then changed enough that the tree builder hung the ingress registers 0.67 ns
after the port registers' mean at the tree stage, which the port-latency
step could not take back, so the run was stopped at global route. L30 bounded
the tree's skew to 0.5 ns on the same placement: the port registers then lay
within 0.39 ns, but at a mean insertion of 2.97 ns against 2.48 ns, and the
trial was dropped. The slew margin stays at 40%.

``flow/clock_slew.tcl`` sets every clock buffer or inverter whose loads see
more than 210 ps at the slow corner one strength higher, in up to three
rounds. The sign-off's worst clock pins of L23 read 245 ps at the slow corner
for 149 ps at the typical corner, so 210 ps stands for about 127 ps. It runs
after the tree on the placement estimate and again in the routed ECO on the
extraction. L31 has it, with the setup margin of repair after the tree and
at global route lowered from 0.2 to 0.1 ns: the estimates now carry the
corner capacitance, and the routed ECO takes back what routing costs.

The sign-off of L31 read hold +0.020 ns at the fast corner, where the flow
had read 0.038 ns, and the ingress registers 0.453 ns after the port
registers' mean at the slow corner, where the flow's port-latency step had
left 0.24 ns after the tree. The ECO now also repairs hold (L32) and runs the
port-latency step again on the extraction (L33, which took nothing in at
0.25 ns, and L34 at 0.12 ns, which set 50 drivers one strength higher and
left the port registers within 0.16 ns by the flow's timer). The sign-off of
L34 still read hold +0.037 ns, on a scan input of u_sigma.bank_bias[1124]
whose capture clock passed a buf_4 at 0.29 ns beside a launch leaf of the
same parent at 0.11 ns, and four clock pins went over 150 ps (168.0 ps at
u_sigma.bank_quot[585]). Legalizing the ECO's hold buffers had moved about
2,000 neighbours, clock leaf buffers among them, whose nets were then routed
longer.

L35 repaired hold in the ECO to 0.13 ns. L36 also locked every cell that kept
its master and place while the ECO's new and resized cells were legalized;
its worst clock pin read 228 ps at the slow corner by the flow's timer, about
138 ps typical. Both ended at 0.08 ns of hold by the flow's timer, and L36,
finished again at 4 threads, took 72.05% of the L, so the margin went back
to 0.08 ns with the locked legalization kept.

L37 was the first build of that configuration from a clean checkout. The 216
shared ties of the switched channels' SRAMs had been made after the floorplan
sorted the channels into R_SW, so they stood on VDD, and the clamp check and
the floorplan check failed on them. They now join their SRAM's region, and
only their nets are kept from repair, since the grid script must move a
switched tie to VDD_SW. L38 is that build, made by ``make signoff``.

4 Results
=========

The table below gives the sign-off's figures (slack, electrical and clocks
groups only, on each finished layout) and the area over the L from
``make area``. Setup is the worst over func, func_off and shift at the slow
corner, and hold the worst at the fast corner.

====  ================================  =========  ========  ==========  =========  ========
Run   Change                            Setup, ns  Hold, ns  Clock slew  Port skew  Area
====  ================================  =========  ========  ==========  =========  ========
L23   before (whole sign-off, r06)      +0.007     +0.057    149.1 ps    0.312 ns   72.28%
L27   corner capacitance                +0.213     +0.064    142.5 ps    0.358 ns   71.93%
L28   SRAM ties                         --         --        --          --         72.17%
L31   clock edges, setup margin 0.1     +0.285     +0.020    132.7 ps    0.453 ns   71.53%
L34   ECO hold 0.08, port latency       +0.368     +0.037    168.0 ps    0.339 ns   71.73%
L38   locked ECO legalization           +0.162     +0.094    126.2 ps    0.474 ns   71.50%
====  ================================  =========  ========  ==========  =========  ========

On L38 every aim of the closure work holds at sign-off: setup +0.162 ns in
func and func_off at the slow corner, hold +0.094 ns at the fast corner in
every mode, clock-pin slew 126.2 ps at the typical corner, and 71.5% of the
L. Its port skew is the one figure that moved the wrong way: the sign-off
read u_ingress.beat_data[75] 0.474 ns after the port registers' mean at the
slow corner (0.367 ns typical, 0.297 ns fast) against the limit of 0.5 ns,
where L34 read 0.339 ns. The cause was not traced in these runs.

The area of the same configuration moves by about 0.3 points of the L from
one placement to the next (L27 against L28), so only the ties are a change
that holds from run to run. On L34 the classes read as follows.

::

  class                           cells     area um2 of synthesis  of the L
  outline                                    6060111
  synthesis                      103050      1873250       100.0%    30.91%
  flops, scan and sizing          23794       346327        18.5%     5.71%
  clock tree                       5552        85181         4.5%     1.41%
  slew and load repair             8616        72095         3.8%     1.19%
  setup repair                     7036        62844         3.4%     1.04%
  fanout repair                    4982        39986         2.1%     0.66%
  hold buffers                     3826        33762         1.8%     0.56%
  other added                      2562        25088         1.3%     0.41%
  reset trees                      3038        23916         1.3%     0.39%
  port buffers                      426         3796         0.2%     0.06%
  logic sizing                     1000         2286         0.1%     0.04%
  antenna diodes                     45          245         0.0%     0.00%
  removed from synthesis          -9546       -85297        -4.6%    -1.41%
  finished cells                             2483478       132.6%    40.98%
  SRAMs                                      1863611                 30.75%
  cells and SRAMs                            4347089                 71.73%

Scan costs 18.5% of the synthesized area and cannot be recovered. The hold
buffers of the routed ECO (1,572 of the 3,826) cost 0.19 points of the L.

5 Power at the peak workload
============================

The workload prints the start and end of its 8,000-cycle measurement window,
and the sign-off's power now counts activity from 43,405.6 to 95,013.6 ns of
the run alone. On L28 that gave 238.6 mW against 222.9 mW averaged over the
whole run on L23, and static drops of 0.906% on VDD, 0.174% on VDD_SW and
0.805% on VSS against 1.6%, that is 1.13%, 0.22% and 1.01% at 1.25 times the
power against 2%. The grid needed no change.

On L38 the sign-off counted 229.2 mW in the same window, with static drops
of 0.885% on VDD, 0.154% on VDD_SW and 0.750% on VSS, that is 1.106%, 0.192%
and 0.938% at 1.25 times the power (scripts/ir_scaled in the same
``make signoff``).

6 Not run
=========

The area figures of L28 and L29 to L33 and the timing of L28, L29, L30, L32
and L33 were not taken to sign-off. Clock power was not compared between the
runs.
