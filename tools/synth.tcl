# Synthesis of ufd_tile
# Run as: gatesyn tools/synth.tcl RTL_DIR NETLIST [SDC [EFFORT [GATING]]]
# The functional constraints default to release 1.x's and 2.0's, and the
# effort to gatesyn's medium. GATING, as least:most register bits behind
# one gate, turns on inferred clock gates (release 2.2).

lassign $argv rtl_dir netlist sdc_file effort gating
if {$sdc_file eq ""} { set sdc_file [file dirname [info script]]/../constraints/func.sdc }
if {$effort eq ""} { set effort medium }
set out_dir [file dirname $netlist]
file mkdir $out_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# read the slow corner, LVT first for the time unit
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# read the macros last, their views are in ns and pF
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Bar the flops that have no scan twin, so that every register can be
# swapped to SDFH after the floorplan. Scan flops come only from that swap,
# and clock gates come from the RTL and, with GATING, from inference.
set gate_cell ICGx2_ASAP7_75t_L
if {$gating eq ""} {
  set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}
} else {
  set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICGx1_* ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL}
}

# keep every register as written
# The sign-off RTL check pairs registers by name, so none may be merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# keep unit names on a flat netlist
set_keep_hierarchy -all -across

# read the design
set sources [list $rtl_dir/ufd_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {[file tail $file] ne "ufd_pkg.sv"} { lappend sources $file }
}
read_rtl -top ufd_tile {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# infer clock gates on shared enables
# The gate's test enable is tied low here, and the scan stage of the
# layout ties it to scan_en or test_mode.
if {$gating ne ""} {
  lassign [split $gating :] least most
  set_clock_gating -cells $gate_cell -min_bits $least -max_bits $most
}

# keep the metal revision's tie cells (release 2.3)
# The high cells drive nothing until a metal-only ECO moves a bit to one.
set revision_cells [get_cells -quiet {axi_regs/metal_rev/low* axi_regs/metal_rev/high*}]
if {[llength $revision_cells]} {
  set_dont_touch $revision_cells
}

synthesize -effort $effort -stages $out_dir/stages

# write netlist and reports
write_netlist -flat -paths $netlist
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
