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
include tools/views.mk

.PHONY: layout-views frozen-abstract
.PHONY: all synth floorplan place cts grt route finish gds views signoff release test ci-flow equivalence equivalence-synth early early-synth clean
.PHONY: check-floorplan check-floorplan-fail check-floorplan-final scan-shift scan-shift-fail check-clamps check-clamps-fail ci-layout four-state
.PHONY: port-clocks port-clocks-fail ir-scaled ir-scaled-fail clock-gates clock-gates-fail area pictures clock-figures overflow-meet overflow-meet-fail
.PHONY: spares spares-fail spares-map reset-skew reset-skew-fail
.PHONY: check-views-source check-views-source-fail check-lef check-lef-fail check-liberty check-liberty-fail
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
LATE_HOOKS      = flow/set_rc.tcl flow/repair_setup.tcl flow/pre_cts.tcl flow/gate_place.tcl flow/spares.tcl flow/sram_clock.tcl flow/scan_stitch.tcl flow/post_cts.tcl flow/scan_heads.tcl flow/scan_order.tcl flow/clock_drivers.tcl flow/clock_slew.tcl flow/gate_loads.tcl flow/port_latency.tcl flow/reset_tree.tcl flow/clock_lift.tcl flow/eco.tcl flow/final_supplies.tcl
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

$(RESULTS)/.place: $(call content_stamp,place,flow/scan_stitch.tcl flow/set_rc.tcl flow/repair_setup.tcl)
	rm -f $(RESULTS)/3_1_place_gp_skip_io.odb
	mkdir -p $(RESULTS) && touch $@

$(RESULTS)/.cts: $(call content_stamp,cts,flow/pre_cts.tcl flow/gate_place.tcl flow/spares.tcl flow/repair_setup.tcl flow/sram_clock.tcl flow/post_cts.tcl flow/scan_heads.tcl flow/scan_order.tcl flow/clock_drivers.tcl flow/clock_slew.tcl flow/gate_loads.tcl flow/port_latency.tcl flow/reset_tree.tcl)
	rm -f $(RESULTS)/4_1_cts.odb
	mkdir -p $(RESULTS) && touch $@

$(RESULTS)/.route: $(call content_stamp,route,flow/eco.tcl flow/clock_lift.tcl flow/set_rc.tcl flow/clock_slew.tcl flow/gate_loads.tcl flow/port_latency.tcl)
	rm -f $(RESULTS)/5_2_route.odb
	mkdir -p $(RESULTS) && touch $@

$(RESULTS)/.finish: $(call content_stamp,finish,flow/final_supplies.tcl)
	rm -f $(RESULTS)/6_1_fill.odb
	mkdir -p $(RESULTS) && touch $@

STAGE_INPUTS = $(RESULTS)/.netlist $(RESULTS)/.floorplan $(RESULTS)/.place $(RESULTS)/.cts $(RESULTS)/.route $(RESULTS)/.finish

floorplan place cts grt route finish: $(STAGE_INPUTS)
	$(FLOW) $@

# -----------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC, UPF and IR reports
# -----------------------------------------------------------------------------

# The finished layout merged with the cells' and SRAMs' layouts, the file
# that drc and lvs judge. The stock flow merges the GDS afresh on every call,
# which writes a new date into it, so the views call the flow only when the
# inputs of a stage have changed.
gds: $(STAGE_INPUTS)
	$(FLOW) finish gds

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.gds &: $(STAGE_INPUTS)
	$(FLOW) finish gds

# Each view is written from the finished layout's DEF in a session of its own.
# The IR reports and the Liberty check rest on a sign-off run of that layout
# in SIGNOFF_OUT. The netlist is the flow's final one, which 'make equivalence'
# proves equal to the RTL. The views do not run that proof again.
SIGNOFF_OUT  ?= $(BUILD)/signoff_full
VIEW_CONFIG  ?= signoff/dsync.toml
VIEW_UPF     ?= rtl/dsync.upf
VIEWS         = $(BUILD)/views
VIEW_WORK     = $(BUILD)/views_work
FINAL         = $(RESULTS)/6_final
VIEW_MODES    = func func_off shift
VIEW_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM          = RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_LEF      = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(SRAM).lef)
VIEW_BLOCKED  = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1

