# Clock tree and port slacks of a layout stage at SS

# Run in OpenROAD with TREE_DEF, TREE_SDC and, for a routed stage,
# TREE_SPEF set. Unrouted stages are estimated from placement.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_def $::env(TREE_DEF)
set block [ord::get_db_block]

# read the parasitics before the constraints
# The port budgets count from the register clock pin nearest the mean
# arrival, which is chosen when the constraints are read.
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
  set parasitics spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
puts "tree_report: parasitics from $parasitics"

# root branch of each register, and whether a new gate drives it
proc walk {net branch gated} {
  global register_of
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict set register_of [$inst getName] [list $branch sram]
    } elseif {[regexp {^ICG} $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set name [$inst getName]
      if {[regexp {^clkrst\.([a-z]+)_gate\.} $name -> root]} {
        walk [[$inst findITerm GCLK] getNet] $root 0
      } else {
        walk [[$inst findITerm GCLK] getNet] $branch 1
      }
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { walk [$output getNet] $branch $gated }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set register_of [$inst getName] [list $branch [expr {$gated ? "gated" : "ungated"}]]
    }
  }
}
set register_of {}
walk [[$block findBTerm core_clk] getNet] free 0

# arrivals by branch and kind
# The database keeps the escapes of bus brackets in instance names and the
# timer does not, so names are compared without them.
set kind_of {}
dict for {name entry} $register_of {
  dict set kind_of [string map {\\ ""} $name] $entry
}
set macros [get_cells -filter "ref_name == fakeram_256x64 || ref_name == fakeram7_256x32"]
set registers [get_cells -filter "ref_name != fakeram_256x64 && ref_name != fakeram7_256x32" [all_registers -edge_triggered]]
set pins [concat [get_pins -of_objects $registers -filter "is_clock == 1"] [get_pins -of_objects $macros -filter "name == clk"]]
set sums {}
set all_sum 0.0
set all_count 0
foreach pin $pins {
  set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
  if {![dict exists $kind_of $name]} { error "clock pin of $name is on no branch" }
  lassign [dict get $kind_of $name] branch kind
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} { error "no clock arrival at $name" }
  dict lappend sums "$branch $kind" $arrival
  if {$kind ne "sram" && $branch ni {axi config}} {
    set all_sum [expr {$all_sum + $arrival}]
    incr all_count
  }
}
puts [format "%-10s %-8s %6s %9s %9s %9s" branch kind sinks mean earliest latest]
foreach key [lsort [dict keys $sums]] {
  set values [dict get $sums $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-10s %-8s %6d %9.1f %9.1f %9.1f" {*}$key [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "tree_report: mean core register arrival %.1f ps over %d registers" \
  [expr {$all_sum / $all_count}] $all_count]

# slacks at the ports and at the gates' enables
proc worst {label args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "tree_report: %-28s no path" $label]
    return
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  puts [format "tree_report: %-28s %8.1f ps" $label $slack]
}
worst "all setup" 
worst "from syn_valid" -from [get_ports syn_valid]
worst "to syn_ready" -to [get_ports syn_ready]
worst "to corrections" -to [get_ports corr_*]
set enables {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && ![string match clkrst.* [$inst getName]]} {
    lappend enables "[string map {\[ \\\[ \] \\\]} [$inst getName]]/ENA"
  }
}
if {[llength $enables]} {
  worst "inferred gate enables" -to [get_pins $enables]
}
worst "root gate enables" -to [get_pins clkrst.*_gate.gate_cell/ENA]
report_checks -path_delay max -group_path_count 3 -digits 1
puts "tree_report: done"
