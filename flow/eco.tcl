# Timing ECO on the routed design

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count 4

source [file dirname [info script]]/corners.tcl
read_db $flow_dir/6_recover.odb
source [file dirname [info script]]/modes.tcl
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}
set_routing_layers -signal M2-M7 -clock M5-M7

# time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]

# pass the routed design on unchanged where nothing misses
# Sign-off's extraction read hold at a scan input 6 ps worse than this one
# (+3.0 here, -2.7 there), so hold is held to a margin of 10 ps.
set hold_margin 10
if {$setup_slack >= 0 && $hold_slack * 1e12 >= $hold_margin} {
  puts "eco: no violations, the routed design is passed on as it is"
  write_db $flow_dir/eco.odb
  write_def $flow_dir/eco.def
  exit
}

# note every cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the routed wires
# Only the cells of failing paths change, and hold keeps nothing in hand
# at ends that meet, so that the patch stays small.
global_route -start_incremental
repair_timing -setup -few_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 2
detailed_placement
check_placement

# clear the wires of every net at a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# route the patch in detail
set_thread_count 8
detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
global_connect

# Save before extraction, which drops the router's patches.
write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1
