# Functional ECO on a routed database

set platform $::env(FLOW_HOME)/platforms/asap7
set start_dir $::env(ECO_BASE_DIR)
set eco_dir $::env(ECO_FLOW_DIR)
set eco_name $::env(ECO_NAME)
set edits_file $::env(ECO_EDITS)
set scan_wanted [expr {$::env(ECO_SCAN) eq "yes"}]
set route_threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 6}]
set_thread_count 4

# load the scan and threshold procedures
# An ECO with scan cannot finish without them, so a missing file stops the
# stage here.
if {$scan_wanted} {
  set scan_script $::env(ECO_SCAN_SCRIPT)
  if {![file exists $scan_script]} { error "eco: the scan procedures $scan_script are missing" }
  source $scan_script
  foreach name {eco_scan_swap eco_scan_stitch eco_recover_thresholds} {
    if {[info procs $name] eq ""} { error "eco: $scan_script does not define $name" }
  }
  puts "eco: scan procedures from $scan_script"
}

source [file dirname [info script]]/corners.tcl
read_db $start_dir/final.odb
source [file dirname [info script]]/modes.tcl
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}
set_routing_layers -signal M2-M7 -clock M5-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# worst slack and its endpoint for each scene, in ps
proc scene_slacks {{through {}}} {
  set result {}
  foreach {mode scene} {func slow func fast shift shift_slow shift_fast shift_fast} {
    set_mode $mode
    foreach delay {max min} {
      set options [list -path_delay $delay -scenes $scene -group_path_count 1]
      if {[llength $through]} { lappend options -to $through }
      set worst ""
      set endpoint ""
      foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      dict set result $scene $delay $worst
      dict set result $scene $delay-end $endpoint
    }
  }
  set_mode func
  return $result
}

proc report_slacks {label slacks} {
  dict for {scene values} $slacks {
    puts [format "eco: %-8s %-10s setup %8.1f ps at %-40s hold %8.1f ps at %s" $label $scene \
      [dict get $values max] [dict get $values max-end] [dict get $values min] [dict get $values min-end]]
  }
}

proc worst_of {slacks delay} {
  set worst 1e30
  dict for {scene values} $slacks {
    set value [dict get $values $delay]
    if {$value ne "" && $value < $worst} { set worst $value }
  }
  return $worst
}

# clock arrival of each added register against its sibling, in ps
proc report_added_registers {label} {
  global added_registers
  if {![llength $added_registers]} return
  set_mode func
  set worst_skew 0
  foreach pair $added_registers {
    lassign $pair name sibling
    set late [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - [get_property [get_pins $sibling/CLK] arrival_max_rise]}]
    set early [expr {[get_property [get_pins $name/CLK] arrival_min_rise] - [get_property [get_pins $sibling/CLK] arrival_min_rise]}]
    puts [format "eco: %-8s clock of %-40s %+6.1f ps late, %+6.1f ps early against %s" $label $name $late $early $sibling]
    set worst_skew [expr {max($worst_skew, abs($late), abs($early))}]
  }
  puts [format "eco: %-8s %d added registers, clock arrival within %.1f ps of their siblings" \
    $label [llength $added_registers] $worst_skew]
}

# slew and load limits missed, over both modes
proc limit_misses {} {
  set count 0
  foreach mode {func shift} {
    set_mode $mode
    incr count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  }
  set_mode func
  return $count
}

# time the release as it stands
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set start_slacks [scene_slacks]
set start_limit_misses [limit_misses]
report_slacks start $start_slacks
puts "eco: start    $start_limit_misses slew and load limits missed"

# note every cell's master, place and status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set release_nets {}
foreach net [$block getNets] { dict set release_nets [$net getName] 1 }
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
}

