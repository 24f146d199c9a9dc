# -----------------------------------------------------------------------------
# dsync.toml  Sign-off configuration of the dsync block
# -----------------------------------------------------------------------------

include = "signoff/dsync.limits.toml"
design  = "design.json"

# A flat block of about 100,000 cells with twenty SRAMs takes several times the default time.
patience = 4

# The build folder; another one is judged with -D build=FOLDER.
[vars]
build = "build/dsync"

[files]
synth = "$build/synth/dsync.v"
def   = "$build/flow/results/ihp-sg13g2/dsync/base/6_final.def"
gds   = "$build/flow/results/ihp-sg13g2/dsync/base/6_final.gds"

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
files    = ["tb/dsync_tb_rand.sv", "tb/dsync_tb_client.sv", "tb/dsync_tb_gmp.sv", "tb/dsync_tb_score.sv",
            "tb/dsync_tb_ring.sv", "tb/dsync_jitter_tb.sv"]
plusargs = ["+test=jitter"]

# Rate decision after rate_log2 is lowered within a count; the main bench holds
# its twelve runs already
[[extra_bench]]
top       = "dsync_tb"
files     = ["tb/dsync_tb_rand.sv", "tb/dsync_tb_client.sv", "tb/dsync_tb_gmp.sv", "tb/dsync_tb_demux.sv",
             "tb/dsync_tb_score.sv", "tb/dsync_tb_ring.sv", "tb/dsync_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=rate_lowered"]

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

# -----------------------------------------------------------------------------
# Floorplan held by the chip, and goals of release 1.4
# -----------------------------------------------------------------------------

# The chip's floorplan holds the block's outline, pin shapes and pin order. The
# start is an abstract (header, die, rows and pins) of release 1.2's finished
# DEF, written by scripts/def_abstract, since that layout is an ECO that make
# no longer rebuilds.
[frozen]
start  = "signoff/frozen/dsync_release_1.2.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "releases 1.3 and 1.4 are new layouts inside the outline and pins of release 1.2"

# The clock tree of release 1.4 is designed for insertion delay and hold, and
# the base layers hold spare cells. Setup keeps the specification's aim of
# 0.30 ns and hold becomes a goal at its aim of 0.05 ns. Power may not rise
# above release 1.3's 116.2 mW, and the cell area is release 1.3's goal with
# about 20,000 um2 for the spares.
[[goal]]
figure = "setup_slack_ns"
min    = 0.30

[[goal]]
figure = "hold_slack_ns"
min    = 0.05

[[goal]]
figure = "power_mw"
max    = 116.2

[[goal]]
figure = "cell_area_um2"
max    = 2340000
