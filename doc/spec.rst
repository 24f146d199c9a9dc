==============================
Qomolangma-DSYNC Specification
==============================

Qomolangma-DSYNC is the client side of the broadcast-over-OTN transport chip.
It takes the payload of NUM_CHAN SDI clients from the ODU demultiplexer as one
128-bit beat stream, keeps each client's data bytes by the GMP sigma-delta
rule, holds them in a line buffer per channel and sends them to the
serializers as valid-gated 40-bit pairs. A second-order loop per channel
steers the serializer's fractional synthesizer through a 32-bit frequency
word. Configuration and status are reached through a daisy-chained register
ring on its own clock.

The block is built in IHP SG13G2 as one flat level named ``dsync``, with
clk_core at 155 MHz. NUM_CHAN is the sizing parameter, 2 to 5. The planned
size was about 105,000 cells. The trial synthesis at NUM_CHAN = 4 gave 71,879
cells, so NUM_CHAN is 5, the value that comes nearest the planned size. The
synthesis of the frozen RTL for layouts L38 and L40, the layouts of releases
1.0 and 1.1, gives
94,039 cells without synthesis buffers, 23,794 flip-flops and twenty 256x64
SRAMs (section 14). The gated RTL of release 1.3 gives 65,407 cells with
23,814 flip-flops, since the clock gates take the place of the hold
multiplexers (section 16). The upper half of
the channels and their SRAMs, the floor(N/2) channels of index N - floor(N/2)
and above (channels 3 and 4 at five channels), are supplied from VDD_SW, which
the board can remove. The ports, registers and all
behaviour seen at them are specified in the Qomolangma-DSYNC Interface
Specification. The limits stand in the block's sign-off limits file.
Release 1.2 added one status flag, STATUS[5], by an ECO on the routed layout
of L40 (section 15). Release 1.3 takes that function into the RTL and gates
the clocks of the enable-loaded registers, on a new layout inside the outline
and pins of release 1.2 (section 16).

Cell counts marked as trial figures come from the trial synthesis at
NUM_CHAN = 4. Figures for NUM_CHAN = 5 name the run record that made them, and
the rest are marked as estimates. SRAM timing figures come from the kit's
abstract and Liberty views and are estimates in the same way. Layout figures
are the flow's own, and none of them is a sign-off figure.


1 Units and pipeline
====================

1.1 Units
---------

The units are listed in data-flow order in the following table. The cells
of one copy are those of the trial synthesis at NUM_CHAN = 4, counted from the
netlist by instance path with synthesis buffers and ties left out. The shared
units came to 32,890 cells, against 38,000 planned.

==============  =====  ==============================================================  ===============
Module          Count  Function                                                        Cells, trial
==============  =====  ==============================================================  ===============
dsync_ingress   1      Port registers for the beat and its JC octets, drop check       174
dsync_jc        1      CRC-8 and CRC-5 checks, II and DI decode, Cm of the next        1,501
                       frame, lane table k x Cm mod P (k = 1 to 16) built
                       sequentially
dsync_sigma     1      Context per channel (phase, Cm, lane table), 16 lane flags,     11,298
                       bypass for beats of one channel back to back
dsync_compact   1      Moves a beat's data bytes to the top lanes (0 to 16 bytes)      1,377
                       and drives the broadcast bus
dsync_rate      N      Rate detector per channel on VDD                                426 each
dsync (top)     1      S4 bus repeaters, one copy per channel on VDD (one copy per      803
                       side in the trial)
dsync_chan      N      One client, units in the next table                             9,706 to 9,813
                                                                                       each
dsync_clamp     2      Clamps on the outputs of each switched channel                  269 in all
dsync_ring      1      Ring node, register bank, crossings to and from clk_core        15,678
dsync_pwr       1      Channel clock gates and resets, clamp enable                    86
==============  =====  ==============================================================  ===============

Each dsync_chan holds the units in the following table, with the cells of one
copy from the same run.

==============  ============================================================================  ===============
Unit            Function                                                                      Cells, trial
==============  ============================================================================  ===============
dsync_pack      Residue of up to 7 bytes, 0 to 2 aligned 64-bit words a cycle, frame count    1,464
dsync_linebuf   Four banks, write and read pointers, read bank choice, fill, DOUT registers   1,622
dsync_readout   Four-word prefetch, 64-to-40-bit gearbox, pacing accumulator, output regs     2,354
dsync_trs       NRZI decode and descrambler over 40 bits, TRS search at every bit offset      1,096
dsync_loop      Expected count, second-order loop with shift gains, lock detector             2,928
dsync_status    Sticky flags and saturating counters                                          139
dsync_chan      Channel's own glue                                                            146
hold cells      Delay cells on SRAM data and address inputs, added by the flow                300, estimate
==============  ============================================================================  ===============

SRAMs, clock gates, synchronizers and clamps stand behind the wrappers
dsync_sram (RM_IHPSG13_1P_256x64_c2_bm_bist, A_DLY tied to 1, A_BM tied high,
BIST pins tied off), dsync_cgate (sg13g2_slgcp_1), dsync_sync (two
flip-flops), dsync_rsync (reset synchronizer) and dsync_clamp (sg13g2_and2_1
on VDD).

1.2 Pipeline
------------

Every beat takes the same path, as the following table shows. Cycle 1 is the
cycle in which the beat is on the pins, and each stage is a register loaded at
the edge that ends its cycle.

=====  =====  ==============================================================================
Cycle  Stage  Work
=====  =====  ==============================================================================
1      S0     Port registers, with no logic ahead of them (the 2.6 ns input budget leaves
              3.6 ns for the wire)
2      S1     Context read by channel, JC CRC checks
3      S2     Phase update r' = (r + 16 Cm) mod P with bypass for back-to-back beats of one
              channel, lane flags (r + k Cm) mod P < Cm
4      S3     Prefix count and compaction, broadcast bus register
5      S4     Bus repeater register at the split toward the channel areas
6      S5     Write port. The packer merges residue and new bytes, forms words, bank and row.
              The combining register and the SRAM input registers load at the end of cycle 6.
7      S6     SRAM write at the edge that ends cycle 7
=====  =====  ==============================================================================

The write port is the packer's word-combining register, which every beat's
bytes enter exactly 6 cycles after the port on every channel. The limit from
port to line-buffer write is 8 cycles, and a completed word is written at the
end of cycle 7. Bytes that wait in the combining register for the channel's
next beat count in the fill from cycle 6. Masked partial writes were rejected,
because a burst of misaligned 16-byte beats keeps two banks busy in every
cycle and starves the read side. The frame pulse travels with its beat.

The phase update in S2 is the one place where a result must be ready for the
next beat in the next cycle. It is a 14-bit add and compare against P with a
bypass mux, within the 25 gate levels that fit 6.451 ns at the slow corner.
The lane table holds k x Cm mod P for k = 1 to 16 per channel, so the 16 lane
flags need one add and compare each.

1.3 Throughput
--------------

The block takes one beat in every cycle in any channel mix, with no
backpressure. Each channel sends at most one pair per cycle. 3G-SDI needs
74.25 million pairs a second, 0.479 of a cycle at 155 MHz. The write side of a
channel takes at most 16 bytes a cycle, so at most two words a cycle complete.


2 GMP rules
===========

A frame carries P = 15,232 payload bytes (4 x 3,808) of a channel in 952
beats. Position j (1 to 15,232) carries data when (j x Cm) mod P < Cm, which
gives exactly Cm data bytes a frame. Cm is 14 bits with II and DI, protected by
a CRC-8, and CnD is 10 bits with a CRC-5. The octet layout and the decode table
are given in the Interface Specification, section 3.2.

The Cm received in frame i governs frame i + 1. A frame whose CRC-8 fails
keeps the previous Cm and is counted. A decoded Cm outside 0 to 15,232 is
treated in the same way. With m = n = 8, CnD carries no extra timing here, so
it is checked and reported only. A channel whose Cm is not known discards its
frames, so the first frame after core reset is always discarded.

The client bit stream is carried as it arrived, scrambled and NRZI-coded. The
write path stays byte-aligned, because packing 20-bit words ahead of the
buffer would need a 20-bit residue per channel and would leave the 64-bit
SRAM words partly used. Sample pairs are formed at the gearbox on the read
side.


3 Line buffer and SRAMs
=======================

Each channel has four banks of RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 um by
118.78 um, 0.0932 mm2). Word address w (0 to 1,023) lies in bank w mod 4 at
row w div 4, so a channel holds 8,192 bytes, 1.49 lines of 3G-SDI at 5,500
bytes a line.

The packer writes whole aligned words only, at most two a cycle, so any two
consecutive cycles touch each bank at most once. The read side needs one word
every 3.3 cycles at 3G-SDI and takes its bank in a cycle in which no write
uses it, so it waits at most one cycle. The four-word prefetch covers that
wait. Writes are never delayed, which keeps the payload latency fixed.

The SRAM read path binds. DOUT is therefore captured by a register per bank at
the macro's pins with no logic between, and the SRAM clock pins are taken off
the tree one level early, 0.4 to 0.6 ns ahead of their registers at the slow
corner. The write side pays for the early clock from its setup margin, since
DIN setup is negative. Hold into the SRAM binds at both corners. The early
clock helps it, and delay cells on the data and address inputs close the
rest. The budgets are derived in section 13.

The macro's data, mask and address pins lie along its bottom edge over its
full width, with the control pins at 376 to 408 um.

A channel that is stopped discards bytes and holds its pointers at 0. Once its
rate code is valid and its Cm known and not 0 it starts writing at the next
frame start, and reading starts when the fill reaches TARGET (default 4,096).
Overflow and underflow set a sticky flag, send valid low and restart the
channel. A restart clears the channel's units together, except the fill count,
TRS detection and the loop, which clear a cycle later, so an update in the
loop's last step still reaches FW. A loss of rate valid, or a
beat with Cm unknown or 0, stops a writing channel without a restart. From
release 1.2 such a stop sets the client-lost flag STATUS[5], which the restart
of an overflow or underflow never sets (section 15.1). After an overflow or
underflow in cycle k, ser_freq shows FW_nom, or 0 without a rate, from cycle
k + 4, and after a loss in cycle L, from cycle L + 5. The fill, the channel
states and the points at which overflow and underflow are armed are defined in
the Interface Specification, section 4.3. The demultiplexer keeps each
channel's arrival within 1,792 bytes either side of its average rate
(Interface Specification, section 3.4), which keeps the fill between about 512
and 7,680 bytes (section 13.5).


