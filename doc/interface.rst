========================================
Qomolangma-DSYNC Interface Specification
========================================

Qomolangma-DSYNC takes the payload of NUM_CHAN SDI clients from the ODU
demultiplexer as one stream of 128-bit beats on clk_core. It keeps the data
bytes of each client by the GMP sigma-delta rule, holds them in a line buffer
per channel, and sends each client to its serializer as valid-gated 40-bit
pairs together with a 32-bit frequency word. Configuration and status are
reached through a daisy-chained register ring on clk_ring, which is
asynchronous to clk_core.

This document states what is seen at the ports and in the registers. The
testbench is checked against it. Edge n of a clock is its n-th rising edge,
and cycle n is the cycle that ends at edge n. Figures for sizes and margins are
derived in the Qomolangma-DSYNC Specification.


1 Parameters
============

The top module ``dsync`` has the parameters in the following table.

=============  =========  ====================================================
Parameter      Default    Meaning
=============  =========  ====================================================
NUM_CHAN       5          Number of channels, 2 to 5
NUM_SCAN       32         Number of scan chains (width of scan_in, scan_out)
RING_NODE      1          Address of this node on the register ring, 6 bits
=============  =========  ====================================================

Channels with an index of NUM_CHAN - NUM_CHAN/2 (integer division) and above
are switched. They and their SRAMs are supplied from VDD_SW. At NUM_CHAN = 5
these are channels 3 and 4, and channels 0 to 2 are always on.


2 Ports
=======

The ports are listed in the following table. Budgets are the external delays
the block is designed against, measured from the rising edge of the named
clock at the pin. The functional modes are func and func_off, and shift is the
scan shift mode.

==================  ===  ===========  =========  ====================  ============================================================
Port                Dir  Width        Clock      Budget                Function
==================  ===  ===========  =========  ====================  ============================================================
clk_core            in   1                                             Core clock, 155 MHz (6.451 ns)
rst_core_n          in   1                       asynchronous          Core reset, active low
pl_valid            in   1            clk_core   input 2.6 ns          A beat is present
pl_fp               in   1            clk_core   input 2.6 ns          The beat is the first of its channel's frame
pl_chan             in   3            clk_core   input 2.6 ns          Channel of the beat
pl_data             in   128          clk_core   input 2.6 ns          Payload bytes j to j + 15 of the beat, byte j in [127:120]
pl_jc               in   48           clk_core   input 2.6 ns          JC1 in [47:40] to JC6 in [7:0], read only when pl_fp is 1
ser_valid           out  NUM_CHAN     clk_core   output 3.2 ns         Bit c is 1 in a cycle that carries a pair of channel c
ser_data            out  40 NUM_CHAN  clk_core   output 3.2 ns         Pair of channel c in [40c + 39 : 40c]
ser_freq            out  32 NUM_CHAN  clk_core   output 3.2 ns         Frequency word FW of channel c in [32c + 31 : 32c]
clk_ring            in   1                                             Ring clock, 25 MHz (40 ns)
rst_ring_n          in   1                       asynchronous          Ring reset, active low
ring_in_valid       in   1            clk_ring   input 18 ns           A ring beat is present
ring_in_sop         in   1            clk_ring   input 18 ns           The beat is the header of a packet
ring_in_data        in   16           clk_ring   input 18 ns           Beat contents
ring_out_valid      out  1            clk_ring   output 18 ns          Forwarded ring_in_valid
ring_out_sop        out  1            clk_ring   output 18 ns          Forwarded ring_in_sop
ring_out_data       out  16           clk_ring   output 18 ns          Forwarded or answered beat contents
test_mode           in   1                       static                1 in scan modes, 0 in the functional modes
scan_en             in   1            both       40% of 40 ns (shift)  Scan shift enable
scan_in             in   NUM_SCAN     both       40% of 40 ns (shift)  Scan chain inputs
scan_out            out  NUM_SCAN     both       40% of 40 ns (shift)  Scan chain outputs, 0 while test_mode is 0
==================  ===  ===========  =========  ====================  ============================================================

Every output is driven from a register with no logic behind it, except
scan_out, which is gated by test_mode, and the outputs of switched channels,
which pass a clamp gate. Both clocks enter as pins and no divided clock
crosses a port. Every serializer output (ser_valid, ser_data, ser_freq) is 0
while rst_core_n is low. Every ring output is 0 while rst_ring_n is low.


3 Payload interface
===================

3.1 Beats and frames
--------------------

The demultiplexer offers at most one beat per clk_core cycle and the block
never holds it back. A beat is taken when pl_valid is 1 at the sampling edge.
The beats of different channels can be interleaved in any order and in any
mix, and a channel can have beats in consecutive cycles.

A frame of a channel holds P = 15,232 payload bytes, so it is exactly 952
beats of that channel. Beat b (0 to 951) of a frame carries the payload
positions j = 16b + 1 to 16b + 16, with position 16b + 1 in pl_data[127:120]
and position 16b + 16 in pl_data[7:0]. pl_fp is 1 on beat 0 of each frame and
pl_jc is read on that beat only. A frame of any other length is outside this
specification.

Position j of a frame governed by Cm carries a data byte when
(j x Cm) mod 15,232 < Cm, so a frame carries exactly Cm data bytes. The other
positions are stuff and are discarded. A beat whose pl_chan is NUM_CHAN or
more is dropped and counted in DROPS.

