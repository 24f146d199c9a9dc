===============================
Qomolangma-DSYNC Design Review
===============================

The architecture plan was reviewed twice before design work, independently
of its writing, by working concrete cases through it. The first review gave
findings R1 to R11 and the second gave cases S1 to S4 (section 1). The changes
made to the architecture during design and layout were reviewed in the same
way (section 2).


1 Findings of the plan reviews
==============================

Each row below gives the failing case, its severity, the fix now in the
Qomolangma-DSYNC Specification or the reason for none, and the test or run
that covers it. Runs are testbench runs chosen by ``+test=NAME``, the
project's own scripts, or synthesis and layout runs with a run record. A
covering item marked open does not exist yet, is listed as a known miss of
the testbench, or needs a run that has no record yet. The finding stays open
until it has landed and passes.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - With whole-word writes a channel's leftover bytes wait in the packer for
       its next beat. In a four-channel rotation a byte reaches its bank 11
       cycles after the port, so the write latency depends on the mix.
     - high
     - The line buffer's write port is the packer's combining register, which
       every beat enters 6 cycles after the port on every channel. Words reach
       their bank at the end of cycle 7. Masked partial writes were rejected
       because they keep two banks busy every cycle and starve the reads.
     - First-pair latency checked at every start in every run, exactly 19
       cycles in workload. The latency of each beat to the write port cannot
       be seen at the ports and is a listed miss of the testbench (open)
   * - R2
     - A 64-frame rate decision in a four-way mix takes 243,712 cycles, so no
       channel sends inside the 50,000-cycle domain run, and the returning
       channels lose their rate with sw_rst.
     - high
     - The rate detector moves to VDD beside the demapper, decides after 4
       frames (1 to 64) and keeps averaging. A preset can force the code.
     - rates, domain; four-state domain run, 17,579 cycles, passes
   * - R3
     - Before a rate is found the buffer fills at 2.4 bytes a cycle and
       overflows at cycle 3,394 on every normal start.
     - medium
     - A stopped channel discards bytes and holds its pointers. Writing starts
       at a frame start once the rate is valid. Overflow is armed from the
       start of writing and underflow once reading runs.
     - Live channels' flags checked clear in every run, workload, mix
   * - R4
     - The throughput figure counted delivered beats over all cycles and left
       about 1,710 buffered beats uncounted, so a goal of 1.0 failed by
       construction.
     - high
     - The figure is measured over a window after every channel has started,
       and traffic continues until every byte offered in the window is out.
     - workload
   * - R5
     - Power-up waited for the channel to start before clearing sw_iso, but
       sw_iso also clamps the status that software polls, so it waited for
       ever.
     - medium
     - sw_iso is cleared after sw_rst is released, with no wait on status. The
       channel holds valid low until it starts.
     - domain; four-state domain run, 17,579 cycles, passes
   * - R6
     - In shift, sw_rst held every PD_SW flop in reset and sw_iso clamped
       their scan outputs, so a shifted pattern read back as zeros.
     - high
     - While test_mode is 1 the clamp enable is forced to 0 and every internal
       reset follows its pin. Shift needs VDD_SW on.
     - Scan shift simulation through every chain. The script exists, and
       the run on the final netlist is open until it has run
   * - R7
     - Clearing chan_en only gated the clock, so ser_valid could stay high and
       a re-enabled channel resumed from a stale residue and stale pointers.
     - high
     - chan_en drives a channel reset and clock gate in sequence, reset first
       with the clock running, and on enable the gate opens before the reset
       is released.
     - chan_enable
   * - R8
     - A ring reset pushed default configuration into clk_core, clamping and
       resetting live channels and moving gains and targets.
     - medium
     - Configuration lives in clk_core, and a ring reset clears only the node
       and its handshakes.
     - reset_ring
   * - R9
     - The size limit let 315,000 synthesized cells pass, three times the
       estimate and twice what sign-off fits on the build machine.
     - medium
     - The limit allows at most 210,000 cells. 105,000 stays the planned size
       and trial synthesis sets NUM_CHAN.
     - Trial synthesis at NUM_CHAN = 4, 71,879 cells; synthesis at
       NUM_CHAN = 5 recorded, 92,904 cells without synthesis buffers for the
       current RTL (run record r02; Qomolangma-DSYNC Specification,
       section 14)
   * - R10
     - Eight SRAMs in one quadrant keep out 1.09 of 1.27 mm2 with their
       halos, leaving 110% utilization for the cells, and stacked macros face
       each other's backs, which failed routing in this kit.
     - high
     - Channel tiles with two back-to-back pairs of SRAMs, both pin edges
       facing logic, tiles along both arms and R_SW spanning two tiles. The
       layout runs changed the floorplan: every SRAM block stands upright,
       because lying blocks closed north-south routing (run record r03).
     - Routed at full size with 0 router violations (run record r04, L14)
   * - R11
     - DIN hold at the SRAM is 0.93 to 1.06 ns at the slow corner, so a
       register beside the macro misses hold by 0.36 to 0.55 ns on 1,152
       pins.
     - medium
     - The SRAM clock arrives early and delay cells on data and address close
       the rest, about 75 per bank. A_BM is tied high.
     - Hold met by the flow in layout run L14, +0.04 ns at the fast corner
       (run record r04). Sign-off hold at slow and fast in every mode (open,
       the sign-off run is pending)
   * - S1
     - After an odd number of writes the ring's request toggle stands at 1. A
       core reset alone clears the core's copy, and on release the core sees
       a request and repeats the last write, which can be sw_iso = 0 undoing
       the clamp.
     - high
     - Each half of every handshake is reset by its own reset and by the
       other domain's reset synchronized in, and requests wait until both
       halves are out of reset.
     - reset_core, reset_ring with a write in flight
   * - S2
     - The phase detector sampled the fill at EAVs, which step through the OTN
       frame by 0.603 of a frame per line. An arrival swing of 1,000 bytes
       within a frame then shows in successive samples as displacements of 0,
       794, 412, 382 and 824 bytes, which reach the frequency word.
     - high
     - The error uses the expected write count, interpolated from the frame
       pulse, Cm and the time elapsed in the frame, in place of the bytes
       actually written.
     - mix carries bursts that repeat with the frame. The bench checks each
       loop update against the gains, but it does not compare the error with
       the expected count (open, a listed miss of the testbench)
   * - S3
     - A read could be answered from a snapshot taken before a write that was
       already marked done, and the first read after either reset from a
       snapshot taken before it.
     - medium
     - After a write or either reset, reads are answered retry until a
       snapshot captured after that event has arrived.
     - ring_access, reset_core, reset_ring
   * - S4
     - Traffic inside a 2,048-byte arrival bound, such as a 570-beat burst of
       one channel once a frame, swings the fill by 4,096 bytes and underflows
       or overflows the buffer in every frame.
     - high
     - The bound is 1,792 bytes either side of the average rate, which keeps
       the fill between about 512 and 7,680 bytes.
     - overflow, mix at the bound