4 Output, TRS detection and loop
================================

4.1 Output pacing
-----------------

Each channel paces its output with a 32-bit accumulator. It adds FW every
cycle and every carry sends one pair, so the pair rate is FW x f_core / 2^32.
The nominal words at 155 MHz are 0x7AA1DBAA (3G-SDI), 0x7A827EDE
(3G-SDI / 1.001), 0x3D50EDD5 (HD-SDI) and 0x3D413F6F (HD-SDI / 1.001). The same
FW drives ser_freq, so the synthesizer and the read rate stay tied. Channels 0
and 1 may get one more register stage on the way to the south edge if the
floorplan needs it. The extra stage changes no rate and no order.

4.2 TRS detection
-----------------

dsync_trs watches the stream that is sent. It decodes NRZI and descrambles 40
bits a cycle, finds the preamble 3FF 3FF 000 000 000 000 at any bit offset,
and reads H from the XYZ word. A reference with H = 1 is an EAV. It also
measures the line length in pairs.

4.3 Loop
--------

At each EAV the loop compares the expected fill with TARGET. The expected fill
uses the count of bytes that should have been written by then, interpolated
from the last frame pulse, the frame's Cm, the time elapsed in the frame and
the mean frame period of up to 8 frames, in place of the bytes actually
written. The equations are given in the Interface Specification, section 4.4.

The expected count is needed because EAVs fall at a different point of the OTN
frame on every line. A 3G-SDI line lasts 2,296.3 cycles, and at the nominal
server rate a frame of one channel lasts 952 x NUM_CHAN cycles, 4,760 at five
channels, so successive EAVs step by 0.482 of a frame.
Any arrival pattern that repeats with the frame, such as a burst at the same
place in each frame, is then sampled at a changing phase and appears in the
frequency word as wander. With the expected count the sample sees only the
average arrival, and the actual arrival pattern stays in the buffer, where
the arrival bound keeps it.

The interpolation divides by the mean period of 8 frames and not by the last
period, because frame periods can vary from frame to frame. With the last
period, a frame longer or shorter than the one before tilts W_exp for the
whole frame, by Cm x (1 - T_current / T_last) at its end. Frames that last
4,660 and 4,860 cycles in turn, with arrival within 120 bytes of the average,
then swing e by about 3 x 100 cycles x 2.395 bytes per cycle = 720 bytes
peak to peak at 3G-SDI, more than twice lock_win, so the loop never locks and
FW swings by several thousand ppm. The mean of an even number of such frames
is the long-run period, and e spreads by the 240 bytes of the arrival at the
frame pulses only. Section 4.4 of the Interface Specification derives the
frame-period variation the loop accepts: a spread of the pulses of Delta
cycles about a uniform grid spreads e by at most 1.25 x a x Delta + a + 1
bytes, with a the average arrival rate in bytes per cycle, so at 3G-SDI the
default windows take Delta up to 84 cycles for lock and 340 cycles once
locked. The mean is counted over blocks rather than over a sliding window so
that it needs one 19-bit counter in place of eight stored periods. The first
block also gives the mean after 1, 2 and 4 frames, so the expected count
starts at the second frame pulse after filling began.

The gains are shifts. One unit of FW changes the bytes read in a 3G-SDI line
by 2.673e-6, so the loop constants per line are as the following table shows.
The damping stays above 1 in both gain sets, and at HD-SDI the line is twice as
long and the loop is faster and more damped.

===========  ==========  ==========  ===============  ===============  ========  =====================
Gain set     kp          ki          Kp per line      Ki per line^2    Damping   Bandwidth at 3G-SDI
===========  ==========  ==========  ===============  ===============  ========  =====================
Acquire      14          15          0.0438           3.42e-4          1.18      about 200 Hz
Track        10          7           0.00274          1.34e-6          1.18      about 12 Hz
===========  ==========  ==========  ===============  ===============  ========  =====================

The acquire gains hold until the error stays inside lock_win for 8 EAVs, then
the track gains apply. A sample beyond unlock_win returns the loop to acquire.
The loop arithmetic is pipelined over several cycles, including a serial
divider for the interpolation, with no multicycle exception. The mean comes
from a cycle counter that restarts at each block and saturates at 2^19 - 1.
At the frame pulse its bits from 0, 1, 2 or 3 up are the mean over 1, 2, 4 or
8 frames, with those over fewer than 8 frames saturated at 16 bits. The mean
is taken beside the counter of cycles since the pulse and adds no step to the
update.


5 Rate detection
================

dsync_rate sits on VDD beside the demapper and uses the Cm that dsync_jc
accepts. It averages 2^L frames (L = 0 to 6, default 2), decides after the
first 2^L frames and keeps deciding after every 2^L. At five channels the
mean Cm of 3G-SDI and 3G-SDI / 1.001 differ by about 11 bytes at Cm = 11,401,
and a received Cm lies within 1 byte of its mean, so four frames are enough.
Four programmable windows have defaults for the nominal server rate, at which
each channel has 1/NUM_CHAN of the beats. The register bank derives their
reset values from NUM_CHAN, and a preset can force the rate code. Because the
detector is always on and
reset by core reset only, a switched channel that returns finds its rate at
once. Until a rate is found the channel sends nothing. The rules are given in
the Interface Specification, section 6.4.


6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two clocks, which are asynchronous to each other, as the
following table shows.

=========  ==========================================  ==================================================
Clock      Period                                      Logic
=========  ==========================================  ==================================================
clk_core   6.451 ns (155 MHz), 40 ns in shift          Payload, demapper, channels, registers, snapshot
clk_ring   40 ns (25 MHz), 40 ns in shift              Ring node and the ring side of the crossings
=========  ==========================================  ==================================================

The clk_core tree is held to the targets in the following table. They are
derived from the port budgets and the die in the paragraphs after it, and
they are targets for the flow's own estimate at global route, with the margin
that the sign-off's extraction took on layout L23 (run record r06).

=================================================  ==============  ===============================
Item                                               Limit           Target at global route
=================================================  ==============  ===============================
Port register from the mean of all registers       0.5 ns          0.3 ns, every corner
Clock-pin slew, typical corner                     150 ps          130 ps
Mean insertion delay, slow corner                  none            2.0 ns
=================================================  ==============  ===============================

Port budgets count from the mean clock arrival at the registers, so a port
register clocked late by d loses d from an output path (3.2 ns of 6.451 ns
outside) and gains it on an input path, and the reverse when early. The limit
of 0.5 ns is the specification's. The flow read 0.293 ns on layout L22 where
the sign-off read 0.324 ns, so 0.3 ns at global route leaves 0.2 ns for
extraction and the routed ECO.

The sign-off reads clock-pin slew at the typical corner with its own
extraction. On layout L23 it read 149.1 ps where the global-route estimate of
the same tree read 139.5 ps, so 130 ps at global route meets 140 ps at
sign-off.

The registers farthest from clk_core, at the outer corners of both arms, lie
about 2.8 mm from the notch's inner corner along the routing, and a buffered
Metal5 wire costs a few picoseconds per 500 um segment against about 0.1 ns
per buffer at the slow corner, so distance alone sets no floor near the
period. The bound comes from the 5% derates, which make a setup check pay
about 10% of the clock path that launch and capture do not share. At a mean
insertion of 2.0 ns that is 0.2 ns, as much as the setup uncertainty.

The tree is the layout tool's tree builder's, one tree a clock from the
clock pin, given an aim of 0.25 ns on all skew so that it balances the tree
rather than spend skew on timing. The aim is not a bound: the builder warns
where its tree passes it (tools/README.rst, section 4). Left free, as in
release 1.0 (layout L38), the builder held the demapper's registers about
0.25 ns late as useful skew, which put the mean insertion at 2.65 ns and the
ingress registers 0.474 ns after the mean at the slow corner. The channel
clock gates stand where the placer puts them and the builder balances their
branches against the always-on ones. The SRAM clock pins are clocked about
0.5 ns ahead of the registers, since their data and address pins need about
1 ns of hold at the slow corner and their read path has time to spare: after
the tree a flow step moves each SRAM clock pin onto a buffer of its own,
driven from the first net up its clock path, below its channel's gate, that
arrives 0.5 ns earlier than the pin did. A designed trunk of strong buffers
to taps evened out to one arrival was built twice and not adopted: it met
the port-register target, but neighbouring registers in different taps
shared too little clock path, which doubled the hold buffers and raised the
clock power by half (run records r07 and r12).

The sign-off of layout L40, the layout of release 1.1, read a mean insertion
of 2.097 ns at the slow corner (1.337 ns typical, 0.915 ns fast), so the
target of 2.0 ns is missed by 0.097 ns; the port registers of clk_core
within 0.210 ns of the mean at the slow corner, 0.135 ns typical and 0.132 ns
fast, in the functional modes (its overall figure of 0.249 ns is that of
shift mode, where every scan flop counts as a port register, against
1.2 ns); and 115.8 ps of clock-pin slew at the typical corner. The
flow's estimate of the clock network's power at the typical corner, with the
timer's default activity, is 39.6 mW on L40 against 40.7 mW on L38 (run
record r12).

Release 1.3 put 446 group gates into this tree, and release 1.4 keeps it as
built there. Structures with the branches behind the gates built before the
tree and the channel gates copied beside their loads reached a mean
insertion of 2.321 ns at the slow corner, but the builder left their
registers up to 1.4 ns apart (section 17.1). Release 1.4's recorded
sign-off reads a mean insertion of 3.085, 1.953 and 1.308 ns at the slow,
typical and fast corners, so the target of 2.0 ns is missed by 1.085 ns.

Release 1.5 keeps the builder's tree and adds three steps after it. The
buffers and inverters behind each clock gate, whose one size in the kit
drives their inputs, are sized by the arrival of the gate's registers
(flow/gate_loads.tcl). A chain whose first flop, a port register through
scan_in, is clocked more than 0.25 ns after the mean begins at the nearest
flop of the chain clocked within 0.25 ns of it (flow/scan_heads.tcl). Late
port registers are taken up their clock path onto a lift buffer only on a
net whose loads see edges of 0.2 ns or less at the slow corner, one buffer
a net, and never to more than the margin before the mean.

