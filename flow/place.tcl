# Placement of ufd_tile

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $flow_dir/2_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Keep repair to the cells that synthesis may use, and to flops with a
# scan twin.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}

# signal wires on M2 to M7, the clock tree on M5 to M7
set_routing_layers -signal M2-M7 -clock M5-M7

# buffer the ports
# The two test inputs are held by case analysis, which buffer_ports passes
# over, so they get their buffers by name.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_en_port \
  -net_name scan_en_buffered
insert_buffer -net test_mode -buffer_cell BUFx2_ASAP7_75t_L -buffer_name test_mode_port \
  -net_name test_mode_buffered

# place at the density of the floorplan settings
source $::env(FLOW_SETTINGS)
set placement_options [list -timing_driven -density $place_density]
if {$place_routability} {
  lappend placement_options -routability_driven
}

# hold the registers at a reference placement's places (FLOW_PLACE_SEED)
# A small RTL change can send the placer to another arrangement of the
# units, so a release that mends a placed one starts from its registers,
# found by name, and frees them again after global placement.
set block [ord::get_db_block]
set seeded {}
if {[info exists ::env(FLOW_PLACE_SEED)] && $::env(FLOW_PLACE_SEED) ne ""} {
  set handle [open $::env(FLOW_PLACE_SEED)]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components || ![string match {*$_*} $line]} continue
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIRM|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
           $line -> name master x y orient]} continue
    set inst [$block findInst [string map {\\ ""} $name]]
    if {$inst eq "NULL" || ![string match *DFF* [[$inst getMaster] getName]] && \
        ![string match SDFH* [[$inst getMaster] getName]]} continue
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend seeded $inst
  }
  close $handle
  puts "place: [llength $seeded] registers held at the places of $::env(FLOW_PLACE_SEED)"
}
global_placement {*}$placement_options
foreach inst $seeded { $inst setPlacementStatus PLACED }

# add the spare groups where the placed logic lies
# They are created here so that the grid can follow the placed units and
# clock gates, and legalisation below settles them with the logic.
if {[info exists spare_mix]} {
  source [file dirname [info script]]/spares.tcl
  set block [ord::get_db_block]
  set spots [spare_spots $block $spare_spot_step 4 $spare_row_end $spare_die_edge $spare_gate_clearance \
    $spare_cluster_clearance]
  puts "spares: [llength [lindex $spots 1]] free spots, [llength [lindex $spots 0]] clear of the gates' clusters"
  set centres [spare_centres $block $spots $spare_pitch $spare_reach $spare_reach_groups $spare_cover \
    $spare_reach_units]
  spare_create $block $centres [spare_mix [file dirname [info script]]/settings/$spare_mix] $spare_tie_fanout
  spare_revision_pairs $block
  global_connect
}
estimate_parasitics -placement

# repair slew, load and fan-out, the scan enable tree included
# A second round catches the nets that legalisation stretched.
repair_design -case_ports
detailed_placement
if {[info exists spare_mix]} { spare_fix $block }
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement
estimate_parasitics -placement

# check the tree of the inferred gates' test enable
# Case analysis holds the net in every mode, and its hundreds of loads must
# not stay on the one OR that drives it.
set block [ord::get_db_block]
set gate_enable [$block findNet gate_test_enable]
if {$gate_enable ne "NULL"} {
  set loads [expr {[llength [$gate_enable getITerms]] - 1}]
  puts "place: gate_test_enable drives $loads loads after repair"
  if {$loads > 32} { error "place: the inferred gates' test enable has no buffer tree" }
}

# report at the slow corner with ideal clocks
report_design_area
report_cell_usage
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def

# leave the taps out of the netlist, they have no logic view
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $flow_dir/3_place.v
