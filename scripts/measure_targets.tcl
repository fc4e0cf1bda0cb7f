# Target figures of ufd_tile

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(MEASURE_DEF)
set parts [split [expr {[info exists ::env(MEASURE_PARTS)] ? $::env(MEASURE_PARTS) : "layout"}] ,]

proc progress {text} {
  puts "measure: $text"
  flush stdout
}

# The database keeps the escapes of bus brackets in instance names and the
# timer does not, so names are compared without them.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# A step that cannot run stops with an error, and the driver then counts
# its figures as unmeasured.
proc result {name value} {
  puts "RESULT $name $value"
  flush stdout
}

# Spare cells and their tie drivers are named spare_<group>_<type>_<index>.
# The spare flops have a tied clock, so the clock and tree parts leave
# them out and the power part counts them as logic.
set spare_pattern {^spare_[0-9]+_[a-z0-9]+_[0-9]+$}
set metal_rev_pattern {^axi_regs[./]metal_rev[./](low|high)_?\[?[0-9]+\]?$}

# clock branch of each tree cell, register and SRAM
# Walk from the core clock port through buffers, inverters and clock
# gates. A root gate of clkrst starts its own branch, so the walk goes on
# from its output under the gate's name. Any other gate belongs to the
# branch above it and passes that branch on, and the registers below it
# are gated.
proc walk_core_clock {block} {
  global tree_branch register_branch register_gated macro_branch clock_nets
  set tree_branch {}
  set register_branch {}
  set register_gated {}
  set macro_branch {}
  set clock_nets {}
  set pending [list [list [[$block findBTerm core_clk] getNet] free 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net branch gated
    set pending [lrange $pending 1 end]
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [plain_name [$inst getName]]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        dict set macro_branch $name $branch
        continue
      }
      if {[regexp {^ICG} $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK" || [dict exists $tree_branch $name]} continue
        if {[regexp {^clkrst\.([a-z]+)_gate\.gate_cell$} $name -> gate]} {
          set gate_branch $gate
          set below 0
        } else {
          set gate_branch $branch
          set below 1
        }
        dict set tree_branch $name $gate_branch
        lappend pending [list [[$inst findITerm GCLK] getNet] $gate_branch $below]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        if {[dict exists $tree_branch $name]} continue
        dict set tree_branch $name $branch
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $branch $gated]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set register_branch $name $branch
        dict set register_gated $name $gated
      }
    }
  }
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
# The corner is SS unless MEASURE_CORNER names another. Of the kit's two
# fast views of the RVT simple cells the older one is taken, as in the flow.
set timed [expr {"clock" in $parts || "power" in $parts || "parasitics" in $parts || "tree" in $parts}]
set corner [expr {[info exists ::env(MEASURE_CORNER)] ? [string toupper $::env(MEASURE_CORNER)] : "SS"}]
if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}
if {$timed} {
  progress "reading the $corner Liberty"
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
}

# read the layout
if {![file exists $def_file]} {
  error "no DEF $def_file"
}
progress "reading $def_file"
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# classify the instances
# Taps, fillers and decaps are physical only and count in no share.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
set cell_count 0
set cell_area 0.0
set slvt_count 0
set slvt_area 0.0
set hold_count 0
set hold_area 0.0
set macro_count 0
set macro_area 0.0
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical_count
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
  # hold repair names its buffers hold<N>
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
progress [format "%d cells (%.1f um2), %d macros (%.1f um2), %d physical cells, core %.1f um2" \
  $cell_count $cell_area $macro_count $macro_area $physical_count $core_area]
if {$cell_count == 0 || $core_area <= 0} {
  error "no standard cells or no core in $def_file"
}

