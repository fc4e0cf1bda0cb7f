# Lagginhorn-UFD build

SHELL := /bin/bash
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

PYTHON_IMAGE ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/ufd_tile.toml
SIGNOFF_CORES ?= 8
# for example --record, to write the run's figures into runs/signoff.csv
SIGNOFF_ARGS ?=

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

.PHONY: all cases model-test bench formal function early image ci signoff measure handoff clean

all: place

# reference model and bench cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# testbench on the RTL, all runs
bench:
	bash tb/run_bench.sh

# guard check handshake proofs of the sequencer and the growth unit
# The sequencer's proof assumes the handshake that the growth unit's proof shows. The
# free_request task drops that assumption and must fail.
formal:
	mkdir -p build/formal
	cd formal && sby -f -d $(CURDIR)/build/formal/grow_handshake grow_handshake.sby
	cd formal && sby -f -d $(CURDIR)/build/formal/ctrl_guard_prove ctrl_guard.sby prove
	cd formal && sby -f -d $(CURDIR)/build/formal/ctrl_guard_free_request ctrl_guard.sby free_request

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

# continuous integration: model, guard handshake proofs, sign-off function checks, flow through
# placement, floorplan check, equivalence of the placed netlist, early sign-off
ci: model-test formal function place floorplan-check equiv-place early

# whole sign-off: every stage to GDS, the own simulation checks, the sign-off
# command, then the own measurements of the targets that it does not take
signoff: ci gds reset-xcheck bench-4state scan-shift
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff || status=1; \
	$(MAKE) measure || status=1; \
	exit $$status

# target figures that sign-off does not measure, on the newest layout stage
measure:
	python3 scripts/measure_targets.py --flow $(FLOW_DIR) --out build/measure

# views for chip integration, from the routed design as it stands
# The rule does not rebuild the layout, so run gds first. Each corner's
# timing model comes from a session of its own, because with several
# corners loaded the fast model gets the slow clock-to-output. The views'
# SDCs leave out the driving cell, which the model would add to every arc.
# The kit has one set of RC rules, so the slow session extracts once and
# every corner gets the same parasitics.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_CLOCK_CORNERS := ss ff
HANDOFF_MODEL_SDC := constraints/func_model.sdc
HANDOFF_VIEWS := ufd_tile.gds ufd_tile.lef ufd_tile.v ufd_tile_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),ufd_tile_$(corner).lib ufd_tile_$(corner).spef) \
  ufd_tile_func.sdc ufd_tile_shift.sdc ufd_tile_func_model.sdc ufd_tile_clock_report.txt \
  ufd_tile_register_port.txt
HANDOFF_SESSION = openroad -exit -no_init -threads 4

handoff:
	@for input in final.def final.gds; do \
	  test -s $(FLOW_DIR)/$$input || { echo "handoff: $(FLOW_DIR)/$$input is missing, run make gds first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	@echo "handoff: copying the layout and the model constraints"
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/ufd_tile.gds
	cp $(HANDOFF_MODEL_SDC) $(HANDOFF_DIR)/ufd_tile_func_model.sdc
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $(HANDOFF_WORK)/func.sdc
	grep -v '^ *set_driving_cell' $(SHIFT_SDC) > $(HANDOFF_WORK)/shift.sdc
	@for step in ss:func tt:func ff:func ss:shift; do \
	  corner=$${step%:*}; mode=$${step#*:}; \
	  first=$$(test $$corner = ss && echo 1 || echo 0); \
	  log=$(HANDOFF_WORK)/$$corner-$$mode.log; \
	  test $$first = 1 || cp $(HANDOFF_DIR)/ufd_tile_ss.spef $(HANDOFF_DIR)/ufd_tile_$$corner.spef; \
	  echo "handoff: $$corner corner, $$mode mode, log in $$log"; \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_FIRST=$$first HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DEF=$(FLOW_DIR)/final.def \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/ufd_tile_$$corner.spef HANDOFF_SDC=$(HANDOFF_WORK)/$$mode.sdc \
	    HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) $(HANDOFF_SESSION) flow/handoff.tcl > $$log 2>&1 \
	    || { tail -n 30 $$log; exit 1; }; \
	  grep -q '^handoff: done$$' $$log || { tail -n 30 $$log; exit 1; }; \
	done
	@echo "handoff: cleaning up the abstract"
	$(PYTHON_IMAGE) scripts/handoff_views.py lef $(HANDOFF_WORK)/abstract.lef $(HANDOFF_DIR)/ufd_tile.lef
	@for corner in $(HANDOFF_CLOCK_CORNERS); do \
	  log=$(HANDOFF_WORK)/clock-$$corner.log; \
	  echo "handoff: insertion delay at $$corner, log in $$log"; \
	  MEASURE_CORNER=$$corner MEASURE_DEF=$(FLOW_DIR)/final.def MEASURE_PARTS=clock \
	    MEASURE_SPEF=$(HANDOFF_DIR)/ufd_tile_$$corner.spef MEASURE_SDC=$(HANDOFF_WORK)/func.sdc \
	    $(HANDOFF_SESSION) scripts/measure_targets.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	done
	python3 scripts/handoff_views.py clock --layout $(FLOW_DIR)/final.def \
	  $(foreach corner,$(HANDOFF_CLOCK_CORNERS),--log $(corner)=$(HANDOFF_WORK)/clock-$(corner).log) \
	  > $(HANDOFF_DIR)/ufd_tile_clock_report.txt
	@echo "handoff: register-port arcs against flat timing"
	python3 scripts/handoff_views.py register \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(HANDOFF_WORK)/$(corner)-func.log=$(HANDOFF_DIR)/ufd_tile_$(corner).lib) \
	  > $(HANDOFF_DIR)/ufd_tile_register_port.txt || { tail -n 20 $(HANDOFF_DIR)/ufd_tile_register_port.txt; exit 1; }
	$(PYTHON_IMAGE) scripts/check_views.py --dir $(HANDOFF_DIR) --views "$(HANDOFF_VIEWS)"

clean:
	rm -rf build/flow build/bench build/formal build/signoff-function build/signoff-early build/signoff build/handoff build/measure build/simchecks