2 Review of the architecture changes
====================================

The changes made after the plan reviews were reviewed in the same way: five
channels in place of four, every SRAM block upright, three always-on tiles in
a west column and R_SW across the south arm, the demapper region round the
notch's inner corner, one S4 repeater and one clamp-pass register per channel,
the clustered reset trees, the scan port and shift-mode constraints, the
power-grid joins in R_SW and the decisions on the second review's cases. The
review ran static timing in shift mode on the final database of layout L14 and
a model of the loop written from the Interface Specification, section 4.4. Its
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - N1
     - The expected count interpolated with the last frame's period. Frames
       of one channel alternating 4,660 and 4,860 cycles apart, with arrival
       7% of the bound, swung the error by 363 bytes, so the loop never locked
       and the frequency word moved 5,800 ppm.
     - high
     - The period is the mean of 1, 2, 4 and then 8 frames. The same traffic
       locks by sample 11 and holds 140 ppm. The Interface Specification,
       section 4.4, derives the frame-period variation the windows accept.
     - jitter (second bench), fails on the old rule and passes on the new
   * - N2
     - With test_mode held at 0 in the flow, the scan_out gates were constant
       drivers that repair never buffered. In shift mode scan_gate_9 drove
       0.68 pF over 3.4 mm against a limit of 0.60 pF.
     - medium
     - Each gate stands beside its port, with repeaters from the chain end
       and buffers at scan_in, scan_en and test_mode.
     - Sign-off electrical check in shift mode, layout L16
   * - N3
     - The requirements name channels 2 and 3 as switched at four channels. At
       five, the upper half by the plan's rule (index 5 - 2 = 3 and above) is
       channels 3 and 4, so a two-port card keeps channel 2 powered.
     - low
     - None. The plan's rule, the upper floor(N/2) channels, is kept and the
       specification states it. Three switched tiles would not fit the south
       arm with upright SRAM blocks.
     - Clamp check against the UPF element list
   * - N4
     - The specification's floorplan, repeater and cell-count figures lagged
       the layout and the netlist.
     - low
     - Sections 1.1, 8, 13.1 and 14 follow the floorplan as built and the
       synthesis of the laid-out netlist.
     - Floorplan targets check