# read the planned edits
set cells {}
set new_nets {}
set connections {}
set endpoints {}
set planned_removals {}
set added_registers {}
set scan_swaps {}
set recover_cells {}
set handle [open $edits_file]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    cell     { lappend cells [lrange $fields 1 2] }
    net      { lappend new_nets [lindex $fields 1] }
    connect  { lappend connections [lrange $fields 1 end] }
    endpoint { lappend endpoints [lrange $fields 1 end] }
    remove   { dict set planned_removals [lindex $fields 1] 1 }
    register { lappend added_registers [lrange $fields 1 2] }
    scan     { dict set scan_swaps [lindex $fields 1] [lindex $fields 2] }
    recover  { lappend recover_cells [lindex $fields 1] }
    default  { error "eco: unknown edit: $line" }
  }
}
close $handle
puts "eco: [llength $cells] cells, [llength $new_nets] nets, [llength $endpoints] endpoints,\
  [llength $added_registers] added registers and [dict size $planned_removals] removals planned"
if {!$scan_wanted && ([dict size $scan_swaps] || [llength $recover_cells])} {
  error "eco: the plan has scan swaps or cells to recover, but the ECO runs without scan procedures"
}
if {$scan_wanted} {
  puts "eco: [dict size $scan_swaps] flops to swap to scan flops, [llength $recover_cells] cells of the base ECOs to recover"
}

# find the net that an edit names
proc edit_net {reference} {
  global block
  switch -- [lindex $reference 0] {
    new {
      set net [$block findNet [lindex $reference 1]]
    }
    pin - data {
      set inst [$block findInst [lindex $reference 1]]
      if {$inst eq "NULL"} { error "eco: no instance [lindex $reference 1]" }
      set iterm [$inst findITerm [lindex $reference 2]]
      if {$iterm eq "NULL"} { error "eco: no pin [lindex $reference 2] on [lindex $reference 1]" }
      set net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $reference 1]" }
      set net [$bterm getNet]
    }
    default { error "eco: unknown net reference $reference" }
  }
  if {$net eq "NULL"} { error "eco: no net for $reference" }
  return $net
}

# take out the fill, and keep it to put back
# Fillers are put back where no new cell lands, under their own names, so
# that the fill of the release stays as it was elsewhere.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "eco: [llength $fillers] fillers taken out"

global_route -start_incremental

# pick the release nets that must not see the new loads
# A copied cone that reads a release net slows every release path through
# it, and repair may not size the release's driver. A net whose driver has
# less than 50 ps of setup slack therefore drives its new loads through a
# buffer of its own, so that the release's paths see one input pin more.
set isolate_slack 50
set isolated {}
set_mode func
foreach connection $connections {
  set reference [lrange $connection 2 end]
  if {[lindex $reference 0] ne "pin" || [lindex $connection 1] eq "CLK"} continue
  set net [edit_net $reference]
  if {[dict exists $isolated [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {[string is double -strict $slack] && $slack < $isolate_slack} { dict set isolated [$net getName] {} }
  }
}
puts "eco: [dict size $isolated] release nets under $isolate_slack ps of setup slack get a buffer for their new loads"

# With ECO_ISOLATE set to placed, a net is judged again once the new cells
# have their places, since a new load far from a weak driver can cost more
# than the driver's slack: in try H of release 1.2 a register output with
# 91 ps of slack lost 95 ps to one new load on a long wire. The release loads of
# each net that new cells read are timed on estimated wires before the edit
# and after the placement, and a net whose release load would keep less than
# the same 50 ps, its extracted slack less the estimated loss, gets the
# buffer too.
set isolate_placed [expr {[info exists ::env(ECO_ISOLATE)] && $::env(ECO_ISOLATE) eq "placed"}]
set read_nets {}
# The slack of each release load of the named nets, in ps, by net and pin.
# With paths_only set, a load's slack is that of its worst path that runs
# through release cells only and ends at an unchanged pin of the release, so
# that a path into or out of the new logic, which repair takes later, does
# not count.
proc release_load_slacks {names {paths_only 0}} {
  global block before release_plain changed_plain
  set result {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $before [[$iterm getInst] getName]]} continue
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$paths_only} {
        set slack ""
        foreach path [find_timing_paths -path_delay max -through [get_pins $pin] -group_path_count 20 -endpoint_path_count 1] {
          set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
          if {[dict exists $changed_plain $end]} continue
          set release_only 1
          foreach point [get_property $path points] {
            set owner [file dirname [string map {\\ {}} [get_full_name [get_property $point pin]]]]
            if {$owner ne "." && ![dict exists $release_plain $owner]} { set release_only 0; break }
          }
          if {!$release_only} continue
          set value [get_property $path slack]
          if {$slack eq "" || $value < $slack} { set slack $value }
        }
        if {$slack eq ""} { incr ::unjudged_loads }
      } else {
        set slack [get_property [get_pins $pin] slack_max]
      }
      if {[string is double -strict $slack] && abs($slack) < 1e6} { dict set result $name $pin $slack }
    }
  }
  return $result
}
if {$isolate_placed} {
  foreach connection $connections {
    set reference [lrange $connection 2 end]
    if {[lindex $reference 0] ne "pin" || [lindex $connection 1] eq "CLK"} continue
    set name [[edit_net $reference] getName]
    if {![dict exists $isolated $name]} { dict set read_nets $name 1 }
  }
  set release_plain {}
  dict for {name value} $before { dict set release_plain [string map {\\ {}} $name] 1 }
  set changed_plain {}
  foreach endpoint $endpoints { dict set changed_plain [string map {\\ {}} "[lindex $endpoint 0]/[lindex $endpoint 1]"] 1 }
  set extracted_before [release_load_slacks [dict keys $read_nets]]
  estimate_parasitics -placement
  set estimated_before [release_load_slacks [dict keys $read_nets]]
  puts "eco: [dict size $read_nets] more release nets that new cells read are timed again once placed"
}