3.2 Justification control
-------------------------

The six JC octets are laid out as the following table shows.

======  ==========================================================================
Octet   Contents
======  ==========================================================================
JC1     [7:0] C1 to C8, where C1 is the most significant bit of the 14-bit Cm
JC2     [7:2] C9 to C14, [1] II, [0] DI
JC3     [7:0] CRC-8 over JC1 and JC2
JC4     [7:3] D1 to D5 of CnD (D1 is the most significant bit), [2:0] 0
JC5     [7:3] D6 to D10, [2:0] 0
JC6     [7:3] CRC-5 over D1 to D10, [2:0] 0 and not checked
======  ==========================================================================

The CRC-8 generator is x^8 + x^3 + x^2 + 1 and the CRC-5 generator is
x^5 + x + 1. Both start from 0, shift the most significant bit first and are
not inverted, so JC1 to JC3 read as one 24-bit word divide by their generator
without remainder. The examples in the following table give pl_jc for a few
values.

=======  ===  ===  =====  ======================
Cm       II   DI   CnD    pl_jc (JC1 to JC6)
=======  ===  ===  =====  ======================
9,121    0    0    0      8E 84 A6 00 00 00
4,560    0    0    0      47 40 49 00 00 00
9,112    1    0    5      8E 62 DC 00 28 78
0        0    1    1,023  00 01 0D F8 F8 20
=======  ===  ===  =====  ======================

The JC carried in frame i sets the Cm of frame i + 1 of the same channel, as
the following table shows. The previous value is the Cm that governs frame i.

============================  ==================================  =======================
Condition                     Cm of frame i + 1                   Counted as
============================  ==================================  =======================
CRC-8 good, II = 0, DI = 0    C1 to C14                           
CRC-8 good, II = 1, DI = 0    previous + 1                        
CRC-8 good, II = 0, DI = 1    previous - 1                        
CRC-8 good, II = 1, DI = 1    previous                            CRC-8 error
CRC-8 fails                   previous                            CRC-8 error
Result outside 0 to 15,232    previous                            CRC-8 error
CRC-5 fails                   as the rows above                   CRC-5 error
============================  ==================================  =======================

A channel's Cm is unknown from core reset until its first JC that passes
these rules with a known result. An increment or decrement while the previous
value is unknown leaves Cm unknown and is not counted. A frame governed by an
unknown Cm is discarded whole. The first frame seen after core reset is
therefore always discarded. CnD is reported only, as the last value received
with a good CRC-5. The JC of every channel is decoded and counted whether or
not the channel is enabled or powered.

3.3 Latency to the line buffer
------------------------------

A beat sampled at the port at edge n has its data bytes entered into the
channel's write port, the word-combining register of the packer, at edge
n + 5. This holds on every channel, for every beat and in every mix. A 64-bit
word completed by these bytes is written into its SRAM bank at edge n + 6.
Up to 7 bytes of a channel wait in the combining register for the channel's
next beat. They count in the fill from edge n + 5. The frame pulse travels
with its beat, so the write port sees it with the frame's first data byte.

The channel's own bus inputs (bus_valid, bus_chan, bus_fp, bus_cm, bus_count
and bus_data of ``dsync_chan``) hold the beat between edges n + 4 and n + 5.
The testbench checks the latency at this point.

3.4 Arrival bound
-----------------

For every channel, let A(t) be the number of its data bytes that
have passed the payload port by cycle t, and let a be their long-term average
rate in bytes per cycle. The demultiplexer must keep ::

    | A(t) - a t - A0 | <= 1,792 bytes

for every cycle t, with one constant A0 per channel. The bound covers the
spreading of data positions within a frame, the interleaving of channels and
every burst. Within it the fill of a channel that starts at its target of
4,096 bytes stays between about 512 and 7,680 bytes, so the buffer neither
overflows nor underflows. Traffic outside the bound can set the overflow or
underflow flag and restart the channel.

3.5 Reset
---------

A beat offered while rst_core_n is 0, or in the first two clk_core cycles after
it rises, is ignored and is not counted in DROPS. The first beat taken is the
one sampled at the third edge at which rst_core_n is 1. The release passes a
two-stage reset synchronizer.


4 Serializer interface
======================

4.1 Pair pacing
---------------

A running channel adds its frequency word FW to a 32-bit phase accumulator in
every clk_core cycle. Each carry out of the accumulator sends one pair, with
ser_valid[c] at 1 for that cycle only, so the pair rate is
FW x f_core / 2^32 and a channel never sends more than one pair per cycle. The
accumulator starts from 0 when the channel starts running. The FW shown on
ser_freq in cycle m is added in cycle m, and a carry of that addition is the
pair on ser_valid in cycle m + 3. ser_data is defined only in a cycle in
which ser_valid is 1. The block holds the last pair
in the other cycles, which is not part of this interface. ser_freq carries FW,
so the serializer's synthesizer and the read rate stay tied. Until the channel
runs, ser_freq is FW_nom of its rate code, or 0 without a rate code.

The nominal frequency word FW_nom is chosen by the channel's rate code, as the
following table shows for f_core = 155 MHz.

