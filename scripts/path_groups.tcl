# Setup path groups of a routed layout at SS
# Lists every endpoint whose worst setup path has less slack than a bound,
# by the pair of register groups that it joins, with the group's count,
# worst slack, the deepest logic (cells between the launching and the
# capturing register) and the longest wire (the sum of the half-perimeters
# of the path's nets). A register group is an instance name without bus
# indices and without the synthesis suffix; ports keep their bus name.
# Run in OpenROAD with PATHS_DEF, PATHS_SPEF, PATHS_SDC, PATHS_BOUND (ps)
# and PATHS_OUT set.

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_def $::env(PATHS_DEF)
# The parasitics come first, since the port budgets refer to the register
# clock pin nearest the mean arrival, chosen when the constraints are read.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set bound $::env(PATHS_BOUND)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc group_name {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name "" name
  return $name
}

# half-perimeter of a net in um
proc net_length {net_name} {
  global block dbu
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { return 0.0 }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]
puts "paths: [llength $ends] endpoints below $bound ps"
set out [open $::env(PATHS_OUT) w]
puts $out "start_group\tend_group\tstart\tend\tslack_ps\tdepth\twire_um"
foreach end $ends {
  set slack [get_property $end slack]
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set start [get_full_name $start_pin]
  set finish [get_full_name $end_pin]
  # cells on the data path: the output pins after the launching pin
  set depth 0
  set wire 0.0
  set nets {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { incr depth }
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [get_full_name $net] ni $nets} { lappend nets [get_full_name $net] }
    }
  }
  foreach net $nets { set wire [expr {$wire + [net_length $net]}] }
  set start_cell [expr {[get_property $start_pin is_port] ? $start : [get_full_name [get_cells -of_objects $start_pin]]}]
  set end_cell [expr {[get_property $end_pin is_port] ? $finish : [get_full_name [get_cells -of_objects $end_pin]]}]
  puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%d\t%.1f" [group_name $start_cell] [group_name $end_cell] $start $finish $slack $depth $wire]
}
close $out
puts "paths: done"