# $(call corner_liberty,CORNER): cell and SRAM Liberty of a corner. The SRAM's
# fast view is characterized at -55 C.
corner_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(PLATFORM_DIR)/lib/$(SRAM)_$(subst m40C,m55C,$(1)).lib

# The kit's extraction rules are nominal, and the sign-off takes 1.12 and 0.88
# times their capacitance for the slow and fast corners.
CAP_SCALE_slow_1p08V_125C = 1.12
CAP_SCALE_typ_1p20V_25C   = 1
CAP_SCALE_fast_1p32V_m40C = 0.88

VIEW_FILES = $(addprefix $(VIEWS)/,dsync.gds dsync.lef dsync.v dsync_pg.v dsync.upf) \
             $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS)/dsync_,$(corner).spef func_$(corner).lib shift_$(corner).lib)) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS)/dsync_$(mode).sdc) \
             $(VIEWS)/ir/dsync_ir_VDD.rpt $(VIEWS)/ir/dsync_ir_VDD_SW.rpt
VIEW_CHECKS = check-views-source check-views-source-fail check-lef check-lef-fail check-liberty check-liberty-fail

# The views of the finished layout
views: layout-views

layout-views: $(VIEW_FILES) $(VIEW_CHECKS)
	cd $(VIEWS) && sha256sum $(patsubst $(VIEWS)/%,%,$(VIEW_FILES)) > SHA256SUMS

.SECONDARY: $(VIEW_WORK)/model_func.sdc $(VIEW_WORK)/model_shift.sdc

# $(call view_session,SCRIPT,LOG): runs a view script, which reads VIEW_* from the environment.
view_session = $(VIEW_TOOL) $(1) > $(2) 2>&1 && grep -q 'SCRIPT FINISHED' $(2) || { tail -20 $(2); exit 1; }

# copies
$(VIEWS)/dsync.gds: $(FINAL).gds
	mkdir -p $(@D) && cp $< $@

$(VIEWS)/dsync.v: $(FINAL).v
	mkdir -p $(@D) && cp $< $@

$(VIEWS)/dsync.upf: $(VIEW_UPF)
	mkdir -p $(@D) && cp $< $@

# Nominal parasitics by the open extractor, which gives the sign-off's own
# parasitics, and the netlist with supply pins, which must hold the same cells
# as the flow's final netlist.
$(VIEW_WORK)/nominal.spef $(VIEWS)/dsync_pg.v &: $(FINAL).def $(FINAL).v scripts/view_parasitics.tcl
	mkdir -p $(VIEW_WORK) $(VIEWS)
	VIEW_LEF="$(VIEW_LEF)" VIEW_DEF=$(FINAL).def VIEW_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	VIEW_SPEF=$(VIEW_WORK)/nominal.spef VIEW_NETLIST=$(VIEWS)/dsync_pg.v \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/view_parasitics.tcl > $(VIEW_WORK)/parasitics.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/parasitics.log; exit 1; }
	grep -q 'SCRIPT FINISHED' $(VIEW_WORK)/parasitics.log
	test "$$(grep -cE '^ (sg13g2|RM_IHP)' $(VIEWS)/dsync_pg.v)" = "$$(grep -cE '^ (sg13g2|RM_IHP)' $(FINAL).v)"

$(VIEWS)/dsync_%.spef: $(VIEW_WORK)/nominal.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(CAP_SCALE_$*) PF/' $< > $@.part
	head -20 $@.part | grep -q '^\*C_UNIT $(CAP_SCALE_$*) PF$$'
	mv $@.part $@

