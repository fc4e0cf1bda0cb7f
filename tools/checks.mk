# Simulation checks for ufd_tile

POPPY     ?= poppy
FLOW_DIR  ?= build/flow
CHECK_DIR ?= build/simchecks

.PHONY: reset-xcheck scan-shift uf-depth-sim metal-rev-check

# four-state reset from an unknown start
# RESET_XCHECK_RTL points the bench at another copy of the RTL, for example
# one with a reset taken out, to see the check fail. A patched copy that
# adds files or kit cells gives its own design description and cell models.
RESET_XCHECK_RTL    ?= rtl
RESET_XCHECK_DESIGN ?= design.json
RESET_XCHECK_KIT    ?= tb/kit_cells.sv
RESET_XCHECK_SEED   ?= 1
RESET_XCHECK_DIR    ?= $(CHECK_DIR)/reset_xcheck
RESET_XCHECK_BENCH = $(RESET_XCHECK_KIT) tb/fakeram_256x64.sv tb/fakeram7_256x32.sv tests/reset_xcheck_tb.sv

reset-xcheck:
	mkdir -p $(RESET_XCHECK_DIR)
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open(sys.argv[2]))["files"]))' \
	  $(RESET_XCHECK_RTL) $(RESET_XCHECK_DESIGN) > $(RESET_XCHECK_DIR)/files.f
	printf '%s\n' $(RESET_XCHECK_BENCH) >> $(RESET_XCHECK_DIR)/files.f
	@echo "reset-xcheck: RTL from $(RESET_XCHECK_RTL), log in $(RESET_XCHECK_DIR)/sim.log"
	set -o pipefail; $(POPPY) sim -f $(RESET_XCHECK_DIR)/files.f --top reset_xcheck_tb --seed $(RESET_XCHECK_SEED) 2>&1 \
	  | tee $(RESET_XCHECK_DIR)/sim.log
	grep -q '^RESET XCHECK PASS' $(RESET_XCHECK_DIR)/sim.log

# shift through every stitched scan chain
# The netlist is the stitched one, as Verilog where the flow wrote it, or
# else the DEF. The gate-level run starts every flop unknown and leaves out
# the cells' timing.
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DESIGN ?= $(firstword $(wildcard $(FLOW_DIR)/4_scan_stitch.v) $(FLOW_DIR)/4_scan_stitch.def)
SCAN_DIR    ?= $(CHECK_DIR)/scan_shift
SCAN_SEED   ?= 1

scan-shift:
	python3 scripts/scan_shift.py prepare --chains $(SCAN_CHAINS) --design $(SCAN_DESIGN) \
	  --out $(SCAN_DIR) --seed $(SCAN_SEED)
	@echo "scan-shift: simulating, log in $(SCAN_DIR)/sim.log"
	$(POPPY) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb -nospecify --seed $(SCAN_SEED) \
	  $$(cat $(SCAN_DIR)/plusargs) > $(SCAN_DIR)/sim.log 2>&1 || { tail -n 30 $(SCAN_DIR)/sim.log; exit 1; }
	python3 scripts/scan_shift.py check --out $(SCAN_DIR) --log $(SCAN_DIR)/sim.log

# deepest find of the union-find engine
# UF_DEPTH_RTL points the bench at another copy of the engine, and
# UF_DEPTH_PLUSARGS passes plusargs, for example +cost_offset=1 to see the
# check fail. A run that hangs is stopped after a minute and fails.
UF_DEPTH_RTL      ?= rtl
UF_DEPTH_DIR      ?= $(CHECK_DIR)/uf_depth
UF_DEPTH_PLUSARGS ?=
UF_DEPTH_BENCH := tb/fakeram_256x64.sv tests/uf_depth_tb.sv

uf-depth-sim:
	mkdir -p $(UF_DEPTH_DIR)
	printf '%s\n' $(addprefix $(UF_DEPTH_RTL)/,ufd_pkg.sv ufd_uf_xbar.sv ufd_uf.sv) $(UF_DEPTH_BENCH) > $(UF_DEPTH_DIR)/files.f
	@echo "uf-depth: RTL from $(UF_DEPTH_RTL), log in $(UF_DEPTH_DIR)/sim.log"
	set -o pipefail; timeout 60 $(POPPY) sim -f $(UF_DEPTH_DIR)/files.f --top uf_depth_tb --seed 1 --threads 1 \
	  --build-threads 2 $(UF_DEPTH_PLUSARGS) 2>&1 | tee $(UF_DEPTH_DIR)/sim.log
	grep -q '^uf_depth: PASS' $(UF_DEPTH_DIR)/sim.log

# ID register's metal revision on a layout's netlist: the ID as built, then
# every bit and bit 0 alone moved to its high tie cell in a copy
# METAL_REV_ID is the ID that the release's RTL gives, with every bit low.
METAL_REV_NETLIST ?= $(FLOW_DIR)/final.v
METAL_REV_DIR     ?= $(CHECK_DIR)/metal_rev
METAL_REV_ID      ?=

metal-rev-check:
	@test -n "$(METAL_REV_ID)" || { echo "metal-rev-check: set METAL_REV_ID to the release's ID"; exit 1; }
	python3 scripts/metal_rev_check.py --netlist $(METAL_REV_NETLIST) --id $(METAL_REV_ID) --out $(METAL_REV_DIR) \
	  --simulate '$(POPPY) sim -f {files} --top {top} -nospecify --seed 1 --threads 4 --build-threads 4 {plusargs}'
