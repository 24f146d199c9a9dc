===============================
Qomolangma-DSYNC Design Review
===============================

The architecture plan was reviewed twice before design work, independently
of its writing, by working concrete cases through it. The first review gave
findings R1 to R11 and the second gave cases S1 to S4 (section 1). The changes
made to the architecture during design and layout were reviewed in the same
way (section 2), and so was the change of the clk_core tree for release 1.1
(section 3). The ECO of release 1.2 was reviewed before it was applied
(section 4).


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

3 Review of the clock structure
===============================

The change of the clk_core tree for release 1.1 was reviewed in the same way,
by working concrete cases through it, twice. The first review took the
proposed designed trunk (taps of one arrival behind a trunk of strong
buffers) before its first layout run; its cases are C1 to C11. The trunk was
built with those fixes as layout L39 and lost to L38's tree (run record r12).
The second review took the tree builder's own tree under a skew aim of
0.25 ns, on the global-route and finished databases of its first layout run
(the layout without the SRAM clock hook); its cases are D1 to D11, and their
fixes went into layout L40 before that was judged by the sign-off. The
reviews read the flow's timer on the stage databases, one corner a session,
and measured stage delays of test cells; cases marked reasoned in them were
not computed. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covering test or run
   * - C1
     - The proposed tap rule (at most 400 sinks within 400 um) gave 225 taps
       on the placement of layout L38, some of 1 to 10 sinks, which the tree
       builder may leave without a tree and which each need several padding
       cells.
     - high
     - Parts under 96 sinks are not split for their span; the trunk of layout
       L39 has 172 taps of 4 (an SRAM group) and 73 to 242 sinks.
     - Tap count in the tree stage's log, L39
   * - C2
     - 120 chain heads on the root net and up to 26 taps on one gate's buffer
       break the fanout limit of 8.
     - high
     - The trunk branches as a tree: at most eight chains a hub, hubs where
       the way first meets each group of taps.
     - Sign-off electrical check; trunk log, L39
   * - C3
     - In L38 the SRAM clock pins arrive about 0.5 ns before the registers
       that feed them, and the data and address pins need that for hold; taps
       held to one arrival remove the lead, so about 1,440 pins would need
       hold cells.
     - high
     - SRAM clock pins get taps of their own aimed 0.5 ns ahead (L39). In the
       adopted tree (L40), a hook after the tree moves each SRAM clock pin to
       a buffer driven from higher up its clock path, 20 pins in all.
     - Hold buffers at global route: 2,235 on L40 against 2,248 on L38
   * - C4
     - About 200 always-on clock sinks lie in the strip south of R_SW; a path
       along the lane north of R_SW would feed them through R_SW, where the
       domain sorting moves the buffers out or leaves always-on cells on VDD
       inside R_SW.
     - high
     - Ways to points south of R_SW run down a lane west of it; the trunk
       hook stops the flow if a trunk cell in R_SW is always-on or drives an
       always-on sink.
     - Trunk domain check, L39; for L40, the walk of the finished tree in the
       review of D7
   * - C5
     - The latest tap is a gated one; with the gates at the centre of their
       channels, every always-on tap needs 0.4 to 0.7 ns of padding.
     - medium
     - The gates stand beside the root and the always-on trunk starts behind
       a matched pair of buffers. Padding still took 1,027 cells on L39,
       since the taps' distance from the root differs by up to 1.1 ns of
       trunk.
     - Balance lines of the tree stage's log, L39
   * - C6
     - Gates moved away from their enable registers lose part of the enable
       path's gain; the scan enable pin of the gates was +0.13 to +0.33 ns at
       the slow corner in L38.
     - low
     - In the adopted tree the gates stay where the placer put them; their
       scan enable pins read +0.47 to +0.78 ns at global route (D5).
     - Flow timing to the gates' enable pins at global route, the tree
       without the SRAM hook
   * - C7
     - The sign-off measures a port register from the mean of all clk_core
       registers, where the flow's port hook uses the port registers' own
       mean; quantized padding, per-tap skew and routing at the notch could
       leave about 0.35 to 0.40 ns.
     - medium
     - The figures of run record r12 and the sign-off's port skew use the
       mean of all registers.
     - Sign-off clocks, L40
   * - C8
     - With little clock path shared between taps, a hold check across taps
       pays the 5% derate on most of the insertion, and scan chains stitched
       by location cross taps everywhere.
     - medium
     - None in the trunk; it took 4,416 hold buffers at global route against
       2,248 (L39), which is one reason it was not adopted.
     - Hold buffers in run record r12
   * - C9
     - 40 to 120 trunk chains of double width leave the notch beside the
       payload pins.
     - medium
     - The trunk branches as a tree (C2). L39 still overflowed 272 tracks at
       global route against 43 for L38.
     - Global-route overflow, L39
   * - C10
     - Hooks after the tree resize tree cells after the balance; cells added
       inside R_SW must be sorted into the domain before dont_touch is set.
     - medium
     - The balance runs before and after the driver hooks; domain sorting,
       then the domain check, then dont_touch.
     - Tree stage log, L39
   * - C11
     - The proposal's counts of port registers (174 ingress, 365 serializer)
       differ from the database (172 and 368).
     - low
     - The record uses the database's 539 port registers.
     - Port latency lines of the tree stage
   * - D1
     - The builder's skew argument of 0.25 ns is an aim that it warns about
       (tools/README.rst, section 4), not a bound: the clk_core registers of L40 span
       0.54 ns at the slow corner at global route.
     - high
     - The specification and the records call it an aim; port-register
       distance is judged by the sign-off and the project's port-clock
       script, both run by make signoff.
     - Sign-off clocks and scripts/port_clocks, L40
   * - D2
     - Mean insertion fell by removing the late tail (the demapper units held
       about 0.25 ns late as useful skew), not by a shallower tree.
     - info
     - Recorded as the cause in run record r12.
     - Run record r12
   * - D3
     - Without a lead, the SRAM read path set the block's worst setup slack
       (+0.30 ns) and every SRAM data pin took a hold cell.
     - high
     - The SRAM clock hook of C3.
     - Sign-off slack and hold buffers, L40
   * - D4
     - Hold cells at the finished layout rose from 3,619 to 4,520 (+19,600
       um2) before the SRAM hook, against 29,700 um2 left under the 72%
       utilization limit.
     - medium
     - The SRAM clock hook; the finished utilization is checked by the
       floorplan targets script.
     - scripts/check_floorplan on the finished layout, L40
   * - D5
     - Gated and always-on branches of the bounded tree agree within 0.09 ns;
       the gates' scan enable pins gain.
     - none
     - None.
     - Flow timing at global route, the tree without the SRAM hook
   * - D6
     - The ingress registers move from 0.47 ns late to up to 0.20 ns early,
       which costs only input setup, where 3.6 ns is spare.
     - low
     - None.
     - Sign-off slack, L40
   * - D7
     - Clock cells in R_SW: on the tree without the SRAM hook all 797 are
       switched and none drives an always-on sink, but only the domain
       sorting after repair makes it so.
     - low
     - None in the flow; listed as a weakness: the floorplan targets script
       does not walk the clock network.
     - LVS on both rails and the four-state domain run in the sign-off of L40
   * - D8
     - The flow's figures need the sign-off's extraction: on L38 the sign-off
       read the worst port register 0.094 ns further out than the flow's
       extraction.
     - medium
     - Adoption waited for the sign-off's timing and clock checks of the
       routed L40.
     - Sign-off slack and clocks, L40
   * - D9
     - The driver hooks after the tree change 35 drivers, after which repair
       keeps the tree as it stands; the tree argument list replaces the
       flow's cluster size and buffer distance.
     - medium
     - The argument list repeats those values, and flow/config.mk says so;
       the hooks stay, since they keep clock-pin slew under the aim.
     - Tree stage log, L40
   * - D10
     - Paths to two registers differ by 20 cells (L38: 18), over the 16 that
       the layout tool warns about.
     - low
     - None; L38 signed off with 18.
     - Sign-off slack, L40
   * - D11
     - Repair rebuilds logic cones, so the finished netlist needs its own
       proof.
     - low
     - None; the sign-off's equivalence check and make equivalence prove the
       finished netlist.
     - Sign-off equiv and rtl, L40