# Each mode's constraints, with the port budgets' reference register named, so
# that the file needs neither the project's scripts nor the sign-off's. The
# drivers are named by cell, so that a session of any corner finds them.
$(VIEWS)/dsync_%.sdc: constraints/%.sdc constraints/dsync.sdc constraints/scan_ports.tcl scripts/view_constraints.tcl \
                      $(FINAL).def $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dsync_$(corner).spef)
	VIEW_LEF="$(VIEW_LEF)" VIEW_DEF=$(FINAL).def VIEW_SDC=$< VIEW_OUT=$(VIEW_WORK)/$*.sdc \
	VIEW_LIBERTY="$(foreach corner,$(VIEW_CORNERS),$(corner) {$(call corner_liberty,$(corner))})" \
	VIEW_SPEF="$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS)/dsync_$(corner).spef)" \
	  $(call view_session,scripts/view_constraints.tcl,$(VIEW_WORK)/constraints_$*.log)
	{ echo "# dsync_$*.sdc: mode $* of block dsync, from $< on the finished layout"; \
	  grep -v -e '^# generated-by' -e '^# libraries' $(VIEW_WORK)/$*.sdc \
	  | sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /'; } > $@.part
	! grep -n -e '^ *source' -e '/opt/' $@.part
	mv $@.part $@

# Timing views: one session for each mode and corner, from the mode's SDC view
# without its port drivers.
$(VIEW_WORK)/model_%.sdc: $(VIEWS)/dsync_%.sdc
	grep -v '^set_driving_cell' $< > $@

# $(call timing_view,MODE,CORNER)
define timing_view
	VIEW_LEF="$(VIEW_LEF)" VIEW_DEF=$(FINAL).def VIEW_LIBERTY="$(call corner_liberty,$(2))" \
	VIEW_SPEF=$(VIEWS)/dsync_$(2).spef VIEW_SDC=$(VIEW_WORK)/model_$(1).sdc \
	VIEW_LIBRARY=dsync_$(1)_$(2) VIEW_OUT=$@ \
	  $(call view_session,scripts/view_timing.tcl,$(VIEW_WORK)/timing_$(1)_$(2).log)
endef

$(VIEWS)/dsync_func_%.lib: $(VIEWS)/dsync_%.spef $(VIEW_WORK)/model_func.sdc scripts/view_timing.tcl
	$(call timing_view,func,$*)

$(VIEWS)/dsync_shift_%.lib: $(VIEWS)/dsync_%.spef $(VIEW_WORK)/model_shift.sdc scripts/view_timing.tcl
	$(call timing_view,shift,$*)

# Abstract: the pins as written, the outline and blockages by lef_abstract.
# Pins are cut out with 0.6 um beside them, the widest spacing of Metal2 and Metal3.
$(VIEWS)/dsync.lef: $(FINAL).def scripts/view_abstract.tcl scripts/lef_abstract
	mkdir -p $(VIEW_WORK) $(VIEWS)
	VIEW_LEF="$(VIEW_LEF)" VIEW_DEF=$(FINAL).def VIEW_OUT=$(VIEW_WORK)/abstract.lef \
	  $(call view_session,scripts/view_abstract.tcl,$(VIEW_WORK)/abstract.log)
	scripts/lef_abstract --lef $(VIEW_WORK)/abstract.lef --def $(FINAL).def --block "$(VIEW_BLOCKED)" \
	  --clearance 0.6 --out $@

# A layout without a sign-off run gets the groups that the views rest on, and
# lvs, which reads the merged GDS, so that the run records the GDS that the
# view source check compares.
$(SIGNOFF_OUT)/report.json: | $(FINAL).def $(FINAL).gds
	signoff run $(VIEW_CONFIG) --only slack,power,ir,lvs -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT)

# IR reports of VDD and VDD_SW, each with VSS, at the workload's power and at
# 1.25 times it, from the sign-off run's own analysis.
$(VIEWS)/ir/dsync_ir_VDD.rpt $(VIEWS)/ir/dsync_ir_VDD_SW.rpt &: $(SIGNOFF_OUT)/report.json scripts/ir_views
	scripts/ir_views --signoff $(SIGNOFF_OUT) --factor 1.25 --rail VDD --rail VDD_SW --out $(VIEWS)/ir