Release 1.6 places every clock gate of at most 64 registers beside the
register nearest the centre of its registers before the tree is built
(flow/gate_place.tcl), so that the gate drives a short net and the builder
has no slow gated branch to pad the others towards. In the routed ECO a
register still later than its bound moves the lowest clock pin above it,
its own, a buffer's or a gate's, to the net one to three buffers higher
where that net passes within 40 um (flow/clock_lift.tcl). Release 1.6's
sign-off (layout L80) reads a mean insertion of 3.002, 1.887 and 1.267 ns at
the slow, typical and fast corners, so the target of 2.0 ns is missed by
1.002 ns, and 115.1 ps of clock-pin slew; the port registers of clk_core lie
within 0.365, 0.342 and 0.325 ns of the mean in the functional modes and
0.940 ns in shift mode (run record r18).

Release 1.7 keeps release 1.6's tree and places. It takes each scan chain in
the order of the tree once the tree is built (section 10), so that shift
paths between registers of one branch need no hold cells, and the routed ECO
gives the setup slack above its margin to power by sizing cells down. Its
layout L84 reads a mean insertion of 3.003, 1.891 and 1.273 ns at the slow,
typical and fast corners, and the port registers of clk_core lie within
0.329, 0.263 and 0.252 ns of the mean in the functional modes (signoff
clocks check on L84's build, run record r19).

6.2 Crossings
-------------

A write crosses from clk_ring to clk_core as address and data held stable in
clk_ring registers and qualified by a toggle handshake through dsync_sync, and
is posted. The core applies it and toggles an acknowledgement back. A write
that arrives while the previous one is in flight is answered retry. Register
values and status cross the other way as a snapshot. The ring side requests
one by a toggle, the core captures every readable register in one cycle into
a held bank and acknowledges. When the acknowledgement arrives the ring side
copies the held bank into a bank of its own, and it answers reads from that
copy through its address mux, so a read samples only clk_ring flip-flops.
The snapshot carries every readable bit, so STATUS[5] of release 1.2 reaches
the ring side with the rest of its word and needs no crossing of its own.
Requests repeat back to back, about every 4 to 5 clk_ring cycles. Every
crossing path has
set_max_delay of at most 6.4 ns with the clock latency ignored, and a false
path for hold.

Each half of every handshake is reset by its own domain's reset alone. A
reset of one domain reaches the other as that reset, released in the other's
clock by a dsync_rsync and registered once more there, so that it acts at a
clock edge: link_up in clk_core, ready in clk_ring. The core's half, the
request synchronizer and its follower, has no reset and follows the ring's
toggle in every state; the write strobe and the snapshot capture need
link_up. A core reset therefore leaves the halves equal, with no write to
repeat when it ends. A ring reset returns the ring's toggle to 0, and link_up
blocks the strobe one clk_core cycle before the synchronizer can pass that
change, since the reset pin reaches link_up's dsync_rsync directly and the
toggle only through the ring's dsync_rsync and reset tree. The ring node decides its answer from clk_ring
registers alone (ready, fresh and the write handshake), so every register that
takes the answer sees the same one.

A read is answered only from a fresh snapshot, and otherwise with retry. The
snapshot stops being fresh when a write is answered done, at its header, and
during either reset, and becomes fresh when a snapshot whose capture began
after the last write had landed or been cut short and after both resets had
ended has arrived. Without this rule a read
could return the value from before its own write after the write was marked
done, and the first read after either reset could return a value held from
before it.

6.3 Resets
----------

rst_core_n and rst_ring_n are active low, asserted asynchronously and released
through a dsync_rsync in their own domain. The configuration registers live in
clk_core and the ring node only carries accesses to them.

A core reset alone returns the datapath and the configuration to their
defaults, drops payload beats and sends valid low until it ends. The ring keeps
forwarding packets and answers accesses to the core with status 3 (not ready).
A ring reset alone clears the node and the ring's half of its handshakes, and
the core's half follows it. Packets
in the node are lost, and the channels keep running with the configuration
they have. No port accepts a transfer while the logic behind it is in reset.
Beats and ring beats in the first two cycles after a reset ends are ignored,
because the release passes the two-stage synchronizer. The outcomes at the
ports are given in the Interface Specification, sections 7 and 8.

Each channel has a dsync_cgate on clk_core and a channel reset, both sequenced
by dsync_pwr. The reset request of channel c is chan_en[c] at 0, or sw_rst at 1
on a switched channel. On a request the channel reset is asserted with the
clock running, so valid goes low, and the gate closes 4 cycles later. On a
release the gate opens and the reset is released 4 cycles later, so the
channel restarts from a clean state. The gates of the switched channels stand
on the always-on side of the region boundary, so the domain's clock subtree
starts at an always-on cell.

6.4 Modes
---------

The three modes are listed in the following table. Every timing limit names
its modes.

=========  ==============================================  =========================
Mode       Case analysis                                   Clocks
=========  ==============================================  =========================
func       test_mode 0, scan_en 0, clamp enable 0          functional
func_off   test_mode 0, scan_en 0, clamp enable 1          functional
shift      test_mode 1, scan_en 1                          both at 40 ns
=========  ==============================================  =========================

While test_mode is 1 the clamp enable is forced to 0 and every internal reset
(synchronizer outputs, sw_rst, channel resets) follows its reset pin. Shift
therefore holds them constant and the PD_SW chains shift through their clamps.
Shift needs VDD_SW on.


7 Power domains
===============

Supplies are VDD, VDD_SW and VSS. PD_AON holds everything but the switched
channels, which form PD_SW with their SRAMs (Interface Specification,
section 1). The UPF file states the domains, supplies, power states and the
isolation strategy. It notes that isolation is
done by the instantiated dsync_clamp cells because the library has no
isolation cells.

Every PD_SW output passes a dsync_clamp on VDD. The RTL has 124 clamps per
switched channel: ser_valid, ser_data[39:0], ser_freq[31:0] and the bits of
the status vector that the channel drives (status[63:32], [29:16] and [4:0]).
Release 1.2 adds a 125th, u_clamp_lost, for status[5]. It is an instance of
its own, so that the 124 clamps keep their names and places in the routed
layout of L40. The other bits of the status vector are tied to 0 on the
always-on side. The
scan outputs of the PD_SW chains get their clamps when the chains are
stitched. The clamp enable is sw_iso (reset value 1)
synchronized into clk_core and forced to 0 in test mode. A clamped output is 0,
so valid is low. sw_rst (reset value 1) holds the switched channels in reset.
The ring node, the register bank, the rate detectors and all domain control are
on VDD, so the ring stays closed with the domain off. A status read of a
clamped channel returns 0 in the channel's own fields and STATUS[16] says why.

The power-down sequence is sw_iso = 1, chan_en = 0, sw_rst = 1, then VDD_SW
is removed. The power-up sequence restores VDD_SW, sets chan_en, releases
sw_rst and clears sw_iso. The channels hold valid low until they start, so no
wait on status is needed. The steps through the ring are given in the
Interface Specification, section 9.


8 Floorplan
===========

8.1 Outline
-----------

The outline is an L of side S whose north-east quarter (S/2 by S/2) is left
to the demultiplexer's SRAM field. The notch holds no rows, cells, wires or
grid, and a placement blockage keeps cells out of it. The core stands 10.08 um
inside the outline on the east and west and 11.34 um on the north and south.

The floorplan script sizes the core L from the netlist. It takes the cell area
without synthesis buffers (1.793 mm2 in the builds of layouts L38 and L40) and the SRAM
area (1.864 mm2) at 62% utilization, which gives a side of 2,832.9 um. It then rounds the side to the
nearest multiple of 60.48 um, so that the side and the notch corner fall on
the row (3.78 um) and site (0.48 um) grid. The side as built is therefore
2,842.56 um, 47 steps of 60.48 um. The rounding lowers the starting
utilization to 61.6% over the core L of 5.939 mm2, and the outline covers
6.060 mm2 (the floorplan script's logs of layouts L38 and L40; layout runs L10 to L14 of
run record r04 started at 61.3% from an earlier netlist).

8.2 Channel tiles
-----------------

A tile holds its channel's four SRAMs as two back-to-back pairs. The two
macros of a pair abut on their pinless edges, so both long pin edges face
logic. The pairs stand 150 um apart with logic between them. The halo is
40 um on the pin edges and 10 um at the ends. With its halos and the gap a
tile's SRAM block measures 705.12 um across and 804.48 um along the macros.
DOUT registers sit just outside the halo in line with their pins.

Every SRAM block stands upright, with the macros at R270 and R90 and their pin
edges facing west and east. The plan laid the blocks on VDD down (R0 and MX).
The layout runs showed that a lying block closes about 800 um of Metal2 and
Metal4 to north-south wires, because over an SRAM only Metal5 is free and it
runs east-west. With lying blocks in
R_SW the north-south wires passed only the 30 to 60 um gaps at the block ends,
and global routing failed (run record r03, sections 2 and 3). An upright
block closes only its two pair columns, and east-west wires cross it on
Metal5.

The areas as built follow in the next paragraphs (run record r04, L14).
Coordinates are in um from the south-west corner of the outline.

- The three tiles on VDD stand in one column along the west edge: channel 0
  at the top of the west arm, channel 1 below it and channel 2 at the south
  edge, next to its serializer pins. Their blocks stand 80.64 um from the
  west edge of the core and meet end to end across gaps of about 185 um,
  which carry the east-west wires (ring, scan and the upper channels'
  serializer outputs).
- R_SW holds the tiles of channels 3 and 4 side by side across the south arm.
  It reaches into the junction to x = 1,273.44 um, 148 um west of the
  notch's west edge, and stops about 300 um below the notch, which leaves a
  strip for the demapper and the payload bus. R_SW is an exclusive region
  supplied from VDD_SW.
- The demapper (dsync_ingress, dsync_jc, dsync_sigma, dsync_compact) stands
  in the inclusive region R_DEMAP round the notch's inner corner: three
  squares of 565 um side on the junction, the west arm and the south arm,
  the two lower ones cut off 3.78 um above R_SW. Other cells may stand in it
  too, and a cell that the flow places inside it joins it before every
  legalization (run record r04, section 2).
- The rest of the L is shared always-on area: the ring node, register bank,
  domain control, rate detectors, S4 repeaters and the clamps. The clamps stand just outside R_SW, and a
  clamp that drives a port stands on the edge of R_SW that faces the port.

The tiles are not fenced. Fences per tile raised the routing demand (run
record r03, section 4), so the boxes in the following table only place the
SRAMs and the pins, and the placer keeps each channel's cells near its SRAMs.

==========  ======================  ======================  ====================================
Area        x, um                   y, um                   SRAM block with halos
==========  ======================  ======================  ====================================
Tile 0      10.08 to 912.26         1,915.68 to 2,831.22    x 90.72 to 795.84,
                                                            y 2,007.84 to 2,812.32
Tile 1      10.08 to 846.58         926.88 to 1,915.68      x 90.72 to 795.84,
                                                            y 1,019.04 to 1,823.52
Tile 2      10.08 to 910.87         11.34 to 926.88         x 90.72 to 795.84,
                                                            y 30.24 to 834.72
R_SW        1,273.44 to 2,832.48    52.92 to 1,111.32       Region of tiles 3 and 4
Tile 3      1,273.44 to 2,052.96    52.92 to 1,111.32       x 1,310.64 to 2,015.76,
                                                            y 179.88 to 984.36
Tile 4      2,052.96 to 2,832.48    52.92 to 1,111.32       x 2,090.16 to 2,795.28,
                                                            y 179.88 to 984.36
R_DEMAP     846.2 to 1,411.2        1,115.1 to 1,974.94     Junction and west-arm squares
R_DEMAP     1,411.2 to 1,976.2      1,115.1 to 1,409.94     South-arm square
==========  ======================  ======================  ====================================

The floorplan script gives every area its cells at one logic density found
from the whole L, 53.0% outside the SRAM keep-outs in the builds of layouts
L38 and L40. R_SW and the always-on area both start at 53.0% and R_DEMAP at 52.9%.

The broadcast bus runs from the demapper at the notch corner west and north
to the tiles on VDD and south into R_SW. Each channel has its own S4 repeater
register on VDD, and those of channels 3 and 4 stand outside R_SW. Channels 0
and 1 reach their serializer pins on the south edge down the west column. In
layout run L14 these outputs met timing without the extra register stage of
section 4.1.

The following picture shows the final layout of run L40, the layout of
release 1.1, drawn from its GDS by ``make pictures``, with the SRAMs in yellow
and the pins in red.

.. image:: images/dsync_layout.png
   :width: 600px
   :alt: Final layout of run L40: L outline, three tiles in the west column,
         R_SW in the south arm

The next picture shows the placed cells of the same layout without the supply
grid, by unit on the left and by supply on the right, drawn from its DEF by
``make pictures``. Cells that repair, the clock tree, the reset tree and scan
insertion add carry no unit's name and are grey. The clamps are drawn larger
than they are. Fill cells are left out.

.. image:: images/dsync_cells.png
   :width: 600px
   :alt: Placed cells of run L40 by unit and by supply, R_SW outlined

The last picture, also made by ``make pictures``, shows the global route of
run L40 as the router stored it in its database at the end of global routing.
For each gcell of 7.2 um and each routing layer it gives the used tracks
against the tracks there. Blockages, the supply grid and the reserves of
section 8.3 count as used, so an empty gcell on Metal2 stands at about a third
and the gcells over the SRAMs are full on Metal2 to Metal4. 98 tracks stand
over capacity (67 on Metal2, 7 on Metal3, 21 on Metal4 and 3 on Metal5),
most of them beside the pin edges of the SRAMs of tile 1 and of R_SW and in
the junction at the north-west corner of R_SW; layout L38 had 76. Detailed
routing ended with no violation on both.

.. image:: images/dsync_congestion.png
   :width: 600px
   :alt: Global-route usage of run L40 per gcell on Metal2 to Metal5

8.3 Pins and layers
-------------------

At NUM_CHAN = 5 and NUM_SCAN = 32 the block has 652 signal pins: 365 on the
south edge, 183 at the notch and 104 on the west edge. Pins on the south edge
and on the notch's south edge are Metal2, and pins on the west edge and on the
notch's west edge are Metal3. The places are given in the following table.

======================================================  ============================================================
Ports                                                   Place as built
======================================================  ============================================================
clk_core, rst_core_n                                    6 um from the notch's inner corner, on its south and west
                                                        edges
pl_data[127:64], pl_jc[47:22]                           Notch's south edge, 12 to 294 um east of the corner
pl_valid, pl_fp, pl_chan, pl_data[63:0], pl_jc[21:0]    Notch's west edge, 12 to 294 um north of the corner
ser_valid, ser_data, ser_freq of channels 0 to 2        South edge west of R_SW, 398 um a channel from x = 20,
                                                        channel 0 in the west
ser_valid, ser_data, ser_freq of channels 3 and 4       South edge under the channel's own tile, 20 um in from its
                                                        ends
ring_in_*, ring_out_*, clk_ring, rst_ring_n             West edge, 120 um centred on the gap between tiles 1 and 2
                                                        (y 866.9 to 986.9)
scan_en, test_mode                                      West edge, just north of the ring pins
scan_in, scan_out                                       West edge, spread below and above the ring pins
======================================================  ============================================================

The notch pins stand 0.21 um back from the notch edge and lie on their
routing tracks, Metal2 at a 0.48 um pitch and Metal3 at 0.42 um. Off their
tracks, the router's wires under them ended off the manufacturing grid (run
record r04, section 5).