4 Review of the release 1.2 ECO
===============================

Release 1.2 adds the client-lost flag STATUS[5] by an ECO on the routed
database of layout L40, with the RTL change held as a patch. A reviewer
outside the change read the ECO plan and the RTL patch before the ECO was
applied, together with the Qomolangma-DSYNC Interface Specification (sections
4.3, 5, 6.3, 7, 8 and 9, with their release 1.2 text), the Qomolangma-DSYNC
Specification (clocks, crossings, resets, power domains, clamps and scan), the
UPF, the constraints and the ECO's sign-off configuration. The review counted
cells, nets, loads, clock leaves and scan chains in the finished netlist,
design and chain list of L40, and registers and cells in the synthesis of the
release 1.1 RTL and of the patched RTL. It ran scripts/check_clamps on L40,
which found 254 outputs leaving the domain through 254 clamps and passed. It
also simulated one patched channel with a testbench written for the review
and not kept, placing a loss of rate valid or a Cm 0 beat on chosen cycles
around an overflow and an underflow, and a clear on chosen cycles around a
loss. The review did not run the ECO, static timing of the new paths, the
testbench, the four-state runs, the equivalence proof or any sign-off check,
so its hold and load figures are counts and rates taken from L40. The ECO
scripts, written while the review ran, were read only where they build the
snapshot bits. Each finding gives the case, its severity, the fix and the
test or run that must cover it, and stays open until that has landed and
passes. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covering test or run
   * - E1
     - Steps 4 and 5 of the plan add the snapshot and copy flip-flops of
       STATUS[5] and about 25 gates of read path. L40 holds them already.
       Synthesis keeps every register, so snap_bank[773 + 512c] and
       copy_bank[773 + 512c] are placed and stitched, the copy takes the
       snapshot on snap_copy, and the read mux carries the copy to
       read_value[5]. Only the capture is tied off, as D = snap_bank and not
       snap_take. New flip-flops of these names stop the ECO on existing
       instances. Under other names the kept bit still captures 0, and the
       equivalence proof fails.
     - high
     - No change in the ring node. Per channel one a21o, (snap_take[c + 1]
       AND stage_lost[c]) OR the existing gate's output, drives the snapshot
       bit's D pin. The ECO adds 20 flip-flops, not 30, as the patched
       synthesis shows (23,794 registers in release 1.1, 23,814 patched).
     - Equivalence proof of the ECO netlist against the patched synthesis
       and the patched RTL. Sign-off crossings, where the snapshot's entry
       already covers these bits. ring_access reading STATUS[5] (open, E2)
   * - E2
     - The plan has no testbench change. The sign-off's bench group, run on
       the patched RTL with the release 1.1 testbench, passed all 12 runs, so
       the testbench does not look at STATUS[5], and a mutant in any new line
       would survive. The runs are at their limit of 12.
     - high
     - A testbench patch adds checks to existing runs: set by a fall of rate
       valid while Filling and while Running, set by a Cm 0 beat of the
       channel and not by one of another channel, never set by an overflow
       or underflow restart, a disable or a core reset, cleared by a write of
       1 to bit 5 and not by writes of bits [2:0], of bit 5 at another index
       or of another page, read 0 while clamped and 1 again after the clamps
       open.
     - Sign-off bench and mutants of the ECO configuration (open)
   * - E3
     - The plan gives only a loss in the cycle of an overflow. The stop
       reaches the fill count one cycle late and the gearbox two cycles late.
       In the review's runs, with the overflow found in cycle 520, a loss in
       cycle 519 or 520 set STATUS[5] and STATUS[0] and counted one restart,
       one in 521 (the restart) set only STATUS[0], and one in 518 only
       STATUS[5]. With the underflow in cycle 377, a loss in 375, 376 or 377
       set both, in 374 only STATUS[5] and in 378 only STATUS[1].
     - medium
     - The table of the Interface Specification, section 4.3, for release
       1.2 states these cases, and the runs agree with it. The plan's
       sentence refers to that table.
     - Overflow meeting run (make overflow-meet) with a loss placed from two
       cycles before to one cycle after the detection, and the patched
       model's self-test (open)
   * - E4
     - The only new output of a switched channel is status[5], and the plan
       clamps it on VDD. In L40 each channel's enable runs from pass_q[c]
       through the OR with test_mode and a tree of buffers and inverters to
       35 leaf nets (channel 3, one at 8 loads) or 34 (channel 4), and nets
       inside the tree carry the inverse. No net is clamp_pass[c] as such. A
       clamp on an inverted net or on the other channel's tree passes
       scripts/check_clamps, which looks at neither.
     - medium
     - u_clamp_lost takes its B pin from a leaf that already drives B pins of
       its own channel's u_clamp and has fewer than 8 loads, carries the name
       gen_out[c].g_clamp.u_clamp_lost.g_bit[0].u_and of the patched
       synthesis and stands in the always-on row beside bit 4's clamp. Its
       enable register and timing are then those of the 124 clamps, and
       func_off holds it by the same case analysis on pass_q.
     - Equivalence proof, where pass_q[3] and pass_q[4] stay apart.
       scripts/check_clamps on the ECO netlist, 256 outputs through 256
       clamps. Four-state domain run on the patched RTL
   * - E5
     - The UPF needs no new strategy, since ISO_SW3 and ISO_SW4 apply to
       every output of the switched channels with clamp_pass[c] as the
       signal. Its comment names u_clamp as the only clamp instance.
     - low
     - The RTL patch also changes the comment to name u_clamp_lost, and the
       hand-off of release 1.2 takes the UPF of the patched copy.
     - The ECO's clamp check reads the patched UPF
   * - E6
     - Steps 2, 4 and 6 hang each new flip-flop on a neighbour's clock leaf,
       reset net and scan-enable net. In L40, 894 of 3,604 clock leaves,
       1,598 of 4,302 reset nets and 2,142 of 4,614 scan-enable nets already
       have 8 loads, among them the leaves of the restart registers of
       channels 1 and 3 and of stage_flags[5], [15] and [20]. No flip-flop
       outside R_SW takes its clock, reset or scan enable from a driver
       inside it, but the nearest scan-enable net of a register-bank
       flip-flop beside R_SW can be a switched one, which would leave that
       flip-flop unknown in func_off.
     - medium
     - Each net is chosen among those with fewer than 8 loads whose driver
       lies in the flip-flop's own power domain, and lost_sticky and status[5]
       go on one leaf of their status block.
     - Sign-off electrical check. scripts/check_clamps, which fails on a
       switched driver with an always-on load. Scan shift simulation
   * - E7
     - A sink added to a clock leaf delays that leaf for its other sinks by a
       few picoseconds, and step 8 repairs only new cells and nets. L40
       signed off with a hold slack of +0.054 ns, so a path between existing
       registers on a touched leaf can go negative and stay so.
     - medium
     - After the ECO the paths whose registers sit on touched clock leaves or
       reset nets are timed as well, and hold repair may add cells on them
       (within the allowance of E14).
     - Sign-off slack in every mode at the slow and fast corners, ECO
       configuration
   * - E8
     - status[5] to stage_lost on channels 0 to 2 runs from the channel's
       gated tree to the main tree. In L40 the same paths from status[4:0]
       took 5 hold cells on 4 of 15 bits. Over the whole block, 43 of 1,147
       direct register-to-register paths and 597 of 23,794 scan inputs took
       hold cells.
     - medium
     - The estimate keeps 20 hold cells (E14). lost_sticky and status[5]
       share a leaf, as sticky and status do in L40 without hold cells.
     - Sign-off hold at the fast corner in func, func_off and shift
   * - E9
     - The new logic loads existing nets. rep_cm, rep_chan and rep_valid
       have 1 to 3 loads, rate_valid, writing and restart 1 to 5, and
       wr_addr 3 to 7 (wr_addr[9] 7, and [0], [1] and [8] 6). A page compare
       per channel fed straight from wr_addr[15:8] would take wr_addr[9] to
       12. The net of inverted snap_take at the gate of snap_bank[773] has
       8 loads, and the snap_take trees hold both polarities. No ring input
       net gains a load once E1 is fixed.
     - low
     - One shared page decode, as the plan has, or the channel's clr_sticky
       decode net, which the patched synthesis reuses (7 cells for all five
       clr_lost). snap_take is taken from its register's Q. A net at 8
       loads gets a buffer, counted in E14.
     - Sign-off electrical check; equivalence proof
   * - E10
     - The new flip-flops are 16 in the clk_core chains of PD_AON and 2 in
       each switched channel's chains, none on clk_ring. The chains hold 753
       or 754 (clk_core, PD_AON), 669 (PD_SW) and 801 or 802 (clk_ring)
       flops, far below 1,000. Insertion alone cannot end a chain on a
       synchronizer's first stage (these stand in chains 1, 14, 15 and 18),
       and no new flip-flop is a synchronizer. A channel 3 flip-flop stitched
       into a chain of channel 4 passes both scripts/check_floorplan, which
       tells only switched from always-on, and scripts/check_clamps.
     - medium
     - Chains are chosen by clock, power domain and switched channel, the ECO
       only inserts, and it writes the chain list again.
     - scripts/scan_shift_sim on the ECO netlist with its chain list;
       scripts/check_floorplan on the chains; sign-off crossings
   * - E11
     - In the patch a loss wins over clr_lost in the same cycle. clr_lost is
       a register, so it reaches the channel in the cycle after the write is
       applied, and a loss in the write's own cycle is cleared. The review's
       runs showed both. STATUS[2:0] behave the same, while STATUS[4:3] are
       cleared in the write's own cycle, so one write clears [4:3] one
       clk_core cycle before [2:0] and [5].
     - low
     - The Interface Specification, section 6.3, states the clearing cycle of
       the (channel) fields. No RTL change.
     - The patched model's self-test. The testbench cannot place a write on
       one cycle (listed miss tb:status_restart)
   * - E12
     - After a write of 1 to bit 5 the clear reaches stage_lost at the end of
       the third clk_core cycle after the write is applied. A snapshot that
       counts as fresh is requested only after the acknowledge has passed two
       clk_ring flip-flops and is captured four clk_core edges later, no
       earlier than about 99 ns (15 clk_core cycles) after the write. The
       depth is that of STATUS[2:0].
     - none
     - None.
     - ring_access, a read of STATUS right after a clear (open, E2)
   * - E13
     - A core reset clears the flag, stage_lost and the snapshot, and the
       ring's copy keeps an old 1 only while reads are answered retry. A ring
       reset clears the copy and its freshness and keeps the flag. A disable
       resets the channel within two clk_core cycles of the write's apply,
       long before the first fresh snapshot. None of them is a loss, because
       the reset clears writing without a stop.
     - none
     - None.
     - reset_core, reset_ring and chan_enable with STATUS[5] set before and
       read in the first cycles after (open, E2)
   * - E14
     - The plan's size estimate counts 30 flip-flops, 35 cells in the ring
       node that E1 removes, and 30 clock, reset, scan-enable and chain nets
       each for what are 20 flip-flops. Counted from the patched RTL and L40,
       the ECO adds about 133 cells and routes about 379 nets again, as the
       next table shows.
     - medium
     - The ECO configuration's goals become cells_added at most 150 and
       nets_rerouted at most 450, in place of 400 and 800.
     - Sign-off goals and frozen of the ECO configuration; the ECO's run
       record with its counts
   * - E15
     - Step 7 removes the fill cells under each new cell and fills the gaps
       again. If the frozen comparison counts fill cells (L40 has 106,020),
       the removal breaks "no start cell moved or removed", and the new fill,
       about two cells for each new cell, adds about 270 to cells_added. The
       sign-off's help names fill only for the base layers, which suggests
       that the other keeps leave it out, but this was not tried.
     - medium
     - The first ECO database is judged by the frozen and goals checks alone.
       If fill counts, [frozen] lists the fill cells as an exception with
       their reason.
     - signoff run of the ECO configuration with --only frozen,goals
   * - E16
     - The plan places new cells but says nothing of their supply pins. In
       the flow a step before the final report joins open supply pins by
       place and stops if a cell of R_SW is not on VDD_SW. An always-on cell
       that the ECO put in a free site inside R_SW would be joined to VDD_SW.
     - medium
     - The ECO places always-on cells outside R_SW and switched cells inside
       it and in its group, names the cells of channels 3 and 4 under
       gen_chan[c].u_chan, and runs the same supply step.
     - LVS on both rails in the ECO sign-off; scripts/check_clamps
   * - E17
     - The four-state domain run drives every input of a switched channel
       unknown while the domain is off, but the patched channel's new input
       clr_lost is not in its list.
     - low
     - The testbench patch adds clr_lost to the list.
     - Four-state domain run on the patched RTL