# The layout that the views come from is the one that the sign-off run judged,
# and the SPEF views are its parasitics; the twin must see another layout.
VIEW_SOURCE_ARGS = --layout $(FINAL).def --layout $(FINAL).gds

check-views-source: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dsync_$(corner).spef)
	scripts/check_views_source --signoff $(SIGNOFF_OUT) $(VIEW_SOURCE_ARGS) \
	  $(foreach corner,$(VIEW_CORNERS),--spef $(corner)=$(VIEWS)/dsync_$(corner).spef)

check-views-source-fail:
	mkdir -p $(VIEW_WORK)/other_run
	awk -f tests/cases/report_other_layout.awk $(SIGNOFF_OUT)/report.json > $(VIEW_WORK)/other_run/report.json
	! scripts/check_views_source --signoff $(VIEW_WORK)/other_run $(VIEW_SOURCE_ARGS)

# LEF abstract against the DEF; the twin must see a blockage in the notch and a moved pin.
LEF_CHECK_ARGS = --def $(FINAL).def --block "$(VIEW_BLOCKED)"

check-lef: $(VIEWS)/dsync.lef
	scripts/check_lef --lef $< $(LEF_CHECK_ARGS)

check-lef-fail: $(VIEWS)/dsync.lef
	mkdir -p $(VIEW_WORK)
	awk -f tests/cases/lef_notch_obstruction.awk $< > $(VIEW_WORK)/notch.lef
	! scripts/check_lef --lef $(VIEW_WORK)/notch.lef $(LEF_CHECK_ARGS)

# Liberty views against the sign-off's port timing at every corner; the
# integration notes give the reason for the tolerance. The twin must see an
# optimistic setup arc and an output without arcs.
LIBERTY_CHECK_ARGS = --signoff $(SIGNOFF_OUT) $(addprefix --mode ,$(VIEW_MODES)) --tolerance 0.075 --config $(VIEW_CONFIG) \
                     --cell-liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_CORNER.lib
TIMING_VIEWS       = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dsync_func_$(corner).lib $(VIEWS)/dsync_shift_$(corner).lib) \
                     $(foreach mode,$(VIEW_MODES),$(VIEWS)/dsync_$(mode).sdc)

check-liberty: $(TIMING_VIEWS)
	scripts/check_liberty --views $(VIEWS) $(addprefix --corner ,$(VIEW_CORNERS)) $(LIBERTY_CHECK_ARGS) \
	  --work $(VIEW_WORK)/liberty_check

check-liberty-fail: $(TIMING_VIEWS)
	mkdir -p $(VIEW_WORK)/liberty_twin
	cp $(VIEWS)/dsync_*.sdc $(VIEWS)/dsync_shift_slow_1p08V_125C.lib $(VIEW_WORK)/liberty_twin/
	awk -f tests/cases/liberty_port_arcs.awk $(VIEWS)/dsync_func_slow_1p08V_125C.lib \
	  > $(VIEW_WORK)/liberty_twin/dsync_func_slow_1p08V_125C.lib
	! scripts/check_liberty --views $(VIEW_WORK)/liberty_twin --corner slow_1p08V_125C $(LIBERTY_CHECK_ARGS) \
	  --work $(VIEW_WORK)/liberty_twin/check

# The abstract of release 1.2's finished layout that the sign-off's frozen check
# compares with. It is written from a build of release 1.2 (make signoff at its
# commit) in RELEASE_1_2_BUILD.
RELEASE_1_2_BUILD ?= build-1.2/dsync

frozen-abstract:
	scripts/def_abstract --def $(RELEASE_1_2_BUILD)/eco/results/6_final.def --macro $(SRAM) \
	  --name "the finished layout of release 1.2 (build/dsync/eco/results/6_final.def of make signoff at commit bec3282)" \
	  --out signoff/frozen/dsync_release_1.2.def

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# The pictures of the finished layout: the README's small one of the merged
# GDS, and the specification's placed cells by unit and by supply from its
# DEF, and the track usage per gcell that the router stored at the end of
# global routing.
PYTHON       ?= $(or $(PYTHON_EXE),python3)
PICTURE_DIR   = $(BUILD)/pictures
PICTURE_LEFS  = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