Signals route on Metal2 to Metal5. Metal1 carries the cell pins and the supply
rails. TopMetal1 carries only the supply straps, which stand at a 22.48 um
pitch to cross the upright SRAMs' supply pins, and TopMetal2 belongs to the
chip. The plan allowed signals on TopMetal1 as well. The SRAMs block Metal1 to
Metal4 over their area. Global routing keeps 30% of Metal2, 25% of Metal3 and
15% of Metal4 and Metal5 in reserve (run record r04, section 1).


8.4 Spare cells
---------------

Spare cell groups in the base layers allow logic changes by the metal masks
alone. Each group holds the cells in the following table, in two rows of
22.56 um, 170.6 um2 a group. Every input is tied by a tie cell of the group
and every output is open. The flip-flop has no scan pins and is on no chain.
Its clock is tied low and its reset inactive, so it is on no clock tree.

================  =====  ==========================================
Cell              Count  Inputs
================  =====  ==========================================
sg13g2_nand2_1    2      tied low
sg13g2_nor2_1     2      tied low
sg13g2_inv_1      2      tied low
sg13g2_buf_1      1      tied low
sg13g2_mux2_1     1      tied low
sg13g2_a21oi_1    1      tied low
sg13g2_xor2_1     1      tied low
sg13g2_dfrbp_1    1      D and CLK tied low, RESET_B tied high
sg13g2_tielo      3      drives up to 7 spare inputs
sg13g2_tiehi      1      drives RESET_B
================  =====  ==========================================

The groups stand on a grid of 14 by 14 cells over the core's bounding box,
201.6 um by 201.4 um. That is the largest pitch that keeps every point of a
cell within 150 um of its centre. A cell gets a group of each supply whose
rows fill a twentieth of it or more, so the always-on strips south and west
of R_SW and the switched band along its north edge have groups of their own
supply. A group on VDD_SW stands in R_SW, is supplied like the switched
channels and serves only channels 3 and 4. A group on VDD serves the rest.
Where a grid point falls on an SRAM block or its halo, its group moves to the
nearest free place of its supply. A row place that is then still more than
150 um from every group of its supply gets one more group. The rule for
verification is that every standard cell lies within 150 um of a group of
its own supply, measured from cell centre to group centre.

The groups are placed after placement and fixed before the clock tree, so
that the tree, repair and every later legalization build around them. They
are named spare_CC_RR_KIND_N on VDD and spare_sw_CC_RR_KIND_N on VDD_SW,
with the grid's column and row, and a letter after the row for an added
group. The following table gives the groups of the finished layout of
release 1.4 (L58, commit e6de49a), as ``make spares`` read them in its
recorded run.

========  ======  =====  =========  ============  ==================
Supply    Groups  Cells  Area, um2  Cell area, %  Farthest cell, um
========  ======  =====  =========  ============  ==================
VDD       119     1,785  20,296     0.84          142.7
VDD_SW    49      735    8,357      0.35          134.9
All       168     2,520  28,653     1.19          142.7
========  ======  =====  =========  ============  ==================

The grid alone would give 147 groups and 1.05% of the cell area. The groups
of the second supply in the cells along R_SW's edges add 20, and the place
east of channel 4's SRAM block adds one. The cell area is that of the
finished layout without fill, 2,411,093 um2.

9 Power grid and IR drop
========================

The grid as built is given in the following table. Both domains have the same
straps on the same tracks.

==========  ==========  ==========  ==========  ======================================================
Layer       Direction   Width, um   Pitch, um   Use
==========  ==========  ==========  ==========  ======================================================
Metal1      horizontal  0.44        row         Rails along the rows
Metal4      vertical    2.2         37.8        Straps over the logic, cut at the SRAMs
Metal5      horizontal  4.4         37.8        Straps over everything, SRAMs included
TopMetal1   vertical    6.0         22.48       Straps that the chip's TopMetal2 taps land on
==========  ==========  ==========  ==========  ======================================================

The SRAMs' supply pins are Metal4. Once a macro stands upright they run
east-west, along the Metal5 straps and across the TopMetal1 straps. The SRAMs
on VDD are joined to the TopMetal1 straps by stacked vias of their own macro
grid. The grid generator builds no macro grid inside R_SW, so the SRAMs there
are joined to R_SW's TopMetal1 straps by a script that puts a Metal4 to
Metal5 and a Metal5 to TopMetal1 via at each crossing. Where a Metal5 strap of the pin's own net
meets the pin, it puts only the Metal4 to Metal5 via (run record r04,
section 5).

Each VDD tap feeds about 24 mA at the workload's power. With 2.2 um straps on
every layer and a Metal4 pitch of 75.6 um (layouts up to L18), the drop
spread out from the taps came to 17 mV on average, and it was worst at the
east end of the always-on strip south of R_SW, which took VDD only from its
west end. The widths and pitches in the table above, and a tap of its own for
that strip, were chosen with a trial analysis of the L18 placement at the
sign-off's powers of L17 (run record r06). TopMetal1 covers 53% of its layer,
within the kit's density limits of 25% and 70%.

R_SW has its own VDD_SW straps on every layer, and no VDD strap passes
through it. VSS is one net: the VSS straps of R_SW are joined to the facing
straps of the core grid across the region boundary by pieces of the same
layer. The clamps stand in always-on rows just outside R_SW and take VDD from
the rails there.

