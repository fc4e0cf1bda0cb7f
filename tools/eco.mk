# Tool rules for the functional ECO

.PHONY: eco-synth eco-stage

# synthesis of the patched copy, with the release's script and constraints
eco-synth: $(ECO_SYNTH_NET)
$(ECO_SYNTH_NET): $(ECO_SRC)/.patched \
  $(call eco_signature,synth,tools/synth.tcl $(RTL_SOURCES) $(FUNC_SDC) $(ECO_PATCHES),$(SYNTH_SETTINGS))
	mkdir -p $(dir $@)
	$(call logged,$(GATESYN) tools/synth.tcl $(ECO_SRC)/rtl $@,$(dir $@)synth.log)

# the patch on the base's final database
# FLOW_DIR stays the release's, ECO_BASE_DIR names the database that the
# stage reads, and the stage writes into ECO_FLOW_DIR. An ECO with scan
# needs the scan procedures of flow/eco_scan.tcl, and its stage does not
# start without them.
ECO_SCAN_SCRIPT ?= flow/eco_scan.tcl
ECO_STAGE_FILES = flow/eco_functional.tcl $(TIMING_FILES) $(if $(filter yes,$(ECO_SCAN)),$(ECO_SCAN_SCRIPT))
ECO_LAYOUT_ENV = $(LAYOUT_ENV) ECO_BASE_DIR=$(ECO_BASE_FLOW) ECO_FLOW_DIR=$(ECO_FLOW) ECO_NAME=$(ECO_NAME) ECO_PLACE=$(ECO_PLACE) ECO_LIMIT_MARGIN=$(ECO_LIMIT_MARGIN) ECO_ISOLATE=$(ECO_ISOLATE) \
  ECO_EDITS=$(ECO_BUILD)/edits.txt ECO_SCAN=$(ECO_SCAN) ECO_SCAN_SCRIPT=$(ECO_SCAN_SCRIPT)

eco-stage: $(ECO_FLOW)/final.def
$(ECO_FLOW)/final.def: $(ECO_BASE_FLOW)/final.def $(ECO_BUILD)/plan.txt \
  $(call eco_signature,stage,$(ECO_STAGE_FILES),$(LAYOUT_SETTINGS) 'place=$(ECO_PLACE)' 'limit_margin=$(ECO_LIMIT_MARGIN)' 'isolate=$(ECO_ISOLATE)')
	mkdir -p $(ECO_FLOW)
	$(call logged,$(ECO_LAYOUT_ENV) $(LAYPNR) -exit flow/eco_functional.tcl,$(ECO_FLOW)/eco.log)
	grep -q '^eco: done$$' $(ECO_FLOW)/eco.log || { tail -n 30 $(ECO_FLOW)/eco.log; exit 1; }