# create the new cells and nets
foreach net_name $new_nets {
  if {[$block findNet $net_name] ne "NULL"} { error "eco: net $net_name exists already" }
  odb::dbNet_create $block $net_name
}
set new_insts {}
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
# give a release net a buffer of its own, and move the listed loads behind it
proc add_isolation_buffer {name {loads {}}} {
  global block db eco_name isolated new_insts
  incr ::isolation_count
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_${eco_name}_isolate$::isolation_count]
  set isolation_net [odb::dbNet_create $block eco_${eco_name}_isolate_net$::isolation_count]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $isolation_net
  }
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $isolation_net
  lappend new_insts $buffer
  dict set isolated $name $isolation_net
  touch $isolation_net
  return $buffer
}
set isolation_count 0
foreach name [dict keys $isolated] { add_isolation_buffer $name }
global_connect
foreach connection $connections {
  set inst [$block findInst [lindex $connection 0]]
  set net [edit_net [lrange $connection 2 end]]
  if {[lindex $connection 1] ne "CLK" && [dict exists $isolated [$net getName]]} {
    touch $net
    set net [dict get $isolated [$net getName]]
  }
  [$inst findITerm [lindex $connection 1]] connect $net
  touch $net
}

# move each changed register's input to its new cone
set old_inputs {}
foreach endpoint $endpoints {
  set inst [$block findInst [lindex $endpoint 0]]
  if {$inst eq "NULL"} { error "eco: no register [lindex $endpoint 0]" }
  set iterm [$inst findITerm [lindex $endpoint 1]]
  set net [edit_net [lrange $endpoint 2 end]]
  lappend old_inputs [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
puts "eco: [llength $endpoints] register inputs moved to their new cones"

# check that each added register hangs on a clock leaf of the release
set clock_nets {}
foreach pair $added_registers {
  lassign $pair name sibling
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no added register $name" }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![dict exists $release_nets [$clock_net getName]]} {
    error "eco: added register $name is not clocked from a net of the release"
  }
  if {$clock_net ne [[[$block findInst $sibling] findITerm CLK] getNet]} {
    error "eco: added register $name is not on the clock net of $sibling"
  }
  dict set clock_nets [$clock_net getName] 1
}
puts "eco: [llength $added_registers] registers added on [dict size $clock_nets] clock nets of the release"

# sweep the logic that drives nothing any more
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return 0 }
    }
  }
  return 1
}
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} { return 0 }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
set removed {}
set queue $old_inputs
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {![is_logic $inst] || ![drives_nothing $inst]} continue
    set name [$inst getName]
    if {![dict exists $planned_removals $name]} { error "eco: $name drives nothing but is not in the plan" }
    dict set removed $name 1
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL" || [$input_net isSpecial]} continue
      touch $input_net
      if {[$iterm isInputSignal]} { lappend queue $input_net }
    }
    odb::dbInst_destroy $inst
  }
}
dict for {name value} $planned_removals {
  if {![dict exists $removed $name]} {
    # follow the loads down the planned removals to the one that stays
    set chain {}
    set look $name
    while {$look ne "" && [llength $chain] < 40} {
      set inst [$block findInst $look]
      if {$inst eq "NULL"} break
      set next ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set load_name [[$load getInst] getName]
          set planned [dict exists $planned_removals $load_name]
          lappend chain "$look/[[$iterm getMTerm] getName] -> $load_name/[[$load getMTerm] getName] planned $planned"
          if {$planned && $next eq ""} { set next $load_name }
        }
      }
      set look $next
    }
    puts "eco: load chain of $name:\n  [join $chain "\n  "]"
    error "eco: planned removal $name still drives a load"
  }
}
set dead_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dead_nets
  }
}
puts "eco: [dict size $removed] cells and $dead_nets nets removed"

