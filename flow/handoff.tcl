# Hand-off views of ufd_tile, one corner a session

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set process [dict get {ss SS tt TT ff FF} $corner]
set_thread_count 4

proc progress {text} {
  puts "handoff: $text"
  flush stdout
}

# read the kit
# The kit's Liberty files give one warning for each output-pin timing
# group, which hides the progress lines.
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# read the corner's cells, LVT first, and the SRAMs last
# The kit ships two fast views of the RVT simple cells. The older one is
# taken, as in the flow. The SRAMs have one view for every corner.
progress "reading the $process views"
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]]
    read_liberty [lindex $views 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# read the routed layout
progress "reading $::env(HANDOFF_DEF)"
read_def $::env(HANDOFF_DEF)

# write the abstract
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  progress "writing $::env(HANDOFF_LEF)"
  write_abstract_lef $::env(HANDOFF_LEF)
}

# extract the routed wires
# The timer sees the extracted values only once they are read back.
set spef_file $out_dir/ufd_tile_$corner.spef
progress "extracting parasitics into $spef_file"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# constrain behind the built tree
# The SDC has no driving cell, because the model would add that cell's
# delay to every arc.
set ::clock_tree_built 1
progress "reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# write the timing model
set lib_file $out_dir/ufd_tile_$corner.lib
progress "writing $lib_file"
write_timing_model -library_name ufd_tile_$corner -cell_name ufd_tile $lib_file
progress done
