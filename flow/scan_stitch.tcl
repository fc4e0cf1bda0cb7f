# Scan chain stitching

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
read_db $flow_dir/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# collect the scan flops with their places
# Spare flops stay out of the chains until an ECO takes one.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops"

# cut the die into 16 bands of equal flop count, south to north
# Each band is walked as a serpentine of four lanes that starts and ends
# at the east edge, where the scan ports are.
set chain_count 16
set lane_count 4
set by_y [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set band [lrange $by_y $start [expr {$start + $size - 1}]]
  incr start $size
  set order {}
  set lane_start 0
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set lane_size [expr {$size / $lane_count + ($lane < $size % $lane_count ? 1 : 0)}]
    set members [lrange $band $lane_start [expr {$lane_start + $lane_size - 1}]]
    incr lane_start $lane_size
    if {$lane % 2 == 0} {
      set members [lsort -integer -decreasing -index 1 $members]
    } else {
      set members [lsort -integer -index 1 $members]
    }
    lappend order {*}[lmap member $members { lindex $member 0 }]
  }
  lappend chains $order
}

# keep chain ends off the synchronisers' first stages
# A first stage may go metastable, so it never drives a scan output.
set chains [lmap order $chains {
  set last [lindex $order end]
  if {[regexp {reset_sync\.stage_q\\?\[0\\?\]} [$last getName]]} {
    puts "scan_stitch: [$last getName] moved off the end of its chain"
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  set order
}]

# remove the constant drivers of the scan outputs
# Synthesis drives each scan_out from a buffer on a shared tie cell. The
# buffers go, and so does every tie cell that is left without a load.
set tie_nets {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend tie_nets [$input getNet] }
    }
    odb::dbInst_destroy $inst
  }
}
foreach net [lsort -unique $tie_nets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match TIE* [[$inst getMaster] getName]]} {
    error "scan_stitch: scan outputs were driven from [$inst getName], not a constant"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# move each chain's ports beside its first and last flop
# The east edge carries the ports on M6, clear of scan_en and test_mode.
# A build with a pin map keeps the ports where the map put them.
source $::env(FLOW_SETTINGS)
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set taken {}
foreach name {scan_en test_mode} {
  lappend taken [expr {[[[$block findBTerm $name] getBBox] yMin] / double($dbu)}]
}
proc free_track {y taken} {
  while {[llength [lmap other $taken { if {abs($other - $y) < 0.5} { set other } else continue }]]} {
    set y [expr {$y + 0.5}]
  }
  return $y
}
set chain 0
foreach order $chains {
  set first_y [expr {[lindex [[lindex $order 0] getLocation] 1] / double($dbu)}]
  set last_y [expr {[lindex [[lindex $order end] getLocation] 1] / double($dbu)}]
  set in_y [free_track $first_y $taken]
  lappend taken $in_y
  set out_y [free_track $last_y $taken]
  lappend taken $out_y
  if {![info exists pin_map]} {
    place_pin -pin_name scan_in\[$chain\] -layer M6 -location [list $die_right $in_y] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer M6 -location [list $die_right $out_y] -force_to_die_boundary
  }
  incr chain
}

# stitch the chains
# The SDFH has QN alone, so every stage inverts. A chain of odd length gets
# an inverter ahead of its output buffer, so that every chain passes data
# without inversion from scan_in to scan_out. The settings may name a
# slower cell for the scan inputs, whose paths to the first flop are short.
proc port_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set input_cell $buffer
if {[info exists scan_in_cell]} { set input_cell [$db findMaster $scan_in_cell] }
set chain_file [open $flow_dir/scan_chains.txt w]
set chain 0
foreach order $chains {
  set in_net [$block findNet scan_in\[$chain\]]
  set out_net [$block findNet scan_out\[$chain\]]
  lassign [[lindex $order 0] getLocation] x y
  set in_cell [port_cell $block $input_cell scan_in_port$chain $x $y]
  [$in_cell findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block scan_in_buffered$chain]
  [$in_cell findITerm Y] connect $shift_net

  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block scan_q_[$flop getId]]
      [$flop findITerm QN] connect $shift_net
    }
    puts $chain_file "$chain $position [$flop getName]"
    incr position
  }

  lassign [[lindex $order end] getLocation] x y
  if {[llength $order] % 2} {
    set turn_cell [port_cell $block $inverter scan_out_turn$chain $x $y]
    [$turn_cell findITerm A] connect $shift_net
    set shift_net [odb::dbNet_create $block scan_out_turned$chain]
    [$turn_cell findITerm Y] connect $shift_net
  }
  set out_cell [port_cell $block $buffer scan_out_port$chain $x $y]
  [$out_cell findITerm A] connect $shift_net
  [$out_cell findITerm Y] connect $out_net
  puts "scan_stitch: chain $chain of [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}
close $chain_file
global_connect

# buffer every input port and keep every port buffer
# Placement sized some port buffers into delay cells, which count too. The
# reset input met logic directly, and timing repair removes buffers
# that it finds of no use, the scan input buffers among them, while
# sign-off wants a buffer at each port that switches.
# The settings may name a faster buffer, since a kept buffer is never
# sized again.
if {![info exists port_buffer]} { set port_buffer BUFx2_ASAP7_75t_R }
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set buffered [expr {[llength $loads] == 1 &&
    [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  if {[$bterm getIoType] eq "INPUT" && !$buffered} {
    set port_name [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -net $name -buffer_cell $port_buffer -buffer_name ${port_name}_port \
      -net_name ${port_name}_buffered
    puts "scan_stitch: buffer added at input $name"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend port_buffers $inst
    }
  }
}
puts "scan_stitch: [llength $port_buffers] port buffers kept"

# check the scan enable tree
# Walk from the port through its buffers and count the levels and the
# largest fan-out.
set level_nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
set widest 0
set enable_pins 0
set tree_buffers 0
while {[llength $level_nets]} {
  set next {}
  foreach net $level_nets {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        incr tree_buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enable_pins
      }
    }
  }
  set level_nets $next
  if {[llength $next]} { incr depth }
}
puts "scan_stitch: scan_en reaches $enable_pins SE pins through $tree_buffers buffers in $depth levels, largest fan-out $widest"

# legalise the port cells and repair the longer shift nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/4_scan_stitch.odb
write_def $flow_dir/4_scan_stitch.def