# place each new cell at the mean of the pins or nets it connects
# With ECO_PLACE set to nets, each net pulls with the mean of its other
# pins, so a net with many loads counts as much as a net with one. Guard
# keeps the mean of the pins, which its database was built with. Pins of
# placed cells and ports pull from the start, and new cells join in once
# they have a place, over a few rounds, so a chain of new cells spreads
# between the registers it joins.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set place_by_net [expr {[info exists ::env(ECO_PLACE)] && $::env(ECO_PLACE) eq "nets"}]
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set points {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set net_x 0
      set net_y 0
      set net_count 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $new_names $other_name]} {
          if {![dict exists $points $other_name]} continue
          lassign [dict get $points $other_name] x y
        } else {
          lassign [pin_point $other] x y
        }
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr net_count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set net_x [expr {$net_x + [$box xCenter]}]
        set net_y [expr {$net_y + [$box yCenter]}]
        incr net_count
      }
      if {$net_count && $place_by_net} {
        set sum_x [expr {$sum_x + $net_x / $net_count}]
        set sum_y [expr {$sum_y + $net_y / $net_count}]
        incr count
      } else {
        set sum_x [expr {$sum_x + $net_x}]
        set sum_y [expr {$sum_y + $net_y}]
        incr count $net_count
      }
    }
    if {$count} { dict set points [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}

# An override gate goes beside its register instead, since its data input
# is the register's old, often critical, input net and the gate's other
# input comes from a register and has the whole cycle.
foreach connection $connections {
  if {[lindex $connection 2] ne "data"} continue
  set register [$block findInst [lindex $connection 3]]
  dict set points [lindex $connection 0] [pin_point [$register findITerm [lindex $connection 4]]]
}
foreach inst $new_insts {
  if {![dict exists $points [$inst getName]]} { error "eco: [$inst getName] connects to nothing placed" }
  lassign [dict get $points [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# buffer the new loads of the release nets that they would slow too much
# Each buffer stands at the release driver, so that the release's wire
# keeps its length and gains one input pin.
if {$isolate_placed} {
  estimate_parasitics -placement
  set ::unjudged_loads 0
  set estimated_after [release_load_slacks [dict keys $read_nets] 1]
  puts "eco: $::unjudged_loads release loads have no path of release cells to an unchanged pin among their 20 worst, and are not judged"
  set late {}
  dict for {name pins} $estimated_after {
    set worst 1e30
    dict for {pin slack} $pins {
      if {![dict exists $estimated_before $name $pin] || ![dict exists $extracted_before $name $pin]} continue
      set loss [expr {[dict get $estimated_before $name $pin] - $slack}]
      set kept [expr {[dict get $extracted_before $name $pin] - max($loss, 0)}]
      if {$kept < $worst} { set worst $kept }
    }
    if {$worst < $isolate_slack} { dict set late $name $worst }
  }
  dict for {name kept} $late {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
      if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    if {$driver eq ""} continue
    set buffer [add_isolation_buffer $name $loads]
    lassign [pin_point $driver] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set new_names [$buffer getName] 1
    touch $net
    puts [format "eco: placed new loads would leave %.1f ps at a release load of %s, buffered" $kept $name]
  }
  global_connect
  puts "eco: [dict size $late] more release nets get a buffer for their new loads once placed"
}

# swap the planned flops to scan flops in place
# The swap may rebuild an instance, so cells are found again by name.
if {[dict size $scan_swaps]} {
  eco_scan_swap [dict keys $scan_swaps]
  dict for {name twin} $scan_swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: swapped flop $name is gone" }
    if {[[$inst getMaster] getName] ne $twin} {
      error "eco: $name is [[$inst getMaster] getName] after the swap, not $twin"
    }
    if {[[$inst findITerm SE] getNet] eq "NULL"} { error "eco: swapped flop $name has no scan enable" }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
  puts "eco: [dict size $scan_swaps] flops swapped to scan flops"
}

# lock every cell of the base, and free them again
# The base's statuses come back after, so only new cells and swapped flops
# can move.
proc lock_release {} {
  global block before locked scan_swaps
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $scan_swaps [$inst getName]]} continue
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
proc unlock_release {} {
  global locked
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set locked {}
}

# legalise the new cells
lock_release
detailed_placement -max_displacement 20
unlock_release
check_placement

# stitch the scan flops into the chains by location
# Every stitched flop must read a driven net at SI, and the chain report
# must list it.
set scan_pins {}
if {[dict size $scan_swaps]} {
  eco_scan_stitch [dict keys $scan_swaps]
  check_placement
  set chain_file $eco_dir/scan_chains.txt
  if {![file exists $chain_file]} { error "eco: the stitch wrote no chain report $chain_file" }
  set chained {}
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] >= 3} { dict set chained [lindex $line 2] 1 }
  }
  close $handle
  dict for {name twin} $scan_swaps {
    set inst [$block findInst $name]
    set shift_net [[$inst findITerm SI] getNet]
    set driven 0
    if {$shift_net ne "NULL"} {
      foreach iterm [$shift_net getITerms] { if {[$iterm isOutputSignal]} { set driven 1 } }
      if {[llength [$shift_net getBTerms]]} { set driven 1 }
    }
    if {!$driven} { error "eco: scan flop $name has no driven scan input" }
    if {![dict exists $chained $name] && ![dict exists $chained [string map {\\ {}} $name]]} {
      error "eco: scan flop $name is not in $chain_file"
    }
    touch $shift_net
    lappend scan_pins "$name/SI"
    set out_net [[$inst findITerm QN] getNet]
    if {$out_net ne "NULL"} {
      foreach load [$out_net getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} { lappend scan_pins "[[$load getInst] getName]/SI" }
      }
    }
  }
  puts "eco: [dict size $scan_swaps] scan flops stitched, [llength $scan_pins] scan inputs to time"
}

