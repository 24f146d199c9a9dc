# -----------------------------------------------------------------------------
# Makefile  Build, layout, hand-off views and sign-off of dsync
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
BUILD        := build/dsync
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null \
                || ls rtl/*.sv)

# $(call content_stamp,NAME,FILES): a file whose date moves only when the content
# of FILES changes, so that steps redo on edits and not on dates.
STAMPS := $(BUILD)/stamps
content_stamp = $(shell mkdir -p $(STAMPS) \
  && sha256sum $(2) > $(STAMPS)/$(1).new 2>&1; \
  cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256 && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; \
  echo $(STAMPS)/$(1).sha256)

include tools/tools.mk

.PHONY: all synth floorplan place cts grt route finish gds views signoff test ci-flow equivalence equivalence-synth early early-synth clean
.PHONY: check-floorplan check-floorplan-fail scan-shift scan-shift-fail check-clamps check-clamps-fail ci-layout four-state
.PHONY: port-clocks port-clocks-fail ir-scaled ir-scaled-fail
all: route

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

FLOW_DIR = $(abspath $(BUILD))/flow
RESULTS  = $(FLOW_DIR)/results/ihp-sg13g2/dsync/base

# The stock flow would rebuild its own synthesis on every call; naming its netlist and
# constraints as old (-o) makes each call go on from the saved databases. The
# floorplan scripts that the stock flow lists as prerequisites are named old too:
# a checkout gives them a new date, and the floorplan stamp below already
# follows their content.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_DIR) \
         DSYNC_BUILD=$(abspath $(BUILD)) $(FLOW_TOOL_VARS) \
         -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc \
         $(addprefix -o $(abspath flow)/,pins.tcl macros.tcl pdn.tcl)

# Inputs of each stage. A stage whose inputs change loses its first database,
# so the flow redoes it and everything after it.
LATE_HOOKS      = flow/scan_stitch.tcl flow/post_cts.tcl flow/clock_drivers.tcl flow/port_latency.tcl flow/reset_tree.tcl flow/eco.tcl flow/final_supplies.tcl
FLOORPLAN_FILES = flow/config.mk tools/tools.mk $(filter-out $(LATE_HOOKS),$(wildcard flow/*.tcl))

$(RESULTS)/.netlist: $(SYNTH_NETLIST) $(call content_stamp,layout_sdc,constraints/flow.sdc constraints/dsync.sdc constraints/scan_ports.tcl)
	mkdir -p $(RESULTS)
	cmp -s $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v || cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/flow.sdc)" > $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb
	touch $@

$(RESULTS)/.floorplan: $(call content_stamp,floorplan,$(FLOORPLAN_FILES))
	rm -f $(RESULTS)/2_1_floorplan.odb
	mkdir -p $(RESULTS) && touch $@

$(RESULTS)/.place: $(call content_stamp,place,flow/scan_stitch.tcl)
	rm -f $(RESULTS)/3_1_place_gp_skip_io.odb
	mkdir -p $(RESULTS) && touch $@

$(RESULTS)/.cts: $(call content_stamp,cts,flow/post_cts.tcl flow/clock_drivers.tcl flow/port_latency.tcl flow/reset_tree.tcl)
	rm -f $(RESULTS)/4_1_cts.odb
	mkdir -p $(RESULTS) && touch $@

$(RESULTS)/.route: $(call content_stamp,route,flow/eco.tcl)
	rm -f $(RESULTS)/5_2_route.odb
	mkdir -p $(RESULTS) && touch $@

$(RESULTS)/.finish: $(call content_stamp,finish,flow/final_supplies.tcl)
	rm -f $(RESULTS)/6_1_fill.odb
	mkdir -p $(RESULTS) && touch $@

STAGE_INPUTS = $(RESULTS)/.netlist $(RESULTS)/.floorplan $(RESULTS)/.place $(RESULTS)/.cts $(RESULTS)/.route $(RESULTS)/.finish

floorplan place cts grt route finish: $(STAGE_INPUTS)
	$(FLOW) $@

# -----------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC
# -----------------------------------------------------------------------------

VIEWS = $(BUILD)/views

# Each corner's timing view is written in a session of its own; with several
# corners loaded, every view would take the slow corner's clock-to-output.
# The flow writes the port driving cells with the slow library's name, which a
# session with another corner alone cannot find, so they are named by cell only.
gds: $(STAGE_INPUTS)
	$(FLOW) finish gds
	sed -i 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $(RESULTS)/6_final.sdc
	for corner in slow typ fast; do \
	  $(FLOW) do-generate_abstract CORNERS=$$corner || exit 1; \
	done
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds   $(VIEWS)/dsync.gds
	cp $(RESULTS)/dsync.lef     $(VIEWS)/dsync.lef
	cp $(RESULTS)/dsync_*.lib   $(VIEWS)/
	cp $(RESULTS)/6_final.v     $(VIEWS)/dsync.v
	cp $(RESULTS)/6_final.spef  $(VIEWS)/dsync.spef
	cp $(RESULTS)/6_final.sdc   $(VIEWS)/dsync.sdc

views: gds

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The finished layout's netlist, the last of the flow, against the RTL.
equivalence: finish
	$(call equivalence,$(RESULTS)/6_final.v)

equivalence-synth: $(SYNTH_NETLIST)
	$(call equivalence,$(SYNTH_NETLIST))

early: place
	$(FLOW) 3_place.odb.def
	signoff run signoff/dsync.toml --early $(RESULTS)/3_place.odb.def

early-synth: $(SYNTH_NETLIST)
	signoff run signoff/dsync.toml --early $(SYNTH_NETLIST)

# The README's test command: specification lock, design, bench, coverage and mutants.
test:
	signoff run signoff/dsync.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# Floorplan and scan targets on the placed design; the twin must see a cell in the notch.
DFT_DIR         = $(BUILD)/dft
FLOORPLAN_ARGS  = --config flow/config.mk --chains $(RESULTS)/scan_chains.txt --upf rtl/dsync.upf
SCAN_SHIFT_ARGS = --chains $(RESULTS)/scan_chains.txt \
                  --liberty $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
CLAMP_ARGS      = --def $(RESULTS)/6_final.def --upf rtl/dsync.upf

check-floorplan: place
	$(FLOW) 3_place.odb.def
	scripts/check_floorplan --def $(RESULTS)/3_place.odb.def $(FLOORPLAN_ARGS)

check-floorplan-fail: place
	$(FLOW) 3_place.odb.def
	mkdir -p $(DFT_DIR)
	awk -f tests/cases/floorplan_into_notch.awk $(RESULTS)/3_place.odb.def > $(DFT_DIR)/notch.def
	! scripts/check_floorplan --def $(DFT_DIR)/notch.def $(FLOORPLAN_ARGS)

# Shift through every chain of the final netlist; the twin must see a cut chain.
scan-shift: finish
	scripts/scan_shift_sim --netlist $(RESULTS)/6_final.v $(SCAN_SHIFT_ARGS) --work $(DFT_DIR)/scan_shift

scan-shift-fail: finish
	mkdir -p $(DFT_DIR)
	sed -f tests/cases/scan_cut_chain.sed $(RESULTS)/6_final.v > $(DFT_DIR)/cut_chain.v
	! scripts/scan_shift_sim --netlist $(DFT_DIR)/cut_chain.v $(SCAN_SHIFT_ARGS) --work $(DFT_DIR)/scan_cut

# Every output of the switched domain through a clamp on VDD; the twin must see a bypassed clamp.
check-clamps: finish
	scripts/check_clamps --netlist $(RESULTS)/6_final.v $(CLAMP_ARGS)

check-clamps-fail: finish
	mkdir -p $(DFT_DIR)
	awk -f tests/cases/clamp_bypass.awk $(RESULTS)/6_final.v > $(DFT_DIR)/clamp_bypass.v
	! scripts/check_clamps --netlist $(DFT_DIR)/clamp_bypass.v $(CLAMP_ARGS)

# CI: the flow through detailed routing, the early sign-off and the floorplan and
# scan targets on the placed design, the finished layout's equivalence with the
# RTL, and the sign-off's router and slack checks on the finished layout, which
# fail on a router violation or negative slack that signoff/pending does not list.
ci-flow: route early check-floorplan check-floorplan-fail equivalence ci-layout

ci-layout: finish
	signoff run signoff/dsync.toml --only routing,slack -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff_ci

# Skew at the port registers of the finished layout in func, against the mean of
# the port registers; the twin must see a late ring register.
PORT_CLOCK_DIR  = $(BUILD)/port_clocks
PORT_CLOCK_ARGS = --def $(RESULTS)/6_final.def --sdc constraints/func.sdc --reference port \
                  --limit clk_core=0.5 --limit clk_ring=1.2 --threads $(THREADS)

port-clocks: finish
	scripts/port_clocks --spef $(RESULTS)/6_final.spef $(PORT_CLOCK_ARGS) --work $(PORT_CLOCK_DIR)

port-clocks-fail: finish
	mkdir -p $(PORT_CLOCK_DIR)
	awk -f tests/cases/clock_leaf_resistance.awk $(RESULTS)/6_final.spef > $(PORT_CLOCK_DIR)/late_leaf.spef
	! scripts/port_clocks --spef $(PORT_CLOCK_DIR)/late_leaf.spef $(PORT_CLOCK_ARGS) --work $(PORT_CLOCK_DIR)/late_leaf

# Static IR drop at 1.25 times the workload's power, from the whole sign-off's
# drop figures; the twin must see a raised VDD_SW drop.
SIGNOFF_OUT    ?= $(BUILD)/signoff_full
IR_SCALED_DIR   = $(BUILD)/ir_scaled
IR_SCALED_ARGS  = --factor 1.25 --limit 2.0

ir-scaled:
	scripts/ir_scaled --signoff $(SIGNOFF_OUT) $(IR_SCALED_ARGS)

ir-scaled-fail:
	mkdir -p $(IR_SCALED_DIR)
	awk -f tests/cases/ir_switched_drop.awk $(SIGNOFF_OUT)/report.json > $(IR_SCALED_DIR)/report.json
	ln -sfn $(abspath $(SIGNOFF_OUT))/ir $(IR_SCALED_DIR)/ir
	! scripts/ir_scaled --signoff $(IR_SCALED_DIR) $(IR_SCALED_ARGS)

# Four-state runs: the domain off and on, and no unknown control output after reset.
four-state:
	bash tools/sim_domain_x.sh
	bash tools/sim_reset_x.sh

# The whole sign-off with the project's own checks; its figures go to
# runs/signoff.csv. Every check runs even when one before it fails, and the
# target fails when any of them did.
OWN_CHECKS = scan-shift scan-shift-fail check-clamps check-clamps-fail check-floorplan check-floorplan-fail \
             port-clocks port-clocks-fail four-state

signoff: gds
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/dsync.toml --record -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in ir-scaled ir-scaled-fail; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Failed:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)