The chip drops VDD at six taps and VDD_SW at four on the block's TopMetal1
straps, with VSS beside each of the ten. The taps as built are given in the
following table, with each x on a TopMetal1 strap of its net. The VSS taps
stand 11.24 um west of them and are listed in the Qomolangma-DSYNC
Integration Notes, section 2.

=====  ======  ==========  ==========  ======================================================
Tap    Net     x, um       y, um       Area served
=====  ======  ==========  ==========  ======================================================
1      VDD     423.48      2,400.0     Tiles 0 and 1
2      VDD     2,042.04    30.0        Always-on strip south of R_SW (clamps, output stage)
3      VDD     423.48      430.0       Tiles 1 and 2
4      VDD     1,120.36    1,500.0     Demapper, west-arm square of R_DEMAP
5      VDD     1,030.44    550.0       Shared area between tile 2 and R_SW
6      VDD     2,109.48    1,270.0     Shared area in the south arm above R_SW
7      VDD_SW  1,457.56    550.0       Channel 3, west pair of SRAMs
8      VDD_SW  1,862.20    550.0       Channel 3, east pair of SRAMs
9      VDD_SW  2,244.36    550.0       Channel 4, west pair of SRAMs
10     VDD_SW  2,649.00    550.0       Channel 4, east pair of SRAMs
=====  ======  ==========  ==========  ======================================================

The limit is 2% per rail at 1.25 times the peak workload's power, so each
rail is held to 1.6% at the workload's own power (section 13.4). The block is
one flat level, so its whole limit applies from the TopMetal2 taps down to the
cells. The drop in the chip's network above the taps is the chip's share and
adds to it. The power comes from the workload run's activity on the routed
netlist, in the workload's 8,000-cycle measurement window. The whole
sign-off of layout L40, the layout of release 1.1, measured VDD 0.869%,
VDD_SW 0.160% and VSS 0.745% at 227.5 mW, that is 1.087%, 0.201% and 0.932%
at 1.25 times the power (run record r12); that of L38 measured 0.885%, 0.154%
and 0.750% at 229.2 mW (run record r08).


10 Scan
=======

Mux-D scan uses sg13g2_sdfrbp. Chains never cross a clock or power domain.
The groups are the clk_core logic in PD_AON, the clk_core logic in PD_SW (per
switched channel) and the clk_ring logic. Flops are swapped after the
floorplan and stitched by location after global placement. Once the clock
tree is built, the flops between each chain's first and last are taken in the
order of the tree, so that a Q to SCD link joins registers whose clock paths
part near the leaf and needs few hold cells (flow/scan_order.tcl). No chain holds
more than 1,000 flops, which keeps NUM_SCAN at 32 (section 14). No
chain ends on a synchronizer's first stage. Clock gates pass the clock while
scan_en is 1. In the RTL scan_out is tied to 0, and the stitched chains drive
it through a gate on test_mode, so the functional modes see a constant. The
ECO of release 1.2 stitches each flip-flop it adds into the nearest chain of
the same clock and power domain, which lengthens that chain by one
(section 15.2).


11 Verification plan
====================

The specification and the reference model come before the RTL. The
self-checking testbench is written from this specification and the Interface
Specification by someone other than the RTL's author. It builds and runs in
the simulator and in Verilator. Its runs are chosen by ``+test=NAME`` and are
listed in the following table. Together they stay under 40 s.

=============  =====================================================================================
Run            Stimulus and checks
=============  =====================================================================================
workload       Every channel at 3G-SDI with maximum-toggle payload and one beat every cycle. Prints
               FIGURE payload_words_per_cycle and FIGURE pair_rate_mps and gives the activity for
               power. The first figure counts, over a window after every channel has started, the
               beats offered whose bytes all came out of their serializer ports intact and in order,
               divided by the window's cycles. Traffic continues until those bytes are out. The
               second is the slowest channel's rate over the same window. FIGURE window_start_ns
               and FIGURE window_end_ns give the times of the rising edges that open the window's
               first cycle and close its last, so that power can be taken over the window alone.
mix            Channels at different rates and in an uneven interleave that keeps to the arrival
               bound, with bursts that repeat with the frame. Checks data, lock and a steady FW.
               Run with two seeds.
periods        Channels 0 to 2 at 3G-SDI with frame periods alternating by 2, 3 and 4% about the
               mean, Cm unchanged. Checks the loop error against the expected count at every EAV
               up to the twentieth frame pulse.
jc_errors      Corrupted CRC-8 and CRC-5, II and DI steps, out-of-range Cm. Checks Cm, counters and
               flags against the model. A third channel carries Cm = P, so that every lane of every
               beat is a data byte.
rates          All four rate codes, the preset and a change of window. Checks rate code, FW_nom
               and the time to the first decision.
reset_core     Core reset alone in mid-traffic and during a write in flight. Checks outputs at 0,
               no write repeated, a beat and a ring access in the first cycle after it ends.
reset_ring     Ring reset alone in mid-traffic and during a write in flight. Checks that all
               channels keep their output, the write is applied whole or not at all, and a ring
               access in the first cycle after it ends.
domain         Power-down and power-up of PD_SW through the ring while the channels on VDD carry video.
overflow       Arrival outside the bound, driving overflow and underflow. Checks flags, restart
               count and a clean restart. Then the top channel fills from a frame sent in 952
               consecutive cycles, its loop drives FW to about 0.91 x 2^32, and its beats come in
               a pattern that brings a pair due with the gearbox short into the cycle after an
               overflow. Checks that the stop sets one flag and counts one restart. The ports
               show the same whether or not the two events meet, so a wrapper of the
               testbench, run by the four-state simulator, watches them inside the top channel
               and fails unless the underflow falls in the cycle after the overflow.
ring_access    Reads after writes, back-to-back writes, unknown addresses, read-only registers,
               write-1-to-clear against a flag event, status of a clamped channel.
chan_enable    A channel disabled and enabled mid-stream. Checks valid low within the limit, a clean
               restart and the other channels undisturbed.
=============  =====================================================================================

Every run checks that each channel's output stream equals its data bytes and
that the error flags of the live channels stay clear after a normal start.
From the second frame pulse on, the loop error found from FW at each EAV is
held against the expected count less the bytes read and TARGET, as computed
from the frame pulses, bytes and pairs at the ports, within 48 bytes for the
words fetched ahead and 5 bytes more for each pair beyond two that can fall
due between the EAV and the sample. At every start it checks the cycle of the
first pair against the beat that brought the fill to TARGET (Interface
Specification, section 4.3), at its earliest in the workload run, where the
channels take their beats in turn. Every run's TARGET is 40 or more, so the
bench does not check the start of a TARGET below 40. The latency of each beat to the write port cannot be
seen at the ports and stands as a listed miss of the testbench.

The sign-off's mutant check draws single changes of the RTL that the bench
must show. Four of the changes drawn cannot be shown at the ports or in a
register read by any stimulus within this specification. They are listed in
the following table with the reason and the stimulus that was tried.

==========================  =================================================  ==============================
Change                      Reason no stimulus shows it                        Stimulus tried
==========================  =================================================  ==============================
The lane table quotient     After a core reset every table bank reads          The reset_core run, a core
(dsync_sigma, bank_quot)    Cm = 0. A bank is written whole, all 16 entries    reset in mid-traffic with
keeps its value through a   within about 100 cycles of its channel's frame     beats and ring accesses in
core reset                  pulse and before the next one, which is 952        the first cycles after it and
                            beats away. A stale entry is read only by beats    every channel started again
                            with Cm = 0, which are discarded. Only a frame
                            shorter than the table build would show it.
Compaction slot 15 reads    Slot 15 lies at or beyond the beat's byte count    The jc_errors run with a
a non-zero constant when    whenever the beat has fewer than 16 data bytes,    channel at Cm = P, and every
it carries no data byte     and the packer never writes or keeps a byte        other run at Cm below P
(dsync_compact)             beyond the count. With 16 data bytes the slot
                            carries lane 15 unchanged.
The packer raises its       A stop clears writing at the same edge, and the    The overflow run, in which
frame pulse in the cycle    loop ignores frame pulses while writing is 0. A    frames with Cm = 0 stop the
after a stop (dsync_pack)   loop sample that starts while running is still     switched channels at a frame
                            1 is abandoned when running falls two cycles       pulse, the rates run, in
                            later, so FW never takes it.                       which the top channel
                                                                               underflows and loses its
                                                                               rate, and chan_enable
The SRAM output capture     The registers load the SRAM output in every        Every run, and a core reset
registers keep their        cycle and are read only in the cycle in which a    in mid-traffic in reset_core
value through a core        fetched word arrives, which its own read has
reset (dsync_linebuf)       loaded.
==========================  =================================================  ==============================

The sign-off sets the last change aside when its analysis of RAM reads
finishes, and counts it as a survivor when it does not. An underflow in the
cycle after an underflow would set its flag again, which shows only against a
write-1-to-clear applied in that one clk_core cycle. The ring places a write
only within 3 clk_ring cycles, so no stimulus shows it, and this stands as a
listed miss of the testbench.

The project's own scripts cover the rest, as the following table shows. The
last column says whether the script exists.

==============================  ==================================================================  ==========
Script                          Checks                                                              Exists
==============================  ==================================================================  ==========
Scan shift simulation           A pattern shifted through every chain, PD_SW chains included        yes
Four-state reset check          No control output unknown after reset                               yes
Four-state domain run           PD_SW forced unknown while off, then restored, with the lower       yes
                                channels carrying video, under 50,000 cycles. Nothing unknown past
                                a clamp, no errors on the live channels, the returning channels
                                resume output.
Clamp check                     Every PD_SW output passes a clamp on the always-on side, on the     yes
                                final netlist
Floorplan targets check         Utilization over the L and per area, keep-outs, halos, macro        yes
                                orientation, pin sides, routing layers, chains
Port timing check               Port-register skew and insertion delay                              yes
IR figures                      Static drop per rail at 1.25 times the workload's power             yes
==============================  ==================================================================  ==========

What has been run is given in the run records (runs/) and in the README's
table of targets, with the run that made each figure.


12 Reference model
==================

