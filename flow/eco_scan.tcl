# Scan and threshold steps of a functional ECO

# centre of an instance, in database units
proc eco_scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clear the wires of a net, so that the incremental route takes it again
proc eco_scan_clear {net} {
  if {$net eq "NULL" || [$net isSpecial]} return
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  return [$net getName]
}

proc eco_scan_is_first_stage {name} {
  return [regexp {reset_sync\.stage_q\\?\[0\\?\]} $name]
}

# swap plain flops to their scan twins
# Each flop is rebuilt under its own name on its nets, at its place. The
# scan flop is wider, so it is left PLACED for the stage's legaliser. SE
# takes the scan enable leaf of the nearest scan flop, and SI stays open
# until the flop is stitched. Returns the nets whose wires were cleared.
proc eco_scan_swap {names} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # note the scan enable leaves at the scan flops that exist
  set enable_points {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} { lappend enable_points [list {*}[eco_scan_centre $inst] $net] }
  }
  if {![llength $enable_points]} { error "eco_scan_swap: no scan flop with a scan enable to copy" }

  set cleared {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_scan_swap: no instance $name" }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      error "eco_scan_swap: $name is a $master_name, not a flop with a scan twin"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "eco_scan_swap: no scan twin for $master_name" }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
      error "eco_scan_swap: $name has no place yet"
    }

    # take the nearest scan enable leaf
    set centre [eco_scan_centre $inst]
    set best ""
    foreach point $enable_points {
      set distance [eco_scan_distance $centre [lrange $point 0 1]]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set enable_net [lindex $point 2]
      }
    }

    # rebuild the flop
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [[$iterm getMTerm] getName] $net
      lappend cleared [eco_scan_clear $net]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    lappend cleared [eco_scan_clear $enable_net]
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus PLACED
    puts [format "eco_scan_swap: %s %s -> %s, scan enable from %s" $name $master_name \
      [$scan_master getName] [$enable_net getName]]
  }
  global_connect
  puts "eco_scan_swap: [llength $names] flops swapped to scan flops"
  return [lsort -unique [lsearch -all -inline -not -exact $cleared ""]]
}

# trace one chain from its output port back to its input port
# Returns the flops in shift order and the count of inversions.
proc eco_scan_trace {block chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$out_port eq "NULL" || $in_port eq "NULL"} { error "eco_scan_stitch: no ports of chain $chain" }
  set in_net [$in_port getNet]
  set net [$out_port getNet]
  set flops {}
  set inversions 0
  set steps 0
  while {$net ne $in_net} {
    if {$net eq "NULL"} { error "eco_scan_stitch: chain $chain is open after [llength $flops] flops" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "eco_scan_stitch: net [$net getName] of chain $chain has no driver" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set load [$inst findITerm A]
    } elseif {[string match INV* $master_name]} {
      set load [$inst findITerm A]
      incr inversions
    } elseif {[string match SDFH* $master_name]} {
      lappend flops $inst
      incr inversions
      set load [$inst findITerm SI]
    } else {
      error "eco_scan_stitch: chain $chain passes through $master_name [$inst getName]"
    }
    set net [$load getNet]
    if {[incr steps] > 100000} { error "eco_scan_stitch: chain $chain loops" }
  }
  if {![llength $flops]} { error "eco_scan_stitch: chain $chain holds no flop" }
  return [list [lreverse $flops] $inversions]
}

