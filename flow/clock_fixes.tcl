# Clock fixes on the routed design

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set limit_ps $::env(CLOCK_SINK_SLEW_PS)
set_thread_count 4

source [file dirname [info script]]/corners.tcl
read_db $flow_dir/6_recover.odb
source [file dirname [info script]]/modes.tcl
source $platform/setRC.tcl
source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/port_hold.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

proc fail {message} {
  puts "clock_fixes: FAIL $message"
  exit 1
}

# The root of a clock net is the net above its chain of tree buffers, so
# that leaves of one gate share a root and leaves of another do not.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} { return [$net getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$net getName] }
    set net [$input getNet]
  }
}

proc far_sinks {limit_ps} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {[string match *clockgate* $name] || [string match *gate_cell* $name]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} { lappend found [list $name $slew] }
  }
  return $found
}

# Sign-off times a forwarded clock's output in shift mode against the
# register nearest the mean clock arrival at FF, with the constraints'
# hold uncertainty on top.
set handle [open $::env(FLOW_SHIFT_SDC)]
set shift_sdc [read $handle]
close $handle
if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $shift_sdc -> hold_uncertainty]} {
  fail "no hold uncertainty in $::env(FLOW_SHIFT_SDC)"
}

proc forwarded_margin {port} {
  global hold_uncertainty
  set_mode shift
  set reference [port_hold_reference_pin core_clk shift_fast]
  set reference_time [lindex [port_hold_arrival $reference core_clk shift_fast] 0]
  set port_time [lindex [port_hold_arrival [get_ports $port] core_clk shift_fast] 0]
  set_mode func
  return [list [expr {$port_time - $reference_time - $hold_uncertainty}] [get_full_name $reference]]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# slow the port buffer of a forwarded clock short of its hold
# The swap keeps the cell's footprint and pins, so no wire changes.
set forwarded [expr {[info exists forwarded_clock_ports] ? $forwarded_clock_ports : {}}]
foreach port $forwarded {
  lassign [forwarded_margin $port] margin reference
  puts [format "clock_fixes: %s keeps %.1f ps over its hold in shift at FF against %s" $port $margin $reference]
  if {$margin >= $forwarded_clock_hold_ps} continue
  set buffer ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![regexp {^(BUFx\d+f?)_ASAP7_75t_L$} [[$buffer getMaster] getName] -> size]} {
    fail "$port has no LVT port buffer to slow down"
  }
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
  $buffer setDoNotTouch $held
  puts "clock_fixes: $port takes the RVT port buffer ${size}_ASAP7_75t_R ([$buffer getName])"
}

# register clock pins over the limit on the routed wires
set sinks [far_sinks $limit_ps]
puts "clock_fixes: [llength $sinks] register clock pins over $limit_ps ps"

# move each to the nearest leaf of its own root
if {[llength $sinks] > 0} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    dict lappend leaves [clock_root [$output getNet]] $inst
  }

  global_route -start_incremental
  set touched {}
  foreach sink $sinks {
    lassign $sink name slew
    set inst_name [string range $name 0 end-4]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { fail "no cell $inst_name" }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set root [clock_root $net]
    if {![dict exists $leaves $root]} { fail "$name hangs on $root, which has no leaf buffers" }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
      set leaf_net [[$leaf findITerm Y] getNet]
      if {$leaf_net eq $net} continue
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} { fail "$name has no other leaf on $root" }
    set new_net [[$best findITerm Y] getNet]
    puts [format "clock_fixes: %s at %.1f ps moves from %s to %s, %.1f um away" $name $slew \
      [$net getName] [$new_net getName] [expr {$best_distance / 1000.0}]]
    $iterm disconnect
    $iterm connect $new_net
    dict set touched [$net getName] $net
    dict set touched [$new_net getName] $new_net
  }

  # route the changed leaves again
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/6_clock_drc.rpt -verbose 1
  set violations 0
  if {[file exists $flow_dir/6_clock_drc.rpt]} {
    set handle [open $flow_dir/6_clock_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  if {$violations > 0} { fail "$violations routing violations, see $flow_dir/6_clock_drc.rpt" }
}

# Save before extraction, which drops the router's patches.
write_db $flow_dir/6_clock.odb

# check both fixes on the final wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set left [far_sinks $limit_ps]
if {[llength $left] > 0} { fail "[llength $left] register clock pins still over $limit_ps ps: $left" }
foreach port $forwarded {
  lassign [forwarded_margin $port] margin reference
  puts [format "clock_fixes: %s keeps %.1f ps at the end" $port $margin]
  if {$margin < $forwarded_clock_hold_ps} { fail "$port keeps only [format %.1f $margin] ps over its hold" }
}
report_worst_slack -max
report_worst_slack -min
report_clock_skew
