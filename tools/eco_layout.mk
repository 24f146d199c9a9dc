# -----------------------------------------------------------------------------
# eco_layout.mk  Release 1.2: the ECO on the finished layout (laypnr)
# -----------------------------------------------------------------------------

# The ECO starts from the finished layout of L40 in the flow's results, which
# it only reads, and writes its own layout, netlist, constraints, parasitics
# and chain list to ECO_RESULTS. Each corner's slack of the start and of the
# ECO is read in a session of its own, so that no two corners mix.
ECO_RESULTS = $(ECO_DIR)/results
ECO_START   = $(abspath $(BUILD))/flow/results/ihp-sg13g2/dsync/base
ECO_TIMING  = $(ECO_RESULTS)/timing
ECO_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_FILL    = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The stamp follows the committed inputs alone, so that it reads the same
# before and after a clean build. The start layout is the flow's finished
# one, which the flow writes only when one of its own stages is done again.
ECO_LAYOUT_INPUTS = $(wildcard eco/*.tcl) tools/eco_layout.mk flow/set_rc.tcl flow/fastroute.tcl flow/final_supplies.tcl \
                    $(ECO_PATCHES)
ECO_LAYOUT_FILES  = $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef scan_chains.txt)

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_FILES) $(ECO_RESULTS)/6_final.gds

$(ECO_LAYOUT_FILES) &: $(call content_stamp,eco_layout,$(ECO_LAYOUT_INPUTS)) $(ECO_START)/6_final.def $(ECO_START)/6_final.odb \
                      | $(ECO_SYNTH_NETLIST)
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_TIMING)
	ECO_START=$(abspath $(ECO_START)) ECO_RESULTS=$(abspath $(ECO_RESULTS)) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_SLOW_LIBS="$(call corner_liberty,slow_1p08V_125C)" ECO_FAST_LIBS="$(call corner_liberty,fast_1p32V_m40C)" \
	RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules FILL_CELLS="$(ECO_FILL)" \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(LAYOUT_TCL) eco/eco_layout.tcl > $(ECO_RESULTS)/eco_layout.log 2>&1 \
	  || { tail -20 $(ECO_RESULTS)/eco_layout.log; exit 1; }
	grep -q 'FLW-1024' $(ECO_RESULTS)/eco_layout.log
	status=0; for layout in start eco; do for corner in $(ECO_CORNERS); do \
	  folder=$$([ $$layout = start ] && echo $(ECO_START) || echo $(ECO_RESULTS)); log=$(ECO_TIMING)/$${layout}_$$corner.log; \
	  scale=$$(case $$corner in slow*) echo $(CAP_SCALE_slow_1p08V_125C);; typ*) echo $(CAP_SCALE_typ_1p20V_25C);; \
	                             fast*) echo $(CAP_SCALE_fast_1p32V_m40C);; esac); \
	  libs=$$(case $$corner in slow*) echo '$(call corner_liberty,slow_1p08V_125C)';; typ*) echo '$(call corner_liberty,typ_1p20V_25C)';; \
	                            fast*) echo '$(call corner_liberty,fast_1p32V_m40C)';; esac); \
	  ECO_TIMING_LIBS="$$libs" ECO_TIMING_DB=$$folder/6_final.odb ECO_TIMING_SDC=$$folder/6_final.sdc \
	  ECO_TIMING_SPEF=$$folder/6_final.spef ECO_TIMING_CORNER=$$corner ECO_TIMING_SCALE=$$scale \
	  ECO_TIMING_WORK=$(ECO_TIMING)/$${layout}_$$corner ECO_TIMING_ENDPOINTS=$(ECO_RESULTS)/eco_endpoints.txt \
	    $(LAYPNR) -no_init -threads $(THREADS) -exit eco/eco_timing.tcl > $$log 2>&1 || { tail -5 $$log; status=1; }; \
	  rm -rf $(ECO_TIMING)/$${layout}_$$corner; \
	  grep -q '^figure .* hold_tns' $$log || { echo "ECO timing: $$log incomplete"; status=1; }; \
	done; done; exit $$status
	{ grep -h -o 'ECO: \(cells\|nets\|new cells\|full net\|repair\|hold round\|[0-9]* routed nets held\|[0-9]* of the free nets\|[^ ]* carries\).*' $(ECO_RESULTS)/eco_layout.log; \
	  grep -h -o 'Number of violations = [0-9]*' $(ECO_RESULTS)/eco_layout.log | tail -1; \
	  for corner in $(ECO_CORNERS); do for layout in start eco; do \
	    echo "$$layout $$(grep -h '^figure' $(ECO_TIMING)/$${layout}_$$corner.log | awk '{printf "%s %s %s  ", $$2, $$3, $$4}')"; \
	  done; done; grep -h '^endpoint' $(ECO_TIMING)/eco_*.log; } > $(ECO_RESULTS)/eco_report.txt

# The merged GDS as the flow streams it: the technology file's LEF paths count
# from the DEF's folder, so it is written beside the DEF.
ECO_LYT = $(ECO_RESULTS)/klayout.lyt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $(ECO_LYT) \
	  --lef-files $(VIEW_LEF) --reference-dir $(ECO_RESULTS) --map-files $(wildcard $(PLATFORM_DIR)/*.map)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=dsync -rd in_def=$(abspath $<) \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$(abspath $(ECO_RESULTS))/6_final.part.gds -rd tech_file=$(abspath $(ECO_LYT)) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_RESULTS)/gds_merge.log 2>&1 || { tail -20 $(ECO_RESULTS)/gds_merge.log; exit 1; }
	! grep -i 'error' $(ECO_RESULTS)/gds_merge.log
	mv $(ECO_RESULTS)/6_final.part.gds $@