# cheapest gap of a chain for a point: {detour gap}
# Gap g lies between flops g-1 and g. A flop never goes between a port and
# the chain, because the ports' paths are timed in functional mode against
# half a core period and a detour there would lengthen them.
proc eco_scan_best_gap {points point} {
  set best ""
  for {set gap 1} {$gap < [llength $points]} {incr gap} {
    set up [lindex $points [expr {$gap - 1}]]
    set down [lindex $points $gap]
    set detour [expr {[eco_scan_distance $up $point] + [eco_scan_distance $point $down]
      - [eco_scan_distance $up $down]}]
    if {$best eq "" || $detour < $best} {
      set best $detour
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "eco_scan_stitch: a chain has fewer than two flops" }
  return [list $best $best_gap]
}

# share the flops among the chains at the least total detour
# Chain j may take up to room(j) flops. The flops are assigned one at a
# time along the cheapest path, which may move flops already assigned from
# chain to chain (successive shortest paths), so the total is the least.
proc eco_scan_assign {costs room} {
  set chain_count [llength $room]
  set flop_count [llength $costs]
  set members [lrepeat $chain_count {}]
  set assigned {}

  for {set flop 0} {$flop < $flop_count} {incr flop} {
    # find the cheapest way into each chain
    set distance [lindex $costs $flop]
    set previous [lrepeat $chain_count {}]
    for {set round 0} {$round < $chain_count} {incr round} {
      set changed 0
      for {set from 0} {$from < $chain_count} {incr from} {
        foreach member [lindex $members $from] {
          set row [lindex $costs $member]
          set base [expr {[lindex $distance $from] - [lindex $row $from]}]
          for {set to 0} {$to < $chain_count} {incr to} {
            if {$to == $from} continue
            set value [expr {$base + [lindex $row $to]}]
            if {$value < [lindex $distance $to]} {
              lset distance $to $value
              lset previous $to [list $from $member]
              set changed 1
            }
          }
        }
      }
      if {!$changed} break
    }

    # end in the cheapest chain with room
    set best ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      if {[llength [lindex $members $chain]] >= [lindex $room $chain]} continue
      if {$best eq "" || [lindex $distance $chain] < $best} {
        set best [lindex $distance $chain]
        set end $chain
      }
    }
    if {$best eq ""} { error "eco_scan_stitch: the chains have no room for flop $flop" }

    # move each flop on the path back
    set chain $end
    while {[llength [lindex $previous $chain]]} {
      lassign [lindex $previous $chain] from member
      lset members $from [lsearch -all -inline -not -exact [lindex $members $from] $member]
      lset members $chain [concat [lindex $members $chain] $member]
      dict set assigned $member $chain
      set chain $from
    }
    lset members $chain [concat [lindex $members $chain] $flop]
    dict set assigned $flop $chain
  }
  return [lmap flop [lsort -integer [dict keys $assigned]] { dict get $assigned $flop }]
}

