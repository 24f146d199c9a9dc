# -----------------------------------------------------------------------------
# tools.mk  How each step calls synthesis, layout and equivalence
# -----------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
THREADS ?= 8

# -----------------------------------------------------------------------------
# Synthesis (gatesyn)
# -----------------------------------------------------------------------------

SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/dsync.v
SYNTH_INPUTS  = $(RTL_FILES) constraints/flow.sdc constraints/dsync.sdc tools/synth.tcl

$(SYNTH_NETLIST): $(call content_stamp,synth,$(SYNTH_INPUTS))
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=dsync SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/flow.sdc \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# -----------------------------------------------------------------------------
# Place and route (laypnr under the stock flow)
# -----------------------------------------------------------------------------

# laypnr takes OpenROAD's command line, Tcl and variables, so the stock flow runs on it.
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) CTS_ARGS='$(CTS_TOOL_ARGS)'

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. Left
# free it spread the clk_core registers over 1.6 ns and clocked the ingress
# port registers 0.47 ns after the mean (layout L38); bounded, it balances
# the whole tree (run record r12). The bound is the builder's aim: it warns
# (CTS-0912, CTS-0928) where a tree passes it rather than stopping. CTS_ARGS
# replaces the flow's own arguments, so the cluster size and buffer distance
# of flow/config.mk are repeated here.
CTS_TOOL_ARGS ?= -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
                 -sink_clustering_size 8 -max_skew 0.25

# A Tcl script on the flow's databases, which only laypnr reads
LAYOUT_TCL = $(LAYPNR) -no_init -threads $(THREADS) -exit

# -----------------------------------------------------------------------------
# Equivalence (eqcheck)
# -----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with the netlists one folder below.
EQ_DIR  = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/eqcheck
EQ_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
          $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

# $(call equivalence,NETLIST): proves NETLIST equal to the RTL, with scan held off.
define equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top dsync $(addprefix --lib ,$(EQ_LIBS)) \
	  --remove-port scan_out --threads $(THREADS) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/\(\s*scan_out\s*,/(/; s/output\s+(\[\d+:0\]\s*)?scan_out;/wire $$1scan_out;/' $(1) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
