# Spare cell groups and the metal revision's tie cells

# read the spare mix
# Each line gives a type, its cell, its class and its count in a base and
# in a control group.
proc spare_mix {path} {
  set mix {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    lassign $line type cell class base control
    if {$control eq ""} { close $file; error "spares: short line in $path: $line" }
    lappend mix [list $type $cell $class $base $control]
  }
  close $file
  return $mix
}

proc spare_distance {x1 y1 x2 y2} {
  expr {hypot($x1 - $x2, $y1 - $y2)}
}

# list the free spots for a group centre
# A spot is the middle of a row segment's site, every step_um along the
# row and every row_step rows, clear of the row's ends (the macros' halos),
# and of the die edge with its port buffers. Returns the spots that are
# also clear of the clock gates' clusters, then all of them. A cluster is
# the box of an inferred gate's flops grown by cluster_um. A root gate,
# whose flops fill a branch, and a gate whose flops spread wider than
# cluster_span_um keep gate_um round themselves.
proc spare_spots {block step_um row_step end_um edge_um gate_um cluster_um {cluster_span_um 10.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bucket_um 5.0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] / double($dbu)}]
    set x_high [expr {[$box xMax] / double($dbu)}]
    set y_low [expr {[$box yMin] / double($dbu)}]
    set y_high [expr {[$box yMax] / double($dbu)}]
    set cluster [list [expr {$x_low - $gate_um}] [expr {$y_low - $gate_um}] [expr {$x_high + $gate_um}] [expr {$y_high + $gate_um}]]
    set net [[$inst findITerm GCLK] getNet]
    if {![string match clkrst.* [$inst getName]] && $net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set sink [[$iterm getInst] getBBox]
        set x_low [expr {min($x_low, [$sink xMin] / double($dbu))}]
        set x_high [expr {max($x_high, [$sink xMax] / double($dbu))}]
        set y_low [expr {min($y_low, [$sink yMin] / double($dbu))}]
        set y_high [expr {max($y_high, [$sink yMax] / double($dbu))}]
      }
      if {$x_high - $x_low <= $cluster_span_um && $y_high - $y_low <= $cluster_span_um} {
        set cluster [list [expr {$x_low - $cluster_um}] [expr {$y_low - $cluster_um}] \
          [expr {$x_high + $cluster_um}] [expr {$y_high + $cluster_um}]]
      }
    }
    lassign $cluster left bottom right top
    for {set column [expr {int($left / $bucket_um)}]} {$column <= int($right / $bucket_um)} {incr column} {
      for {set line [expr {int($bottom / $bucket_um)}]} {$line <= int($top / $bucket_um)} {incr line} {
        dict lappend boxes $column,$line $cluster
      }
    }
  }
  set clear {}
  set spots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] / [$box dy]) % $row_step} continue
    set y [expr {[$box yCenter] / double($dbu)}]
    set x_low [expr {[$box xMin] / double($dbu) + $end_um}]
    set x_high [expr {[$box xMax] / double($dbu) - $end_um}]
    if {$y < [$die yMin] / double($dbu) + $edge_um || $y > [$die yMax] / double($dbu) - $edge_um} continue
    set x_low [expr {max($x_low, [$die xMin] / double($dbu) + $edge_um)}]
    set x_high [expr {min($x_high, [$die xMax] / double($dbu) - $edge_um)}]
    for {set x $x_low} {$x <= $x_high} {set x [expr {$x + $step_um}]} {
      lappend spots [list $x $y]
      set free 1
      set key [expr {int($x / $bucket_um)}],[expr {int($y / $bucket_um)}]
      if {[dict exists $boxes $key]} {
        foreach cluster [dict get $boxes $key] {
          lassign $cluster left bottom right top
          if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set free 0; break }
        }
      }
      if {$free} { lappend clear [list $x $y] }
    }
  }
  return [list $clear $spots]
}

# nearest spot, clear of the clusters if one lies within the radius
proc spare_pick {spot_lists x y radius} {
  lassign $spot_lists clear spots
  set spot [spare_nearest $clear $x $y $radius]
  if {$spot eq ""} { set spot [spare_nearest $spots $x $y $radius] }
  return $spot
}

