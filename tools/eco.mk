# -----------------------------------------------------------------------------
# eco.mk  Release 1.2: synthesis of the patched RTL (gatesyn)
# -----------------------------------------------------------------------------

# The patched RTL is synthesized by the same script as the frozen design. Its
# netlist is not laid out: it is the reference of the ECO's equivalence proof
# and the ECO configuration's files.synth.
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/dsync.v

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/.src $(call content_stamp,eco_synth,constraints/flow.sdc constraints/dsync.sdc tools/synth.tcl)
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=dsync SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=constraints/flow.sdc \
	SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(GATESYN) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_NETLIST)

# -----------------------------------------------------------------------------
# Equivalence of the ECO (eqcheck)
# -----------------------------------------------------------------------------

# $(call eco_equivalence,NETLIST): proves NETLIST equal to the patched RTL, with
# scan held off, in the same job as the frozen design's proof.
ECO_EQ_DIR = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/eco/eqcheck

define eco_equivalence
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
	$(GATESYN) ref --top dsync $(addprefix --lib ,$(EQ_LIBS)) \
	  --remove-port scan_out --threads $(THREADS) \
	  -o $(ECO_EQ_DIR)/in/ref.v --findings $(ECO_EQ_DIR)/in/ref.findings $(ECO_RTL) > $(ECO_EQ_DIR)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/\(\s*scan_out\s*,/(/; s/output\s+(\[\d+:0\]\s*)?scan_out;/wire $$1scan_out;/' $(1) > $(ECO_EQ_DIR)/in/net.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# The patched RTL's own synthesis, a check of the proof set-up
eco-equivalence-synth: $(ECO_SYNTH_NETLIST)
	$(call eco_equivalence,$(ECO_SYNTH_NETLIST))

# The ECO's finished netlist
eco-equivalence: eco-layout
	$(call eco_equivalence,$(ECO_RESULTS)/6_final.v)
