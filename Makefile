# Lagginhorn-UFD build

SHELL := /bin/bash
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

PYTHON_IMAGE ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/ufd_tile.toml
SIGNOFF_CORES ?= 8

include tools/tools.mk
include tools/checks.mk

.PHONY: all cases model-test bench function early image ci signoff measure clean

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
image: $(FLOW_DIR)/3_place.odb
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

clean:
	rm -rf build/flow build/bench build/signoff-function build/signoff-early
