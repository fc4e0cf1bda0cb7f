# Routing of ufd_tile

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count 4

source [file dirname [info script]]/corners.tcl
read_db $flow_dir/5_cts.odb
source [file dirname [info script]]/modes.tcl
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}

# signal wires on M2 to M7, clock wires on M5 to M7
# M1 is left to pin access, and M8 and M9 carry the power mesh alone.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# route globally and stop on any overflow
if {[catch {global_route -congestion_report_file $flow_dir/6_route_congestion.rpt} message]} {
  puts "route: global routing left overflow, see $flow_dir/6_route_congestion.rpt"
  error $message
}

# judge the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} -digits 1

# repair the last misses on the global routes
# Repair changes only the cells of failing paths here. Sizing the whole
# design again sped up thousands of short paths, which then took over a
# thousand hold buffers. Where the settings ask for it, the trees of the
# case-analysis inputs are repaired on the global routes too, their
# weakest cells sized up, and held again before timing repair.
source $::env(FLOW_SETTINGS)
set block [ord::get_db_block]
set case_trees_on_routes [expr {[info exists repair_case_trees] && $repair_case_trees}]
global_route -start_incremental
if {$case_trees_on_routes} {
  source [file dirname [info script]]/case_trees.tcl
  release_case_trees $block
  repair_design -case_ports
  strengthen_case_trees $block [expr {[info exists case_tree_delay_cells] && $case_tree_delay_cells}]
  hold_case_trees $block
} else {
  repair_design
}
if {[info exists port_hold_ports]} {
  source [file dirname [info script]]/port_hold.tcl
  port_hold_reference $port_hold_ports core_clk
}
repair_timing -setup -setup_margin 5 -few_cells
repair_timing -hold -hold_margin 5 -hold_missed_only -max_buffer_percent 10
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# check antennas on the routes
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check finds nothing to repair; it stays in to show that it ran.
set antenna_count [check_antennas]
puts "route: $antenna_count antenna violations on the global routes"

# route in detail
set_thread_count 8
detailed_route -output_drc $flow_dir/6_route_drc.rpt -verbose 1
set antenna_count [check_antennas]
puts "route: $antenna_count antenna violations after detailed routing"

# Save before extraction, which drops the router's patches.
write_db $flow_dir/6_route.odb
write_def $flow_dir/6_route.def

# time the routed design on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
