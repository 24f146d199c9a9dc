# -----------------------------------------------------------------------------
# dsync_eco.toml  Sign-off configuration of release 1.2: the ECO on layout L40
# -----------------------------------------------------------------------------

# The same limits as the frozen design. The design is the patched RTL and bench
# that make writes to build/dsync/eco/src (eco/*.patch), the netlist
# for the equivalence proof is the patched RTL's synthesis, and the layout is
# the ECO stage's output on the routed database of L40.
include = "signoff/dsync.limits.toml"
design  = "$build/eco/design.json"

# A flat block of about 100,000 cells with twenty SRAMs takes several times the default time.
patience = 4

# The build folder; another one is judged with -D build=FOLDER.
[vars]
build = "build/dsync"

[files]
synth = "$build/eco/synth/dsync.v"
def   = "$build/eco/results/6_final.def"
gds   = "$build/eco/results/6_final.gds"

# -----------------------------------------------------------------------------
# The ECO against its start, the finished layout of L40 as make rebuilds it
# -----------------------------------------------------------------------------

# Ports, pin shapes, pin order, outline and the place of every start cell stay.
# The netlist and the clock tree change by design: the ECO adds gates and
# flip-flops, hangs the flip-flops on clock leaves and stitches them into scan
# chains. The base layers change where the new cells stand.
[frozen]
start  = "$build/flow/results/ihp-sg13g2/dsync/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 adds STATUS[5] by an ECO on the routed layout of L40; only new cells are placed"

# No start cell moves. The cells added and the nets routed again stay within
# the estimate of the review before the ECO (Qomolangma-DSYNC Design Review,
# section 4, case E14): 133 cells and 379 nets counted, goals 150 and 450.
# The frozen comparison leaves fill cells out of its counts.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "nets_rerouted"
max    = 450

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "func_off"
sdc  = ["constraints/func_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after placement; the ports stand in the RTL with scan_out tied low"

# -----------------------------------------------------------------------------
# Further benches
# -----------------------------------------------------------------------------

# Loop lock and frequency word under frame periods that alternate from frame to frame
[[extra_bench]]
top      = "dsync_jitter_tb"
files    = ["$build/eco/src/tb/dsync_tb_rand.sv", "$build/eco/src/tb/dsync_tb_client.sv", "$build/eco/src/tb/dsync_tb_gmp.sv",
            "$build/eco/src/tb/dsync_tb_score.sv", "$build/eco/src/tb/dsync_tb_ring.sv", "$build/eco/src/tb/dsync_jitter_tb.sv"]
plusargs = ["+test=jitter"]

# -----------------------------------------------------------------------------
# Structure and crossings
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pl_jc[0]", "pl_jc[1]", "pl_jc[2]", "pl_jc[8]", "pl_jc[9]", "pl_jc[10]", "pl_jc[16]", "pl_jc[17]", "pl_jc[18]"]
reason = "bits 2 to 0 of JC4, JC5 and JC6 are reserved and not checked (interface specification, JC octets)"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_pwr.u_core_rsync.meta", "u_pwr.u_core_rsync.held", "u_pwr.u_core_in_ring_rsync.meta", "u_pwr.u_core_in_ring_rsync.held"]
modes  = ["func", "func_off"]
reason = "the core reset pin, released in clk_core and, for the ring's handshake halves, in clk_ring"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_pwr.u_ring_rsync.meta", "u_pwr.u_ring_rsync.held", "u_pwr.u_ring_in_core_rsync.meta", "u_pwr.u_ring_in_core_rsync.held"]
modes  = ["func", "func_off"]
reason = "the ring reset pin, released in clk_ring and, for the core's handshake halves, in clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.wr_req", "u_ring.snap_req", "u_ring.u_regbank.wr_ack", "u_ring.u_regbank.snap_ack"]
reason = "request and acknowledge toggles of the write and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.wr_addr", "u_ring.wr_data"]
reason = "a posted write's address and data, held in clk_ring until the core's acknowledge; the core takes them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_regbank.snap_bank"]
to     = ["u_ring.copy_bank"]
reason = "the snapshot, held in clk_core from its capture until the next request; the ring copies it on the synchronized acknowledge toggle"

# -----------------------------------------------------------------------------
# Power: the chip's TopMetal2 taps on the block's TopMetal1 straps
# -----------------------------------------------------------------------------

# Six VDD and four VDD_SW taps, with VSS dropped beside each, as the integration
# notes give them (section 2); x lies on a strap of the net, in um. Power is
# taken over the workload's measurement window alone, where every channel
# carries 3G-SDI at the peak rate.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

sources.VDD = [
    ["TopMetal1",  423.48, 2400.0],
    ["TopMetal1", 2042.04,   30.0],
    ["TopMetal1",  423.48,  430.0],
    ["TopMetal1", 1120.36, 1500.0],
    ["TopMetal1", 1030.44,  550.0],
    ["TopMetal1", 2109.48, 1270.0],
]
sources.VDD_SW = [
    ["TopMetal1", 1457.56, 550.0],
    ["TopMetal1", 1862.20, 550.0],
    ["TopMetal1", 2244.36, 550.0],
    ["TopMetal1", 2649.00, 550.0],
]
sources.VSS = [
    ["TopMetal1",  412.24, 2400.0],
    ["TopMetal1", 2030.80,   30.0],
    ["TopMetal1",  412.24,  430.0],
    ["TopMetal1", 1109.12, 1500.0],
    ["TopMetal1", 1019.20,  550.0],
    ["TopMetal1", 2098.24, 1270.0],
    ["TopMetal1", 1446.32, 550.0],
    ["TopMetal1", 1850.96, 550.0],
    ["TopMetal1", 2233.12, 550.0],
    ["TopMetal1", 2637.76, 550.0],
]

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The kit's extra rules run on one core for over two hours on this die, beside
# the other checks, so the recorded run of make signoff applies them and a
# release, which leaves them out at this size by the sign-off's own rule,
# follows a recorded run of the same layout.
[decks]
extra_rules = true