=========  ===============  ================  ============
Rate code  Client           Pair rate (M/s)   FW_nom
=========  ===============  ================  ============
0          3G-SDI           74.25             0x7AA1DBAA
1          3G-SDI / 1.001   74.175824         0x7A827EDE
2          HD-SDI           37.125            0x3D50EDD5
3          HD-SDI / 1.001   37.087912         0x3D413F6F
=========  ===============  ================  ============

4.2 Stream bit order
--------------------

The client's serial bit stream is carried as it was received, scrambled and
NRZI-coded. Of the eight bits of a data byte, bit 7 is the earliest. In
a 64-bit buffer word the first bit is in [63], so byte 0 of the word is in
[63:56]. A pair holds 40 consecutive stream bits. Its first bit is in
ser_data[40c] and its last in ser_data[40c + 39], and bit 0 is the first to go
on the wire. Counting pairs and data bytes from 0 at the start of
running, pair k therefore holds data bytes 5k to 5k + 4, with bit 7 - i of byte 5k + m in
ser_data[40c + 8m + i].

Within the stream the SDI words are 10 bits long and sent least significant
bit first, and the scrambler is x^9 + x^4 + 1 followed by NRZI (x + 1). The
word boundary can fall at any bit of a byte.

4.3 Channel states
------------------

A channel passes through the states in the following table.

+-----------+--------------------------------------+-----------+------------------------------------------+
| State     | Entered when                         | ser_valid | Behaviour                                |
+===========+======================================+===========+==========================================+
| Disabled  | chan_en[c] is 0, or the channel is   | 0         | Channel held in reset with its clock     |
|           | switched and sw_rst is 1, or core    |           | gated. Its serializer outputs are 0.     |
|           | reset                                |           | Sticky flags [2:0] and [5], FILL, FREQ   |
|           |                                      |           | and RESTARTS are cleared.                |
+-----------+--------------------------------------+-----------+------------------------------------------+
| Stopped   | The channel is enabled, after an     | 0         | Bytes discarded, pointers and fill at 0  |
|           | error, when rate valid falls, or     |           |                                          |
|           | when a beat of the channel reaches   |           |                                          |
|           | the write port with Cm unknown or 0  |           |                                          |
+-----------+--------------------------------------+-----------+------------------------------------------+
| Filling   | The channel's first frame pulse at   | 0         | Data bytes written from the first data   |
|           | the write port that finds rate valid |           | byte of that frame, overflow armed.      |
|           | at 1 and the frame's Cm known and    |           | Reading starts when the fill reaches     |
|           | not 0                                |           | TARGET.                                  |
+-----------+--------------------------------------+-----------+------------------------------------------+
| Running   | The four-word prefetch has been full | pairs     | Loop active, overflow and underflow      |
|           | once since reading started: five     |           | armed. The first pair is on ser_valid    |
|           | words read, as the gearbox takes the |           | k + 3 cycles after Running is entered,   |
|           | first. Running is entered at the     |           | where k is the number of additions to    |
|           | latest of edge n + 17 for the beat   |           | the accumulator's first carry (3 at the  |
|           | sampled at edge n that brings F to   |           | 3G-SDI rates, 5 at the HD-SDI rates), so |
|           | TARGET (n + 16 for a TARGET of 0)    |           | in cycle n + 23 to n + 27 at 3G-SDI with |
|           | and, where TARGET is below 40, edge  |           | a TARGET of 40 or more.                  |
|           | m + 15 - i for the beat sampled at   |           |                                          |
|           | edge m that completes word i (bytes  |           |                                          |
|           | 8i to 8i + 7) of the first five      |           |                                          |
|           | (m + 16 for word 0), or up to 4      |           |                                          |
|           | cycles later where prefetch reads    |           |                                          |
|           | wait for a write to their bank.      |           |                                          |
+-----------+--------------------------------------+-----------+------------------------------------------+

The fill F is the number of bytes that have entered the write port since
filling began, bytes waiting in the combining register included, minus 8 for
every word whose SRAM read has been issued. The readout fetches a word up to
four words ahead of the gearbox. FILL reports F.

Overflow is F above 8,128 and is armed from the start of filling, so a TARGET
above 8,128 gives an overflow and not a wrap. Underflow is a pair falling due
while the gearbox holds fewer than 40 bits, and is armed from Running. Either
one sets its sticky flag in STATUS, adds 1 to RESTARTS and returns the channel
to Stopped. After an overflow or underflow in cycle k, pairs of the old data
may still be sent up to cycle k + 1 (up to cycle k after an underflow). The
channel restarts in cycle k + 1.

A loss is a cycle in which the channel writes (Filling or Running) and is not
restarting, and in which rate valid is 0 or a beat of the channel is at the
write port with Cm unknown or 0. A loss returns the channel to Stopped
without a count and sets the client-lost flag STATUS[5]. A disable or a core
reset is never a loss, so software can tell a lost client from a disable. A
fall of rate valid that a write to CFG or to a window causes is a loss like
any other. After a loss in cycle L, pairs of the old data may still be sent
up to cycle L + 3. A change of rate code while rate valid stays 1 does not stop
the channel, and the new FW_nom is used from the next loop sample.

After a loss in cycle L, ser_freq shows FW_nom, or 0 without a rate, from
cycle L + 5, and after an overflow or underflow in cycle k, from cycle k + 4.
Until then it may show FW or an update that was in progress.

After a loss, overflow stays armed for one more cycle and underflow for two,
until the stop has reached the fill count and the gearbox. Where a loss and
an overflow or underflow fall close together, the flags and RESTARTS are
therefore as the following table shows.

