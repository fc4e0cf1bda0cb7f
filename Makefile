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
# the same for the ECO's sign-off alone
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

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

# functional ECOs on the routed release
# The ECO's patches apply to a copy of the sources under build/, so the
# release's files stay as they are and make still rebuilds its database.
# Each ECO lands on the routed database of its base, the release for guard
# (release 1.1) and guard for deadline (release 1.2), and its copy takes the
# patches of every folder in its list, in order. An ECO with override gates
# patches a register whose new input is "X ? constant : old input" with one
# gate instead of a copied cone. An ECO with scan brings its added registers,
# and the plain flops of its base, into the scan chains, and recovers
# thresholds on the cells that the ECOs added. A release net whose driver has
# little setup slack drives its new loads through a buffer; with isolation
# "placed", each net that new cells read is judged again once they are
# placed, by the estimated loss at its release loads.
ECO_NAME ?= guard

guard_BASE          :=
guard_PATCH_DIRS    ?= eco/guard
guard_CONFIG        := signoff/ufd_tile_eco.toml
guard_OVERRIDE      := no
guard_SCAN          := no
guard_PLACE         := pins
guard_LIMIT_MARGIN  := 0
guard_ISOLATE       := driver
guard_SIGNOFF_DIR   := build/signoff-eco
guard_MEASURE_DIR   := build/measure-eco

deadline_BASE        := guard
deadline_PATCH_DIRS  ?= eco/guard eco/deadline
deadline_CONFIG      := signoff/ufd_tile_eco_deadline.toml
deadline_OVERRIDE    := yes
deadline_SCAN        := yes
deadline_PLACE       := nets
deadline_LIMIT_MARGIN := 20
deadline_ISOLATE     := placed
deadline_SIGNOFF_DIR := build/signoff-deadline
deadline_MEASURE_DIR := build/measure-deadline