# nearest free spot to a point, or an empty list beyond the radius
proc spare_nearest {spots x y radius} {
  set best {}
  set best_distance $radius
  foreach spot $spots {
    lassign $spot spot_x spot_y
    if {abs($spot_x - $x) > $best_distance || abs($spot_y - $y) > $best_distance} continue
    set distance [spare_distance $spot_x $spot_y $x $y]
    if {$distance <= $best_distance} {
      set best $spot
      set best_distance $distance
    }
  }
  return $best
}

# centres of the cells of the logic
# Global placement leaves some cells over the macros, where legalisation
# will not keep them, so only cells over a row count.
proc spare_logic_cells {block} {
  set dbu [$block getDbUnitsPerMicron]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [$box xMin] [$box xMax]
  }
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set row_y [expr {[$box yCenter] / $row_height * $row_height}]
    if {![dict exists $segments $row_y]} continue
    set inside 0
    foreach {x_low x_high} [dict get $segments $row_y] {
      if {[$box xCenter] >= $x_low && [$box xCenter] <= $x_high} { set inside 1 }
    }
    if {!$inside} continue
    lappend cells [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
  }
  return $cells
}

# centres of the register groups of the units named by prefix
# A register group is the flops of one RTL register, named alike up to
# their last bit index.
proc spare_register_groups {block prefixes} {
  set dbu [$block getDbUnitsPerMicron]
  set sums {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set unit_match 0
    foreach prefix $prefixes {
      if {[string match ${prefix}* $name]} { set unit_match 1 }
    }
    if {!$unit_match} continue
    regsub {\$.*$} $name {} register
    regsub {\\?\[[0-9]+\\?\]$} $register {} register
    regsub -all {\\} $register {} register
    set box [$inst getBBox]
    dict lappend sums $register [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
  }
  set groups {}
  foreach register [lsort [dict keys $sums]] {
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach {x y} [dict get $sums $register] {
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr count
    }
    lappend groups [list $register [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  }
  return $groups
}

# choose the group centres
# A grid of base groups first, then control groups until every register
# group of the named units has enough of them within reach, then base
# groups where a cell of the logic is still out of cover. Each takes a spot
# clear of the clock gates' clusters, and a cover group takes any spot
# where none is clear. Returns a list of {kind x y}.
proc spare_centres {block spot_lists pitch reach reach_groups cover prefixes} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  for {set y [expr {$pitch / 2}]} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$pitch / 2}]} {$x < $width} {set x [expr {$x + $pitch}]} {
      set spot [spare_pick $spot_lists $x $y [expr {$pitch / 2}]]
      if {$spot ne ""} { lappend centres [list base {*}$spot] }
    }
  }
  puts "spares: [llength $centres] grid groups at a pitch of $pitch um"

  # control groups by the register groups
  set upgraded 0
  set added 0
  foreach group [spare_register_groups $block $prefixes] {
    lassign $group register x y
    set near {}
    set index 0
    foreach centre $centres {
      lassign $centre kind centre_x centre_y
      set distance [spare_distance $x $y $centre_x $centre_y]
      if {$distance <= $reach} { lappend near [list $index $kind $distance] }
      incr index
    }
    set controls [llength [lsearch -all -index 1 $near control]]
    foreach entry [lsort -real -index 2 $near] {
      if {$controls >= $reach_groups} break
      lassign $entry index kind
      if {$kind eq "base"} {
        lset centres $index 0 control
        incr controls
        incr upgraded
      }
    }
    while {$controls < $reach_groups} {
      # A register group split round a macro can have its centre far from
      # any row, so the search widens to half again the reach.
      set spot [spare_pick $spot_lists $x $y $reach]
      if {$spot eq ""} { set spot [spare_pick $spot_lists $x $y [expr {1.5 * $reach}]] }
      if {$spot eq ""} { error "spares: no free spot within [expr {1.5 * $reach}] um of $register" }
      lappend centres [list control {*}$spot]
      incr controls
      incr added
    }
  }
  puts "spares: $upgraded grid groups made control groups, $added control groups added"

  # cover every cell of the logic
  set cells [spare_logic_cells $block]
  set covered 0
  while {!$covered} {
    set worst -1.0
    foreach {x y} $cells {
      set nearest 1e9
      foreach centre $centres {
        lassign $centre kind centre_x centre_y
        if {abs($centre_x - $x) > $nearest || abs($centre_y - $y) > $nearest} continue
        set nearest [expr {min($nearest, [spare_distance $x $y $centre_x $centre_y])}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_x $x
        set worst_y $y
      }
    }
    if {$worst <= $cover} {
      set covered 1
    } else {
      set spot [spare_pick $spot_lists $worst_x $worst_y $cover]
      if {$spot eq ""} {
        error [format "spares: no free spot within %.1f um of the cell at %.1f %.1f" $cover $worst_x $worst_y]
      }
      lappend centres [list base {*}$spot]
      puts [format "spares: base group added at %.1f %.1f for a cell %.1f um from cover" {*}$spot $worst]
    }
  }
  puts [format "spares: %d groups, every cell of the logic within %.1f um of a centre" [llength $centres] $worst]
  return $centres
}