+--------------------------------------------------+-----------+----------------------------------+
| Case                                             | STATUS[5] | Overflow or underflow flag and   |
|                                                  |           | RESTARTS                         |
+==================================================+===========+==================================+
| Loss alone                                       | set       | unchanged                        |
+--------------------------------------------------+-----------+----------------------------------+
| Loss in the cycle of an overflow or underflow    | set       | flag set, 1 added                |
+--------------------------------------------------+-----------+----------------------------------+
| Rate valid at 0, or a beat with Cm unknown or 0, | not set   | flag set, 1 added                |
| in the cycle after an overflow or underflow, in  |           |                                  |
| which the channel restarts                       |           |                                  |
+--------------------------------------------------+-----------+----------------------------------+
| Overflow in the cycle after a loss, or underflow | set       | flag set, 1 added                |
| in either of the two cycles after it             |           |                                  |
+--------------------------------------------------+-----------+----------------------------------+

While a channel runs, the stream it sends is exactly its data bytes in arrival
order, from the first data byte of the frame at which filling began, with no
byte lost, repeated or moved.

4.4 TRS detection and loop
--------------------------

The channel decodes NRZI and descrambles the stream it sends. A timing
reference is 20 ones followed by 40 zeros (3FF 3FF 000 000 000 000 in
10-bit words) at any bit offset, followed by the XYZ word. H is the seventh
bit after the zeros (XYZ bit 6), and a reference with H = 1 is an EAV. The
line length is counted in pairs from the pair that holds one EAV's H bit to
the pair that holds the next one's, 1,100 for the 44,000-bit lines of
1080-line HD-SDI and 3G-SDI. The first EAV after a
start gives no length, and the last length is kept through a restart. SAV is
not reported.

At each EAV of a running channel the loop takes one sample and updates FW
within 64 clk_core cycles after the pair that holds the EAV's H bit is sent.
The EAV is found, and the sample taken, 2 cycles after that pair leaves the
output register. The update takes 53 clk_core cycles after the sample, 21
before frame pulse 2, and an EAV found in that time is skipped.

W is the number of bytes that have entered the write port and R the number of
bytes counted as read (section 4.3) since filling began, so W - R = F. At each
frame pulse of the channel the loop notes W as W_fp. The frame pulses are
numbered from 1, the pulse at which filling began. The loop takes the mean
frame period ::

    T = min(floor(S / n), 65,535)

at pulses 2, 3, 5 and 9 over the n = 1, 2, 4 and 8 frames since pulse 1, and
then at every eighth pulse, 17, 25 and so on, over the n = 8 frames since the
previous one. S is the number of clk_core cycles over those n frames. T is
kept until it is taken again. With D the cycles since the last pulse and Cm
the Cm of the current frame, the expected count is ::

    W_exp = W_fp + floor(Cm x D / T)

D is 0 in the cycle in which the frame pulse's bytes are in the combining
register, and a T taken at a pulse applies from that cycle. D is counted in
16 bits and saturates at 65,535, and so does floor(Cm x D / T). D is not
limited to T, so a late frame pulse extends the count at the same rate.
Until pulse 2, W_exp = W, so the samples of the first frame after filling
began see the fill alone. During the second frame T is that first frame's
period, and from pulse 9 it is always a mean of 8 frames. T is cleared when
the channel stops. The sample and the update are ::

    e  = W_exp - R - TARGET
    I  = I + e x 2^ki      (40 bits, signed, saturating)
    FW = FW_nom + e x 2^kp + floor(I / 2^8)     (saturated to 0 to 2^32 - 1)

with the new I used in the same update. I is 0 when the channel starts
running. The acquire gains kp_acq and ki_acq apply from the start. When
``|e| <= lock_win`` for 8 samples in a row, the loop is locked and the track
gains kp_trk and ki_trk apply. A locked loop that takes a sample with
``|e| > unlock_win`` returns to the acquire gains, clears locked and sets the
lock-lost flag. I is kept across a change of gains. A sample uses the gains
of the state before it, so locking or unlocking changes the gains from the
next sample.

Because W_exp follows the average arrival rate and the sample is taken at the
same point of every line, the OTN frame structure and the line blanking do not
reach FW.

The frame periods may vary from frame to frame. Let the frame pulses fall at
t_k = t_0 + k x T_m + d_k, where T_m is the long-run frame period, and let
Delta be the peak-to-peak spread of d_k and a = Cm / T_m the average arrival
rate in bytes per cycle. The variation reaches e in two ways.

- W_fp differs from the average arrival by -a x d_k. This is part of the
  arrival deviation of section 3.4, so a x d_k must stay within the arrival
  bound either way.
- From pulse 9, T differs from T_m by (d_j - d_(j-8)) / 8 less a fraction of
  a cycle, where j is the pulse at which T was taken. Up to D = T this moves
  W_exp by between -a x Delta / 8 and a x (Delta / 8 + 1) bytes, and the floor
  of the quotient adds up to 1 byte. Before pulse 9 the mean over n = 1, 2 or
  4 frames moves W_exp by up to a x Delta / n either way.

