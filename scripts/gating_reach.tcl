# Instance power for the gating reach

set platform $::env(FLOW_HOME)/platforms/asap7

proc progress {text} {
  puts "reach: $text"
  flush stdout
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# read the kit at SS
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
progress "reading the SS Liberty"
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# read the layout, constraints and parasitics
foreach variable {REACH_DEF REACH_SDC REACH_SPEF REACH_VCD REACH_SCOPE REACH_POWER} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
foreach variable {REACH_DEF REACH_SDC REACH_SPEF REACH_VCD} {
  if {![file exists $::env($variable)]} {
    error "no file $::env($variable)"
  }
}
progress "reading $::env(REACH_DEF)"
read_def $::env(REACH_DEF)
read_sdc $::env(REACH_SDC)
set_propagated_clock [all_clocks]
progress "reading parasitics $::env(REACH_SPEF)"
read_spef $::env(REACH_SPEF)

# read the busy window
progress "reading activity $::env(REACH_VCD)"
read_vcd -scope $::env(REACH_SCOPE) $::env(REACH_VCD)
report_activity_annotation
set scene [sta::cmd_scene]

# power of every standard cell
set output [open $::env(REACH_POWER) w]
set registers {}
set count 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(fakeram|TAPCELL|FILLER|DECAP)} $master]} continue
  lassign [sta::instance_power $cell $scene] internal switching leakage
  puts $output "CELL [plain_name [get_full_name $cell]] $master $internal $switching $leakage"
  if {[regexp {^(SDF|DFF)} $master]} {
    lappend registers $cell
  }
  incr count
}
progress "$count cells, [llength $registers] of them registers"
if {$count == 0 || [llength $registers] == 0} {
  error "no cells or no registers with power"
}

# clock pin power of the registers
# Set every other register pin quiet, so that what is left of a register's
# internal power comes from its clock pin. Each pin keeps the duty it had
# in the window, which weighs the state conditions of the clock pin's
# power tables.
# Read all duties before the first change, because each read after a
# change propagates the activities of the whole design again.
set duties {}
foreach pin [get_pins -of_objects $registers] {
  if {[get_property $pin lib_pin_name] eq "CLK"} continue
  set duty [lindex [get_property $pin activity] 1]
  if {![string is double -strict $duty]} {
    error "no activity on [get_full_name $pin]"
  }
  lappend duties $pin $duty
}
foreach {pin duty} $duties {
  set_power_activity -pins $pin -activity 0 -duty $duty
}
progress "[expr {[llength $duties] / 2}] register data pins set quiet"
foreach cell $registers {
  lassign [sta::instance_power $cell $scene] internal switching leakage
  puts $output "CLOCKPIN [plain_name [get_full_name $cell]] $internal $switching $leakage"
}
close $output
progress "done"
