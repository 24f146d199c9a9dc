# -----------------------------------------------------------------------------
# config.mk  Flow settings for dsync on IHP SG13G2
# -----------------------------------------------------------------------------

DSYNC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DSYNC_BUILD ?= $(DSYNC_ROOT)/build/dsync

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = dsync
export DESIGN_NICKNAME = dsync
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES       = $(sort $(wildcard $(DSYNC_ROOT)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(DSYNC_BUILD)/synth/dsync.v
export SDC_FILE            = $(DSYNC_ROOT)/constraints/flow.sdc

# SDC_FILE is gone by the clock tree step, so the hooks read the constraints under this name.
export DSYNC_FLOW_SDC      = $(DSYNC_ROOT)/constraints/flow.sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(SRAM).gds

# Repair works on both corners at once: setup at slow, hold at fast.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES      = $(TYP_LIB_FILES)

export NUM_CORES = 8

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The flow's own floorplan only seeds the rows: the floorplan hook draws the L
# outline from the netlist's area and replaces them.
export CORE_UTILIZATION    = 40

# Outline and switched region of releases 1.0 to 1.2, which the chip's
# floorplan holds: the serializer pins of the switched channels lie under
# their tiles, so R_SW's west edge fixes them too.
export DSYNC_DIE_SIDE = 2842.56
export DSYNC_SW_X1    = 1266.24
export POST_FLOORPLAN_TCL  = $(DSYNC_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS      = $(DSYNC_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(DSYNC_ROOT)/flow/macros.tcl
export MAKE_TRACKS         = $(DSYNC_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL       = $(DSYNC_ROOT)/flow/fastroute.tcl

# Synthesis buffers go before the floorplan is sized; repair adds its own.
export REMOVE_ABC_BUFFERS = 1

# Flops become scan flops before the grid exists; the grid hook then joins the
# ground of R_SW to the core's and checks the supplies.
export PRE_PDN_TCL  = $(DSYNC_ROOT)/flow/scan_swap.tcl
export PDN_TCL      = $(DSYNC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(DSYNC_ROOT)/flow/pdn_join.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY = 0.65

# Timing-driven placement only weights nets. Buffers kept from its repair passes
# formed chains of 20 and more on the reset, scan enable and clamp enable nets;
# the resizer's own repair builds those nets as trees.
export GPL_KEEP_OVERFLOW = 0

# Chains are stitched by location once the cells are placed.
export POST_GLOBAL_PLACE_TCL = $(DSYNC_ROOT)/flow/scan_stitch.tcl

# Cells that repair and the clock tree add are sorted into their power domain
# before every detailed placement of these stages. Stages that repair also set
# the wire capacitance of each corner as sign-off extracts it. The spare cell
# groups are placed and fixed ahead of the clock tree.
export PRE_RESIZE_TCL       = $(DSYNC_ROOT)/flow/repair_setup.tcl
export PRE_DETAIL_PLACE_TCL = $(DSYNC_ROOT)/flow/sw_buffers.tcl
export PRE_CTS_TCL          = $(DSYNC_ROOT)/flow/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DSYNC_ROOT)/flow/repair_setup.tcl

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The library's fanout limit of 8 holds on clock nets too, so leaves take at
# most 8 sinks and the root is buffered every 100 um. The layout tool's call
# gives the tree builder its whole argument list, with these two values and
# its skew bound (tools/tools.mk).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets follow the built tree, so repair after the tree runs in the hook
# once the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DSYNC_ROOT)/flow/post_cts.tcl

# The SRAMs' data and address pins need about 1 ns of hold at the slow corner.
export HOLD_SLACK_MARGIN = 0.1

# Repair after the tree and at global route aims 0.1 ns above zero. Routed
# wires read setup slack up to 0.5 ns below the global route's estimate, which
# the routed ECO takes back by sizing; with the corner capacitance now in the
# estimates, a wider margin only added buffers (run record r08).
export SETUP_SLACK_MARGIN = 0.1

# The worst paths after routing ran through gates with slews of 1.7 to 1.9 ns
# (Liberty allows 2.5), whose delay the estimates before routing missed by up
# to 0.3 ns. Design repair keeps slews under 1.5 ns.
export SLEW_MARGIN = 40

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# TopMetal1 carries the grid's straps over the upright SRAMs at a 22.48 um
# pitch, so signals stop at Metal5.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Setup ECO on the routed wires, by sizing only
export POST_DETAIL_ROUTE_TCL = $(DSYNC_ROOT)/flow/eco.tcl

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# Decap cells break the kit's rule M1.b, so only fill cells are placed.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The final report connects cells by the global rules again; R_SW's cells are
# connected by place before that.
export PRE_FINAL_REPORT_TCL = $(DSYNC_ROOT)/flow/final_supplies.tcl

# Each stage's metrics report costs about half a minute at this size.
export SKIP_REPORT_METRICS = 1