ECO_BASE        := $($(ECO_NAME)_BASE)
ECO_PATCH_DIRS  := $($(ECO_NAME)_PATCH_DIRS)
ECO_CONFIG      := $($(ECO_NAME)_CONFIG)
ECO_OVERRIDE    := $($(ECO_NAME)_OVERRIDE)
ECO_SCAN        := $($(ECO_NAME)_SCAN)
ECO_PLACE       := $($(ECO_NAME)_PLACE)
ECO_LIMIT_MARGIN := $($(ECO_NAME)_LIMIT_MARGIN)
ECO_ISOLATE     := $($(ECO_NAME)_ISOLATE)
ECO_SIGNOFF_DIR := $($(ECO_NAME)_SIGNOFF_DIR)
ECO_MEASURE_DIR := $($(ECO_NAME)_MEASURE_DIR)
ECO_BUILD     := build/eco/$(ECO_NAME)
ECO_SRC       := $(ECO_BUILD)/src
ECO_FLOW      := $(ECO_BUILD)/flow
ECO_SYNTH_NET := $(ECO_BUILD)/synth/ufd_tile.synth.v
ECO_PATCHES   := $(foreach dir,$(ECO_PATCH_DIRS),$(sort $(wildcard $(dir)/*.patch)))
ECO_SOURCES   := design.json $(sort $(shell find rtl model tb tests -type f ! -name '*.pyc'))

# the base's routed database and netlists
ECO_BASE_FLOW      = $(if $(ECO_BASE),build/eco/$(ECO_BASE)/flow,$(FLOW_DIR))
ECO_BASE_SYNTH_NET = $(if $(ECO_BASE),build/eco/$(ECO_BASE)/synth/ufd_tile.synth.v,$(SYNTH_NET))
ECO_SCAN_CHAINS    = $(if $(filter yes,$(ECO_SCAN)),$(ECO_FLOW)/scan_chains.txt,$(FLOW_DIR)/scan_chains.txt)
ifeq ($(ECO_CONFIG),)
  $(error ECO_NAME $(ECO_NAME) is not in the Makefile's table of ECOs)
endif
eco_signature = $(or $(shell bash scripts/signature.sh $(ECO_BUILD)/signatures/$(1).txt $(3) -- $(2)),$(ECO_BUILD)/signatures/$(1).missing)

include tools/tools.mk
include tools/checks.mk
include tools/eco.mk

.PHONY: all cases model-test bench formal function early image ci signoff signoff-1v0 signoff-1v1 signoff-1v2 \
  measure handoff clean eco eco-deadline eco-config eco-config-check signoff-eco eco-checks handoff-eco uf-depth \
  releases compact-src compact-ci compact-early compact-function compact-checks handoff-1v2 \
  grade-src 1ghz-ci 1ghz-early 1ghz-function 1ghz-checks signoff-2v0 handoff-2v0 handoff-views \
  lef-compare lef-reference-check lef-compare-test lp-src lp-early lp-function lp-ci lp-checks \
  signoff-2v1 handoff-2v1 spare-src spare-early spare-function spare-ci spare-measure spare-checks \
  signoff-2v2 handoff-2v2 signoff-2v3 handoff-2v3 mend-src mend-seed mend-early mend-function mend-ci mend-measure mend-checks

all: place

# reference model and bench cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# testbench on the RTL, all runs
bench:
	bash tb/run_bench.sh

# deepest find of the union-find engine, on the patched RTL of release 1.2
uf-depth:
	$(MAKE) build/eco/deadline/src/.patched ECO_NAME=deadline
	$(MAKE) uf-depth-sim UF_DEPTH_RTL=build/eco/deadline/src/rtl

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

# release 2.0, the compact tile
# The compact build synthesises release 1.2's patched sources (the copy of
# the deadline ECO) and runs the whole flow in a folder of its own with the
# compact floorplan settings. It has no functional ECO stage.
COMPACT_DIR    := build/compact
COMPACT_FLOW   := $(COMPACT_DIR)/flow
COMPACT_SRC    := build/eco/deadline/src
COMPACT_DESIGN := build/eco/deadline/design.json
COMPACT_CONFIG := signoff/ufd_tile_compact.toml
COMPACT_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
COMPACT = $(MAKE) FLOW_DIR=$(COMPACT_FLOW) SYNTH_NET=$(COMPACT_DIR)/synth/ufd_tile.synth.v \
  RTL_DIR=$(COMPACT_SRC)/rtl FLOORPLAN=compact

# release 2.1, the 1 GHz grade of the compact tile
# The grade synthesises release 1.2's patched sources, as release 2.0 does,
# at a core clock of 1,000 ps, and runs the whole flow in a folder of its
# own with release 2.0's outline and pins, constraints of its own and no ECO
# stage. Its design description points at the same copy with the shorter
# period.
GRADE_DIR       := build/1ghz
GRADE_FLOW      := $(GRADE_DIR)/flow
GRADE_SRC       := $(COMPACT_SRC)
GRADE_DESIGN    := $(GRADE_DIR)/design.json
GRADE_CONFIG    := signoff/ufd_tile_1ghz.toml
GRADE_PERIOD_NS := 1.0
GRADE_SDC_DIR   := constraints/1ghz
GRADE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
GRADE = $(MAKE) FLOW_DIR=$(GRADE_FLOW) SYNTH_NET=$(GRADE_DIR)/synth/ufd_tile.synth.v \
  RTL_DIR=$(GRADE_SRC)/rtl FLOORPLAN=1ghz FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc \
  SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc FLOW_ECO=no

# patched sources, cases and the grade's design description
grade-src: compact-src
	$(MAKE) $(GRADE_DESIGN)

$(GRADE_DESIGN): $(COMPACT_DESIGN) scripts/eco_design.py $(GRADE_SDC_DIR)/func.sdc
	mkdir -p $(GRADE_DIR)
	python3 scripts/eco_design.py --source $(GRADE_SRC) --period-ns $(GRADE_PERIOD_NS) \
	  --sdc $(GRADE_SDC_DIR)/func.sdc --out $@

# any flow target of the grade, such as 1ghz-place or 1ghz-gds
1ghz-%: grade-src
	$(GRADE) $*

# constraints and taps on the grade's placement
1ghz-early:
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_FLOW)/3_place.def -j $(SIGNOFF_CORES) --out build/signoff-1ghz-early

# lock, design and bench of the grade through the sign-off command
1ghz-function: grade-src
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-1ghz-function

# grade's flow through placement, its floorplan check against release 2.0's
# pin map, equivalence and early sign-off
1ghz-ci: grade-src
	$(GRADE) place floorplan-check equiv-place
	$(MAKE) 1ghz-early

# release 2.2, the 1 GHz grade with clock gates below the root gates
# Synthesis infers the gates on registers that share an enable, from
# release 1.2's patched sources at 1,000 ps, and the flow runs in a folder
# of its own with the grade's constraints, release 2.0's outline and pins
# and no ECO stage. The gates' test enable is scan_en or test_mode, so the
# equivalence proofs hold both low. The release takes no RTL patch of its
# own: the partner-read patch of eco/partner_reads left two mutants that no
# output of the bench shows (run r22), and LP_PATCHES can name it for a
# trial build.
LP_DIR       := build/1ghz_lp
LP_FLOW      := $(LP_DIR)/flow
LP_SRC       := $(LP_DIR)/src
LP_PATCHES   ?=
LP_DESIGN    := $(LP_DIR)/design.json
LP_CONFIG    := signoff/ufd_tile_1ghz_lp.toml
LP_GATING    := 4:16
LP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
LP = $(MAKE) FLOW_DIR=$(LP_FLOW) SYNTH_NET=$(LP_DIR)/synth/ufd_tile.synth.v \
  RTL_DIR=$(LP_SRC)/rtl FLOORPLAN=1ghz_lp FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc \
  SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc FLOW_ECO=no SYNTH_GATING=$(LP_GATING) \
  EQUIV_CONSTANTS="{scan_en: 0, test_mode: 0}"

# patched sources, cases and the release's design description
# The copy of release 1.2's patched sources takes the release's own
# patches, each of which must apply without fuzz or an offset, and the
# bench is pointed at the copy's cases.
lp-src: grade-src
	$(MAKE) $(LP_DESIGN)

$(LP_SRC)/.patched: $(COMPACT_SRC)/.cases $(LP_PATCHES)
	$(call patched_copy,$(COMPACT_SRC),$(LP_SRC),$(LP_PATCHES),$(LP_DIR),lp)

$(LP_DESIGN): $(LP_SRC)/.patched scripts/eco_design.py $(GRADE_SDC_DIR)/func.sdc
	mkdir -p $(LP_DIR)
	python3 scripts/eco_design.py --source $(LP_SRC) --period-ns $(GRADE_PERIOD_NS) \
	  --sdc $(GRADE_SDC_DIR)/func.sdc --out $@

# any flow target of release 2.2, such as lp-place or lp-gds
lp-%: lp-src
	$(LP) $*

# constraints and taps on release 2.2's placement
lp-early:
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_FLOW)/3_place.def -j $(SIGNOFF_CORES) --out build/signoff-1ghz-lp-early

# lock, design and bench of release 2.2 through the sign-off command
lp-function: lp-src
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-1ghz-lp-function

# release 2.2's flow through placement, its floorplan check against release
# 2.0's pin map, equivalence, early sign-off and function checks
lp-ci: lp-src
	$(LP) place floorplan-check equiv-place
	$(MAKE) lp-early
	$(MAKE) lp-function

# release 2.3, release 2.2 with spare cells and an ID register
# The copy of release 1.2's patched sources takes the ID register's patch
# and its bench checks, and the flow runs in a folder of its own with
# release 2.2's settings, gating and constraints, and spare groups added
# after global placement.
SPARE_DIR       := build/1ghz_spare
SPARE_FLOW      := $(SPARE_DIR)/flow
SPARE_SRC       := $(SPARE_DIR)/src
SPARE_PATCHES   := $(sort $(wildcard eco/id_register/*.patch))
SPARE_DESIGN    := $(SPARE_DIR)/design.json
SPARE_CONFIG    := signoff/ufd_tile_1ghz_spare.toml
SPARE_MIX       := flow/settings/1ghz_spare_mix.tsv
SPARE_MEASURE   := build/measure-1ghz-spare
SPARE_HANDOFF   := build/handoff-2v3
SPARE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
SPARE = $(MAKE) FLOW_DIR=$(SPARE_FLOW) SYNTH_NET=$(SPARE_DIR)/synth/ufd_tile.synth.v \
  RTL_DIR=$(SPARE_SRC)/rtl FLOORPLAN=1ghz_spare FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc \
  SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc FLOW_ECO=no SYNTH_GATING=$(LP_GATING) \
  EQUIV_CONSTANTS="{scan_en: 0, test_mode: 0}"

# patched sources, cases and the release's design description
spare-src: grade-src
	$(MAKE) $(SPARE_DESIGN)

$(SPARE_SRC)/.patched: $(COMPACT_SRC)/.cases $(SPARE_PATCHES)
	@test -n "$(SPARE_PATCHES)" || { echo "spare: eco/id_register holds no patch"; exit 1; }
	$(call patched_copy,$(COMPACT_SRC),$(SPARE_SRC),$(SPARE_PATCHES),$(SPARE_DIR),spare)

$(SPARE_DESIGN): $(SPARE_SRC)/.patched scripts/eco_design.py $(GRADE_SDC_DIR)/func.sdc
	mkdir -p $(SPARE_DIR)
	python3 scripts/eco_design.py --source $(SPARE_SRC) --period-ns $(GRADE_PERIOD_NS) \
	  --sdc $(GRADE_SDC_DIR)/func.sdc --out $@

# any flow target of release 2.3, such as spare-place or spare-gds
spare-%: spare-src
	$(SPARE) $*

# constraints and taps on release 2.3's placement
spare-early:
	$(SIGNOFF) run $(SPARE_CONFIG) --early $(SPARE_FLOW)/3_place.def -j $(SIGNOFF_CORES) --out build/signoff-1ghz-spare-early

# lock, design and bench of release 2.3 through the sign-off command
spare-function: spare-src
	$(SIGNOFF) run $(SPARE_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-1ghz-spare-function

# release 2.3's flow through placement, its floorplan check against release
# 2.0's pin map, equivalence, early sign-off and function checks
spare-ci: spare-src
	$(SPARE) place floorplan-check equiv-place
	$(MAKE) spare-early
	$(MAKE) spare-function

# target measurement of release 2.3, spares included
spare-measure: spare-src
	python3 scripts/measure_targets.py --flow $(SPARE_FLOW) --limits flow/settings/1ghz_spare_targets.toml \
	  --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_DIR)/func.sdc --spare-mix $(SPARE_MIX) \
	  --handoff-netlist $(SPARE_HANDOFF)/ufd_tile.v --out $(SPARE_MEASURE)

# release 2.4, release 2.3 with the pending-window mend
# The copy of release 2.3's patched sources takes the mend and its bench
# check, and the flow runs in a folder of its own with release 2.3's
# settings, spare mix, gating and constraints.
MEND_DIR        := build/1ghz_mend
MEND_FLOW       := $(MEND_DIR)/flow
MEND_SRC        := $(MEND_DIR)/src
MEND_PATCHES    := $(sort $(wildcard eco/pending_window/*.patch))
MEND_DESIGN     := $(MEND_DIR)/design.json
MEND_CONFIG     := signoff/ufd_tile_1ghz_mend.toml
MEND_MEASURE    := build/measure-1ghz-mend
MEND_HANDOFF    := build/handoff
MEND_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
MEND = $(MAKE) FLOW_DIR=$(MEND_FLOW) SYNTH_NET=$(MEND_DIR)/synth/ufd_tile.synth.v \
  RTL_DIR=$(MEND_SRC)/rtl FLOORPLAN=1ghz_mend FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc \
  SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc FLOW_ECO=no SYNTH_GATING=$(LP_GATING) \
  EQUIV_CONSTANTS="{scan_en: 0, test_mode: 0}" CLOCK_SINK_SLEW_PS=$(MEND_CLOCK_SINK_SLEW_PS) \
  PLACE_SEED_DEF=$(SPARE_FLOW)/3_place.def

# A register that placement leaves far from its leaf's other sinks can miss
# sign-off's clock-pin slew at TT, as one BP flop did 40 um from its leaf in
# release 2.4's first layout (62.5 ps against 60 ps). The flow moves such a
# pin to the nearest leaf of its own root once the design is routed. The
# limit is on the flow's own slew at the slow corner, where every other
# register clock pin of that layout read 39 ps or less.
MEND_CLOCK_SINK_SLEW_PS := 50

# patched sources, cases and the release's design description
mend-src: spare-src
	$(MAKE) $(MEND_DESIGN)

$(MEND_SRC)/.patched: $(SPARE_SRC)/.patched $(MEND_PATCHES)
	@test -n "$(MEND_PATCHES)" || { echo "mend: eco/pending_window holds no patch"; exit 1; }
	$(call patched_copy,$(SPARE_SRC),$(MEND_SRC),$(MEND_PATCHES),$(MEND_DIR),mend)

$(MEND_DESIGN): $(MEND_SRC)/.patched scripts/eco_design.py $(GRADE_SDC_DIR)/func.sdc
	mkdir -p $(MEND_DIR)
	python3 scripts/eco_design.py --source $(MEND_SRC) --period-ns $(GRADE_PERIOD_NS) \
	  --sdc $(GRADE_SDC_DIR)/func.sdc --out $@

# release 2.3's placement, whose registers start release 2.4's
# The mend's netlist differs from release 2.3's in a few hundred cells, and
# placed from scratch it took another arrangement of the units, with 5%
# more wire at placement and 3.7% more busy power at the end (run r28).
mend-seed: spare-src
	$(SPARE) place

# any flow target of release 2.4, such as mend-place or mend-gds
mend-%: mend-src mend-seed
	$(MEND) $*

# constraints and taps on release 2.4's placement
mend-early:
	$(SIGNOFF) run $(MEND_CONFIG) --early $(MEND_FLOW)/3_place.def -j $(SIGNOFF_CORES) --out build/signoff-1ghz-mend-early

# lock, design and bench of release 2.4 through the sign-off command
mend-function: mend-src
	$(SIGNOFF) run $(MEND_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-1ghz-mend-function

# release 2.4's flow through placement, its floorplan check against release
# 2.0's pin map, equivalence, early sign-off and function checks
mend-ci: mend-src mend-seed
	$(MEND) place floorplan-check equiv-place
	$(MAKE) mend-early
	$(MAKE) mend-function

# target measurement of release 2.4, spares included
mend-measure: mend-src
	python3 scripts/measure_targets.py --flow $(MEND_FLOW) --limits flow/settings/1ghz_spare_targets.toml \
	  --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_DIR)/func.sdc --spare-mix $(SPARE_MIX) \
	  --handoff-netlist $(MEND_HANDOFF)/ufd_tile.v --out $(MEND_MEASURE)

# own checks of release 2.4, as release 2.3's on its own folders, with the
# ID of revision 2.4
mend-checks: mend-src
	status=0; \
	$(MEND) equiv-final || status=1; \
	$(MAKE) reset-xcheck RESET_XCHECK_RTL=$(MEND_SRC)/rtl RESET_XCHECK_DESIGN=$(MEND_SRC)/design.json \
	  RESET_XCHECK_KIT=$(MEND_SRC)/tb/kit_cells.sv RESET_XCHECK_DIR=$(MEND_DIR)/checks/reset_xcheck || status=1; \
	$(MAKE) bench-4state BENCH_DESIGN=$(MEND_DESIGN) BENCH_INTERNAL=$(MEND_SRC)/tb/ufd_tile_tb_internal.sv \
	  BENCH_4STATE_DIR=$(MEND_DIR)/checks/bench-4state || status=1; \
	$(MAKE) scan-shift SCAN_DESIGN=$(MEND_FLOW)/final.v SCAN_CHAINS=$(MEND_FLOW)/scan_chains.txt \
	  SCAN_DIR=$(MEND_DIR)/checks/scan_shift || status=1; \
	python3 scripts/guard_outcomes.py --design $(MEND_DESIGN) --internal $(MEND_SRC)/tb/ufd_tile_tb_internal.sv \
	  --out $(MEND_DIR)/checks/guard_outcomes || status=1; \
	$(MAKE) metal-rev-check METAL_REV_NETLIST=$(MEND_FLOW)/final.v METAL_REV_ID=0x55462400 \
	  METAL_REV_DIR=$(MEND_DIR)/checks/metal_rev || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) lef-compare || status=1; \
	$(MAKE) mend-measure || status=1; \
	exit $$status

# own checks of release 2.3: equivalence of the final netlist, four-state
# reset and bench at 1,000 ps, scan shift through its netlist, the guard
# outcomes at the three rates, the metal revision on the final netlist, the
# views with the abstract against release 2.0's, and the target
# measurement with the spares, which reads the hand-off netlist
spare-checks: spare-src
	status=0; \
	$(SPARE) equiv-final || status=1; \
	$(MAKE) reset-xcheck RESET_XCHECK_RTL=$(SPARE_SRC)/rtl RESET_XCHECK_DESIGN=$(SPARE_SRC)/design.json \
	  RESET_XCHECK_KIT=$(SPARE_SRC)/tb/kit_cells.sv RESET_XCHECK_DIR=$(SPARE_DIR)/checks/reset_xcheck || status=1; \
	$(MAKE) bench-4state BENCH_DESIGN=$(SPARE_DESIGN) BENCH_INTERNAL=$(SPARE_SRC)/tb/ufd_tile_tb_internal.sv \
	  BENCH_4STATE_DIR=$(SPARE_DIR)/checks/bench-4state || status=1; \
	$(MAKE) scan-shift SCAN_DESIGN=$(SPARE_FLOW)/final.v SCAN_CHAINS=$(SPARE_FLOW)/scan_chains.txt \
	  SCAN_DIR=$(SPARE_DIR)/checks/scan_shift || status=1; \
	python3 scripts/guard_outcomes.py --design $(SPARE_DESIGN) --internal $(SPARE_SRC)/tb/ufd_tile_tb_internal.sv \
	  --out $(SPARE_DIR)/checks/guard_outcomes || status=1; \
	$(MAKE) metal-rev-check METAL_REV_NETLIST=$(SPARE_FLOW)/final.v METAL_REV_ID=0x55462300 \
	  METAL_REV_DIR=$(SPARE_DIR)/checks/metal_rev || status=1; \
	$(MAKE) handoff-2v3 || status=1; \
	$(MAKE) lef-compare HANDOFF_DIR=build/handoff-2v3 || status=1; \
	$(MAKE) spare-measure || status=1; \
	exit $$status

# own checks of release 2.2: equivalence of the final netlist, four-state
# reset and bench at 1,000 ps, scan shift through its netlist, the guard
# outcomes at the three rates, the target measurements with the power
# targets, and the views with the abstract against release 2.0's
lp-checks: lp-src
	status=0; \
	$(LP) equiv-final || status=1; \
	$(MAKE) reset-xcheck RESET_XCHECK_RTL=$(LP_SRC)/rtl RESET_XCHECK_DIR=$(LP_DIR)/checks/reset_xcheck || status=1; \
	$(MAKE) bench-4state BENCH_DESIGN=$(LP_DESIGN) BENCH_INTERNAL=$(LP_SRC)/tb/ufd_tile_tb_internal.sv \
	  BENCH_4STATE_DIR=$(LP_DIR)/checks/bench-4state || status=1; \
	$(MAKE) scan-shift SCAN_DESIGN=$(LP_FLOW)/final.v SCAN_CHAINS=$(LP_FLOW)/scan_chains.txt \
	  SCAN_DIR=$(LP_DIR)/checks/scan_shift || status=1; \
	python3 scripts/guard_outcomes.py --design $(LP_DESIGN) --internal $(LP_SRC)/tb/ufd_tile_tb_internal.sv \
	  --out $(LP_DIR)/checks/guard_outcomes || status=1; \
	python3 scripts/measure_targets.py --flow $(LP_FLOW) --limits flow/settings/1ghz_lp_targets.toml \
	  --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_DIR)/func.sdc --out build/measure-1ghz-lp || status=1; \
	$(MAKE) handoff-2v2 || status=1; \
	$(MAKE) lef-compare HANDOFF_DIR=build/handoff-2v2 || status=1; \
	exit $$status

# abstract of the grade against release 2.0's
# The reference is release 2.0's abstract as make handoff-2v0 writes it,
# and lef-reference-check compares it with a fresh one.
SLOT_LEF := flow/settings/compact_abstract.lef
lef-compare:
	python3 scripts/compare_lef.py --reference $(SLOT_LEF) --candidate $(HANDOFF_DIR)/ufd_tile.lef

lef-reference-check:
	python3 scripts/compare_lef.py --reference $(SLOT_LEF) --candidate build/handoff-2v0/ufd_tile.lef

# the comparison itself, on a reference and changed copies
lef-compare-test:
	bash tests/compare_lef.sh

# own checks of release 2.1: four-state reset and bench at 1,000 ps, scan
# shift through the grade's netlist, the guard outcomes at the three rates,
# the target measurements at 1,000 ps, and the views with the abstract
# against release 2.0's
1ghz-checks: grade-src
	status=0; \
	$(MAKE) reset-xcheck RESET_XCHECK_RTL=$(GRADE_SRC)/rtl RESET_XCHECK_DIR=$(GRADE_DIR)/checks/reset_xcheck || status=1; \
	$(MAKE) bench-4state BENCH_DESIGN=$(GRADE_DESIGN) BENCH_INTERNAL=$(GRADE_SRC)/tb/ufd_tile_tb_internal.sv \
	  BENCH_4STATE_DIR=$(GRADE_DIR)/checks/bench-4state || status=1; \
	$(MAKE) scan-shift SCAN_DESIGN=$(GRADE_FLOW)/final.v SCAN_CHAINS=$(GRADE_FLOW)/scan_chains.txt \
	  SCAN_DIR=$(GRADE_DIR)/checks/scan_shift || status=1; \
	python3 scripts/guard_outcomes.py --design $(GRADE_DESIGN) --internal $(GRADE_SRC)/tb/ufd_tile_tb_internal.sv \
	  --out $(GRADE_DIR)/checks/guard_outcomes || status=1; \
	python3 scripts/measure_targets.py --flow $(GRADE_FLOW) --limits flow/settings/1ghz_targets.toml \
	  --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_DIR)/func.sdc --out build/measure-1ghz || status=1; \
	$(MAKE) handoff-2v1 || status=1; \
	$(MAKE) lef-compare HANDOFF_DIR=build/handoff-2v1 || status=1; \
	exit $$status

# patched sources, cases and design description of release 1.2
compact-src:
	$(MAKE) $(COMPACT_SRC)/.cases $(COMPACT_DESIGN) ECO_NAME=deadline

# any flow target of the compact build, such as compact-place or compact-gds
compact-%: compact-src
	$(COMPACT) $*

# constraints and taps on the compact placement
compact-early:
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/3_place.def -j $(SIGNOFF_CORES) --out build/signoff-compact-early

# lock, design and bench through the sign-off command
compact-function: compact-src
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-compact-function

# compact flow through placement, its floorplan check and equivalence, early
# sign-off and function checks
compact-ci: compact-src
	$(COMPACT) place floorplan-check equiv-place
	$(MAKE) compact-early
	$(MAKE) compact-function

# continuous integration: model, guard handshake proofs, the union-find depth
# bench, release 1.0's function checks, flow through placement, floorplan
# check, equivalence and early sign-off, the abstract comparison's test, then
# the same flow checks, with the function checks of their sources, for
# releases 2.2 and 2.4
# Releases 2.0, 2.1 and 2.3 are left out, because they place the same
# outline with settings that releases 2.2 and 2.4 cover, and `make
# releases` rebuilds them.
ci: model-test formal uf-depth function place floorplan-check equiv-place early lef-compare-test lp-ci mend-ci

# sign-off of release 2.4
# The release run builds release 2.4 alone. The sign-offs of releases 1.0
# to 2.3 are targets of their own.
signoff: mend-src mend-seed
	$(MEND) gds
	status=0; \
	$(SIGNOFF) run $(MEND_CONFIG) -j $(SIGNOFF_CORES) $(MEND_SIGNOFF_ARGS) --out build/signoff-1ghz-mend || status=1; \
	$(MAKE) mend-checks || status=1; \
	exit $$status

# sign-off of release 2.3
signoff-2v3: spare-src
	$(SPARE) gds
	status=0; \
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) $(SPARE_SIGNOFF_ARGS) --out build/signoff-1ghz-spare || status=1; \
	$(MAKE) spare-checks || status=1; \
	exit $$status

# sign-off of release 2.2
signoff-2v2: lp-src
	$(LP) gds
	status=0; \
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_CORES) $(LP_SIGNOFF_ARGS) --out build/signoff-1ghz-lp || status=1; \
	$(MAKE) lp-checks || status=1; \
	exit $$status

# sign-off of release 2.1
signoff-2v1: grade-src
	$(GRADE) gds
	status=0; \
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(GRADE_SIGNOFF_ARGS) --out build/signoff-1ghz || status=1; \
	$(MAKE) 1ghz-checks || status=1; \
	exit $$status

# sign-off of release 2.0
signoff-2v0: compact-src
	$(COMPACT) gds
	status=0; \
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(COMPACT_SIGNOFF_ARGS) --out build/signoff-compact || status=1; \
	$(MAKE) compact-checks || status=1; \
	exit $$status

# own checks of release 2.0: four-state reset and bench on the patched RTL,
# scan shift through the compact netlist, the guard outcomes at the three
# rates and the target measurements of the compact layout
compact-checks: compact-src
	status=0; \
	$(MAKE) reset-xcheck RESET_XCHECK_RTL=$(COMPACT_SRC)/rtl RESET_XCHECK_DIR=$(COMPACT_DIR)/checks/reset_xcheck || status=1; \
	$(MAKE) bench-4state BENCH_DESIGN=$(COMPACT_DESIGN) BENCH_INTERNAL=$(COMPACT_SRC)/tb/ufd_tile_tb_internal.sv \
	  BENCH_4STATE_DIR=$(COMPACT_DIR)/checks/bench-4state || status=1; \
	$(MAKE) scan-shift SCAN_DESIGN=$(COMPACT_FLOW)/final.v SCAN_CHAINS=$(COMPACT_FLOW)/scan_chains.txt \
	  SCAN_DIR=$(COMPACT_DIR)/checks/scan_shift || status=1; \
	python3 scripts/guard_outcomes.py --design $(COMPACT_DESIGN) --internal $(COMPACT_SRC)/tb/ufd_tile_tb_internal.sv \
	  --out $(COMPACT_DIR)/checks/guard_outcomes || status=1; \
	python3 scripts/measure_targets.py --flow $(COMPACT_FLOW) --limits flow/settings/compact_targets.toml \
	  --out build/measure-compact || status=1; \
	exit $$status

# sign-off of release 1.2
# Releases 1.0 and 1.1 are rebuilt as the base databases, without their
# sign-offs, and release 1.2 is then signed off with its own checks.
signoff-1v2: gds eco-deadline
	$(MAKE) signoff-eco ECO_NAME=deadline

# released databases of 1.0 to 2.3, rebuilt and compared with the final DEF
# checksums of their release runs
releases:
	$(MAKE) gds
	$(MAKE) eco-deadline
	$(MAKE) compact-gds
	$(MAKE) 1ghz-gds
	$(MAKE) lp-gds
	$(MAKE) spare-gds
	md5sum -c runs/release-checksums.txt

# sign-off of release 1.0: every stage to GDS, the own simulation checks,
# the sign-off command, then the own measurements of the targets that it
# does not take
signoff-1v0: ci gds reset-xcheck bench-4state scan-shift
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff || status=1; \
	$(MAKE) measure || status=1; \
	exit $$status

# sign-off of release 1.1 after release 1.0's
signoff-1v1: signoff-1v0
	$(MAKE) signoff-eco ECO_NAME=guard

# whole sign-off of an ECO's database, then the own checks of the patched
# copy
signoff-eco: eco
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# own checks of the ECO: four-state reset and bench on the patched RTL, scan
# shift through the ECO's netlist, the guard outcomes at the three rates and
# the target measurements of the ECO's layout
eco-checks: eco
	status=0; \
	$(MAKE) reset-xcheck RESET_XCHECK_RTL=$(ECO_SRC)/rtl RESET_XCHECK_DIR=$(ECO_BUILD)/checks/reset_xcheck || status=1; \
	$(MAKE) bench-4state BENCH_DESIGN=$(ECO_BUILD)/design.json BENCH_INTERNAL=$(ECO_SRC)/tb/ufd_tile_tb_internal.sv \
	  BENCH_4STATE_DIR=$(ECO_BUILD)/checks/bench-4state || status=1; \
	$(MAKE) scan-shift SCAN_DESIGN=$(ECO_FLOW)/final.v SCAN_CHAINS=$(ECO_SCAN_CHAINS) \
	  SCAN_DIR=$(ECO_BUILD)/checks/scan_shift || status=1; \
	python3 scripts/guard_outcomes.py --design $(ECO_BUILD)/design.json --internal $(ECO_SRC)/tb/ufd_tile_tb_internal.sv \
	  --out $(ECO_BUILD)/checks/guard_outcomes || status=1; \
	python3 scripts/measure_targets.py --flow $(ECO_FLOW) --floorplan $(FLOW_DIR)/1_floorplan.def \
	  --layout $(ECO_FLOW)/final.def --out $(ECO_MEASURE_DIR) || status=1; \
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
# The views are those of release 2.4, with the grade's constraints, and its
# spare list. handoff-views takes HANDOFF_FLOW_DIR for another routed
# design, such as release 1.2's build/eco/deadline/flow, with that
# release's constraints.
HANDOFF_FLOW_DIR ?= $(MEND_FLOW)
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_CLOCK_CORNERS := ss ff
HANDOFF_MODEL_SDC ?= constraints/func_model.sdc
HANDOFF_VIEWS := ufd_tile.gds ufd_tile.lef ufd_tile.v ufd_tile_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),ufd_tile_$(corner).lib ufd_tile_$(corner).spef) \
  ufd_tile_func.sdc ufd_tile_shift.sdc ufd_tile_func_model.sdc ufd_tile_clock_report.txt \
  ufd_tile_register_port.txt
HANDOFF_SESSION = openroad -exit -no_init -threads 4

handoff:
	$(MAKE) handoff-views FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc \
	  HANDOFF_MODEL_SDC=$(GRADE_SDC_DIR)/func_model.sdc
	python3 scripts/spare_list.py --layout $(MEND_FLOW)/final.def --mix $(SPARE_MIX) --out $(HANDOFF_DIR)/ufd_tile_spares.txt

# views of release 2.3's database, with its spare list, in a folder of their own
handoff-2v3:
	$(MAKE) handoff-views HANDOFF_FLOW_DIR=$(SPARE_FLOW) HANDOFF_DIR=build/handoff-2v3 \
	  FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc \
	  HANDOFF_MODEL_SDC=$(GRADE_SDC_DIR)/func_model.sdc
	python3 scripts/spare_list.py --layout $(SPARE_FLOW)/final.def --mix $(SPARE_MIX) --out build/handoff-2v3/ufd_tile_spares.txt

# views of release 2.2's database, in a folder of their own
handoff-2v2:
	$(MAKE) handoff-views HANDOFF_FLOW_DIR=$(LP_FLOW) HANDOFF_DIR=build/handoff-2v2 \
	  FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc \
	  HANDOFF_MODEL_SDC=$(GRADE_SDC_DIR)/func_model.sdc

handoff-views:
	@for input in final.def final.gds; do \
	  test -s $(HANDOFF_FLOW_DIR)/$$input || { echo "handoff: $(HANDOFF_FLOW_DIR)/$$input is missing, build that layout first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	@echo "handoff: copying the layout and the model constraints"
	cp $(HANDOFF_FLOW_DIR)/final.gds $(HANDOFF_DIR)/ufd_tile.gds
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
	    HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DEF=$(HANDOFF_FLOW_DIR)/final.def \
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
	  MEASURE_CORNER=$$corner MEASURE_DEF=$(HANDOFF_FLOW_DIR)/final.def MEASURE_PARTS=clock \
	    MEASURE_SPEF=$(HANDOFF_DIR)/ufd_tile_$$corner.spef MEASURE_SDC=$(HANDOFF_WORK)/func.sdc \
	    $(HANDOFF_SESSION) scripts/measure_targets.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	done
	python3 scripts/handoff_views.py clock --layout $(HANDOFF_FLOW_DIR)/final.def \
	  $(foreach corner,$(HANDOFF_CLOCK_CORNERS),--log $(corner)=$(HANDOFF_WORK)/clock-$(corner).log) \
	  > $(HANDOFF_DIR)/ufd_tile_clock_report.txt
	@echo "handoff: register-port arcs against flat timing"
	python3 scripts/handoff_views.py register \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(HANDOFF_WORK)/$(corner)-func.log=$(HANDOFF_DIR)/ufd_tile_$(corner).lib) \
	  > $(HANDOFF_DIR)/ufd_tile_register_port.txt || { tail -n 20 $(HANDOFF_DIR)/ufd_tile_register_port.txt; exit 1; }
	$(PYTHON_IMAGE) scripts/check_views.py --dir $(HANDOFF_DIR) --views "$(HANDOFF_VIEWS)"

# views of release 2.1's database, in a folder of their own
handoff-2v1:
	$(MAKE) handoff-views HANDOFF_FLOW_DIR=$(GRADE_FLOW) HANDOFF_DIR=build/handoff-2v1 \
	  FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc \
	  HANDOFF_MODEL_SDC=$(GRADE_SDC_DIR)/func_model.sdc

# views of release 2.0's database, in a folder of their own
handoff-2v0:
	$(MAKE) handoff-views HANDOFF_FLOW_DIR=$(COMPACT_FLOW) HANDOFF_DIR=build/handoff-2v0

# views of release 1.2's database, in a folder of their own
handoff-1v2:
	$(MAKE) handoff-views HANDOFF_FLOW_DIR=build/eco/deadline/flow HANDOFF_DIR=build/handoff-1v2

# views of release 1.1's database, in a folder of their own
handoff-eco:
	$(MAKE) handoff-views HANDOFF_FLOW_DIR=build/eco/guard/flow HANDOFF_DIR=build/handoff-eco

# patched copy of the sources
# A patch that needs fuzz or an offset stops the copy, since every patch is
# made against the files that the patches before it leave. The bench opens
# its cases by a path from the project's root, where sign-off runs it, so
# the copy's bench is pointed at the copy's cases. Arguments: the folder
# copied, the copy, the patches, the folder of the patch logs and the
# name that the messages begin with.
define patched_copy
	rm -rf $(2) && mkdir -p $(2)
	cp -r $(addprefix $(1)/,rtl model tb tests design.json) $(2)/
	@for patch in $(abspath $(3)); do \
	  echo "$(5): applying $$patch"; \
	  log=$(4)/$$(basename $$(dirname $$patch))-$$(basename $$patch .patch).log; \
	  patch -p1 -N --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch -d $(2) \
	    -i $$patch > $$log 2>&1 || { cat $$log; echo "$(5): $$patch does not apply"; exit 1; }; \
	  if grep -q -i -e fuzz -e offset $$log; then cat $$log; echo "$(5): $$patch applies only with fuzz or an offset"; exit 1; fi; \
	done
	@test "$$(grep -c '"$(patsubst ./%,%,$(1)/)tests/cases/"' $(2)/tb/ufd_tile_tb.sv)" = 1 \
	  || { echo "$(5): the bench does not open its cases at exactly one place"; exit 1; }
	sed -i 's|"$(patsubst ./%,%,$(1)/)tests/cases/"|"$(2)/tests/cases/"|' $(2)/tb/ufd_tile_tb.sv
	touch $(2)/.patched
endef

$(ECO_SRC)/.patched: $(call eco_signature,src,$(ECO_SOURCES) $(ECO_PATCHES))
	@for dir in $(ECO_PATCH_DIRS); do \
	  ls $$dir/*.patch > /dev/null 2>&1 || { echo "eco: $$dir holds no patch"; exit 1; }; \
	done
	$(call patched_copy,.,$(ECO_SRC),$(ECO_PATCHES),$(ECO_BUILD),eco)

# bench cases of the patched model
$(ECO_SRC)/.cases: $(ECO_SRC)/.patched
	@echo "eco: generating the cases in $(ECO_SRC), log in $(ECO_BUILD)/cases.log"
	cd $(ECO_SRC) && python3 model/gen_cases.py > ../cases.log 2>&1 || { tail -n 30 ../cases.log; exit 1; }
	touch $@

# design description of the patched copy, for the ECO's sign-off
$(ECO_BUILD)/design.json: $(ECO_SRC)/.patched scripts/eco_design.py
	python3 scripts/eco_design.py --source $(ECO_SRC) --out $@

# plan of the patch from the synthesised difference
# The budget allows for a quarter more cells than the cones hold, for
# timing repair, and half as many nets again as the patch routes, for
# the neighbours that the router moves to make way. A new net with many
# loads, such as an abort register's output, is budgeted a buffer for
# every ECO_BUFFER_FANOUT loads at each level of its tree. An ECO on
# another ECO also lists the cells that its bases added, for threshold
# recovery.
ECO_REPAIR_ALLOWANCE ?= 0.25
ECO_ROUTER_ALLOWANCE ?= 0.5
ECO_BUFFER_FANOUT    ?= 12
ECO_PLAN_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef)
ECO_PLAN_OPTIONS := $(if $(filter yes,$(ECO_OVERRIDE)),--override-gates --reuse-nets) $(if $(filter yes,$(ECO_SCAN)),--scan) \
  $(if $(ECO_BASE),--first-layout $(FLOW_DIR)/final.v)
$(ECO_BUILD)/plan.txt: $(ECO_BASE_SYNTH_NET) $(ECO_SYNTH_NET) $(ECO_BASE_FLOW)/final.def $(FLOW_DIR)/final.def \
  $(call eco_signature,plan,scripts/eco_plan.py,'repair=$(ECO_REPAIR_ALLOWANCE)' 'router=$(ECO_ROUTER_ALLOWANCE)' \
    'fanout=$(ECO_BUFFER_FANOUT)' 'options=$(ECO_PLAN_OPTIONS)')
	$(call logged,python3 scripts/eco_plan.py --old $(ECO_BASE_SYNTH_NET) --new $(ECO_SYNTH_NET) \
	  --database $(ECO_BASE_FLOW)/final.v $(addprefix --lef ,$(ECO_PLAN_LEFS)) $(addprefix --liberty ,$(SLOW_LIBS)) \
	  --name $(ECO_NAME) --repair-allowance $(ECO_REPAIR_ALLOWANCE) --router-allowance $(ECO_ROUTER_ALLOWANCE) \
	  --buffer-fanout $(ECO_BUFFER_FANOUT) $(ECO_PLAN_OPTIONS) --out $(ECO_BUILD),$(ECO_BUILD)/plan.log)
	tail -n 2 $(ECO_BUILD)/plan.log

# a base ECO's outputs come from its own make call
ifneq ($(ECO_BASE),)
$(ECO_BASE_SYNTH_NET) $(ECO_BASE_FLOW)/final.def $(ECO_BASE_FLOW)/final.odb:
	@echo "eco: $@ is missing, run make eco ECO_NAME=$(ECO_BASE) first"; exit 1
endif

# GDS merge and layout picture of the ECO's database
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(call eco_signature,gds,scripts/def_to_gds.py scripts/layout_image.py,$(GDS_SETTINGS))
	$(call logged,$(or $(PYTHON_EXE),python3) scripts/def_to_gds.py $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds,$(ECO_FLOW)/gds.log)
	$(call logged,$(or $(PYTHON_EXE),python3) scripts/layout_image.py $(ECO_FLOW)/final.def $(ECO_FLOW)/final.png,$(ECO_FLOW)/image.log)

# the removed cells and the budget in the ECO's configuration
# With scan, the swapped flops that moved are known only after the stage,
# so the configuration is written and checked after it.
ECO_CONFIG_INPUTS  = $(ECO_BUILD)/plan.txt $(if $(filter yes,$(ECO_SCAN)),$(ECO_FLOW)/final.def)
ECO_CONFIG_OPTIONS = $(if $(filter yes,$(ECO_SCAN)),--moved $(ECO_FLOW)/swapped_moved.txt)
eco-config: $(ECO_CONFIG_INPUTS)
	python3 scripts/eco_config.py write --plan $(ECO_BUILD)/plan.json $(ECO_CONFIG_OPTIONS) --config $(ECO_CONFIG)

eco-config-check: $(ECO_CONFIG_INPUTS)
	python3 scripts/eco_config.py check --plan $(ECO_BUILD)/plan.json $(ECO_CONFIG_OPTIONS) --config $(ECO_CONFIG)

# patch, cases, synthesis, plan, ECO stage and GDS
eco: $(ECO_SRC)/.cases $(ECO_BUILD)/design.json eco-config-check $(ECO_FLOW)/final.gds

# release 1.2 on release 1.1
eco-deadline:
	$(MAKE) eco ECO_NAME=guard
	$(MAKE) eco ECO_NAME=deadline

clean:
	rm -rf build/flow build/bench build/formal build/signoff-function build/signoff-early build/signoff build/handoff build/measure build/simchecks \
	  build/eco build/signoff-eco build/signoff-eco-logic build/signoff-eco-timing build/handoff-eco build/measure-eco \
	  build/signoff-deadline build/signoff-deadline-part build/measure-deadline \
	  build/compact build/signoff-compact build/signoff-compact-early build/signoff-compact-function build/measure-compact \
	  build/handoff-1v2 build/handoff-2v0 build/1ghz build/signoff-1ghz build/signoff-1ghz-early \
	  build/signoff-1ghz-function build/measure-1ghz build/handoff-2v1 build/1ghz_lp build/signoff-1ghz-lp \
		  build/signoff-1ghz-lp-early build/signoff-1ghz-lp-function build/measure-1ghz-lp build/handoff-2v2 \
	  build/1ghz_spare build/signoff-1ghz-spare build/signoff-1ghz-spare-early build/signoff-1ghz-spare-function \
	  build/measure-1ghz-spare build/handoff-2v3 build/1ghz_mend build/signoff-1ghz-mend build/signoff-1ghz-mend-early \
	  build/signoff-1ghz-mend-function build/measure-1ghz-mend
