..
   -----------------------------------------------------------------------------
   r02_synthesis_five_channels.rst  Synthesis at five channels
   -----------------------------------------------------------------------------

=================================
r02 Synthesis at five channels
=================================

The RTL with NUM_CHAN = 5 and the pipelined loop, fill and readout sums was
synthesized with ``make synth`` at the slow corner. Synthesis reported 97,244
cells, 22,318 of them registers, and met the 6.451 ns clock by its own layout
estimate with 4 ps to spare. Its latest path runs from the packer's word
pointer to the line buffer's SRAM address register. Its self-check proved the
netlist equal to the design as read.

``scripts/count_cells`` on the netlist gives 88,601 cells without the 8,623
synthesis buffers and ties, and twenty SRAMs. This is the figure that the
specification now gives as the planned size. The sign-off size check allows
210,000.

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