The reference model is a Python 3 program using the standard library only.
It takes NUM_CHAN as a parameter (``--num-chan``, default 5). It gives the
data positions of the sigma-delta rule, JC encode and decode
with both CRCs, compaction and packing into 64-bit words, an SDI-like stream
generator (lines of 1,100 pairs with EAV and SAV, scrambled and NRZI-coded),
TRS detection on the descrambled stream, the mean Cm at the nominal server
rate and the window defaults for any NUM_CHAN, the rate decision, the mean
frame period of the loop, one loop sample and the nominal frequency words.
Its self-test checks its own consistency and the window defaults at five
channels.
It can write the JC vectors and a short stream used by the testbench into
tests/cases/.

Release 1.2 added a channel status model to it: the states Disabled,
Stopped, Filling and Running as far as the flags depend on them, the sticky
flags STATUS[2:0] and STATUS[5] with write-1-to-clear and a set that wins
over its clear, and the read-back through the clamps. Its self-test adds the
cases of the Interface Specification, section 4.3, where a loss meets an
overflow or underflow, and the clears and clamped reads of sections 8 and 9.
It is run as ``python3 model/dsync_model.py --selftest``.


13 Main sizes and margins
=========================

13.1 Area
---------

The area is derived in the following table for NUM_CHAN = 5. The first
column is layout L40, the layout of release 1.1, whose netlist sized the
outline (run records r08 and r12). The second is a build of commit 1e00192
in the outline that the chip's floorplan holds (section 16.2), laid out to
placement. Cells are counted by scripts/count_cells on the synthesized
netlist, the area as synthesized comes from ``make area`` on L40 and from the
synthesis report on the build, and the floorplan's figures come from the
floorplan script's log.

==========================================================  ================  ================
Item                                                        L40               Build of 1e00192
==========================================================  ================  ================
Cells without synthesis buffers (section 14)                94,039            65,416
Cell area as synthesized, buffers included                  1.873 mm2         1.614 mm2
Cell area read by the floorplan, synthesis buffers removed  1.793 mm2         1.568 mm2
SRAMs, 20 x 0.0932 mm2                                      1.864 mm2         1.864 mm2
Core L at 62% utilization, (cells + SRAMs) / 0.62           5.898 mm2         5.535 mm2
Side for that core L, with the core margins                 2,832.9 um        2,745.2 um
Side rounded to the 60.48 um grid                           2,842.56 um       2,721.60 um
Side as built                                               2,842.56 um       2,842.56 um
Core L as built                                             5.939 mm2         5.939 mm2
Outline as built, 0.75 x side squared                       6.060 mm2         6.060 mm2
Starting utilization over the core L                        61.6%             57.8%
Range of the floorplan check on the starting utilization    61.5% to 62.5%    61.5% to 62.5%
Logic density outside the SRAM keep-outs at the start       53.0%             46.3%
Placed and routed area, SRAMs included                      4.336 mm2         not routed
Cells after scan, clock tree, repair and routing            2.473 mm2         not routed
Utilization over the outline L after routing                71.6%             not routed
Limit of the floorplan check over the outline L             72%               72%
==========================================================  ================  ================

The L is sized on the synthesized cell area without synthesis buffers, as the
floorplan script does. Scan flops, the clock tree, the reset trees, hold
buffers and repair then raise the cell area by 32.0% over the synthesized
area with its buffers, to 71.6% of the outline L, which the floorplan check
holds to 72%. ``make area`` gives the growth by class of cell (run record
r08); on L40, the layout of release 1.1, scan and the flops' sizing add 18.5%
of the synthesized area, the clock tree 3.8%, slew and load repair 3.8%,
setup repair 3.7%, fanout repair 2.2%, hold buffers 1.7% and the reset trees
1.3%, and the layout removed 4.6% (on L38: 4.1% slew and load repair, 3.3%
setup repair, 1.4% reset trees, 4.5% removed, 71.5% of the L). The SRAMs' constant
pins share one tie cell for every eight pins, where repair had given each
pin its own (about 4,100 cells in L23).

The build keeps the side of 2,842.56 um, so its smaller netlist starts at
57.8% over the core L, below the check's range. The miss stands among the
sign-off's open items. The floorplan check reads the cell area from the
floorplan database once synthesis buffers are removed. That database also
holds the SRAM tie cells that the floorplan script adds after its own count,
so the check reads 1.571 mm2 and the same 57.8% on the build.

13.2 SRAM read path
-------------------

The read path from the SRAM clock to the DOUT register is budgeted in the
following table at the slow corner.

==========================================================  ================
Item                                                        ns
==========================================================  ================
Period                                                      6.451
Setup uncertainty, 3%                                       -0.194
Clock to DOUT, slowest of the kit's views                   -5.30
OCV, 5% of clock to DOUT                                    -0.27
Register setup and wire, estimate                           -0.25
Margin with both clocks from the same tree level            0.44
Early SRAM clock                                            +0.4 to +0.6
Margin                                                      0.84 to 1.04
==========================================================  ================

At the fast corner clock to DOUT is 1.88 ns, so the read path has no setup
concern there. Its hold is met by the SRAM's own clock to DOUT. In layout run
L14, with the router's extraction, every clk_core end met setup, the worst by
0.34 ns on a line-buffer SRAM address register (run record r04, section 6).
These are the flow's figures, and the budget stays an estimate until
sign-off.

13.3 Hold into the SRAM
-----------------------

Hold into the SRAM inputs is budgeted in the following table. DIN hold is
0.93 to 1.06 ns at the slow corner and 0.41 ns at the fast one, and A_ADDR
hold is 0.9 ns at the slow corner.

==========================================================  ==============  ==============
Item                                                        Slow, ns        Fast, ns
==========================================================  ==============  ==============
Hold required at the SRAM pin (DIN)                         1.06            0.41
Early SRAM clock                                            -0.40           -0.20 (estimate)
Hold uncertainty                                            +0.05           +0.05
Required data delay after the launching edge                0.71            0.26
Clock to Q of the input register and wire, estimate         0.55            0.25
Short by, without delay cells                               0.16            0.01
==========================================================  ==============  ==============

One delay cell on each data and address input closes this at both corners,
with margin at the fast one. That is about 75 cells per bank, 300 per channel
and 1,500 in all at five channels, placed outside the halo. Without the early
clock a register beside the macro would miss hold by 0.36 to 0.55 ns at the
slow corner and by about 0.15 ns at the fast one, on 1,440 pins at five
channels. The write side can afford the
early clock, since its setup check keeps more than 4 ns of margin with a delay
cell in the path. Layout run L14 met hold at the fast corner by 0.04 ns with
the router's extraction (run record r04, section 6). Hold in every mode at
both corners waits for sign-off.


13.4 IR budget
--------------

The limit of 2% at 1.25 times the peak workload's power equals
2% / 1.25 = 1.6% at the workload's own power, because static drop is
proportional to current. At the nominal supply of 1.2 V this is 19.2 mV per
rail, VDD, VDD_SW and VSS each. The limits file holds 1.6%.

13.5 Fill and arrival
---------------------

The arrival bound and the fill range are derived as follows. Let d(t) be the
deviation of a channel's arrival from its average rate, with
``|d(t)| <= 1,792`` bytes. Reading starts at F = TARGET at a time t0. The
loop holds the expected fill, which follows the average arrival, near TARGET,
so afterwards F = TARGET + d(t) - d(t0) at worst. The swing is therefore up to
2 x 1,792 = 3,584 bytes either way, and the margins are as the following table
shows.

==========================================================  ================
Item                                                        Bytes
==========================================================  ================
Capacity, 1,024 words of 8 bytes                            8,192
Overflow threshold                                          8,128
TARGET, default                                             4,096
Lowest fill, 4,096 - 3,584                                  512
Highest fill, 4,096 + 3,584                                 7,680
Margin to underflow (up to 7 bytes not yet readable)        505
Margin to overflow                                          448
==========================================================  ================

The overflow threshold stands 64 bytes below the capacity to cover the two
words a cycle written between the fill comparison and the write, and the one
cycle by which the fill count lags the combining register. An overflow is
caught at a fill of 8,160 bytes at most. With a bound
of 2,048 bytes the swing would be 4,096 bytes either way and would reach both
0 and 8,192. For example, a 3G-SDI channel that receives 570 of its beats back
to back once a frame, and falls behind for the rest of the frame, swings from
2,048 bytes behind its average to 2,048 ahead. Started at one extreme, its fill
reaches 0 or 8,192 in every frame. The bound is therefore 1,792 bytes.


14 Synthesis
============

The trial synthesis ran on the RTL at NUM_CHAN = 4 and NUM_SCAN = 32 with the
project's synthesis step (``make synth``) at the slow corner (1.08 V, 125 C).
It gave 78,753 cells with synthesis buffers and ties and 17,456 registers, and
met the 6.451 ns clock in its own layout estimate with 0.05 ns to spare. Its
netlist was proven equivalent to the RTL with the SRAMs as black boxes. The
counts below leave synthesis buffers and ties out and come from the netlist by
instance path.

The trial gave 71,879 cells, far under the planned 105,000. One more channel
adds about 9,750 cells, a rate detector of about 430 and the register bank's
share of a channel, so NUM_CHAN = 5 gives about 83,000 to 84,000 cells, the
nearest to the planned size in the range 2 to 5. NUM_CHAN is therefore 5, with
twenty SRAMs.

Two synthesis runs at NUM_CHAN = 5 have a run record (r02). The first gave
88,601 cells without synthesis buffers and carried layout runs L1 to L9. The
resynthesis of the current RTL (commit e0d6855), which closes the paths found
after the first clock trees, gives the block's size. Synthesis reported
101,949 cells, the twenty SRAMs and 9,025 synthesis buffers and ties
included, and 23,679 registers. It met the 6.451 ns clock by its own layout
estimate with 11 ps to spare. Without synthesis buffers and ties the count is
92,904 cells. The figures are compared in the following table. The RTL was
frozen later, at commit b7daf53; its synthesis for layout L38 gives 103,050
cells as synthesis counts them, 94,039 without synthesis buffers and ties,
23,794 registers and 1.873 mm2 of cell area with buffers (section 13.1).