# clear the wires of every net at a new, resized or moved cell
proc touch_changed_cells {} {
  global block before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
proc clear_wires {} {
  global block touched
  set cleared 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# repair the new logic only
# Every cell and net of the release is held, so that repair can only size
# new cells and buffer new nets. Slew repair may also buffer the release's
# nets that the patch routes again anyway, such as a register output that
# now feeds a wide new cone. After routing, timing repair may too, so that
# hold can be padded where a rerouted net reaches a scan input sooner.
# Each detailed route moves wires of neighbouring nets, so repair is done
# ahead of routing where it can be.
proc hold_nets {names} {
  global block held_nets
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
proc repair_new_cells {margin free_touched} {
  global block before release_nets touched hold_margin held_nets clock_nets
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets {}
  hold_nets [lmap name [dict keys $release_nets] { expr {[dict exists $touched $name] ? [continue] : $name} }]
  lock_release

  # Keep the clock leaves that gained a register out of repair, which may
  # otherwise buffer them as data nets once their wires are cleared.
  hold_nets [dict keys $clock_nets]
  # A margin on the slew and load limits, in percent, keeps new nets within
  # them once routed; guard's database was built without one.
  set limit_margin [expr {[info exists ::env(ECO_LIMIT_MARGIN)] && $::env(ECO_LIMIT_MARGIN) ne "" ? $::env(ECO_LIMIT_MARGIN) : 0}]
  if {$limit_margin > 0} {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  } else {
    repair_design
  }
  if {!$free_touched} {
    hold_nets [lmap name [dict keys $touched] { expr {[dict exists $release_nets $name] ? $name : [continue]} }]
  }
  repair_timing -setup -setup_margin $margin -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  detailed_placement -max_displacement 20
  unlock_release
  check_placement
  foreach inst $held_cells { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }
  set held_nets {}
}

# New cells are repaired whenever a scene is under 20 ps of setup or 10 ps
# of hold. The stage stops only below 8 ps of either, because touched
# release paths can lose slack that no new cell wins back, and this
# extraction is not sign-off's: on the release it read 3.1 ps more setup
# and 3.8 ps more hold, on the guard ECO 15.9 ps less setup. A scene that
# started under a bar only keeps its own slack.
set setup_margin 20
set hold_margin 10
set setup_bar 8
set hold_bar 8
proc misses {slacks setup hold {noise 0}} {
  global start_slacks
  dict for {scene values} $slacks {
    set start [dict get $start_slacks $scene]
    if {[dict get $values max] < min($setup, [dict get $start max] - $noise)} { return 1 }
    if {[dict get $values min] < min($hold, [dict get $start min] - $noise)} { return 1 }
  }
  return 0
}
set changed_pins {}
foreach endpoint $endpoints {
  lappend changed_pins [get_pins "[lindex $endpoint 0]/[lindex $endpoint 1]"]
}
if {[llength $changed_pins] != [llength $endpoints]} { error "eco: not every moved register input is found in timing" }
set added_pins {}
foreach pair $added_registers {
  set name [lindex $pair 0]
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend added_pins [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
}
lappend changed_pins {*}$added_pins
foreach pin $scan_pins { lappend changed_pins [get_pins $pin] }

# time the placed patch on estimated wires
# The estimates read 14 to 22 ps better than the routed wires in the first
# runs, so setup is repaired here to a margin of 45 ps.
set placed_margin 45
estimate_parasitics -placement
set patch_slacks [scene_slacks $changed_pins]
report_slacks placed $patch_slacks
puts "eco: placed   [limit_misses] slew and load limits missed"
if {[worst_of $patch_slacks max] < $placed_margin || [worst_of $patch_slacks min] < $hold_margin
    || [limit_misses] > $start_limit_misses} {
  puts "eco: the placed patch misses its margins, repairing the new cells"
  repair_new_cells $placed_margin 0
  report_slacks repaired [scene_slacks $changed_pins]
  puts "eco: repaired [limit_misses] slew and load limits missed"
}

touch_changed_cells
puts "eco: [clear_wires] wires cleared, [dict size $touched] nets to route"
global_route -end_incremental

# route the patch in detail
# A pin without an access point (DRT-1231) can stop the router on a net
# that the patch never touched. Its wires are then cleared too and the
# router runs again, once.
proc route_patch {label} {
  global eco_dir block route_threads
  set_thread_count $route_threads
  if {[catch {detailed_route -output_drc $eco_dir/eco_${label}_drc.rpt -verbose 1} message]} {
    if {![string match "*DRT-1231*" $message]} { error $message }
    puts "eco: detailed routing stopped on a pin without access: $message"
    foreach name [regexp -all -inline {[^\s]+} $message] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $eco_dir/eco_${label}_drc.rpt -verbose 1
  }
  set_thread_count 4
  set antennas [check_antennas]
  puts "eco: $antennas antenna violations after detailed routing"
}
route_patch route

# time the routed patch, and repair and route again if it still misses
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set slacks [scene_slacks]
set patch_slacks [scene_slacks $changed_pins]
report_slacks routed $slacks
report_slacks patch $patch_slacks
if {[llength $added_pins]} { report_slacks added [scene_slacks $added_pins] }
report_added_registers routed
puts "eco: routed   [limit_misses] slew and load limits missed"
if {[misses $slacks $setup_margin $hold_margin] || [worst_of $patch_slacks min] < $hold_margin || [limit_misses] > $start_limit_misses} {
  puts "eco: the routed patch misses timing, repairing the new cells again"
  global_route -start_incremental
  repair_new_cells $setup_margin 1
  touch_changed_cells
  puts "eco: [clear_wires] wires cleared after repair"
  global_route -end_incremental
  route_patch repair
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set slacks [scene_slacks]
  report_slacks repaired $slacks
  report_slacks patch [scene_slacks $changed_pins]
  puts "eco: repaired [limit_misses] slew and load limits missed"
} else {
  puts "eco: the routed patch meets timing"
}

# recover thresholds on the cells that the ECOs added or swapped
# These are the base ECOs' cells of the plan and every cell that this stage
# added or swapped. The procedure keeps each footprint, so nothing is routed
# again.
if {$scan_wanted} {
  set recover_names $recover_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $scan_swaps $name]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lappend recover_names $name
  }
  foreach name $recover_names {
    if {[$block findInst $name] eq "NULL"} { error "eco: cell $name to recover is not in the database" }
  }
  eco_recover_thresholds $recover_names
  puts "eco: threshold recovery called on [llength $recover_names] cells"
}

# check that no cell of the base has moved or changed
# A swapped flop may change to its scan twin and move, and a recovered cell
# of a base ECO may change its master within the same footprint.
set recoverable {}
foreach name $recover_cells { dict set recoverable $name 1 }
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set was [lrange [dict get $before $name] 0 2]
  if {$was eq $now} continue
  if {[dict exists $scan_swaps $name] && [lindex $now 0] eq [dict get $scan_swaps $name]} continue
  if {[dict exists $recoverable $name] && [lrange $was 1 2] eq [lrange $now 1 2]
      && [[$db findMaster [lindex $was 0]] getWidth] == [[$inst getMaster] getWidth]} continue
  lappend changed_cells "$name $was -> $now"
}
dict for {name value} $before {
  if {[lindex $value 0] ne "" && ![string match FILLER* [lindex $value 0]]
      && ![dict exists $removed $name] && [$block findInst $name] eq "NULL"} {
    lappend changed_cells "$name [lrange $value 0 2] -> removed"
  }
}
foreach line [lrange $changed_cells 0 19] { puts "eco: base cell changed: $line" }
if {[llength $changed_cells]} { error "eco: [llength $changed_cells] cells of the base moved, changed or went" }

# put the fill back
# Each release filler that no new cell overlaps returns under its name, and
# the gaps that are left get new fillers.
set new_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne $now} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set overlap 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} { set overlap 1; break }
    }
  }
  if {$overlap} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