pictures: $(FINAL).gds
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/layout_picture.py $(FINAL).gds doc/images/dsync_layout.png
	$(PYTHON) scripts/layout_cells.py --def $(RESULTS)/6_final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --out doc/images/dsync_cells.png
	DB=$(RESULTS)/5_1_grt.odb GCELLS=$(PICTURE_DIR)/gcells.csv MACROS=$(PICTURE_DIR)/macros.csv \
	  $(LAYOUT_TCL) scripts/route_congestion.tcl > $(PICTURE_DIR)/route_congestion.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/route_congestion.log; exit 1; }
	$(PYTHON) scripts/congestion_picture.py --gcells $(PICTURE_DIR)/gcells.csv \
	  --macros $(PICTURE_DIR)/macros.csv --out doc/images/dsync_congestion.png

# Flow figures of the clock tree at the tree stage (placement estimate) and at
# global route (its estimate), one corner a session, as the run records of the
# clock structure compare them: build/dsync/clock_figures/STAGE_CORNER.log.
CLOCK_FIG_DIR = $(BUILD)/clock_figures
CLOCK_FIG_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
CLOCK_FIG_LIBS_typ  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
CLOCK_FIG_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
CLOCK_FIG_STAGES = 4_cts:placement 5_1_grt:global_routing