==================================  ===============  ======================  ==================  ====================
Item                                Plan             Trial, NUM_CHAN = 4     First, N = 5        Current RTL, N = 5
==================================  ===============  ======================  ==================  ====================
Shared units, cells                 38,000           32,890                  43,732              45,261
Per channel, cells                  17,300           9,706 to 9,813          8,892 to 9,052      9,529 on average
Total, cells                        105,000          71,879                  88,601              92,904
Cells as synthesis counts them      --               78,753                  97,244              101,949
Flip-flops                          --               17,450                  22,318              23,679
Cell area with buffers              1.9 mm2          1.404 mm2               1.760 mm2           1.858 mm2
SRAMs                               16               16                      20                  20
NUM_CHAN                            4                4                       5                   5
NUM_SCAN                            32               32                      32                  32
==================================  ===============  ======================  ==================  ====================

Synthesis counts the SRAMs and its buffers and ties as cells. The shared
units include the S4 repeaters, which the current RTL holds once
per channel. Of the trial's cell area, flip-flops take 0.856 mm2, other logic
0.486 mm2 and synthesis buffers 0.062 mm2. With 23,679 flip-flops the 32
chains hold about 740 each on average, so NUM_SCAN stays 32.

The trial found paths of 26 to 36 gate levels, beyond the 25 of section 1.2,
in dsync_loop (error, frequency word sum, integral), in dsync_linebuf (fill
from the bus Cm and the combining count), in dsync_rate (Cm sum) and in
dsync_jc (lane table). Each got a further pipeline stage before the first
synthesis at five channels. The first clock trees then found the paths that
the current RTL closes (run record r03, section 6, and run record r02,
section 2). Static timing of the trial netlist without wires put the worst
clk_core path on the SRAM read path, from DOUT to its capture register, at
+0.65 ns (section 13.2).

The synthesis of the patched RTL of release 1.2 is given in section 15.3.


15 Release 1.2
==============

15.1 Client-lost flag
---------------------

Release 1.2 adds the client-lost flag STATUS[5] (Interface Specification,
sections 4.3 and 6.3). In releases 1.0 and 1.1 a channel that lost rate
valid, or met a beat with Cm unknown or 0 while it wrote, returned to Stopped
with no trace in its registers, so chip software could not tell a lost client
from a disable. The flag is a (channel) field like STATUS[2:0]. It is held in
the channel on the channel's clock and reset, passes a clamp on a switched
channel, and is cleared by a write of 1 or by the channel reset.

The RTL changes are listed in the following table.

==============  ==============================================================================
Module          Change in release 1.2
==============  ==============================================================================
dsync_pack      Forms lost = writing & ~restart & (~rate_valid | (beat_match & ~cm_known))
                beside its stop term. writing is 1 in Filling and Running, and restart is 1
                in the cycle in which an overflow or underflow restarts the channel.
dsync_status    Holds the flag (lost_sticky), set by lost and cleared by clr_lost, with a set
                winning over a clear in the same cycle as for the other sticky flags. The
                flag is registered into status[5].
dsync_chan      Carries lost from the packer to the status block and clr_lost in from the
                register bank.
dsync (top)     status[5] of a switched channel passes the clamp u_clamp_lost of its own.
                On channels 0 to 2 it passes directly, as the other status bits do.
dsync_regbank   Forms clr_lost from a write of 1 to bit 5 at index 0x08 of the channel's
                page, registered as clr_sticky is, and registers the clamped status[5]
                (stage_lost) into bit 5 of the readable STATUS word.
dsync_ring      Carries clr_lost out of the register bank. The snapshot bank and the ring's
                copy take the new bit as they take every readable bit.
==============  ==============================================================================

Because restart is a register loaded from the overflow or underflow, a loss in
the cycle of the overflow or underflow sets both flags, and the stop in the
following cycle, in which restart is 1, sets only the overflow or underflow
flag. The patched RTL adds four flip-flops per channel (lost_sticky,
status[5], clr_lost and stage_lost), 20 at five channels. Bit 5 of each
channel's STATUS word in the snapshot bank and in the ring's copy is a
register in release 1.1 already, since synthesis keeps every register: the
snapshot bit took a constant 0 at each capture, and its copy and read path
are those of every other bit. The patch adds no port, clock or crossing. The
bit crosses to clk_ring with the snapshot, under the snapshot's existing
entry in the crossing list.

15.2 Build
----------

Release 1.2 was built from commit e5d17db. There, rtl/, tb/ and model/ held
the frozen sources of release 1.1, so that make rebuilt the routed database
of layout L40, and the change of release 1.2 was held as patches in eco/.
``make signoff`` at that commit applied the patches to a copy of the
sources, synthesized the patched RTL as the reference of the equivalence
proof, edited the routed database of L40 by the ECO scripts of eco/, proved
the ECO's netlist equivalent to the patched RTL and its synthesis, and judged
the result with a sign-off configuration of its own against the same limits
as release 1.1. From release 1.3 on, rtl/, tb/ and model/ hold release 1.2's
function, and the patches and the ECO's configuration have left make. The
ECO scripts stay in eco/ as the base of later ECOs.

The ECO added its cells in the places below. The gate counts are estimates
made before the ECO was written and corrected by its review
(Qomolangma-DSYNC Design Review, section 4).

- Per channel, the loss term from the packer's writing register, the status
  block's restart register, the rate detector's rate valid and the channel's
  own S4 repeater registers (valid, channel and Cm), about 10 gates. The
  cells of channels 3 and 4 stand in R_SW on VDD_SW.
- Per channel, lost_sticky and status[5] as scan flip-flops
  (sg13g2_sdfrbpq_1), on the clock leaf and reset net of a neighbouring
  flip-flop of the same status block.
- One sg13g2_and2_1 per switched channel as u_clamp_lost, in the always-on
  clamp row next to that channel's other clamps.
- In the register bank, a write decode shared by the channels, made from the
  held write address and data and the write handshake (about 6 gates), a
  page compare per channel (2 gates), and the clr_lost and stage_lost
  flip-flops on the clk_core leaves of neighbouring register-bank
  flip-flops.
- Per channel, one gate that loads stage_lost into the existing snapshot bit
  at each capture. The ring node does not change.

New cells take free sites. The fill cells under them are removed and the gaps
filled again, and no cell of L40 moves. Each new flip-flop is stitched into
the nearest scan chain of its clock and power domain, and takes scan enable
and reset from the nets of its neighbours. Global and detailed routing run
incrementally over the new nets and the nets that gained a pin. Repair (hold
delay cells and sizing) changes only new cells and nets.

15.3 Figures
------------

The ECO's sign-off configuration of commit e5d17db held the ECO to
the finished layout of L40 as make rebuilds it. Ports, pin shapes, pin order,
outline and the place of every cell of L40 must stay, no cell of L40 may
move, and the cells added and nets routed again must stay within the estimate
of the review before the ECO (Qomolangma-DSYNC Design Review, section 4, case
E14). The figures of release 1.2 are given in the following table, from the
recorded run of ``make signoff`` on a clean checkout of commit bec3282 (run
record r14), beside the review's estimate.

==========================================================  ================  ===================  ======================================
Item                                                        Target            Estimate             Release 1.2
==========================================================  ================  ===================  ======================================
Patched RTL's synthesis, cells without synthesis buffers    at most 210,000   --                   94,157 (release 1.1: 94,039)
Patched RTL's synthesis, registers                          --                23,794 + 20          23,814
Cells of L40 moved                                          0                 0                    0
Ports, pins, pin order, outline changed                     none              none                 none
Cells added, fill aside                                     at most 150       133                  55
Flip-flops added                                            --                20                   20
Hold and delay cells added                                  --                20                   1
Nets routed again                                           at most 450       379                  205
Longest scan chain, flops                                   at most 1,000     --                   802 (clk_ring, unchanged)
clk_core setup slack, slow corner, OCV                      at least 0 ns     --                   +0.363 ns (L40: +0.385 ns)
Hold slack, fast corner                                     at least 0 ns     --                   +0.052 ns (L40: +0.054 ns)
Equivalence with the patched RTL's synthesis                proven            --                   proven, 23,819 next states
Equivalence with the patched RTL                            proven            --                   proven, 23,815 next states
Sign-off of the ECO configuration                           SIGNOFF PASS      --                   SIGNOFF PASS, 30 checks
==========================================================  ================  ===================  ======================================

The ECO came out smaller than the estimate because it found and reused the
packer's stop net and the register bank's STATUS write decode instead of
building them again from registers, and because the router was kept off the
untouched nets.


16 Release 1.3
==============

16.1 Clock gating
-----------------

The kit has no flip-flop with an enable, so a register that loads on a
condition holds its value through a recirculating multiplexer in front of its
scan flip-flop. In release 1.2 only the five channel clocks were gated, and
the registers took 141.6 mW of the 227.7 mW at the peak workload, most of it
in the clock pins of registers that hold (Qomolangma-DSYNC Design Review,
section 5). Release 1.3 gives every such group its clock through the clock
gate wrapper dsync_cgate (sg13g2_slgcp_1, 30.8 um2, latch-based). The
function at the ports is that of release 1.2.

The rule is as follows.

- A group is the registers of one module instance that load on one term. A
  group of 8 bits or more whose term is true in fewer than three quarters of
  the clk_core cycles of the workload window gets one gate enabled by that
  term, and its multiplexers go. A multiplexer costs 7 to 16 um2 a bit, so a
  gate and about one clock buffer pay from 4 bits on, and 8 is the clock
  tree's cluster size.
- Groups of fewer than 8 bits, groups that load nearly every cycle and every
  register that drives an output port or takes an input port straight keep
  the ungated clock, so that the port registers stay on the balanced tree.
- The gate's enable is the group's load term OR the inverse of the group's
  own reset. A gate is therefore open while its reset is asserted, and the
  group takes its reset value at the reset's edge and at every clock edge in
  reset, whatever its term. Simulators that start with the reset already
  asserted see no reset edge.
- The test enable of every gate is scan_en, so every gate passes the clock in
  shift and the chains are those of release 1.2.
- A gate lies in the module of its registers. The gates of channels 3 and 4
  are in R_SW on VDD_SW, behind the channel's own gate, and the clamps do not
  change.
- Register names, ports and resets stay as in release 1.2.

The gates by unit are given in the following table, with the flip-flops
behind them traced in the finished netlist of layout L42 (446 gates, 18,127
flip-flops; with the channel gates 21,057 of 23,814 flip-flops are behind a
gate). Duties are those of the gates' enables in the workload window.

=================  =====  ======  =================================================================  ================
Unit               Gates  Bits    Groups                                                             Duty
=================  =====  ======  =================================================================  ================
dsync_sigma        170    3,180   lane table entries (19 bits each, 160), bank Cm (10)               0.0001 to 0.002
dsync_regbank      53     4,150   snapshot pages (512 bits each, 6), configuration per address,      0 to 0.04
                                  error and drop counters