# utilisation, SLVT share and hold buffers
if {"layout" in $parts} {
  result cell_count $cell_count
  result cell_area_um2 [format %.3f $cell_area]
  result macro_count $macro_count
  result macro_area_um2 [format %.3f $macro_area]
  result core_area_um2 [format %.3f $core_area]
  result utilisation_pct [format %.3f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  result slvt_count $slvt_count
  result slvt_pct [format %.3f [expr {100.0 * $slvt_count / $cell_count}]]
  result slvt_area_pct [format %.3f [expr {100.0 * $slvt_area / $cell_area}]]
  result hold_buffer_count $hold_count
  result hold_buffer_area_um2 [format %.3f $hold_area]
  result hold_buffer_area_pct [format %.3f [expr {100.0 * $hold_area / $cell_area}]]
}

# netlist of the layout for the simulation, without the physical cells
if {"netlist" in $parts} {
  set physical_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ([$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]])} {
      dict set physical_masters [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical_masters] $::env(MEASURE_NETLIST)
  progress "netlist written to $::env(MEASURE_NETLIST)"
}

# spare cells, their tie drivers and the metal-revision ties
# Every standard cell of the area basis above is listed with its box, and
# the spare and metal-revision cells with their pins and the nets on them.
if {"spares" in $parts} {
  walk_core_clock $block
  set handle [open $::env(MEASURE_SPARE_DATA) w]
  puts $handle "DBU $dbu"
  puts $handle [format "CELLAREA %.6f" $cell_area]
  set nets {}
  set listed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    puts $handle [format "CELL %s %s %s %d %d %d %d %s %.6f" $name [$master getName] [$inst getPlacementStatus] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] $area]
    if {![regexp $spare_pattern $name] && ![regexp $metal_rev_pattern $name]} continue
    incr listed
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts $handle "PIN $name [$mterm getName] [$mterm getIoType] [$mterm getSigType] -"
        continue
      }
      puts $handle "PIN $name [$mterm getName] [$mterm getIoType] [$mterm getSigType] [plain_name [$net getName]]"
      dict set nets [$net getName] $net
    }
  }
  dict for {net_name net} $nets {
    set clock [expr {[dict exists $clock_nets $net_name] || [$net getSigType] eq "CLOCK"}]
    puts $handle "NET [plain_name $net_name] $clock [$net getSigType]"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      puts $handle "TERM [plain_name $net_name] [plain_name [$inst getName]] [[$inst getMaster] getName] $pin [$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
      puts $handle "PORT [plain_name $net_name] [$bterm getName] [$bterm getIoType]"
    }
  }
  close $handle
  progress "$listed spare and metal-revision cells on [dict size $nets] nets written to $::env(MEASURE_SPARE_DATA)"
}

if {!$timed} {
  progress "done"
  exit 0
}

# constraints and parasitics at the chosen corner
proc read_parasitics {tree} {
  global block def_file platform
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    progress "reading parasitics $::env(MEASURE_SPEF)"
    read_spef $::env(MEASURE_SPEF)
    result parasitics spef
  } elseif {$routed} {
    # Extract a routed layout without a SPEF with the kit's rules. The
    # timer sees the extracted values only once they are read back.
    set spef_file [file rootname $def_file].spef
    progress "extracting parasitics from the routed wires into $spef_file"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    result parasitics extracted
    result spef_file $spef_file
  } else {
    progress "estimating parasitics from placement"
    source $platform/setRC.tcl
    if {$tree} {
      set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
    result parasitics placement
  }
}