set filler_masters {}
foreach vt {L R SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
check_placement -verbose
filler_placement -prefix FILLER_ECO_${eco_name}_ $filler_masters
global_connect
check_placement -verbose
puts "eco: $restored of [llength $fillers] release fillers put back"

# count the changes against the release
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {![dict exists $before $name]} { incr added; continue }
  lassign [dict get $before $name] master x y
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[list {*}[$inst getLocation]] ne [list $x $y]} { incr moved }
}
puts "eco: cells added $added, removed [dict size $removed], resized $resized, moved $moved;\
  nets routed again [dict size $touched]"

# list the swapped flops of the base that legalisation moved
# Only these change place, so only these are frozen exceptions.
if {$scan_wanted} {
  set handle [open $eco_dir/swapped_moved.txt w]
  set count 0
  dict for {name twin} $scan_swaps {
    if {![dict exists $before $name]} continue
    if {[list {*}[[$block findInst $name] getLocation]] ne [lrange [dict get $before $name] 1 2]} {
      puts $handle $name
      incr count
    }
  }
  close $handle
  puts "eco: $count swapped flops of the base moved"
}

# Save before extraction, which drops the router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$filler_masters] $eco_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set final_slacks [scene_slacks]
set final_limit_misses [limit_misses]
report_slacks final $final_slacks
if {[llength $added_pins]} { report_slacks added [scene_slacks $added_pins] }
report_added_registers final
puts "eco: final    $final_limit_misses slew and load limits missed"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 2 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 1

# stop on a miss, which sign-off would only fail later
# A scene that started under a bar may lose 0.5 ps to the extraction of
# rerouted neighbours. Shift hold at axi_clk_out, a port path that no edit
# touches, printed 0.8 ps before and after an ECO and still stopped it.
if {[misses $final_slacks $setup_bar $hold_bar 0.5] || $final_limit_misses > $start_limit_misses} {
  error "eco: the patched design misses the timing margins or the slew and load limits"
}
puts "eco: done"