# stitch scan flops into the chains
# Each flop joins a chain between two of its flops, at the least total
# detour, while no chain grows over 1% above an even split of all scan
# flops. Holding every chain within one flop of the others would send
# flops across the die, and each such wire loads a functional net. Every
# SDFH inverts, so a chain that gains an odd count of flops also gains an
# inverter behind its first new flop, and every chain still passes data
# without inversion. Returns the nets whose wires were cleared.
proc eco_scan_stitch {names} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set eco_dir $::env(ECO_FLOW_DIR)
  set eco_name $::env(ECO_NAME)
  set chain_count 16

  # trace the chains as they stand
  set chains {}
  set before {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [eco_scan_trace $block $chain] flops inversions
    if {$inversions % 2} { error "eco_scan_stitch: chain $chain inverts before stitching" }
    lappend chains $flops
    lappend before [list [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }

  # check the flops to stitch
  set new_flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_scan_stitch: no instance $name" }
    if {![string match SDFH* [[$inst getMaster] getName]]} { error "eco_scan_stitch: $name is no scan flop" }
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "eco_scan_stitch: $name is stitched already" }
    if {[[$inst findITerm QN] getNet] eq "NULL"} { error "eco_scan_stitch: $name drives nothing" }
    lappend new_flops $inst
  }
  set flop_count [llength $new_flops]
  if {!$flop_count} {
    puts "eco_scan_stitch: nothing to stitch"
    return {}
  }

  # allow each chain up to 1% over an even split
  set lengths [lmap flops $chains { llength $flops }]
  set total [expr {[tcl::mathop::+ {*}$lengths] + $flop_count}]
  set even [expr {($total + $chain_count - 1) / $chain_count}]
  set cap [expr {$even + $even / 100}]
  set room [lmap length $lengths { expr {max(0, $cap - $length)} }]

  # cost of each flop in each chain, in database units of wire
  set chain_points [lmap flops $chains { lmap flop $flops { eco_scan_centre $flop } }]
  set costs {}
  foreach inst $new_flops {
    set point [eco_scan_centre $inst]
    lappend costs [lmap points $chain_points { lindex [eco_scan_best_gap $points $point] 0 }]
  }
  set chosen [eco_scan_assign $costs $room]

  # insert each flop at the cheapest gap of its chain
  set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
  set cleared {}
  set inserted {}
  set turned {}
  set new_cells {}
  foreach inst $new_flops chain $chosen {
    set flops [lindex $chains $chain]
    set points [lmap flop $flops { eco_scan_centre $flop }]
    lassign [eco_scan_best_gap $points [eco_scan_centre $inst]] detour gap
    set down [[lindex $flops $gap] findITerm SI]
    set up_net [$down getNet]
    set out_net [[$inst findITerm QN] getNet]
    $down disconnect
    [$inst findITerm SI] connect $up_net
    lappend cleared [eco_scan_clear $up_net] [eco_scan_clear $out_net]

    # turn the data back once in a chain that gains an odd count
    set gain [llength [lsearch -all -exact $chosen $chain]]
    if {$gain % 2 && ![dict exists $turned $chain]} {
      set inverter [odb::dbInst_create $block $inverter_master eco_${eco_name}_scan_turn$chain]
      set turned_net [odb::dbNet_create $block eco_${eco_name}_scan_turned$chain]
      [$inverter findITerm A] connect $out_net
      [$inverter findITerm Y] connect $turned_net
      lassign [$inst getLocation] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      dict set turned $chain [$inverter getName]
      lappend new_cells $inverter
      lappend cleared [$turned_net getName]
      set out_net $turned_net
    }
    $down connect $out_net

    lappend inserted [list [$inst getName] $chain $gap [[lindex $flops [expr {$gap - 1}]] getName] \
      [[lindex $flops $gap] getName] [expr {$detour / double($dbu)}]]
    lset chains $chain [linsert $flops $gap $inst]
  }
  global_connect

  # legalise the inverters, with every other cell held
  if {[llength $new_cells]} {
    set statuses {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend statuses $inst
      }
    }
    detailed_placement -max_displacement 20
    foreach inst $statuses { $inst setPlacementStatus PLACED }
    check_placement
  }

  # trace the chains again and check them
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [eco_scan_trace $block $chain] flops inversions
    if {$flops ne [lindex $chains $chain]} { error "eco_scan_stitch: chain $chain is not in the planned order" }
    if {$inversions % 2} { error "eco_scan_stitch: chain $chain inverts" }
    if {[eco_scan_is_first_stage [[lindex $flops end] getName]]} {
      error "eco_scan_stitch: chain $chain ends on [[lindex $flops end] getName]"
    }
  }
  set lengths [lmap flops $chains { llength $flops }]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > $cap} { error "eco_scan_stitch: a chain of $longest flops is over the cap of $cap" }

  # write the chain file and the report
  set handle [open $eco_dir/scan_chains.txt w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach flop [lindex $chains $chain] {
      puts $handle "$chain $position [$flop getName]"
      incr position
    }
  }
  close $handle
  set handle [open $eco_dir/scan_chains.rpt w]
  puts $handle "Scan chains before and after stitching [llength $new_flops] flops"
  puts $handle ""
  puts $handle [format "%5s %6s %6s %5s  %-44s %s" chain before after added "first flop" "last flop, before -> after"]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $before $chain] length first last
    set flops [lindex $chains $chain]
    puts $handle [format "%5d %6d %6d %5d  %-44s %s -> %s" $chain $length [llength $flops] \
      [expr {[llength $flops] - $length}] [[lindex $flops 0] getName] $last [[lindex $flops end] getName]]
  }
  puts $handle ""
  puts $handle "Lengths $shortest to $longest flops, cap $cap (even split $even); inverters added in chains [lsort -integer [dict keys $turned]]"
  puts $handle ""
  puts $handle [format "%-44s %5s %5s %9s  %-44s %s" flop chain gap "detour" "shifts from" "shifts into"]
  foreach entry $inserted {
    lassign $entry name chain gap up_name down_name detour
    puts $handle [format "%-44s %5d %5d %6.1f um  %-44s %s" $name $chain $gap $detour $up_name $down_name]
  }
  close $handle
  puts "eco_scan_stitch: [llength $new_flops] flops stitched, chains of $shortest to $longest flops,\
    [dict size $turned] inverters added, report in $eco_dir/scan_chains.rpt"
  return [lsort -unique [lsearch -all -inline -not -exact $cleared ""]]
}

# count cells by threshold, in the whole design and among the named
proc eco_scan_threshold_counts {insts} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { dict incr counts $vt }
  }
  return $counts
}

proc eco_scan_share {counts} {
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  return [format "%.2f%%" [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0}]]
}

# worst setup and hold slack over a list of pins, in ps
proc eco_scan_pin_slacks {pins} {
  set setup 1e30
  set hold 1e30
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} { set setup [expr {min($setup, $value)}] }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} { set hold [expr {min($hold, $value)}] }
  }
  return [list $setup $hold]
}

