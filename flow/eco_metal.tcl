# Metal-only ECO on a routed database

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set base_dir $::env(METAL_ECO_BASE)
set edits_file $::env(METAL_ECO_EDITS)
set_thread_count 4

source [file dirname [info script]]/corners.tcl
read_db $base_dir/final.odb
source [file dirname [info script]]/modes.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

proc fail {message} {
  puts "eco_metal: FAIL $message"
  exit 1
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }
  if {![string match eco_* $name]} { fail "net $name is not in the database" }
  return [odb::dbNet_create $block $name]
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
  }
  return ""
}

# note every cell's master, place and orientation
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# read the edits
set edits {}
set handle [open $edits_file]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend edits $line
}
close $handle
puts "eco_metal: [llength $edits] edits from $edits_file"

global_route -start_incremental

# Release the hold that the spare stage puts on spares, ties and the metal
# revision's cells and net, so that their pins can move, and put it back
# once they have moved.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
puts "eco_metal: [llength $held_cells] cells and [llength $held_nets] nets held from repair"

# take each spare off its ties and wire it
set touched {}
set report_pins {}
foreach line $edits {
  set words [split [regsub -all {\s+} $line " "] " "]
  set kind [lindex $words 0]
  set inst [$block findInst [lindex $words 1]]
  if {$inst eq "NULL"} { fail "no cell [lindex $words 1]" }
  set name [$inst getName]

  if {$kind eq "spare"} {
    if {![string match spare_* $name]} { fail "$name is not a spare" }
    set master [[$inst getMaster] getName]
    if {$master ne [lindex $words 2]} { fail "$name is a $master, not a [lindex $words 2]" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![string match TIELO* [driver_master $net]]} {
          fail "$name/$pin is not tied low, so the spare is in use"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        fail "$name/$pin drives [$net getName], so the spare is in use"
      }
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
        $iterm disconnect
      }
    }
    foreach connection [lrange $words 3 end] {
      lassign [split $connection =] pin net_name
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { fail "$master has no pin $pin" }
      $iterm connect [find_net $net_name]
      dict set touched $net_name 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        fail "$name/[[$iterm getMTerm] getName] is left open"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend report_pins $name/[[$iterm getMTerm] getName] }
    }
    puts "eco_metal: $name ($master) [lrange $words 3 end]"
  } elseif {$kind eq "pin"} {
    lassign [lrange $words 2 3] pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "$name has no pin $pin" }
    set net [$iterm getNet]
    set old [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$net ne "NULL"} {
      dict set touched $old 1
      $iterm disconnect
    }
    if {$net_name ne "-"} {
      $iterm connect [find_net $net_name]
      dict set touched $net_name 1
      if {[$iterm isInputSignal]} { lappend report_pins $name/$pin }
    }
    puts "eco_metal: $name/$pin from $old to $net_name"
  } else {
    fail "unknown edit '$line'"
  }
}

foreach inst $held_cells { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }

# every new net has one driver and a load
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} { fail "net [$net getName] has $drivers drivers and $loads loads" }
}

# clear the wires of every touched net and route them again
set routed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr routed
}
puts "eco_metal: $routed nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/metal_eco_drc.rpt -verbose 1

# Fail on a violation left by the router.
set violations 0
if {[file exists $flow_dir/metal_eco_drc.rpt]} {
  set handle [open $flow_dir/metal_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
if {$violations > 0} { fail "$violations routing violations, see $flow_dir/metal_eco_drc.rpt" }

# No cell may move, change or go, and none may be added.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    puts "eco_metal: cell $name is new"
    incr changed
  } elseif {[dict get $before $name] ne $now} {
    puts "eco_metal: cell $name changed from [dict get $before $name] to $now"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $before]} { incr changed }
if {$changed} { fail "$changed cells added, moved or changed" }
puts "eco_metal: [dict size $before] cells kept as they were"

# Save before extraction, which drops the router's patches.
global_connect
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$fillers] $flow_dir/final.v

# final timing on extracted wires, and the paths through the new wiring
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_design_area
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -through [get_pins $report_pins] -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -through [get_pins $report_pins] -group_path_count 3 -digits 1