From pulse 9 the samples of a settled loop therefore spread by at most
1.25 x a x Delta + a + 1 bytes peak to peak. The integral brings the mean of e
to 0, so ``|e|`` stays within that spread. The loop locks whenever the spread
is at most lock_win and stays locked while it is at most unlock_win. At 3G-SDI
with five channels, a = 11,401 / 4,760 = 2.395 bytes per cycle, so the default
windows of 256 and 1,024 bytes take Delta up to 84 and 340 cycles. Periods
that alternate between T_m - p and T_m + p have Delta = p. Every mean from
pulse 3 on holds as many of each, so T = T_m and e spreads by a x p + 1 bytes
only, 240 bytes for p = 100 cycles.


5 Register ring
===============

5.1 Packets
-----------

A packet is four beats on consecutive clk_ring cycles, each with valid at 1,
and sop at 1 on the first beat only. The beats are given in the following
table.

====  ======================  ==========================================================
Beat  Name                    Contents
====  ======================  ==========================================================
0     header                  [15:14] command, [13:8] node, [7:4] tag, [3:0] status
1     address                 [15:8] page, [7:0] register index
2     data high               Register bits [31:16]
3     data low                Register bits [15:0]
====  ======================  ==========================================================

The command is 01 for a read and 10 for a write. The values 00 and 11 do
nothing. A master sends a packet with status 0, and the tag is carried
unchanged for the master's own use. The statuses are listed in the following
table.

======  =================  ============================================================
Status  Name               Meaning
======  =================  ============================================================
0       unanswered         No node has acted on the packet
1       done               Read answered with the value, or write posted
2       retry              Not acted on because a write is in flight or, for a read,
                           no snapshot taken after the last write or reset has arrived
3       not ready          Not acted on because the core side cannot be reached (core
                           in reset or the crossing still restarting)
4       no such register   The address holds no register
5-15    reserved           Never produced by this node
======  =================  ============================================================

5.2 Node behaviour
------------------

The node forwards every beat, idle beats included, exactly two clk_ring cycles
later. A beat on ring_in in cycle t appears on ring_out in cycle t + 2 with
the same valid and sop. The node never holds back or drops a packet while the
ring is out of reset. It acts only on a packet whose command is read or
write, whose node field equals RING_NODE, whose status is 0 and whose header
is followed at once by its address beat. The node decides the answer while
the header is in its input register and the address beat is on ring_in, so a
header followed by an idle cycle or by another header passes unchanged with
status 0. Every other packet passes unchanged.

For a packet it acts on, the node sets the status in the header and, for a
read, replaces both data beats. The status is chosen in the order of the
following table, the first matching row deciding.

=====  ==========================================  ======  =========================================
Order  Condition                                   Status  Data beats
=====  ==========================================  ======  =========================================
1      No register at the address                  4       0 on a read, unchanged on a write
2      Core side not ready                         3       0 on a read, unchanged on a write
3      Write while an earlier write is in flight   2       Unchanged
4      Read while the snapshot is not fresh        2       0
5      Otherwise                                   1       The value on a read, unchanged on a write
=====  ==========================================  ======  =========================================

A write answered done is posted once all four of its beats have arrived. It
crosses to clk_core and is applied there whole and once. Writes are applied in the order in which they were answered
done. A write answered with any other status has no effect and must be sent
again by the master.

A read is answered from a snapshot of every readable register, all captured
in the same clk_core cycle. The snapshot is refreshed continuously. It stops
being fresh when a write is answered done and during either reset. It becomes
fresh again when a snapshot whose capture began after the last such write was
applied or cut short, and after both resets had ended, has arrived in
clk_ring. A read answered done therefore never returns a value from before a
write that was answered done, or from before a reset that began a clk_ring
cycle or more before its answer.

A packet that is cut short after its address beat, because valid falls or sop
rises before its fourth beat, changes no register. Its header has already
left the node with its status, and on a read the data-high beat may already
have been replaced. A write cut short is not applied, whatever its status
says. A beat with valid at 1 that does not belong to a packet whose header
this node received is forwarded unchanged.

5.3 Crossing times
------------------

The limits in the following table are counted from the clk_ring cycle in which
the last beat of the packet concerned is on ring_in, or from the clk_ring
cycle in which the reset pin rises. The testbench checks against them.

======================================================  ===============================================
Event                                                   Limit
======================================================  ===============================================
Posted write applied in clk_core                        within 3 clk_ring cycles
Next write no longer answered retry                     within 8 clk_ring cycles
Read answered done again after a posted write           within 32 clk_ring cycles
Not-ready status ends after rst_core_n rises            within 8 clk_ring cycles
Not-ready status ends after rst_ring_n rises            within 8 clk_ring cycles
Read answered done again after either reset rises       within 32 clk_ring cycles
Age of a value answered done                            captured at most 16 clk_ring cycles before the
                                                        read's header entered the node
======================================================  ===============================================

5.4 Reset
---------

While rst_ring_n is 0 the node takes no beats and drives ring_out_valid,
ring_out_sop and ring_out_data at 0. Packets inside the node are lost, and a
packet passing the node is cut short. A beat offered in the first two clk_ring
cycles after rst_ring_n rises is lost. From the third cycle on every beat is
taken and forwarded.

Each half of every crossing between clk_ring and clk_core is reset by its own
domain's reset alone. The other domain's reset reaches it released in its own
clock and registered once more, so that it acts at a clock edge. The core's
half of each handshake follows the ring's toggles in every state, and applies
a write or takes a snapshot only while the ring is out of reset. Accesses to
the core side wait, with status 3, while the core is in reset and for one
clk_ring cycle after its release reaches clk_ring, and a snapshot begun then
is not fresh. A reset of either domain alone therefore never produces a write
that was not sent and never repeats one.


