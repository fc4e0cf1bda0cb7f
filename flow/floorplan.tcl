# Floorplan of ufd_tile

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count 4

# read the kit and the netlist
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
read_verilog $::env(FLOW_NETLIST)
link_design ufd_tile
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# keep the reset synchronisers' test bypass as synthesised
# Case analysis holds the inverted select constant in both modes, so repair
# never looks at its slew. Once a repair step rewires that net it keeps a slow
# edge that sign-off still checks, so the cells and that net are held.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {reset_sync\.bypass_} [$inst getName]]} continue
  $inst setDoNotTouch 1
  if {![regexp {bypass_inverter} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# outline and floorplan settings
# Release 1.x has the outline that the frozen RTL fixed at 53% utilisation,
# and release 2.0 the compact tile slot. FLOW_SETTINGS names the file.
source $::env(FLOW_SETTINGS)
set site_width 0.054
set row_height 0.27
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation_now [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um, utilisation %.2f%%" \
  $cell_area $macro_area $width $height $utilisation_now]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

# find the SRAM banks
# Each macro sits in a wrapper named after its bank group and bank number.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {(message|edge|vertex|list|bitmap)[a-z_]*(?:\\?\[(\d+)\\?\])?} $name -> group index]} {
    error "floorplan: macro $name belongs to no bank group"
  }
  if {$index eq ""} { set index 0 }
  dict set banks $group $index $inst
}
foreach {group count} {message 8 edge 4 vertex 4 list 2 bitmap 1} {
  if {![dict exists $banks $group] || [dict size [dict get $banks $group]] != $count} {
    error "floorplan: expected $count $group banks"
  }
}

# stack the 256x64 banks in four columns of four rows
# Row 1 is the northmost. The west and east columns stand at the die edges
# and the middle pair stands back to back at the centre line. Every column
# turns its pins (the macro's west side in R0) towards a logic channel.
set macro_width 16.72
set macro_height 42.0
set row_gap 0.54
set halo 1.0
set stack [expr {4 * $macro_height + 3 * $row_gap}]
set south_band [expr {$row_height * round(($height - $stack) / 2 / $row_height)}]
set centre [expr {$site_width * round($width / 2 / $site_width)}]
set column_x [list 0 [expr {$centre - $macro_width}] $centre [expr {$width - $macro_width}]]
set column_orient {MY R0 MY R0}
proc row_y {row} {
  global south_band macro_height row_gap
  expr {$south_band + (4 - $row) * ($macro_height + $row_gap)}
}

set row_groups {1 {message 0} 2 {message 4} 3 {edge 0} 4 {vertex 0}}
dict for {row entry} $row_groups {
  lassign $entry group first
  for {set column 0} {$column < 4} {incr column} {
    set inst [dict get $banks $group [expr {$first + $column}]]
    place_macro -macro_name [$inst getName] \
      -location [list [lindex $column_x $column] [row_y $row]] \
      -orientation [lindex $column_orient $column]
  }
}

# put the 256x32 banks in the channels as islands
# The boundary lists sit beside the edge banks and the growth lanes, the
# peel bitmap beside the vertex banks. Each island turns its pins towards
# the centre line, where the crossbar runs.
set island_width 8.36
set west_channel [list $macro_width [expr {$centre - $macro_width}]]
set east_channel [list [expr {$centre + $macro_width}] [expr {$width - $macro_width}]]
set islands [list \
  [list list 0 $west_channel 3 MY] \
  [list list 1 $east_channel 3 R0] \
  [list bitmap 0 $east_channel 4 R0]]
foreach island $islands {
  lassign $island group index channel row orient
  lassign $channel left right
  if {$island_back_rows eq "centred"} {
    set x [expr {$site_width * round((($left + $right) / 2 - $island_width / 2) / $site_width)}]
  } elseif {$orient eq "MY"} {
    set x [expr {$site_width * round(($left + 2 * $halo + $island_back_rows) / $site_width)}]
  } else {
    set x [expr {$site_width * round(($right - 2 * $halo - $island_back_rows - $island_width) / $site_width)}]
  }
  set west_rows [expr {$x - $left - 2 * $halo}]
  set east_rows [expr {$right - $x - $island_width - 2 * $halo}]
  puts [format "floorplan: %s bank %d leaves %.2f um of rows west and %.2f um east" $group $index $west_rows $east_rows]
  if {min($west_rows, $east_rows) < $island_rows} {
    error "floorplan: rows beside the $group bank are under $island_rows um"
  }
  set inst [dict get $banks $group $index]
  place_macro -macro_name [$inst getName] -location [list $x [row_y $row]] -orientation $orient
}

# cut rows round the macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

source [file dirname [info script]]/pdn.tcl

# copy the pins of a pin map
# A build that must fit another release's slot takes that release's pins
# exactly, shape for shape, and holds them fixed.
if {[info exists pin_map]} {
  set map_file [open [file dirname [info script]]/settings/$pin_map]
  set copied 0
  foreach line [split [read $map_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: the pin map names $name, which the netlist lacks" }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "floorplan: no layer $layer_name for $name" }
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    incr copied
  }
  close $map_file
  set signal_pins [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]]
  if {$copied != $signal_pins} { error "floorplan: the pin map places $copied of $signal_pins signal pins" }
  puts "floorplan: $copied pins copied from $pin_map"
} else {
  # place the pins by interface
  # The grid is built first, so that the pin placer keeps every pin off the
  # supply straps, which run out to the die edge.
  # North and south pins are on M5, west and east pins on M6, the only
  # horizontal layer that crosses the macro columns.
  set north_ports {rst_n syn_*}
  set south_ports {corr_*}
  set east_ports {scan_* test_mode}
  set bp_bottom [row_y 2]
  set bp_top [expr {[row_y 1] + $macro_height}]
  place_pin -pin_name core_clk -layer M5 -location [list $centre $height] -force_to_die_boundary
  set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:*
  set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:*

  # Spread the register port evenly along the BP rows, channel by channel.
  # The west column stands on that edge, so the pin placer sees no room there,
  # but its M6 is free.
  set register_ports {}
  foreach pattern {s_axi_aresetn axi_clk_out s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} {
    foreach bit [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] {
      if {$bit ni $register_ports} { lappend register_ports $bit }
    }
  }
  set register_step [expr {($bp_top - $bp_bottom) / ([llength $register_ports] + 1)}]
  set y $bp_bottom
  foreach port $register_ports {
    set y [expr {$y + $register_step}]
    place_pin -pin_name $port -layer M6 -location [list 0 $y] -force_to_die_boundary
  }
  set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:*
  place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
