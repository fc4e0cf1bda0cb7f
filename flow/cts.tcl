# Clock tree of ufd_tile

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count 4

source [file dirname [info script]]/corners.tcl
read_db $flow_dir/4_scan_stitch.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}

# estimate and route clock wires on M5 to M7
# The platform's clock estimate is 51 ohm/um, while M5 has 19.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start the root gates beside the clock pin
# The ingest, BP and back-end gates start in a row just south of core_clk.
# Note that the tree builder then moves each gate toward the registers of
# its branch, 60 to 175 um from the pin in run r03, so the trunk up to the
# gates stays ungated. Gates held at the pin were tried once and broke
# setup and placement legality at the tree stage (run r04 record).
# With the compact settings each gate starts at the centre of the clock
# pins that it drives instead.
source $::env(FLOW_SETTINGS)
set root_box [[$block findBTerm core_clk] getBBox]
set root_x [$root_box xCenter]
set root_y [$root_box yMin]
set gate_offset -4.0
foreach name {ingest bp backend} {
  set gate [$block findInst clkrst.${name}_gate.gate_cell]
  if {$gate eq "NULL"} { error "cts: no $name clock gate" }
  if {$root_gates eq "branch"} {
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr sinks
    }
    if {$sinks == 0} { error "cts: the $name gate drives no clock pin" }
    set gate_x [expr {round($sum_x / $sinks)}]
    set gate_y [expr {round($sum_y / $sinks)}]
    puts [format "cts: %s gate starts at the centre of its %d clock pins, (%.1f, %.1f) um" $name $sinks \
      [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
    $gate setLocation $gate_x $gate_y
  } else {
    $gate setLocation [expr {$root_x + round($gate_offset * $dbu)}] [expr {$root_y - round(4.0 * $dbu)}]
    set gate_offset [expr {$gate_offset + 4.0}]
  }
}
detailed_placement

# take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Each macro keeps the gated clock that it had, and
# joins that gate's register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [dict size $macro_clocks] SRAM clock pins taken off the tree"

# build the tree with LVT buffers
# Skew is bounded, because the tree builder otherwise spends it on timing.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
if {[info exists clock_tree_buffers]} { set tree_buffers $clock_tree_buffers }
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -max_skew 50 -max_sink_slew 75

# take the buffers behind the inferred gates to RVT
# The builder puts a root buffer behind nearly every inferred gate, and at
# LVT those buffers leaked 18 uW of the idle budget (run r18). The RVT twin
# is a few picoseconds slower, which the repair below sees.
if {[info exists gate_buffers_rvt] && $gate_buffers_rvt} {
  set swapped 0
  foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]] || [string match clkrst.* [$gate getName]]} continue
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set buffer [$load getInst]
      if {![regexp {^(BUF.*)_ASAP7_75t_L$} [[$buffer getMaster] getName] -> base]} continue
      $buffer swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
      incr swapped
    }
  }
  puts "cts: $swapped buffers behind inferred gates moved to RVT"
}

# give each SRAM a buffer beside its clock pin
# The buffer takes the net that feeds the nearest leaf buffer of the
# macro's own gate, so the macro stays on that branch and its pin is
# clocked level with the registers of the leaf. A buffer that drives only
# inferred clock gates is no leaf, since its loads are a gate's delay
# early.
proc leaf_buffers {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set drives_registers 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend nets [$output getNet]
        foreach load [[$output getNet] getITerms] {
          set load_master [[[$load getInst] getMaster] getName]
          if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $load_master]} { set drives_registers 1 }
        }
      }
      if {$drives_registers} { lappend leaves $inst }
    }
  }
  return $leaves
}
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_index 0
dict for {name net_name} $macro_clocks {
  set pin [[$block findInst $name] findITerm clk]
  set pin_x [[$pin getBBox] xCenter]
  set pin_y [[$pin getBBox] yCenter]
  set best ""
  foreach leaf [leaf_buffers [$block findNet $net_name]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no leaf buffer of $net_name for $name" }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$macro_index]
  $buffer setLocation $pin_x $pin_y

  # put the buffer by a far leaf instead
  # Beside the pin, the buffer hangs the whole wire to a far leaf on the
  # leaf's own feed, which is slower than the buffer driving it, and which
  # delays every flop of the leaf's siblings too.
  if {[info exists macro_buffer_far_um] && $best_distance > $macro_buffer_far_um * $dbu} {
    lassign [$best getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_index]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setDoNotTouch 1
  puts [format "cts: %s fed from %s beside leaf %s, %.1f um away" $name [$feed getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  incr macro_index
}
global_connect
detailed_placement

# time the ports against the built tree, in both modes
source [file dirname [info script]]/modes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# repair setup, then hold at both corners of both modes
# The hold margin is small because repair sees both corners at once and
# pads ends that sign-off, one corner at a time, passes.
repair_design
if {[info exists port_hold_ports]} {
  source [file dirname [info script]]/port_hold.tcl
  port_hold_reference $port_hold_ports core_clk
}
if {[info exists hold_case_trees] && $hold_case_trees} {
  source [file dirname [info script]]/case_trees.tcl
  hold_case_trees $block
}
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement
estimate_parasitics -placement

# report both corners
report_design_area
report_cell_usage
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/5_cts.odb
write_def $flow_dir/5_cts.def