The count behind E14 is given in the following table. Each new cell drives one
new net, and the nets that gain or lose a pin are listed beside the cells that
touch them. The loss term is built from registers as the plan has it, at the
plan's 10 gates a channel, and the clear decode as the plan's shared decode.

==============================================  ===========  ==================
Item                                            Cells added  Nets routed again
==============================================  ===========  ==================
Flip-flops, five each of four registers         20           20
Loss term, 10 gates a channel                   50           50 + 105 inputs
Flag update, 2 gates a channel                  10           10
Clamps of channels 3 and 4                      2            2 + 2 leaves
Clear decode, 6 shared and 2 a channel          16           16 + 19 inputs
Snapshot capture, 1 gate a channel              5            5 + 10
Ring node                                       0            0
Hold cells (E8)                                 20           20
Repair buffers                                  10           10
Clock leaves, reset and scan-enable nets        --           60
Scan chain neighbours                           --           20
Nets split by hold and repair cells             --           30
Total                                           133          379
Goal                                            150          450
==============================================  ===========  ==================

The goals leave about 13% over the cell count, and about 20% over the net
count for wires that the router takes up beside the new ones, which the
review did not measure. Fill
cells are not in the table (E15). The patched synthesis builds the same
function with 29 gates beyond those of release 1.1, because it reuses the
packer's decode of the beat and of Cm and the register bank's write decode.
An ECO that finds those nets would add about 80 cells.

