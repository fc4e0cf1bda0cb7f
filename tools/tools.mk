# Tool rules for ufd_tile

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

FLOW_DIR     ?= build/flow
SYNTH_NET    ?= $(FLOW_DIR)/synth/ufd_tile.synth.v
SYNTH_DIR    := $(patsubst %/,%,$(dir $(SYNTH_NET)))
RTL_DIR      ?= rtl
RTL_SOURCES  := $(wildcard $(RTL_DIR)/*.sv)
FUNC_SDC     := constraints/func.sdc
SHIFT_SDC    := constraints/shift.sdc
ASAP7_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow-corner views, LVT first, macros last
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_256x32.lib

comma := ,
empty :=
space := $(empty) $(empty)
LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))

# floorplan settings, release for releases 1.0 to 1.2, compact for 2.0 and
# 1ghz for 2.1
FLOORPLAN     ?= release
FLOW_SETTINGS := flow/settings/$(FLOORPLAN).tcl

# synthesis effort, gatesyn's medium unless a build names another
SYNTH_EFFORT ?= medium

# inferred clock gates, as least:most register bits behind one gate, or
# none (release 2.2 infers them)
SYNTH_GATING ?=

# whether the routed design passes an ECO stage before finishing (release
# 2.1 has none, and finishes from the recovered database)
FLOW_ECO       ?= yes

# clock fixes on the routed design before finishing (release 2.4): register
# clock pins whose slew passes this many ps move to the nearest leaf of
# their own root, and forwarded clocks short of hold take slower port buffers
CLOCK_SINK_SLEW_PS ?=
FINISH_INPUT   := $(if $(CLOCK_SINK_SLEW_PS),6_clock.odb,$(if $(filter yes,$(FLOW_ECO)),eco.odb,6_recover.odb))

# a reference placement whose registers start the placement (release 2.4)
PLACE_SEED_DEF ?=

# environment of the layout steps
LAYOUT_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NET) FLOW_SDC=$(FUNC_SDC) \
  FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_FINISH_INPUT=$(FINISH_INPUT) \
  FLOW_PLACE_SEED=$(PLACE_SEED_DEF)

# tool versions and platform, signed with each stage's inputs
SYNTH_SETTINGS  := 'FLOW_HOME=$(FLOW_HOME)' 'gatesyn=$(shell $(GATESYN) --version 2>/dev/null || echo not found)' \
  $(if $(filter-out medium,$(SYNTH_EFFORT)),'effort=$(SYNTH_EFFORT)') \
  $(if $(SYNTH_GATING),'gating=$(SYNTH_GATING)')
LAYOUT_SETTINGS := 'FLOW_HOME=$(FLOW_HOME)' 'laypnr=$(shell $(LAYPNR) --version 2>/dev/null || echo not found)'
GDS_SETTINGS    := 'FLOW_HOME=$(FLOW_HOME)' 'python=$(or $(PYTHON_EXE),python3)'

# run a step into its log, and show the log's end if it fails
define logged
  $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

.PHONY: synth floorplan scan place scan-stitch cts route recover clock-fixes finish gds eco floorplan-check \
  equiv-synth equiv-place equiv-final sim bench-4state

# synthesis
synth: $(SYNTH_NET)
$(SYNTH_NET): $(call signature,synth,tools/synth.tcl $(RTL_SOURCES) $(FUNC_SDC),$(SYNTH_SETTINGS))
	mkdir -p $(SYNTH_DIR)
	$(call logged,$(GATESYN) tools/synth.tcl $(RTL_DIR) $(SYNTH_NET) $(FUNC_SDC) $(SYNTH_EFFORT) $(SYNTH_GATING),$(SYNTH_DIR)/synth.log)

# floorplan, power grid and pins
floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NET) $(call signature,floorplan,flow/floorplan.tcl flow/pdn.tcl $(FLOW_SETTINGS) $(FUNC_SDC),$(LAYOUT_SETTINGS))
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

# scan flop swap
scan: $(FLOW_DIR)/2_scan.odb
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb $(call signature,scan,flow/scan_swap.tcl,$(LAYOUT_SETTINGS))
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/scan_swap.tcl,$(FLOW_DIR)/2_scan.log)

# global and detailed placement
place: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_scan.odb $(call signature,place,flow/place.tcl flow/spares.tcl $(wildcard flow/settings/*_mix.tsv) $(FLOW_SETTINGS) $(FUNC_SDC) $(PLACE_SEED_DEF),$(LAYOUT_SETTINGS))
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/place.tcl,$(FLOW_DIR)/3_place.log)

# both corners and both modes, for the stages behind the clock tree
TIMING_FILES := flow/corners.tcl flow/modes.tcl $(FUNC_SDC) $(SHIFT_SDC)

# scan chains, stitched by location
scan-stitch: $(FLOW_DIR)/4_scan_stitch.odb
$(FLOW_DIR)/4_scan_stitch.odb: $(FLOW_DIR)/3_place.odb $(call signature,scan-stitch,flow/scan_stitch.tcl $(FUNC_SDC),$(LAYOUT_SETTINGS))
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/scan_stitch.tcl,$(FLOW_DIR)/4_scan_stitch.log)

# clock tree and repair at both corners
cts: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_scan_stitch.odb $(call signature,cts,flow/cts.tcl flow/case_trees.tcl flow/port_hold.tcl $(FLOW_SETTINGS) $(TIMING_FILES),$(LAYOUT_SETTINGS))
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/cts.tcl,$(FLOW_DIR)/5_cts.log)

# global and detailed routing
route: $(FLOW_DIR)/6_route.odb
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb $(call signature,route,flow/route.tcl flow/case_trees.tcl flow/port_hold.tcl $(FLOW_SETTINGS) $(TIMING_FILES),$(LAYOUT_SETTINGS))
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/route.tcl,$(FLOW_DIR)/6_route.log)

# threshold recovery on the routed design
recover: $(FLOW_DIR)/6_recover.odb
$(FLOW_DIR)/6_recover.odb: $(FLOW_DIR)/6_route.odb $(call signature,recover,flow/recover.tcl $(FLOW_SETTINGS) $(TIMING_FILES),$(LAYOUT_SETTINGS))
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/recover.tcl,$(FLOW_DIR)/6_recover.log)

# clock fixes on the routed design
clock-fixes: $(FLOW_DIR)/6_clock.odb
$(FLOW_DIR)/6_clock.odb: $(FLOW_DIR)/6_recover.odb $(call signature,clock-fixes,flow/clock_fixes.tcl flow/port_hold.tcl $(FLOW_SETTINGS) $(TIMING_FILES),$(LAYOUT_SETTINGS) 'limit=$(CLOCK_SINK_SLEW_PS)')
	$(call logged,$(LAYOUT_ENV) CLOCK_SINK_SLEW_PS=$(CLOCK_SINK_SLEW_PS) $(LAYPNR) -exit flow/clock_fixes.tcl,$(FLOW_DIR)/6_clock.log)

# ECO on the routed design, for the last timing misses
# The stage copies the routed database when nothing misses, so that finish
# always reads eco.odb.
eco: $(FLOW_DIR)/eco.odb
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/6_recover.odb $(call signature,eco,flow/eco.tcl $(TIMING_FILES),$(LAYOUT_SETTINGS))
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/eco.tcl,$(FLOW_DIR)/eco.log)

# fill, final database and DEF
# A build with METAL_ECO_EDITS takes its final database from the routed
# database in METAL_ECO_BASE, rewired by a metal-only ECO, instead.
METAL_ECO_BASE  ?=
METAL_ECO_EDITS ?=
finish: $(FLOW_DIR)/final.def
ifeq ($(METAL_ECO_EDITS),)
$(FLOW_DIR)/final.def: $(FLOW_DIR)/$(FINISH_INPUT) $(call signature,finish,flow/finish.tcl $(TIMING_FILES),$(LAYOUT_SETTINGS) $(if $(filter-out yes,$(FLOW_ECO)),'finish=$(FINISH_INPUT)'))
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/finish.tcl,$(FLOW_DIR)/7_finish.log)
else
$(FLOW_DIR)/final.def: $(call signature,metal-eco,flow/eco_metal.tcl $(METAL_ECO_EDITS) $(METAL_ECO_BASE)/final.odb $(TIMING_FILES),$(LAYOUT_SETTINGS))
	mkdir -p $(FLOW_DIR)
	$(call logged,$(LAYOUT_ENV) METAL_ECO_BASE=$(METAL_ECO_BASE) METAL_ECO_EDITS=$(METAL_ECO_EDITS) $(LAYPNR) -exit flow/eco_metal.tcl,$(FLOW_DIR)/7_metal_eco.log)
endif

# GDS merge and layout picture
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(call signature,gds,scripts/def_to_gds.py scripts/layout_image.py,$(GDS_SETTINGS))
	$(call logged,$(or $(PYTHON_EXE),python3) scripts/def_to_gds.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds,$(FLOW_DIR)/8_gds.log)
	$(call logged,$(or $(PYTHON_EXE),python3) scripts/layout_image.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.png,$(FLOW_DIR)/8_image.log)

# floorplan targets on the placed design
floorplan-check: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/1_floorplan.def \
	  --placed $(FLOW_DIR)/3_place.def --flow flow --settings $(FLOW_SETTINGS)

# equivalence with the RTL
# The checker refuses inputs behind a symbolic link or in its working
# folder, so it runs in the real folder with its inputs one level down.
# Both resets are held for 16 core cycles, which covers eight cycles of the
# register-port clock and both synchronisers. Arguments: the netlist, the
# working folder, further lines of the job, the command that copies the
# netlist and further options of the reference.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
define run_equiv
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top ufd_tile $(addprefix --lib ,$(SLOW_LIBS)) $(5) -o $(2)/in/ref.v \
	  --findings $(2)/in/ref.findings $(RTL_DIR)/ufd_pkg.sv \
	  $(filter-out $(RTL_DIR)/ufd_pkg.sv,$(RTL_SOURCES)) > $(2)/ref.log 2>&1
	$(4) $(1) > $(2)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ufd_tile'"; \
	  echo "verilog_design2_top: 'ufd_tile'"; \
	  echo "liberty_files: [$(LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "reset: {rst_n: 0, s_axi_aresetn: 0}"; \
	  echo "reset_cycles: 16"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; $(3) } > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > equiv.log 2>&1 || { tail -n 30 equiv.log; exit 1; }
endef

equiv-synth: $(SYNTH_NET)
	$(call run_equiv,$(SYNTH_NET),$(EQUIV_DIR)/synth,,cat)

# The placed netlist has scan flops, which keep their function with scan_en
# low. A build whose inferred clock gates open in test holds test_mode low
# too (EQUIV_CONSTANTS). The checker refuses an open pin, so the copy ties
# low the scan inputs that are not stitched yet.
TIE_OPEN_SCAN = /^ *SDFH/ { block = ""; open = 1 } \
  open { block = block $$0 "\n"; if ($$0 ~ /;$$/) { \
    if (block !~ /\.SI\(/) sub(/\.SE\(/, ".SI(1\047b0), .SE(", block); printf "%s", block; open = 0 }; next } \
  { print }
EQUIV_CONSTANTS ?= {scan_en: 0}
equiv-place: $(FLOW_DIR)/3_place.odb
	$(call run_equiv,$(FLOW_DIR)/3_place.v,$(EQUIV_DIR)/place,echo "constants: $(EQUIV_CONSTANTS)";,awk '$(TIE_OPEN_SCAN)')

# The final netlist drives scan_out from the chains, which the RTL ties
# low, so both sides leave the scan outputs out.
DROP_SCAN_OUT = /^module ufd_tile/ { header = 1 } \
  header && /^ *scan_out,$$/ { next } \
  header && /\);/ { header = 0 } \
  /^ *output \[[0-9]+:0\] scan_out;/ { sub(/output/, "wire") } \
  { print }
equiv-final: $(FLOW_DIR)/final.def
	$(call run_equiv,$(FLOW_DIR)/final.v,$(EQUIV_DIR)/final,echo "constants: $(EQUIV_CONSTANTS)";,awk '$(DROP_SCAN_OUT)',--remove-port scan_out)

# four-state simulation of a bench, named by the caller
# Give SIM_FILES (a file list) and SIM_TOP, SIM_SEED for another draw,
# SIM_THREADS for the simulator's threads and SIM_ARGS for plusargs.
SIM_SEED    ?= 1
SIM_THREADS ?= 3
SIM_ARGS    ?=
SIM_COMMAND = $(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS)
sim:
	test -n "$(SIM_FILES)" && test -n "$(SIM_TOP)" || { echo "sim: set SIM_FILES and SIM_TOP"; exit 1; }
	$(SIM_COMMAND) $(SIM_ARGS)

# every bench run of design.json in four states
# A run passes when the simulator exits 0 and the bench's last line is
# BENCH PASS. Each run gets the first clock's period, as in sign-off, and the
# bench gets its checks on internal signals, which sign-off leaves out.
BENCH_4STATE_DIR ?= build/bench-4state
BENCH_INTERNAL   ?= tb/ufd_tile_tb_internal.sv
bench-4state: SIM_FILES = $(BENCH_4STATE_DIR)/bench.f
BENCH_DESIGN ?= design.json
bench-4state: SIM_TOP = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["bench"]["top"])')
bench-4state:
	mkdir -p $(BENCH_4STATE_DIR)
	python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(BENCH_4STATE_DIR)/bench.f
	echo $(BENCH_INTERNAL) >> $(BENCH_4STATE_DIR)/bench.f
	python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); b = d["bench"]; \
	  [print(p.replace("+", "").replace(" ", ","), b.get("timescale") or "1ns/1ps", p, "+period_ns=%g" % d["clocks"][0]["period_ns"], sep="\t") \
	   for p in b["plusargs"]]' > $(BENCH_4STATE_DIR)/runs
	@test -s $(BENCH_4STATE_DIR)/runs || { echo "bench-4state: $(BENCH_DESIGN) lists no runs"; exit 1; }
	@failed=0; total=0; \
	while IFS=$$'\t' read -r run timescale plusargs period; do \
	  total=$$((total + 1)); log=$(BENCH_4STATE_DIR)/$$run.log; \
	  $(SIM_COMMAND) --timescale $$timescale $$plusargs $$period > $$log 2>&1 < /dev/null; status=$$?; \
	  last=$$(grep -v '^ *$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "bench-4state: $$run PASS"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench-4state: $$run FAIL, exit $$status, log in $$log"; \
	    grep -m 3 -e 'ERROR' -e 'BENCH FAIL' $$log | sed 's/^/    /'; \
	  fi; \
	done < $(BENCH_4STATE_DIR)/runs; \
	echo "bench-4state: $$failed of $$total runs failed"; \
	test $$total -gt 0 && test $$failed -eq 0
