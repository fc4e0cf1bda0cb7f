# Tool rules for the functional ECO

.PHONY: eco-synth eco-stage

# synthesis of the patched copy, with the release's script and constraints
eco-synth: $(ECO_SYNTH_NET)
$(ECO_SYNTH_NET): $(ECO_SRC)/.patched \
  $(call eco_signature,synth,tools/synth.tcl $(RTL_SOURCES) $(FUNC_SDC) $(ECO_PATCHES),$(SYNTH_SETTINGS))
	mkdir -p $(dir $@)
	$(call logged,$(GATESYN) tools/synth.tcl $(ECO_SRC)/rtl $@,$(dir $@)synth.log)

# the patch on the release's final database
# FLOW_DIR stays the release's, which the stage reads, and the stage
# writes into ECO_FLOW_DIR.
ECO_LAYOUT_ENV = $(LAYOUT_ENV) ECO_FLOW_DIR=$(ECO_FLOW) ECO_NAME=$(ECO_NAME) ECO_EDITS=$(ECO_BUILD)/edits.txt

eco-stage: $(ECO_FLOW)/final.def
$(ECO_FLOW)/final.def: $(FLOW_DIR)/final.def $(ECO_BUILD)/plan.txt \
  $(call eco_signature,stage,flow/eco_functional.tcl $(TIMING_FILES),$(LAYOUT_SETTINGS))
	mkdir -p $(ECO_FLOW)
	$(call logged,$(ECO_LAYOUT_ENV) $(LAYPNR) -exit flow/eco_functional.tcl,$(ECO_FLOW)/eco.log)
	grep -q '^eco: done$$' $(ECO_FLOW)/eco.log || { tail -n 30 $(ECO_FLOW)/eco.log; exit 1; }
