# Lagginhorn-UFD build

SHELL := /bin/bash
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

PYTHON_IMAGE ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/ufd_tile.toml
SIGNOFF_CORES ?= 8

# rebuild by content
# A stage's output depends on a signature of its input files and settings
# instead of on their dates. The signature is worked out each time make
# starts, and its file is rewritten only when the content differs, so a fresh
# checkout reuses a kept build folder. Arguments: the stage, its input files
# and its settings, each setting quoted. When an input is missing, the stage
# depends on a file that no rule makes, so it stops there.
SIGNATURE_DIR = $(FLOW_DIR)/signatures
signature = $(or $(shell bash scripts/signature.sh $(SIGNATURE_DIR)/$(1).txt $(3) -- $(2)),$(SIGNATURE_DIR)/$(1).missing)

# drop the output of a step that fails
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/checks.mk

.PHONY: all cases model-test bench function early image ci signoff measure handoff clean

all: place

# reference model and bench cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# testbench on the RTL, all runs
bench:
	bash tb/run_bench.sh

# lock, design, bench, coverage and mutants through the sign-off command
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-function

# constraints and taps on the placed design
early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def -j $(SIGNOFF_CORES) --out build/signoff-early

# layout picture of the placed design
image: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_place.odb $(call signature,image,scripts/layout_image.py,'python=$(PYTHON_IMAGE)')
	$(PYTHON_IMAGE) scripts/layout_image.py $(FLOW_DIR)/3_place.def $(FLOW_DIR)/place.png

# continuous integration: model, sign-off function checks, flow through
# placement, floorplan check, equivalence of the placed netlist, early sign-off
ci: model-test function place floorplan-check equiv-place early

# whole sign-off: every stage to GDS, the own simulation checks, the sign-off
# command, then the own measurements of the targets that it does not take
signoff: ci gds reset-xcheck scan-shift
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff || status=1; \
	$(MAKE) measure || status=1; \
	exit $$status

# target figures that sign-off does not measure, on the newest layout stage
measure:
	python3 scripts/measure_targets.py --flow $(FLOW_DIR) --out build/measure

# views for chip integration, from the routed design as it stands
# The rule does not rebuild the layout, so run gds first. Each corner's
# timing model comes from a session of its own, because with several
# corners loaded the fast model gets the slow clock-to-output. The views'
# SDC leaves out the driving cell, which the model would add to every arc.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS := ufd_tile.gds ufd_tile.lef $(foreach corner,$(HANDOFF_CORNERS),ufd_tile_$(corner).lib ufd_tile_$(corner).spef) \
  ufd_tile.v ufd_tile_func.sdc ufd_tile_shift.sdc ufd_tile_clock_report.txt

handoff:
	@for input in final.def final.v final.gds; do \
	  test -s $(FLOW_DIR)/$$input || { echo "handoff: $(FLOW_DIR)/$$input is missing, run make gds first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@echo "handoff: copying the layout, netlist and constraints"
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/ufd_tile.gds
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/ufd_tile.v
	cp $(FUNC_SDC) $(HANDOFF_DIR)/ufd_tile_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF_DIR)/ufd_tile_shift.sdc
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $(HANDOFF_DIR)/views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $$corner corner, log in $(HANDOFF_DIR)/$$corner.log"; \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(FLOW_DIR)/final.def \
	    HANDOFF_SDC=$(HANDOFF_DIR)/views.sdc \
	    HANDOFF_LEF=$$(test $$corner = ss && echo $(HANDOFF_DIR)/ufd_tile.lef) \
	    openroad -exit -no_init -threads 4 flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	    || { tail -n 30 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	  grep -q '^handoff: done$$' $(HANDOFF_DIR)/$$corner.log || { tail -n 30 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	done
	@echo "handoff: measuring the clock tree, log in $(HANDOFF_DIR)/measure.log"
	python3 scripts/measure_targets.py --flow $(FLOW_DIR) --out $(HANDOFF_DIR)/measure --only clock \
	  > $(HANDOFF_DIR)/measure.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/measure.log; exit 1; }
	awk '/^target +value/ { table = 1 } table && /^$$/ { exit } table' $(HANDOFF_DIR)/measure.log \
	  > $(HANDOFF_DIR)/ufd_tile_clock_report.txt
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if test -s $(HANDOFF_DIR)/$$view; then echo "handoff: $$view"; \
	  else echo "handoff: $$view is missing or empty"; status=1; fi; \
	done; \
	grep -q '^insertion_' $(HANDOFF_DIR)/ufd_tile_clock_report.txt || { echo "handoff: no insertion delays in the clock report"; status=1; }; \
	exit $$status

clean:
	rm -rf build/flow build/bench build/signoff-function build/signoff-early build/signoff build/handoff build/measure build/simchecks