clock-figures: grt
	mkdir -p $(CLOCK_FIG_DIR)
	status=0; for stage in $(CLOCK_FIG_STAGES); do for corner in slow typ fast; do \
	  name=$${stage%%:*}; log=$(CLOCK_FIG_DIR)/$${name}_$$corner.log; \
	  CF_DB=$(RESULTS)/$$name.odb CF_CORNER=$$corner CF_PARASITICS=$${stage##*:} \
	  CF_SDC=constraints/flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  CF_LIBS="$$(case $$corner in slow) echo '$(CLOCK_FIG_LIBS_slow)';; typ) echo '$(CLOCK_FIG_LIBS_typ)';; fast) echo '$(CLOCK_FIG_LIBS_fast)';; esac)" \
	  $(LAYOUT_TCL) scripts/clock_figures.tcl > $$log 2>&1 || { tail -5 $$log; status=1; }; \
	  grep -q '^figure hold_buffers' $$log || { echo "clock figures: $$log incomplete"; status=1; }; \
	done; done; exit $$status
	grep -H -E '^figure (insertion_mean|insertion_m..|port_from_mean|clock_pin_slew|hold_buffers)|^worst slack|^Clock ' $(CLOCK_FIG_DIR)/*.log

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
	signoff run signoff/dsync.toml --early $(RESULTS)/3_place.odb.def -j $(THREADS)

early-synth: $(SYNTH_NETLIST)
	signoff run signoff/dsync.toml --early $(SYNTH_NETLIST) -j $(THREADS)

# The README's test command: specification lock, design, bench, coverage and mutants
test:
	signoff run signoff/dsync.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# Floorplan and scan targets on the placed design, and the starting utilization
# on the floorplan once synthesis buffers are removed. The twins must see a cell
# in the notch, and a floorplan far below 62% that no open item lists.
DFT_DIR         = $(BUILD)/dft
FLOORPLAN_DEF   = $(RESULTS)/2_1_floorplan.odb.def
FLOORPLAN_ARGS  = --config flow/config.mk --chains $(RESULTS)/scan_chains.txt --upf rtl/dsync.upf
SCAN_SHIFT_ARGS = --chains $(RESULTS)/scan_chains.txt \
                  --liberty $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
CLAMP_ARGS      = --def $(RESULTS)/6_final.def --upf rtl/dsync.upf

check-floorplan: place
	$(FLOW) 3_place.odb.def
	$(FLOW) 2_1_floorplan.odb.def
	scripts/check_floorplan --def $(RESULTS)/3_place.odb.def --floorplan $(FLOORPLAN_DEF) $(FLOORPLAN_ARGS)

# The same targets on the finished layout, with scan, the trees and every repair in
check-floorplan-final: finish
	$(FLOW) 2_1_floorplan.odb.def
	scripts/check_floorplan --def $(RESULTS)/6_final.def --floorplan $(FLOORPLAN_DEF) $(FLOORPLAN_ARGS)

check-floorplan-fail: place
	$(FLOW) 3_place.odb.def
	$(FLOW) 2_1_floorplan.odb.def
	mkdir -p $(DFT_DIR)
	awk -f tests/cases/floorplan_into_notch.awk $(RESULTS)/3_place.odb.def > $(DFT_DIR)/notch.def
	! scripts/check_floorplan --def $(DFT_DIR)/notch.def --floorplan $(FLOORPLAN_DEF) $(FLOORPLAN_ARGS)
	! scripts/check_floorplan --def $(RESULTS)/3_place.odb.def --floorplan tests/cases/floorplan_start_low.def \
	    --pending tests/cases/pending_other_finding $(FLOORPLAN_ARGS)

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
# fail on a router violation or negative slack that signoff/pending does not
# list.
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
IR_SCALED_DIR   = $(BUILD)/ir_scaled
IR_SCALED_ARGS  = --factor 1.25 --limit 2.0

ir-scaled:
	scripts/ir_scaled --signoff $(SIGNOFF_OUT) $(IR_SCALED_ARGS)

ir-scaled-fail:
	mkdir -p $(IR_SCALED_DIR)
	awk -f tests/cases/ir_switched_drop.awk $(SIGNOFF_OUT)/report.json > $(IR_SCALED_DIR)/report.json
	ln -sfn $(abspath $(SIGNOFF_OUT))/ir $(IR_SCALED_DIR)/ir
	! scripts/ir_scaled --signoff $(IR_SCALED_DIR) $(IR_SCALED_ARGS)

# Flip-flops behind a clock gate, the gates' enable duty in the workload window,
# power by group and cells by kind, from the finished netlist and the whole
# sign-off's power run; the twin must see a gate without enable activity.
CLOCK_GATE_DIR  = $(BUILD)/clock_gates
CLOCK_GATE_ARGS = --netlist $(FINAL).v --min-gated-share $(MIN_GATED_SHARE)
MIN_GATED_SHARE = 80

clock-gates:
	mkdir -p $(CLOCK_GATE_DIR)
	scripts/clock_gates --signoff $(SIGNOFF_OUT) $(CLOCK_GATE_ARGS) --out $(CLOCK_GATE_DIR)/report.txt

clock-gates-fail:
	mkdir -p $(CLOCK_GATE_DIR)/no_enable/activity
	awk -f tests/cases/clock_gates_no_enable.awk $(SIGNOFF_OUT)/activity/activity.tcl > $(CLOCK_GATE_DIR)/no_enable/activity/activity.tcl
	ln -sfn $(abspath $(SIGNOFF_OUT))/power $(CLOCK_GATE_DIR)/no_enable/power
	ln -sfn $(abspath $(SIGNOFF_OUT))/report.json $(CLOCK_GATE_DIR)/no_enable/report.json
	! scripts/clock_gates --signoff $(CLOCK_GATE_DIR)/no_enable $(CLOCK_GATE_ARGS)

# Spare cell groups of the finished layout: mix, ties, open outputs, supply by
# domain, grid and reach; the twin must see an open spare input and a switched
# spare on VDD, and fail on both.
SPARES_DIR  = $(BUILD)/spares
SPARES_ARGS = --netlist $(FINAL).v --chains $(RESULTS)/scan_chains.txt --reach 150

spares: finish
	mkdir -p $(SPARES_DIR)
	scripts/spares --def $(FINAL).def $(SPARES_ARGS) --map $(SPARES_DIR)/groups.csv

spares-fail: finish
	mkdir -p $(SPARES_DIR)
	awk -f tests/cases/spares_open_input.awk $(FINAL).def $(FINAL).def > $(SPARES_DIR)/open_input.def
	scripts/spares --def $(SPARES_DIR)/open_input.def $(SPARES_ARGS) > $(SPARES_DIR)/open_input.txt; test $$? -ne 0
	grep ': input open' $(SPARES_DIR)/open_input.txt
	grep 'on VDD, inside R_SW' $(SPARES_DIR)/open_input.txt

# The integration notes' table of spare groups and the picture of them over
# the outline, both from the spares check on the finished layout
spares-map: finish
	mkdir -p $(SPARES_DIR)
	scripts/spares --def $(FINAL).def $(SPARES_ARGS) --map $(SPARES_DIR)/groups.csv --table doc/spare_groups.rst \
	  --name "the finished layout $(patsubst $(abspath .)/%,%,$(FINAL).def) (make spares-map)"
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/spares_picture.py --def $(FINAL).def --groups $(SPARES_DIR)/groups.csv \
	  --lef $(PLATFORM_DIR)/lef/$(SRAM).lef --reach 150 --out doc/images/dsync_spares.png

# Cell area by class of cell, from synthesis to the finished layout
area: finish
	scripts/area_by_class --synth $(SYNTH_NETLIST) --def $(RESULTS)/6_final.def

# Four-state runs: the domain off and on, and no unknown control output after reset.
four-state:
	bash tools/sim_domain_x.sh
	bash tools/sim_reset_x.sh

# The overflow run's last case, with the top channel's overflow and underflow
# watched inside it, since the ports show the same with or without the
# meeting. The twin moves the case by one cycle and must fail.
overflow-meet:
	bash tools/sim_overflow_meet.sh

overflow-meet-fail:
	! bash tools/sim_overflow_meet.sh +meet_shift=1

# A reset of one domain reaching the other domain's crossing flops at
# different times, modelled around the two reset skew runs, since a
# zero-delay run cannot show it. The twin forces a repeated write and a read
# answered done with its data cleared, and must fail on both.
RESET_SKEW_DIR = $(BUILD)/reset_skew

reset-skew:
	bash tools/sim_reset_skew.sh reset_ring_skew
	bash tools/sim_reset_skew.sh reset_core_skew

reset-skew-fail:
	mkdir -p $(RESET_SKEW_DIR)
	DSYNC_RUN=reset_ring_skew_bad bash tools/sim_reset_skew.sh reset_ring_skew +skew_bad > $(RESET_SKEW_DIR)/ring_bad.txt; test $$? -ne 0
	grep 'the CRC-8 flag set since the last write of 1 was cleared' $(RESET_SKEW_DIR)/ring_bad.txt
	DSYNC_RUN=reset_core_skew_bad bash tools/sim_reset_skew.sh reset_core_skew +skew_bad > $(RESET_SKEW_DIR)/core_bad.txt; test $$? -ne 0
	grep 'read of SCRATCH answered done with 00000000' $(RESET_SKEW_DIR)/core_bad.txt

# The whole sign-off with the project's own checks; its figures go to
# runs/signoff.csv. Every check runs even when one before it fails, and the
# target fails when any of them did.
OWN_CHECKS = scan-shift scan-shift-fail check-clamps check-clamps-fail check-floorplan check-floorplan-fail check-floorplan-final \
             port-clocks port-clocks-fail spares spares-fail four-state overflow-meet overflow-meet-fail \
             reset-skew reset-skew-fail

# 'make release' is the same with the release bars. A release run compares its
# figures with runs/signoff.csv and cannot record them, so it follows a
# recorded run of the same layout whose figures are committed.
SIGNOFF_FLAGS = --record

release: SIGNOFF_FLAGS = --release
release: signoff

signoff: gds
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/dsync.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in ir-scaled ir-scaled-fail clock-gates clock-gates-fail; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Failed:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)