The ECO as applied followed E1, E4, E6, E10 and E16, and found and reused
the packer's stop net and the register bank's write decode, as the last
paragraph suggests. The recorded run of make signoff (run record r14) gave
55 cells added, 0 moved and 205 nets routed again, with the frozen check
seeing no fill cell, which settles E15. The covering runs of E2 to E4, E10
and E13 passed there: the patched testbench, the equivalence proofs,
scripts/check_clamps with 256 outputs through 256 clamps, the scan shift and
the four-state domain run. E11 stays a listed miss of the testbench
(tb:lost_clear_cycle in signoff/pending), and E7 was judged only by the
sign-off's totals, hold +0.052 ns at the fast corner. The fix of E17 was not
made: the patched four-state domain run still leaves clr_lost out of the
inputs that it drives unknown while the domain is off.


5 Review of the release 1.3 clock gating
========================================

Release 1.3 gates the clocks of the enable-loaded registers. A reviewer
outside the change read the gating plan before the RTL was changed, with the
Qomolangma-DSYNC Specification, the Interface Specification, the RTL of
release 1.2 and an inventory of its enable-loaded register groups. The
review worked its cases on release 1.2's finished netlist and the files of
its sign-off run: per-instance power, the activity of every pin in the
workload window, the timing tables of the func and shift modes and the
Liberty. It built, timed and simulated nothing, so its timing figures are
projections from release 1.2. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covering test or run
   * - G1
     - The plan priced every gated flip-flop at release 1.2's mean register
       and clock-tree power a flip-flop, 5.95 and 2.56 uW at full clock. The
       largest group, the ring's copy (3,072 flip-flops), runs on clk_ring at
       25 MHz and takes 1.08 uW a flip-flop and 0.23 uW of leaf clock. At its
       duty of 0.25 the plan's method gives 19.6 mW for the copy against
       3.0 mW from the run. The 2.56 uW also holds the trunk (19.0 of the
       60.9 mW), which stays on, and the gates' own power was left out.
     - high
     - The estimate is made per group from its own clock: the power of a
       flip-flop with a static output (6.65 uW on clk_core, 1.08 uW on
       clk_ring), the leaf share of its clock, its duty and the gate's own
       power. It gives 84.5 to 112.0 mW saved.
     - Sign-off power of the release 1.3 layout against the estimate
   * - G2
     - Hold after gating. Chains are stitched by location and most hops will
       cross a gate's branch. In release 1.2 the 749 hops from an ungated
       clk_core leaf to a channel-gated one had fast-corner shift hold of
       0.106 ns at the lowest, and 7.6% of them took a delay cell, against
       0.03% of hops inside one leaf. Removing the multiplexer also takes
       about 0.06 ns from direct paths near the aim (frame Cm 0.126 ns,
       kp and ki 0.117 ns, the snapshot 0.151 ns).
     - medium
     - Budget 15,000 to 29,000 um2 of delay cells in the area estimate.
       Ordering chains inside gate groups was not done.
     - Shift and func hold at the fast and slow corners in the sign-off
       against the +0.05 ns aim, the scan shift run, the count of delay
       cells
   * - G3
     - The group list came from an inventory that differs from synthesis.
       The snapshot bank has 3,072 flip-flops, 512 a page, not about 326,
       since synthesis keeps constant bits. The loop's mean period and
       current Cm (150 bits) were missing, and kp and ki share the sample's
       term with 49 other bits.
     - low
     - The specification's list is taken from the synthesis of the gated
       RTL, by unit.
     - Specification section 16.1, from the synthesis
   * - G4
     - The plan gave the gate's clock pin 0.3 to 0.6 ns ahead of its
       registers. That holds for small groups only. Release 1.2's channel
       gate (2,009 sinks) leads its registers by about 1.2 ns at the slow
       corner, and the 512-bit pages will lead by 0.8 to 1.2 ns. Their
       enables are registers, so no check fails.
     - low
     - The lead is stated as the gate's delay and the tree behind it.
     - Clock-gating setup checks at the slow corner in every mode
   * - G5
     - The rule selected the readout's ser_data (40 bits a channel, duty
       0.479), which are port registers, so one serializer port would sit
       on two clock paths. The saving is 0.85 mW.
     - low
     - Every port register stays on the ungated clock.
     - Port-register skew in the sign-off and scripts/port_clocks