6 Registers
===========

6.1 Address map
---------------

Registers are 32 bits wide and live in clk_core. The ring address is 16 bits,
with the page in [15:8] and the register index in [7:0]. Page 0 holds the
global registers and page 0x10 + c holds those of channel c. A read of an
address that holds no register is answered with status 4 and data 0, and a
write to it is ignored and answered with status 4. A write to a read-only
register or to read-only bits is answered done and has no effect. Bits not
named in the tables below read 0 and ignore writes.

Access codes are RW (read and write), RO (read only) and W1C (read, and a 1
written clears the bit). Reset values are those after core reset. A ring reset
changes no register.

6.2 Global registers
--------------------

The global registers on page 0 are listed in the following table.

+-------+----------+---------+--------+------------+----------------------------------------------+
| Index | Name     | Bits    | Access | Reset      | Field                                        |
+=======+==========+=========+========+============+==============================================+
| 0x00  | ID       | [31:0]  | RO     | see field  | 0x44530000 + NUM_CHAN                        |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x01  | CTRL     | [7:0]   | RW     | 0          | chan_en, one bit per channel. Bits NUM_CHAN  |
|       |          |         |        |            | and above read 0.                            |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [8]     | RW     | 1          | sw_iso, clamp the switched channels          |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [9]     | RW     | 1          | sw_rst, hold the switched channels in reset  |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x02  | DOMAIN   | [0]     | RO     | 1          | Clamps on (sw_iso is 1 and test_mode is 0)   |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [1]     | RO     | 1          | sw_rst is 1 and every switched channel is    |
|       |          |         |        |            | held in reset                                |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x03  | DROPS    | [15:0]  | RO     | 0          | Beats dropped because pl_chan >= NUM_CHAN,   |
|       |          |         |        |            | saturating                                   |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x04  | SCRATCH  | [31:0]  | RW     | 0          | Free for software                            |
+-------+----------+---------+--------+------------+----------------------------------------------+

6.3 Channel registers
---------------------

The registers of channel c on page 0x10 + c are listed in the following
table. Pages for channels that do not exist hold no registers.

+-------+----------+---------+--------+------------+----------------------------------------------+
| Index | Name     | Bits    | Access | Reset      | Field                                        |
+=======+==========+=========+========+============+==============================================+
| 0x00  | CFG      | [2:0]   | RW     | 2          | rate_log2 L, averaging over 2^L frames. The  |
|       |          |         |        |            | value 7 acts as 6.                           |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [4]     | RW     | 0          | preset_en, force the preset rate code        |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [6:5]   | RW     | 0          | Preset rate code                             |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x01  | TARGET   | [13:0]  | RW     | 4,096      | Fill at which reading starts and which the   |
|       |          |         |        |            | loop holds, in bytes                         |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x02  | GAIN     | [3:0]   | RW     | 14         | kp_acq                                       |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [7:4]   | RW     | 15         | ki_acq                                       |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [11:8]  | RW     | 10         | kp_trk                                       |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [15:12] | RW     | 7          | ki_trk                                       |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x03  | LOCKWIN  | [15:0]  | RW     | 256        | lock_win, in bytes                           |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [31:16] | RW     | 1,024      | unlock_win, in bytes                         |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x04  | WIN0     | [13:0]  | RW     | 11,396     | Lower limit of the window for rate code 0    |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [29:16] | RW     | 11,406     | Upper limit for rate code 0                  |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x05  | WIN1     | [13:0]  | RW     | 11,384     | Lower limit for rate code 1                  |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [29:16] | RW     | 11,395     | Upper limit for rate code 1                  |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x06  | WIN2     | [13:0]  | RW     | 5,698      | Lower limit for rate code 2                  |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [29:16] | RW     | 5,703      | Upper limit for rate code 2                  |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x07  | WIN3     | [13:0]  | RW     | 5,692      | Lower limit for rate code 3                  |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [29:16] | RW     | 5,697      | Upper limit for rate code 3                  |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x08  | STATUS   | [0]     | W1C    | 0          | Overflow, sticky (channel)                   |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [1]     | W1C    | 0          | Underflow, sticky (channel)                  |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [2]     | W1C    | 0          | Lock lost, sticky (channel)                  |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [3]     | W1C    | 0          | CRC-8 error seen, sticky                     |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [4]     | W1C    | 0          | CRC-5 error seen, sticky                     |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [5]     | W1C    | 0          | Client lost, sticky (channel)                |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [8]     | RO     | 0          | Running (channel)                            |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [9]     | RO     | 0          | Locked (channel)                             |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [10]    | RO     | 0          | Rate valid                                   |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [12:11] | RO     | 0          | Rate code, 0 while rate valid is 0           |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [16]    | RO     | see field  | Clamped. 1 on a switched channel while the   |
|       |          |         |        |            | clamps are on, always 0 on other channels.   |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x09  | CM       | [13:0]  | RO     | 0          | Cm of the channel's current frame, 0 while   |
|       |          |         |        |            | unknown                                      |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [25:16] | RO     | 0          | CnD, the last received with a good CRC-5     |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x0A  | FILL     | [13:0]  | RO     | 0          | Fill F in bytes, saturating at 16,383        |
|       |          |         |        |            | (channel)                                    |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [31:16] | RO     | 0          | Line length in pairs (channel)               |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x0B  | FREQ     | [31:0]  | RO     | 0          | Frequency word, as on ser_freq (channel)     |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x0C  | ERRCNT   | [15:0]  | RO     | 0          | CRC-8 errors, saturating                     |
|       |          +---------+--------+------------+----------------------------------------------+
|       |          | [31:16] | RO     | 0          | CRC-5 errors, saturating                     |
+-------+----------+---------+--------+------------+----------------------------------------------+
| 0x0D  | RESTARTS | [15:0]  | RO     | 0          | Restarts after overflow or underflow,        |
|       |          |         |        |            | saturating (channel)                         |
+-------+----------+---------+--------+------------+----------------------------------------------+