# create the groups
# The cells of a group are set out in a block of rows round its centre,
# for legalisation to settle. Every input is tied low by the group's tie
# cells, at most tie_fanout pins each, and every output stays open. The
# flops themselves are left free to be touched, because the tree builder
# stops at a flop that may not be, and their ties have a cell of their own.
proc spare_create {block centres mix tie_fanout} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height dy] / double($dbu)}]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set group 0
  set total 0
  foreach centre $centres {
    lassign $centre kind x y
    set name [format spare_%02d $group]
    set cells {}
    foreach entry $mix {
      lassign $entry type cell class base control
      set count [expr {$kind eq "control" ? $control : $base}]
      set master [$db findMaster $cell]
      if {$master eq "NULL"} { error "spares: no cell $cell" }
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master ${name}_${type}_$k]
        lappend cells $inst
      }
    }

    # set the cells out in three rows
    set rows 3
    set row_width 0.0
    foreach inst $cells {
      set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set row_width [expr {$row_width / $rows + 1.0}]
    set offset 0.0
    set row 0
    foreach inst $cells {
      set cell_x [expr {$x - $row_width / 2 + $offset}]
      set cell_y [expr {$y + ($row - 1) * $row_height - $row_height / 2}]
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu)}]
      if {$offset > $row_width} {
        set offset 0.0
        incr row
      }
    }

    # tie the inputs
    set logic_pins {}
    set flop_pins {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$inst getMaster] isSequential]} {
          lappend flop_pins $iterm
        } else {
          lappend logic_pins $iterm
        }
      }
    }
    set tie_index 0
    foreach pins [list $logic_pins $flop_pins] {
      for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$tie_index]
        $tie setLocation [expr {round(($x - 0.5) * $dbu)}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_low_$tie_index]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
          $iterm connect $net
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr tie_index
      }
    }
    foreach inst $cells {
      if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    incr total [llength $cells]
    incr group
  }
  puts "spares: $total spare cells in $group groups"
}

# hold the metal revision's tie pairs together
# Each bit's high cell, which drives nothing, goes beside its low cell, so
# that an ECO moves the bit's net between them in the lower metals only.
proc spare_revision_pairs {block} {
  set pairs 0
  foreach low [$block getInsts] {
    if {![regexp {^(.*metal_rev\.)low([0-9]+)$} [$low getName] -> prefix bit]} continue
    set high [$block findInst ${prefix}high$bit]
    if {$high eq "NULL"} { error "spares: no high cell beside [$low getName]" }
    lassign [$low getLocation] x y
    $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
    $high setPlacementStatus PLACED

    # leave the high cell's output open
    # Synthesis gives it a net of its own with no load.
    set output [$high findITerm H]
    set net [$output getNet]
    if {$net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        error "spares: [$high getName] drives [$net getName], which has loads"
      }
      $output disconnect
      odb::dbNet_destroy $net
    }
    foreach inst [list $low $high] {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
      }
    }
    incr pairs
  }
  puts "spares: $pairs metal revision pairs"
  return $pairs
}

# fix the spares and the revision pairs where legalisation put them
proc spare_fix {block} {
  set fixed 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [regexp {metal_rev\.(low|high)[0-9]+$} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spares: $fixed cells held in place"
}