set sdc_file [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/func.sdc"}]
if {"tree" in $parts} {
  # The tree part reads the parasitics before the constraints, because
  # the port budgets count from the register clock pin nearest the mean
  # arrival, which is chosen when the constraints are read.
  read_parasitics 1
  set ::clock_tree_built 1
  progress "reading $sdc_file"
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} else {
  progress "reading $sdc_file"
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_parasitics 0
}
report_parasitic_annotation

# macro group of each SRAM, with the group's count
set group_patterns {
  message_banks  {^g_message_bank\[[0-9]+\]\.} 8
  edge_banks     {^g_edge_bank\[[0-9]+\]\.}    4
  vertex_banks   {^g_vertex_bank\[[0-9]+\]\.}  4
  boundary_lists {^g_list_bank\[[0-9]+\]\.}    2
  peel_bitmap    {^bitmap_bank\.}              1
}

if {"clock" in $parts} {
  # clock sinks
  # Every edge-triggered register clock pin and every SRAM clock pin is a
  # sink. The clock gates are part of the tree, not sinks.
  set registers {}
  foreach cell [all_registers -edge_triggered] {
    if {![string match ICG* [get_property $cell ref_name]] && ![regexp $spare_pattern [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  set sinks {}
  foreach pin [get_pins -of_objects $registers -filter "is_clock == 1"] {
    lappend sinks $pin
  }
  set macros [get_cells -filter "ref_name == fakeram_256x64 || ref_name == fakeram7_256x32"]
  foreach pin [get_pins -of_objects $macros -filter "name == clk"] {
    lappend sinks $pin
  }
  progress "[llength $sinks] clock sinks, [llength $macros] of them SRAM clock pins"
  if {[llength $macros] != 19} {
    error "expected 19 SRAM macros, found [llength $macros]"
  }

  # branch of each sink
  # Walk down from each gate output through the tree's buffers, inverters
  # and the clock gates below the root gates. A sink that no root gate
  # reaches is on the free branch.
  set gates {}
  foreach name {ingest bp backend axi config} {
    set gate [get_cells -quiet "clkrst.${name}_gate.gate_cell"]
    if {[llength $gate] != 1} {
      error "no clock gate clkrst.${name}_gate"
    }
    dict set gates $name [$block findInst [get_full_name $gate]]
  }
  set branch_of {}
  set inner_gates {}
  dict for {name gate} $gates {
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {$inst eq $gate} continue
        set master [[$inst getMaster] getName]
        set inst_name [plain_name [$inst getName]]
        if {[regexp {^ICG} $master] && ![regexp {^clkrst\.[a-z]+_gate\.gate_cell$} $inst_name]} {
          if {[[$iterm getMTerm] getName] ne "CLK" || [dict exists $inner_gates $inst_name]} continue
          dict set inner_gates $inst_name $name
          lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } else {
          dict set branch_of [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"] $name
        }
      }
    }
  }
  progress "[dict size $inner_gates] clock gates below the root gates"
  result inner_clock_gates [dict size $inner_gates]

  # insertion delay of each sink
  # This is the late rising arrival at the pin, from the clock edge at
  # core_clk, with the constraints' derates, so the register-port clock
  # includes the divider's own delay. The skew of a group is the spread of
  # these arrivals over all its sinks, whether or not they share a path.
  set arrivals {}
  foreach pin $sinks {
    set name [plain_name [get_full_name $pin]]
    if {[dict exists $arrivals $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" || abs($arrival) > 1e6} {
      continue
    }
    set clocks [get_property $pin clocks]
    set clock_names [lsort -unique [lmap clock $clocks {get_property $clock name}]]
    set clock [lindex $clock_names 0]
    dict set arrivals $name [list $arrival $clock]
  }
  set sink_names [lsort -unique [lmap pin $sinks {plain_name [get_full_name $pin]}]]
  progress "[dict size $arrivals] of [llength $sink_names] sinks have a clock arrival"
  set unclocked [expr {[llength $sink_names] - [dict size $arrivals]}]
  result unclocked_sinks $unclocked

  # group the arrivals
  set groups {}
  dict for {name entry} $arrivals {
    lassign $entry arrival clock
    set branch [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "free"}]
    if {$branch eq "free" && $clock ne "core_clk"} {
      set branch "unknown"
    }
    dict lappend groups clock:$clock $arrival
    dict lappend groups branch:$branch $arrival
    set instance [file dirname $name]
    foreach {group pattern count} $group_patterns {
      if {[regexp $pattern $instance]} {
        dict lappend groups macro:$group $arrival
        dict lappend groups macro_branch:$group $branch
      }
    }
  }

  result unknown_branch_sinks [expr {[dict exists $groups branch:unknown] ? [llength [dict get $groups branch:unknown]] : 0}]
  foreach key [lsort [dict keys $groups]] {
    if {[string match macro_branch:* $key]} continue
    set values [dict get $groups $key]
    set label [string map {: _} $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    result ${label}_sinks [llength $values]
    result ${label}_insertion_ps [format %.2f $high]
    result ${label}_earliest_ps [format %.2f $low]
    result ${label}_spread_ps [format %.2f [expr {$high - $low}]]
  }
  foreach {group pattern count} $group_patterns {
    if {![dict exists $groups macro:$group] || [llength [dict get $groups macro:$group]] != $count} {
      error "expected $count SRAM clock pins in $group"
    }
    result macro_${group}_branch [join [lsort -unique [dict get $groups macro_branch:$group]] +]
  }
}

if {"power" in $parts} {
  # power of each window, standard cells only
  # The SRAM macros are left out of every figure, as the target asks.
  set scope $::env(MEASURE_SCOPE)
  set scene [sta::cmd_scene]

  walk_core_clock $block
  progress "[dict size $tree_branch] clock tree cells and [dict size $register_branch] registers on the core clock"

  # unit and threshold class of each cell
  proc unit_of {name} {
    if {[regexp {^([A-Za-z_]+[A-Za-z])(\[[0-9]+\])?\.} $name -> unit]} {
      return $unit
    }
    foreach {pattern label} {
      ^clkbuf        "clock tree (top)"
      ^spare_        "spares (top)"
      ^hold          "hold buffers (top)"
      ^(rebuffer|load_slew|split|wire) "repair buffers (top)"
      ^(input|output|.*_port$|scan_) "port buffers (top)"
    } {
      if {[regexp $pattern $name]} {
        return $label
      }
    }
    return "logic (top)"
  }
  set cells {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^fakeram} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
      error "cell $master has no threshold class"
    }
    set name [plain_name [get_full_name $cell]]
    set threshold [dict get {L LVT R RVT SL SLVT} $suffix]
    if {[regexp {^ICG} $master]} {
      set kind "clock gates"
    } elseif {[dict exists $register_branch $name]} {
      set kind "registers"
    } elseif {[dict exists $tree_branch $name]} {
      set kind "clock buffers"
    } else {
      set kind "logic"
    }
    if {[dict exists $tree_branch $name]} {
      set root [dict get $tree_branch $name]
      set clock "$root branch, tree"
      set split "clock tree"
    } elseif {[dict exists $register_branch $name]} {
      set root [dict get $register_branch $name]
      set clock "$root branch, registers"
      set split "registers"
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master] && ![regexp $spare_pattern $name]} {
      error "register $name has no clock from core_clk"
    } else {
      set root "data logic"
      set clock "data logic"
      set split "logic"
    }
    lappend cells [list $cell [unit_of $name] $clock $threshold $kind $root $split]
  }
  progress "[llength $cells] standard cells grouped"

  foreach window {busy idle} {
    set variable MEASURE_VCD_[string toupper $window]
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      error "no activity file for the $window window"
    }
    progress "reading $window activity $::env($variable)"
    read_vcd -scope $scope $::env($variable)
    report_activity_annotation
    puts "POWER BEGIN $window"
    report_power -digits 6
    puts "POWER END $window"

    # sum the cells of each group
    set sums {}
    # The split tables key each group as root branch or unit, a bar, then
    # the kind of cell, because a group name may hold spaces.
    foreach entry $cells {
      lassign $entry cell unit clock threshold kind root split
      lassign [sta::instance_power $cell $scene] internal switching leakage
      set keys [list [list unit $unit] [list clock $clock] [list threshold "$threshold $kind"] [list total all] \
        [list split_branch "$root|$split"] [list split_unit "$unit|$split"]]
      foreach key $keys {
        if {![dict exists $sums $key]} {
          dict set sums $key {0 0.0 0.0 0.0}
        }
        lassign [dict get $sums $key] count sum_internal sum_switching sum_leakage
        dict set sums $key [list [incr count] [expr {$sum_internal + $internal}] \
          [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
      }
    }
    dict for {key values} $sums {
      lassign $key table group
      puts "GROUP $window $table [join [concat $values] { }] $group"
    }

    # sum the SRAM macros of each group, from their Liberty power
    set macro_sums {}
    foreach macro [get_cells -filter "ref_name == fakeram_256x64 || ref_name == fakeram7_256x32"] {
      set name [plain_name [get_full_name $macro]]
      set group ""
      foreach {label pattern count} $group_patterns {
        if {[regexp $pattern $name]} { set group $label }
      }
      if {$group eq ""} { error "SRAM $name is in no macro group" }
      lassign [sta::instance_power $macro $scene] internal switching leakage
      if {![dict exists $macro_sums $group]} { dict set macro_sums $group {0 0.0} }
      lassign [dict get $macro_sums $group] count total
      dict set macro_sums $group [list [incr count] [expr {$total + $internal + $switching + $leakage}]]
    }
    dict for {group values} $macro_sums {
      puts "MACRO $window $group [join $values { }]"
    }
  }
}

if {"tree" in $parts} {
  # clock arrivals of gated and ungated registers and of the SRAMs
  walk_core_clock $block
  set macros [get_cells -filter "ref_name == fakeram_256x64 || ref_name == fakeram7_256x32"]
  set registers {}
  foreach cell [all_registers -edge_triggered] {
    set ref [get_property $cell ref_name]
    if {[regexp {^(ICG|fakeram)} $ref] || [regexp $spare_pattern [get_full_name $cell]]} continue
    lappend registers $cell
  }
  set pins [concat [get_pins -of_objects $registers -filter "is_clock == 1"] [get_pins -of_objects $macros -filter "name == clk"]]
  set arrivals {}
  set core_arrivals {}
  foreach pin $pins {
    set name [plain_name [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $register_branch $name]} {
      set branch [dict get $register_branch $name]
      set kind [expr {[dict get $register_gated $name] ? "gated" : "ungated"}]
    } elseif {[dict exists $macro_branch $name]} {
      set branch [dict get $macro_branch $name]
      set kind sram
    } else {
      error "clock pin of $name is on no branch"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      error "no clock arrival at $name"
    }
    dict lappend arrivals "$branch $kind" $arrival
    if {$kind ne "sram" && $branch ni {axi config}} {
      lappend core_arrivals $arrival
    }
  }
  if {![llength $core_arrivals]} {
    error "no core registers on the clock tree"
  }

  puts "TREE BEGIN"
  puts [format "%-10s %-8s %6s %9s %9s %9s" branch kind sinks mean earliest latest]
  foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-10s %-8s %6d %9.1f %9.1f %9.1f" {*}$key [llength $values] $mean $low $high]
    set label tree_[join $key _]
    result ${label}_sinks [llength $values]
    result ${label}_mean_ps [format %.2f $mean]
    result ${label}_earliest_ps [format %.2f $low]
    result ${label}_latest_ps [format %.2f $high]
  }
  set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
  puts [format "mean core register arrival %.1f ps over %d registers" $core_mean [llength $core_arrivals]]
  result tree_core_registers [llength $core_arrivals]
  result tree_core_register_mean_ps [format %.2f $core_mean]

  # slacks at the ports and at the gates' enables
  proc worst_slack {label args} {
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "%-28s no path" $label]
      result slack_[string map {" " _} $label]_ps none
      return
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts [format "%-28s %8.1f ps" $label $slack]
    result slack_[string map {" " _} $label]_ps [format %.2f $slack]
  }
  worst_slack "all setup"
  worst_slack "from syn_valid" -from [get_ports syn_valid]
  worst_slack "to syn_ready" -to [get_ports syn_ready]
  worst_slack "to corrections" -to [get_ports corr_*]
  set enables {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && ![string match clkrst.* [$inst getName]]} {
      lappend enables "[string map {\[ \\\[ \] \\\]} [$inst getName]]/ENA"
    }
  }
  if {[llength $enables]} {
    worst_slack "inferred gate enables" -to [get_pins $enables]
  }
  worst_slack "root gate enables" -to [get_pins clkrst.*_gate.gate_cell/ENA]
  report_checks -path_delay max -group_path_count 3 -digits 1
  puts "TREE END"
}

progress "done"