dsync_ring         9      3,136   ring copy of the snapshot (512 bits a page, clk_ring),             0 to 0.25 of
                                  read value, write data halves                                      clk_ring
dsync_loop (5)     65     1,795   sample inputs, multiply, divide and add steps, integral,           0.0003 to 0.013
                                  frequency word
dsync_linebuf (5)  45     1,510   SRAM write data and address per bank, read pointer                 0.075 to 0.30
dsync_readout (5)  25     1,800   prefetch words, gearbox                                            0.075 to 0.48
dsync_pack (5)     20     1,190   word combine, word pointers, frame Cm and bytes                    0.0002 to 0.4
dsync_trs (5)      25     740     descrambler, TRS history, pair count, line length                  0.0004 to 0.48
dsync_jc           14     301     check stage, results, per-channel Cm and CnD, table build          0.0002 to 0.02
dsync_rate (5)     15     245     accepted Cm, sum and frame count, mean                             below 0.001
dsync_status (5)   5      80      restart counters                                                   0
=================  =====  ======  =================================================================  ================

The sigma-delta phase contexts (14 bits a channel, duty 0.2) stay on their
multiplexers: gated, synthesis lengthened the byte-position loop by 0.28 ns.
The loop's offset, span and elapsed registers load every cycle while running,
and the line buffer's SRAM output capture registers on every cycle.

16.2 Layout
-----------

Release 1.3 is layout L42. The chip's floorplan holds the outline, the pin
shapes, the pin order and the taps of releases 1.0 to 1.2, so the floorplan
hook takes the side of 2,842.56 um and the west edge of R_SW at x =
1,266.24 um from the flow settings in place of deriving them from the
netlist's area, which would now give a side of 2,721.60 um. It stops if the
netlist needs more, or if the switched channels fill the held R_SW beyond
60% (48.5% on L42). The sign-off's frozen check compares ports, pin shapes,
pin order and outline with an abstract of release 1.2's finished DEF
(header, die, rows, SRAMs and pins) that scripts/def_abstract wrote and that
is committed as signoff/frozen/dsync_release_1.2.def.

The gates are placed by the placer with their registers, and those of
channels 3 and 4 join R_SW with their channel's cells. Before the tree, a
gate of at most 64 registers moves beside the register nearest the centre of
its registers (section 6.1). The tree builder
builds a tree behind every gate and balances all leaves, gated or not, under
its skew aim of 0.25 ns. The ungated leaves are delayed to the latest gated
branch, so the mean clk_core insertion rose from 2.116 ns to about 3.13 ns
at the slow corner against the target of 2.0 ns of section 6.1. The reset
tree hook builds the loads of a reset net that are not RESET_B pins, the
gates' reset terms, as subtrees of their own, since the gates' enables are
timed against the gates' early clock pins. The clock slew hook upsizes clock
drivers whose loads see more than 170 ps at the slow corner.

The flow's constraints leave scan_en free, so that shift paths get hold
repair. Its setup into the gates' test enables, which func holds at 0 and
shift at 1, is left out of the flow's timing so that repair does not chase
it. The sign-off times every gate's enable against its clock pin in func and
func_off at every corner, with no exception; the test enable is a constant in every
sign-off mode.

16.3 Figures
------------

The figures of release 1.3 are given in the following table, from the
recorded run of ``make signoff`` on a clean checkout of commit 8ed26db (run
record r15), beside those of release 1.2.

==========================================  ====================  ==================  ==================
Item                                        Target                Release 1.3 (L42)   Release 1.2
==========================================  ====================  ==================  ==================
Power, workload window, typical corner      at most 150 mW        116.2 mW            227.7 mW
Cell area without SRAMs                     at most 2,320,000     2,309,742 um2       2,474,272 um2
                                            um2
Clock gates, flip-flops behind a gate       at least 80%          451, 88.4%          5, 42.2%
Setup, slow corner, every mode              at least +0.30 ns     +0.301 ns           +0.363 ns
Hold, fast corner                           0 ns (aim +0.05 ns)   +0.003 ns           +0.052 ns
Port-register skew, clk_core, slow corner   at most 0.5 ns        0.392 ns            0.220 ns
Mean clk_core insertion, slow corner        target 2.0 ns         3.127 ns            2.116 ns
Clock-pin slew, typical corner              at most 150 ps        124.7 ps            115.9 ps
Cells without synthesis buffers             at most 210,000       65,407              94,157
Utilization over the L, finished            at most 72%           68.9%               71.6%
Ports, pins, pin order, outline             unchanged             unchanged           unchanged
==========================================  ====================  ==================  ==================

The setup margin of +0.30 ns is met by 1 ps, on the byte-position path
from u_ingress.beat_fp to u_sigma.s1_step. Hold at the fast corner meets its
limit and misses the aim, on u_jc.tbl_cm into the gated bank Cm registers
of the sigma-delta unit. The insertion target is missed by 1.127 ns
(section 16.2).

17 Release 1.4
==============

17.1 Clock structure
--------------------

Release 1.4 was to build the gated clk_core tree for the insertion target
of section 6.1 and for hold. Three structures were built in the flow and
laid out (run record r16): the branches behind the group gates built before
the tree, with the tree builder given the clock ports and the channel gates;
the channel gates copied once for each cluster of 32 loads beside it, with
the builder given the clock ports alone; and the same with own lower levels
of the port trees. The best layout, L43, read a mean insertion of 2.321 ns
at the slow corner against 3.127 ns on L42, but none met setup and hold
together: the builder left the registers of copied and hand-built branches
up to 1.4 ns apart, which the sigma-delta loop pays in setup, and the
project's equivalence job did not prove the gate copies. Release 1.4
therefore keeps release 1.3's tree (section 16.2), and the target stays
open.

17.2 Spare cells and hold repair
--------------------------------

The spare cell groups of section 8.4 are placed and fixed after detailed
placement, ahead of the tree, so that the tree, repair and the routed ECO
leave them in place. They take 28,653 um2, 1.19% of the cell area.

The routed ECO extracts with the kit's cut resistances, as the sign-off
does (Via1 to Via4 at 20 ohm, not the platform's 2 ohm), and its reading of
the worst hold path of L42 moved from +0.061 ns to +0.006 ns against the
sign-off's +0.003 ns. Rerouting took its repair from 0.08 ns back to about
0.03 ns, so a second round repairs hold again on the extracted wires when
the first ends below 0.05 ns. Port registers still 0.30 ns after the mean of
all registers after the drivers are strengthened are taken up their clock
path in the ECO, to 0.1 ns inside that bound.

17.3 Figures
------------

The figures of release 1.4 are given in the following table, from the
recorded run of ``make signoff`` on a clean checkout of commit e6de49a (run
record r16), beside those of release 1.3. Release 1.4 is not signed off.

==========================================  ====================  ==================  ==================
Item                                        Target                Release 1.4 (L58)   Release 1.3 (L42)
==========================================  ====================  ==================  ==================
Setup, slow corner, every mode              at least +0.30 ns     +0.262 ns           +0.301 ns
Hold, fast and slow corners                 at least +0.05 ns     +0.068 ns           +0.003 ns
Power, workload window, typical corner      at most 116.2 mW      119.66 mW           116.2 mW
Cell area without SRAMs                     at most 2,340,000     2,411,093 um2       2,309,742 um2
                                            um2
Spare cells                                 about 1%              28,653 um2, 1.19%   none
Delay cells                                 at most 29,000 um2    67,461 um2          46,053 um2
Mean clk_core insertion, slow corner        target 2.0 ns         3.085 ns            3.127 ns
Port-register skew, clk_core, slow corner   target 0.30 ns        0.458 ns            0.392 ns
Clock-pin slew, typical corner              at most 150 ps        154.8 ps            124.7 ps
Clock-tree power                            at most 32.3 mW       34.6 mW             32.3 mW
Ports, pins, pin order, outline             unchanged             unchanged           unchanged
==========================================  ====================  ==================  ==================

The setup miss is on the sigma-delta loop from u_sigma.s1_phase to
lane_flag, and the slew miss on four clock pins of u_sigma.bank_quot. The
power and area misses follow the delay cells of the two hold rounds and the
spare cells.


18 Release 1.7
==============

Release 1.7 is layout L84 of release 1.5's RTL, with release 1.6's floorplan,
placement, spare cells and clock gate places. Two flow steps are new (run
record r19):

- Once the clock tree is built and the chain heads are chosen, the flops
  between each chain's first and last are taken in the order of the tree
  (section 10). A Q to SCD link whose clock paths part within a level of the
  leaf took almost no hold cells on release 1.6's layout, and the links that
  parted higher up took 6,082 hold cells.
- The routed ECO gives the setup slack above its margin of 0.45 ns to power
  by sizing cells down after its first setup sizing.

The figures of release 1.7 are given in the following table, from the
recorded run of ``make signoff`` on a clean checkout of commit 9d0500d (run
record r19), beside those of release 1.6. Release 1.7 is not signed off.

==========================================  ====================  ==================  ==================
Item                                        Target                Release 1.7 (L84)   Release 1.6 (L80)
==========================================  ====================  ==================  ==================
Setup, slow corner, every mode              at least +0.30 ns     +0.443 ns           +0.225 ns
Hold, fast and slow corners                 at least +0.05 ns     +0.082 ns           +0.082 ns
Power, workload window, typical corner      at most 116.2 mW      116.30 mW           117.68 mW
Cell area without SRAMs                     at most 2,340,000     2,280,470 um2       2,345,836 um2
                                            um2
Delay cells                                 at most 29,000 um2    27,450 um2          48,051 um2
Mean clk_core insertion, slow corner        target 2.0 ns         3.003 ns            3.002 ns
Port-register skew, clk_core, slow corner   target 0.30 ns        0.329 ns            0.365 ns
Clock-pin slew, typical corner              at most 150 ps        108.1 ps            115.1 ps
Clock-tree power                            at most 32.3 mW       33.3 mW             33.8 mW
Ports, pins, pin order, outline             unchanged             unchanged           unchanged
==========================================  ====================  ==================  ==================

The power goal is missed by 0.1 mW. The clock tree, whose structure the release
keeps, takes 33.3 mW of it and the registers 60.1 mW.
