..
   -----------------------------------------------------------------------------
   r02_synthesis_five_channels.rst  Synthesis at five channels
   -----------------------------------------------------------------------------

=================================
r02 Synthesis at five channels
=================================

1 First synthesis
=================

The RTL with NUM_CHAN = 5 and the pipelined loop, fill and readout sums was
synthesized with ``make synth`` at the slow corner. Synthesis reported 97,244
cells, 22,318 of them registers, and met the 6.451 ns clock by its own layout
estimate with 4 ps to spare. Its latest path runs from the packer's word
pointer to the line buffer's SRAM address register. Its self-check proved the
netlist equal to the design as read.

``scripts/count_cells`` on the netlist gives 88,601 cells without the 8,623
synthesis buffers and ties, and twenty SRAMs, against the specification's
limit of 210,000. The layout runs L1 to L9 (run records r03 and r04) used
this netlist. The following table gives the cells per unit, all copies
together.

==============================  ==========  ==========
Unit                            Cells       Flip-flops
==============================  ==========  ==========
dsync_sigma                     14,037      3,977
dsync_ring                      11,940      3,201
dsync_readout (5)               11,758      2,510
dsync_regbank                   11,189      4,218
dsync_loop (5)                  11,087      1,900
dsync_linebuf (5)               8,230       2,990
dsync_pack (5)                  7,330       1,155
dsync_trs (5)                   5,137       755
other units                     7,893       1,612
Total                           88,601      22,318
==============================  ==========  ==========

2 Resynthesis after the timing fixes
====================================

The first clock trees (run record r03, section 6) showed paths that missed by
0.65 to 3.1 ns. RTL commit e0d6855 closes them without changing what the ports
see. Each channel gets its own S4 repeater register, the rate detector
registers the JC event and Cm before its sum, and the packer keeps the next
row and a one-hot bank, so that the SRAM address and the fill come from
registers. The loop uses a carry-save multiply and a non-restoring divide, the
gearbox outcomes are built ahead of the pacing decision, the snapshot sources
are staged a cycle, and each switched channel has its own clamp-pass register
for its 124 clamps.

Synthesis of that RTL with ``make synth`` at the slow corner reported 101,949
cells, 23,679 of them registers, and an area of 3.721 mm2, of which the twenty
SRAMs take 1.864 mm2. It met the 6.451 ns clock by its own layout estimate
with 11 ps to spare, on a path inside channel 1's loop. Its plain report, with
ideal clocks and no repair, gave -1.23 ns. Its self-check proved the netlist
equal to the design as read.

``scripts/count_cells`` on the netlist gives 92,904 cells without the 9,025
synthesis buffers and ties, 23,679 flip-flops and twenty SRAMs. This is the
size that the specification gives. The layout runs L10 to L14 (run record r04)
used this netlist. The following table gives the cells per unit, all copies
together, without synthesis buffers and ties.

==============================  ==========  ==========
Unit                            Cells       Flip-flops
==============================  ==========  ==========
dsync_sigma                     14,074      3,977
dsync_readout (5)               13,230      2,515
dsync_loop (5)                  12,163      2,060
dsync_ring                      11,921      3,201
dsync_regbank                   11,783      4,787
dsync_linebuf (5)               8,375       3,010
dsync_pack (5)                  7,604       1,225
dsync_trs (5)                   5,005       755
other units                     8,749       2,149
Total                           92,904      23,679
==============================  ==========  ==========

The channels (dsync_chan and its units) take 47,643 cells, 9,529 a channel on
average, and the shared units 45,261, the S4 repeaters included.