The reset values of WIN0 to WIN3 are those at NUM_CHAN = 5 and follow
NUM_CHAN as section 6.4 states.

The fields marked (channel) come from the channel itself and are registered
one clk_core cycle after their sources. On a switched channel they pass the
clamps and read 0 while the clamps are on. They are cleared when the channel
is disabled, the sticky flags STATUS[2:0] and STATUS[5] included. The other
fields of STATUS and CM and ERRCNT come from logic on VDD and are valid in
every state of the channel. A flag that is set in the same clk_core cycle in
which a write clears it stays set. This holds for every W1C bit, STATUS[0] to
STATUS[5].

STATUS[5] was added in release 1.2. In releases 1.0 and 1.1 the bit reads 0
and a write to it has no effect, as for the other unnamed bits. Every other
register and field is the same in all three releases.

6.4 Rate detection
------------------

Every JC of the channel that yields a known Cm for the next frame adds that
Cm to a sum, whether or not its CRC passed. After 2^L such frames, where L is
rate_log2, the mean (the sum shifted right by L) is compared with the four
windows, limits included, in the order of the rate codes. The first window
that holds the mean gives the rate code and sets rate valid. A mean inside no
window clears rate valid. The sum then restarts, and a new decision is made
after every 2^L frames. For a count completed by the JC of a beat sampled at
the port at edge n, rate valid and the rate code take the decision at edge
n + 7, two edges after that beat's frame pulse has reached the write port
(section 3.3). A channel waiting for a rate therefore starts filling at the
frame pulse after the one that completed the count. With preset_en at 1, rate
valid is 1 and the rate code is the preset code from the clk_core cycle after the write is
applied, and the windows are not used. When preset_en is cleared, rate valid
and the rate code are those of the detector's last decision (rate valid 0
before its first) from the clk_core cycle after the write is applied, and a
fall of rate valid then is a loss. Rate detection runs in every channel
state and is reset by core reset only, so a switched channel that returns
finds its rate at once.

The default windows suit the nominal server rate, at which each channel
carries 1/NUM_CHAN of the beats, one beat in every NUM_CHAN clk_core cycles on
average, so a frame of one channel lasts 952 x NUM_CHAN cycles. The mean Cm of
a client of R bytes a second is then R x 952 x NUM_CHAN / 155e6. At
NUM_CHAN = 5 a frame lasts 4,760 cycles and the mean Cm is 11,400.97 for
3G-SDI, 11,389.58 for 3G-SDI / 1.001, 5,700.48 for HD-SDI and 5,694.79 for
HD-SDI / 1.001. Each default window reaches from its mean half the gap to the
mean of the other rate of the same pair (3G-SDI with 3G-SDI / 1.001, HD-SDI
with HD-SDI / 1.001) on either side, rounded inward to whole bytes, which
gives the reset values of section 6.3 at NUM_CHAN = 5. Other server rates need
other windows.

A count ends after 2^L frames under the rate_log2 in force at its first frame,
so a write to rate_log2 is used from the next count. A write to a window while
a count is in progress may or may not be used by the decision that ends that
count. Every later decision uses it.
A loop sample taken in cycle s uses GAIN as it stands in cycle s, TARGET as
it stands in cycle s + 36 and LOCKWIN in cycle s + 45 (s + 4 and s + 13 for a
sample before frame pulse 2). A write applied before that cycle is used by
that update, and a later one from the next sample. A write to TARGET is also
used from the next comparison with the fill.


7 Clocks, resets and modes
==========================

clk_core and clk_ring are asynchronous to each other. Both resets are
asserted asynchronously and released through a two-stage reset synchronizer
in their own clock. The two resets can be asserted and released in any order.

A core reset alone returns every register and the whole datapath to its reset
value. While rst_core_n is 0 every serializer output is 0, payload beats are
ignored, and the ring keeps forwarding packets and answers accesses to this
node with status 3 from the second clk_ring edge after rst_core_n falls. An
access answered at the first edge is answered as before the reset, whole,
and a write answered done then is lost with any other write in flight. After the reset every channel is
disabled, because chan_en resets to 0.

A ring reset alone resets only the ring node, and the core's half of each
crossing follows it. The registers and
the channels keep running with the values they have. A write in flight is
either applied whole or not applied at all.

The modes are listed in the following table.

