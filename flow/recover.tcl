# Threshold-voltage recovery of ufd_tile

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count 4

source [file dirname [info script]]/corners.tcl
read_db $flow_dir/6_route.odb
source [file dirname [info script]]/modes.tcl
source $platform/setRC.tcl

# time the routed wires at both corners in both modes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
set start_slack [expr {[sta::worst_slack_cmd max] * 1e12}]

# count cells by threshold
proc threshold_counts {block} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { dict incr counts $vt }
  }
  return $counts
}

# worst setup slack over the pins of one cell
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# standard-cell leakage at the slow corner, in uW
proc leakage_uw {block} {
  set scene [sta::find_scene slow]
  if {$scene eq "NULL" || $scene eq ""} { error "recover: no slow scene" }
  set sum 0.0
  foreach cell [get_cells *] {
    if {[[[$block findInst [get_property $cell full_name]] getMaster] isBlock]} continue
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set sum [expr {$sum + $leakage}]
  }
  return [expr {$sum * 1e6}]
}

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FLOW_SETTINGS)
puts "recover: cells by threshold before [threshold_counts $block]"
if {[info exists leakage_budget_uw]} {
  puts [format "recover: standard-cell leakage at SS %.1f uW before, budget %.1f uW" [leakage_uw $block] $leakage_budget_uw]
}

# list the LVT and SLVT cells that may go to RVT
# The clock tree, the root gates, taps and ties keep their threshold. The
# tree was built and balanced with LVT buffers, and a slower buffer there
# would move insertion delay and skew. With recover_registers set, flops
# are candidates too, since only their clock pin is on a clock net.
set register_swaps [expr {[info exists recover_registers] && $recover_registers}]
set candidates {}
set original [dict create]
foreach cell [get_cells *] {
  set name [get_property $cell full_name]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt]} continue
  if {[regexp {^(TAPCELL|TIE|ICG|FILLER|DECAP)} $base] || [$inst isDoNotTouch]} continue
  set clock_cell 0
  set register [regexp {^(SDF|DFF)} $base]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$register_swaps && $register && [[$iterm getMTerm] getName] eq "CLK"} continue
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
  }
  if {$clock_cell} continue
  set twins [list [$db findMaster ${base}_ASAP7_75t_R]]
  if {$vt eq "SL"} { lappend twins [$db findMaster ${base}_ASAP7_75t_L] }
  lappend candidates [list $cell $inst $master $twins [cell_slack $cell]]
  dict set original $name $master
}
puts "recover: [llength $candidates] LVT and SLVT cells outside the clock tree"

# swap each cell whose paths keep the margin, most slack first
# A swap is kept only while every path through the cell keeps the margin
# at the slow corner. The margin covers the difference to sign-off's
# extraction and the cell's input capacitance, which loads its drivers.
# An SLVT cell that cannot take RVT tries LVT. Slacks from get_property
# are in the constraints' unit, ps.
set margin [expr {[info exists recover_margin] ? $recover_margin : 40}]
set swapped 0
set kept 0
foreach entry [lsort -real -decreasing -index 4 $candidates] {
  lassign $entry cell inst master twins slack
  set done 0
  if {$slack >= $margin} {
    foreach twin $twins {
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      if {[cell_slack $cell] >= $margin} {
        set done 1
        break
      }
      $inst swapMaster $master
    }
  }
  if {$done} { incr swapped } else { incr kept }
}
puts "recover: $swapped cells moved to a higher threshold, $kept kept"

# undo swaps on any path that the drivers' load pushed under the margin
# Paths that started under the margin are held to their own slack.
set floor [expr {min($margin, $start_slack)}]
set undone 0
for {set round 0} {$round < 10} {incr round} {
  if {[sta::worst_slack_cmd max] * 1e12 >= $floor} break
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin_name [get_property [get_property $point pin] full_name]
      set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      if {![dict exists $original $name]} continue
      set inst [$block findInst $name]
      if {[$inst getMaster] ne [dict get $original $name]} {
        $inst swapMaster [dict get $original $name]
        incr undone
        incr changed
      }
    }
  }
  if {$changed == 0} break
}
puts "recover: $undone swaps undone on paths under the margin"
puts "recover: cells by threshold after [threshold_counts $block]"

# hold the leakage to the budget of the settings
# A design over the budget stops here, because the idle power target would
# fail at sign-off.
if {[info exists leakage_budget_uw]} {
  set leakage [leakage_uw $block]
  puts [format "recover: standard-cell leakage at SS %.1f uW after, budget %.1f uW" $leakage $leakage_budget_uw]
  if {$leakage > $leakage_budget_uw} {
    error [format "recover: leakage %.1f uW is over the budget of %.1f uW" $leakage $leakage_budget_uw]
  }
}

report_worst_slack -max
report_worst_slack -min
report_tns

# Save the swapped design. The routes stay, because every threshold's cell
# has the same outline and pins.
write_db $flow_dir/6_recover.odb
write_def $flow_dir/6_recover.def