The review also worked resets of each domain alone, the snapshot's capture in
one clk_core cycle and its copy, channels 3 and 4 off and restored, scan
shift, and the enables' setup at the slow corner, and found no fault there.
Its estimate of the savings is given in the following table. It rests on
release 1.2's power by instance, the duty of each hold multiplexer's select
in the workload window, which agrees with the event rates (0.479 of the
cycles a pair, 0.075 a bank write, 0.040 a snapshot, four EAVs and two frame
pulses a channel, no ring access), and the multiplexer area in the netlist.

================================  ===========  ============================  ==============
Item                              Release 1.2  Estimate                      Goal
================================  ===========  ============================  ==============
Power, workload, typical corner   227.7 mW     115.7 to 143.2 mW             at most 150 mW
Cell area without SRAMs           2,474,272    2,229,600 to 2,290,500 um2    at most
                                  um2                                        2,320,000 um2
Flip-flops behind a unit gate     0            17,995 in 573 gates           --
================================  ===========  ============================  ==============

The goals keep 6.8 mW and about 30,000 um2 below the low end of the
estimate, for the repair and tree of a new layout. They stand in place of
the release's own 205 mW and 2,350,000 um2, which the estimate beats.

The gating as built followed G3 and G5: the specification's list is taken
from the gates and the flip-flops behind them in the finished netlist of L42
(446 gates, 18,127 flip-flops, within 1% of the review's 17,995), and every
port register stays on the ungated clock, with the clk_core port registers
within 0.392 ns of their mean at the slow corner. On G1, the sign-off's power
of L42 is 116.2 mW (clock tree 32.3 mW, registers 60.5 mW), at the low end of
the review's range. On G2, the layout holds 2,980 delay cells (46,053 um2)
against release 1.2's 1,081, above the review's budget of 15,000 to
29,000 um2, and hold at the fast corner is +0.003 ns, below the aim of
+0.05 ns (run record r15). Chains were not ordered inside gate groups. On G4,
no gate's enable check is among the eight worst setup paths of L42, whose worst
path is the byte-position loop at +0.301 ns.

6 Review of the release 1.4 clock structure
===========================================

Release 1.4 builds the gated clk_core tree for insertion delay and hold, and
places spare cells in the base layers. A reviewer outside the change read the
plan of the new clock structure and of the spare cells with the Qomolangma-DSYNC
Specification (sections 6 and 16), section 5 of this review, the integration
notes and run record r15, and worked its cases on the finished database of
layout L42 (release 1.3) and the files of its recorded sign-off: the timing
reports of every mode and corner, the power by instance, the flow hooks and a
trace of every clk_core register's clock path at the slow corner. It built
nothing and timed only three clock paths again, so its figures are
projections from L42. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covering test or run
   * - H1
     - The plan's estimate of 1.7 to 1.9 ns counted one gate below the
       trunk. 10,045 of the 20,609 clk_core flip-flops sit behind a channel
       gate, 7,115 of them behind a group gate as well, and the placer had
       put the channel gates far from their channels: the gate of channel 0
       stands 2,356 um from the centroid of its loads, and clock paths
       through the channel gates run up to 3.8 mm against 2.75 mm from the
       port to the farthest flip-flop.
     - high
     - Built: the channel gates copied once for each cluster of 32 loads,
       each copy beside its loads (commit 3b45bbb, layouts L43 to L53). Not
       kept: the builder left the registers up to 1.4 ns apart and the
       project's equivalence job did not prove the copies. Release 1.4 keeps
       release 1.3's tree, and the insertion target stays open.
     - Tree stage log (copies and branch buffers), sign-off mean insertion
       at the slow corner (run record r16)
   * - H2
     - The spread groups break the uniform branch. The six snapshot pages
       (512 flip-flops each) span up to 1,620 by 2,230 um, and 27 other
       gates span over 800 um; one driver would carry over 3.8 mm of wire,
       with an estimated 0.5 to 0.6 ns of slew.
     - medium
     - Built: leaves of at most eight registers within 200 um, middle
       buffers of at most eight leaves within 400 um, branches sized for
       slew before the tree (commit 27d654b), and copies of the wide group
       gates (layouts L44 and L45). Left the flow with the hand-built
       branches.
     - Sign-off clock-pin slew at the typical corner
   * - H3
     - Gate enables lose setup when the gates are clocked earlier: three
       enable checks of L42 fall from +0.41 to +0.54 ns to +0.17 to
       +0.29 ns, below the +0.30 ns aim, while the flow repairs to +0.1 ns.
     - medium
     - None in the flow: the setup goal of +0.30 ns covers the gating
       checks, which the sign-off times with the rest. L45 failed one by
       0.216 ns with 752 gate copies.
     - Sign-off setup at the slow corner in func and func_off
   * - H4
     - A spare flip-flop with its clock tied stops scripts/clock_gates,
       whose trace of every flip-flop's clock must end at a port or a gate,
       and scripts/scan_shift_sim, which wants every flip-flop in a chain.
     - medium
     - Cells named spare_* are set apart by both scripts and counted by
       scripts/spares, which checks their ties.
     - make clock-gates, make scan-shift and make spares with their twins
   * - H5
     - One tielo and one tiehi cannot tie a group of 22 inputs within the
       fanout limit of 8.
     - low
     - Each group has three tielo cells and one tiehi cell.
     - Sign-off fanout check, scripts/spares
   * - H6
     - "Every gate" includes the five channel gates, whose 627 loads would
       break the fanout limit under one driver and hide the SRAM clock pins
       from the SRAM clock hook.
     - low
     - Built as proposed, with a gate copy for each SRAM clock pin taken up
       the tree by the SRAM clock hook (layouts L44 to L53); left the flow
       with the hand-built branches.
     - Tree stage log, sign-off hold into the SRAM pins
   * - H7
     - New buffers without a power domain: 74 gates stand in R_SW, and a
       buffer left as a netlist cell would be placed outside it on VDD.
     - low
     - Every branch cell was marked as a repair cell, which the domain
       sorting puts beside its gate in R_SW; the spare cells of R_SW are
       placed in its fence on VDD_SW.
     - Clamp check and LVS on both rails
   * - H8
     - Port-register skew: L42 misses the 0.30 ns target at every corner
       (0.392, 0.339 and 0.303 ns), and the port hook measured from the
       port registers' own mean and never acted on early registers.
     - medium
     - Built in the port hook (mean of all registers, late registers taken
       up their clock path, early ones behind buffers; commits 3b45bbb and
       27d654b); left with the hand-built branches, so release 1.4 keeps
       release 1.3's hook and the 0.30 ns target stays open.
     - scripts/port_clocks and the sign-off's port skew at every corner

The review found the latest branches of L42 to be top-level gates with slow
gate outputs and deep trees behind them, balanced by padding near the top of
the tree, and not the branches behind the channel gates; the domains of L42
clean; the SRAM clock lead kept by the hook's fallback; shift with every gate
open far from its limits; and no case that puts the plan above release 1.3's
32.3 mW of clock power. Whether the tree builder counts the delay behind a
hand-built branch was left to the layouts. It did not count it closely
enough: the best layout, L43, read a mean insertion of 2.321 ns at the slow
corner, and the others missed setup or hold by the builder's skew between
copied and hand-built branches (run record r16).
