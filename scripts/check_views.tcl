# Read-back of the hand-off netlists, constraints and models

set platform $::env(FLOW_HOME)/platforms/asap7

proc say {text} {
  puts "CHECK $text"
  flush stdout
}

# Each step names what it reads, so that a failure points at one view.
proc step {view command} {
  if {[catch {uplevel #0 $command} message]} {
    say "FAIL $view $message"
    exit 1
  }
}

# The kit's Liberty files give one warning for each output-pin timing
# group, and only some builds of the timer can silence it.
catch {suppress_message STA 1212}

# timing models alone
if {$::env(CHECK_PART) eq "models"} {
  foreach model $::env(CHECK_MODELS) {
    step liberty [list read_liberty $model]
    set library [lindex [get_libs [file rootname [file tail $model]]] 0]
    step liberty [list get_lib_cells [get_name $library]/ufd_tile]
    say "model [file tail $model] read"
  }
  say done
  exit 0
}

# kit at the slow corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# netlist
step netlist [list read_verilog $::env(CHECK_NETLIST)]
step netlist [list link_design ufd_tile]
say "netlist [file tail $::env(CHECK_NETLIST)] linked, [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# constraints, each file in turn
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  step sdc [list read_sdc $sdc]
  say "constraints [file tail $sdc] read, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}
say done