# raise the threshold of cells where timing allows
# Each named LVT or SLVT cell tries RVT, and an SLVT cell then LVT, most
# slack first. A swap is kept while every path through the cell and
# through the drivers of its inputs keeps the setup and hold margins in
# every scene, or its own slack where it had less. The drivers are
# watched because the new cell's input capacitance slows them. A swap
# that adds a slew or load miss anywhere is undone too, since a slower
# driver gives a slower edge, counted in both modes by the ECO stage's
# limit_misses. Clock cells, ties and cells held from repair keep their
# threshold.
proc eco_recover_thresholds {names {setup_margin 40} {hold_margin 10}} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set named {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_recover_thresholds: no instance $name" }
    lappend named $inst
  }
  set design_before [eco_scan_threshold_counts [$block getInsts]]
  set named_before [eco_scan_threshold_counts $named]
  puts "eco_recover_thresholds: named cells by threshold before $named_before"
  puts "eco_recover_thresholds: design by threshold before $design_before, SLVT [eco_scan_share $design_before]"

  # list the candidates with the pins to watch
  set start_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set start_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set start_limits [limit_misses]
  set limit_undone 0
  set candidates {}
  set skipped 0
  foreach inst $named {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
    }
    if {[regexp {^(TAPCELL|TIE|ICG|FILLER|DECAP)} $base] || [$inst isDoNotTouch] || $clock_cell} {
      incr skipped
      continue
    }
    set twins {}
    foreach flavour [expr {$vt eq "SL" ? {R L} : {R}}] {
      set twin [$db findMaster ${base}_ASAP7_75t_$flavour]
      if {$twin ne "NULL"} { lappend twins $twin }
    }
    if {![llength $twins]} continue
    set cell_pins [get_pins -of_objects [get_cells [$inst getName]]]
    set pins $cell_pins
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pins [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        }
      }
    }
    lassign [eco_scan_pin_slacks $cell_pins] setup hold
    lappend candidates [list $inst $master $twins $pins $setup]
  }
  puts "eco_recover_thresholds: [llength $candidates] LVT and SLVT candidates, $skipped held cells kept"

  # swap where the margins hold
  set swapped {}
  foreach entry [lsort -real -decreasing -index 4 $candidates] {
    lassign $entry inst master twins pins
    lassign [eco_scan_pin_slacks $pins] setup hold
    set setup_floor [expr {min($setup_margin, $setup)}]
    set hold_floor [expr {min($hold_margin, $hold)}]
    if {$setup < $setup_margin} continue
    foreach twin $twins {
      $inst swapMaster $twin
      lassign [eco_scan_pin_slacks $pins] new_setup new_hold
      if {$new_setup >= $setup_floor && $new_hold >= $hold_floor} {
        if {[limit_misses] <= $start_limits} {
          dict set swapped [$inst getName] $master
          break
        }
        incr limit_undone
      }
      $inst swapMaster $master
    }
  }
  puts "eco_recover_thresholds: [dict size $swapped] cells moved to a higher threshold, $limit_undone swaps not kept for a slew or load limit"

  # undo swaps on paths that the margins still miss
  # A path can gather the delay of several swaps that each kept the
  # margin alone.
  set undone 0
  foreach delay {max min} margin [list $setup_margin $hold_margin] start [list $start_setup $start_hold] {
    set floor [expr {min($margin, $start)}]
    for {set round 0} {$round < 10} {incr round} {
      if {[sta::worst_slack_cmd $delay] * 1e12 >= $floor} break
      set changed 0
      foreach path [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set pin_name [get_property [get_property $point pin] full_name]
          set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
          if {![dict exists $swapped $name]} continue
          [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
          dict unset swapped $name
          incr undone
          incr changed
        }
      }
      if {!$changed} break
    }
  }
  puts "eco_recover_thresholds: $undone swaps undone on paths under the margins"

  set design_after [eco_scan_threshold_counts [$block getInsts]]
  puts "eco_recover_thresholds: named cells by threshold after [eco_scan_threshold_counts $named]"
  puts "eco_recover_thresholds: design by threshold after $design_after, SLVT [eco_scan_share $design_after]"
  puts [format "eco_recover_thresholds: worst setup %.1f ps (%.1f before), worst hold %.1f ps (%.1f before)" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] $start_setup [expr {[sta::worst_slack_cmd min] * 1e12}] $start_hold]
  return [dict keys $swapped]
}
