# Finishing of ufd_tile

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count 4

source [file dirname [info script]]/corners.tcl
# The routed design after the ECO stage, or after threshold recovery in a
# build without one (FLOW_FINISH_INPUT).
read_db $flow_dir/[expr {[info exists ::env(FLOW_FINISH_INPUT)] ? $::env(FLOW_FINISH_INPUT) : "eco.odb"}]
source [file dirname [info script]]/modes.tcl
source $platform/setRC.tcl

# fill the rows
# Plain fillers only, of every threshold so that each gap gets its
# neighbours' implant. Decap cells placed after routing can break spacing
# to the wires above them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# Save before extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$fillers] $flow_dir/final.v

# final timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_design_area
report_cell_usage
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