=========  ========================================  ==========================================
Mode       Settings                                  Behaviour
=========  ========================================  ==========================================
func       test_mode 0, scan_en 0, sw_iso 0          All channels can run
func_off   test_mode 0, scan_en 0, sw_iso 1          Switched channels clamped, VDD_SW may be off
shift      test_mode 1, scan_en 1, both clocks       Clamps forced off, every internal reset
           at 40 ns, VDD_SW on                       follows its reset pin
=========  ========================================  ==========================================


8 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource, or says that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring write, then ring read of the same register (write header first)
     - The read is answered retry until a snapshot taken after the write was
       applied has arrived, then done with the new value. It never returns
       the old value.
   * - Ring read, then ring write of the same register (read header first)
     - The read is answered done with the value before the write, or retry.
   * - Write while an earlier write is in flight
     - Answered retry and ignored. The master sends it again.
   * - Read while a write is in flight
     - Answered retry, since the snapshot is not fresh.
   * - Write 1 to a STATUS flag ([0] to [5]) in the cycle its event sets it
       again
     - The flag stays set. For STATUS[5] the event is a loss (section 4.3).
   * - Write and read of one SRAM bank in one cycle
     - The write takes place, the read waits one cycle. Writes are never
       delayed, so the payload latency stays fixed. The prefetch covers the
       wait and nothing is seen at the ports, except at a start, where a
       wait in the first fill of the prefetch can delay Running and the
       first pair (section 4.3).
   * - Beats of one channel in consecutive cycles
     - Same result and same latency as beats further apart.
   * - Read of STATUS, FILL, FREQ or RESTARTS of a clamped channel
     - Answered done. Fields from the channel read 0, STATUS[5] included,
       STATUS[16] reads 1, and the fields kept on VDD (CRC flags, rate valid,
       rate code, CM, ERRCNT) read their true values. A STATUS[5] set before
       the clamps came on reads 1 again once they are off, unless it was
       cleared or the channel was disabled in between.
   * - Write 1 to STATUS[2:0] or STATUS[5] of a clamped channel
     - Answered done. The flags are cleared if VDD_SW is on and the channel
       is out of reset, and nothing happens otherwise.
   * - chan_en[c] set while traffic runs
     - The channel leaves reset within 3 clk_ring cycles plus 8 clk_core
       cycles after the write's last beat, starts filling at its next frame
       pulse and runs once the fill reaches TARGET. Other channels are not
       disturbed.
   * - chan_en[c] cleared while traffic runs
     - ser_valid[c], ser_data and ser_freq of the channel are 0 within 3
       clk_ring cycles plus 4 clk_core cycles after the write's last beat. Other
       channels are not disturbed.
   * - chan_en[c] set on a switched channel while sw_rst is 1
     - The channel stays disabled until sw_rst is 0.
   * - Rate decision and frame pulse at the write port in the same cycle
     - Order free. Filling starts at that frame or at the next one.
   * - Core reset alone in mid-traffic
     - As section 7. serializer outputs 0 at once, beats ignored, registers to
       reset values, accesses answered 3, write in flight lost.
   * - Payload beat in the first cycle after rst_core_n rises
     - Ignored, as are beats in the second cycle. The third is taken.
   * - Ring access in the first cycle after rst_core_n rises
     - Answered 3 until the core side is ready, then reads are answered retry
       until fresh and writes are posted. Limits in section 5.3. A read of
       STATUS answered done then returns [5] at 0 on every channel, whatever
       the channels did before the reset.
   * - Ring reset alone in mid-traffic
     - As section 7. ring_out idle, packets in the node lost, channels and
       registers unchanged, write in flight applied whole or not at all.
   * - Ring beat in the first cycle after rst_ring_n rises
     - Lost, as is a beat in the second cycle. A packet whose header arrives
       from the third cycle on is forwarded, and this node answers it 3
       until the core side is ready and then as usual.
   * - Core and ring reset overlapping
     - The same as a core reset. The crossings restart once both have ended.

Two accesses that travel in separate packets are always handled in the order
in which their headers enter the node.


9 Power-down and power-up
=========================

The switched channels are powered down through the ring in the following
steps. Each write is sent again until it is answered done. The clamps act,
and release, within 3 clk_ring cycles plus 1 clk_core cycle after the last
beat of the write to CTRL that sets or clears sw_iso.

1. Write CTRL with sw_iso = 1 and the other bits unchanged. The clamps hold
   the switched channels' serializer outputs at 0. From here STATUS[5] of the
   switched channels reads 0, and step 2 clears it, so software that needs
   it reads it before this step.
2. Write CTRL with chan_en cleared for the switched channels.
3. Write CTRL with sw_rst = 1.
4. Read DOMAIN until it is answered done with bits [1:0] = 11.
5. Remove VDD_SW.

They are powered up in the following steps.

1. Restore VDD_SW and wait until the supply is within its limits.
2. Write CTRL with chan_en set for the switched channels.
3. Write CTRL with sw_rst = 0. The channel clock gates open and the channel
   resets are released 4 clk_core cycles later.
4. Write CTRL with sw_iso = 0. Because each write is applied only after the
   previous one, this happens at least 12 clk_core cycles after step 3.
5. Read STATUS of each switched channel. Running rises once the channel has
   filled, without further action, since its rate is already known.
   STATUS[5] reads 0 after the domain returns, because the channel leaves
   reset in step 3 with the flag cleared. It is set again only by a loss.

The reset values of CTRL leave the switched channels clamped and in reset, so
a card without VDD_SW needs no writes at all.
