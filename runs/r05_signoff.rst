..
   -----------------------------------------------------------------------------
   r05_signoff.rst  First whole sign-off and the layout that followed
   -----------------------------------------------------------------------------

===================================================
r05 First whole sign-off and layouts L16 and L17
===================================================

1 Sign-off of layout L14
========================

The whole sign-off ran on layout L14 (commit ef14fd8 for the configuration;
RTL e0d6855) at 7 to 8 cores. It was stopped after 62 minutes, while the
kit's extra DRC rules were still running on one core, so this run has no DRC
result and wrote no record. Every other check had finished. The following
table gives their results.

============  ===========  ================================================================
Check         Result       Finding
============  ===========  ================================================================
lock, design  pass
size          pass         92,904 cells without buffers against 210,000
bench         pass         15 items, payload 1.0 words a cycle, 74.252 M pairs a second
coverage      pass         lines and branches over 90%
mutants       fail         23 of 30 in the 'all' draw (85% needed), 18 of 20 in control
equiv, rtl    pass         final netlist against synthesis and against the RTL
structure     fail         nine reserved JC bits unread and not listed
crossings     fail         no entries yet (19,472 crossings, drafts written)
placement     pass
macros, grid  pass
antenna       pass
routing       pass         no router violation, no open or short
lvs           pass         both supplies, SRAMs as black boxes
slack         fail         setup -0.042 ns on one endpoint (func, func_off, slow corner)
electrical    fail         SRAM A_DOUT up to 256.8 fF against 64 fF; 40 scan ports unbuffered
clocks        fail         port skew 0.699 ns against 0.5 ns, ingress registers late
power         pass         activity of the workload run on the final netlist
ir            fail         VDD 3.17%, VSS 1.73%, VDD_SW 0.32% against 1.6%
gatesim       fail         the bench judged outputs before the first reset had acted
============  ===========  ================================================================

The structure and crossing entries were then written and passed on the same
layout (a run of those two checks alone). The bench was corrected so that no
output is judged before the reset has acted.

2 Layout L16
============

The DOUT capture registers stood up to 350 um from their SRAM pins, because
global placement pulled each bank's registers towards the logic. A script now
places each of the 1,280 registers just outside its macro's halo on its pin's
row after global placement and before every detailed placement. The A_DOUT
nets are at most 13.7 fF by the router's extraction, and the SRAM read path,
the binding path of the plan, gained about 1 ns. The repair keeps a setup
margin of 0.2 ns, because the routed wires read 0.2 to 0.3 ns worse than the
global-route estimate in three trials (0.08 ns left -0.112 and -0.041 ns).
Clamp-driven serializer outputs get their port buffers, and the stitch places
each scan_out gate beside its port.

L16 routed with no router violation. By the flow's own extraction setup is
+0.148 ns with no failing endpoint and hold +0.056 ns. The clamp check passes
(254 outputs through 254 clamps). The floorplan check fails on two findings:
cells and macros take 72.4% of the L against 72%, and R_SW's cell density is
75.4% against 75%. The repair after the clock tree added 90,000 um2 in this
run against 30,000 in a trial, and a smaller margin there left -1.79 ns on
scan_en paths at global route.

The sign-off of L16 stopped at once in four checks: the stitch had named each
scan repeater's output net like the repeater, and the netlist reader refused
the duplicate names. The nets now have names of their own (layout L17).

3 Sign-off of layout L17
========================

The whole sign-off ran on layout L17 at 8 cores in 55 minutes, with the kit's
extra DRC rules left out as a release of this size does. Its verdict was
SIGNOFF FAIL. The following table gives each check's result.

============  ===========  ================================================================
Check         Result       Finding
============  ===========  ================================================================
lock, design  pass
size, bench   pass         payload 1.0 words a cycle, 74.252 M pairs a second
coverage      pass         branches 94.8% by the main bench alone
mutants       open         see signoff/pending
crossings     pass         nine items in func and func_off
structure     fail         150 port nets with two drivers, 147 loops (port buffer naming)
equiv, rtl    fail         147 outputs differ, from the same fault
placement     pass
macros, grid  pass
antenna       pass
routing       pass         no router violation, no open or short
drc, lvs      pass         DRC without the kit's extra rules; LVS on VDD and VDD_SW
slack         open         setup -0.011 ns on 1 of 49,098 endpoints, hold met
electrical    pass         A_DOUT nets and port buffers now met
clocks        open         port skew 0.799 ns on 1 of 565 port registers
power         pass
ir            open         VDD 3.24%, VSS 1.69%, VDD_SW 0.38%
gatesim       pass         all runs on both netlists from every start
============  ===========  ================================================================

The report's lines for the open items were these::

  fail setup/func/slow_1p08V_125C: -0.01094 ns (at least 0), gen_chan[2].u_chan.readout.level[1]
       to gen_chan[2].u_chan.readout.gear[70]; 1 of 49098 endpoints miss
  fail port_skew/func/slow_1p08V_125C/clk_core: 0.79865 ns (at most 0.5),
       gen_chan[0].u_chan.readout.ser_freq[19] CLK at 3.455, mean 2.656; 1 of 565 port registers over
  fail drop/VDD: 3.244 % (at most 1.6), 38.9 mV at u_ring.u_regbank.stage_freq[132] (2765.81, 23.171)
  fail drop/VSS: 1.6896 % (at most 1.6), 20.3 mV at clkbuf_6_14_0__2100_ (1410.2, 1961.61)

4 Layout L18
============

The port-buffer script moved each port to a new net and left the inner net
with the port's name, so the netlist written from the DEF joined both drivers.
The inner net is now renamed instead. L18 is otherwise the same layout: the
structure, equivalence and RTL comparison checks pass on it, gate simulation
passes, and its slack, electrical and clock results equal L17's.

5 Not run
=========

The kit's extra DRC rules and the density rules were not run on any layout.
The IR drop of VDD needs a feed for the strip south of R_SW, and the port
register of channel 0's frequency word a balanced clock, in the next layout.
No ECO stage exists yet for the last setup endpoint.
