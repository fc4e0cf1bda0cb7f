# Hand-off views of ufd_tile, one corner a session

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set process [dict get {ss SS tt TT ff FF} $corner]
set_thread_count 4

proc progress {text} {
  puts "handoff: $text"
  flush stdout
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

# read the corner's cells, LVT first, and the SRAMs last
# The kit ships two fast views of the RVT simple cells. The older one is
# taken, as in the flow. The SRAMs have one view for every corner.
progress "reading the $process views"
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]]
    read_liberty [lindex $views 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# read the routed layout
progress "reading $::env(HANDOFF_DEF)"
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]

# write the abstract and the netlists, once
# The abstract is cleaned up afterwards, outside this session.
if {$::env(HANDOFF_FIRST) && $mode eq "func"} {
  progress "writing the abstract into $work_dir/abstract.lef"
  write_abstract_lef $work_dir/abstract.lef

  progress "writing the netlist with supply pins"
  write_verilog -include_pwr_gnd $out_dir/ufd_tile_pg.v

  # Taps and fillers have no logic, so the plain netlist leaves them out.
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend physical $master
    }
  }
  progress "writing the netlist without [join $physical {, }]"
  write_verilog -remove_cells $physical $out_dir/ufd_tile.v
}

# extract the routed wires once, or read them
# The kit has one set of RC rules, so every corner reads the same values.
# The timer sees extracted values only once they are read back.
set spef_file $::env(HANDOFF_SPEF)
if {$::env(HANDOFF_FIRST) && $mode eq "func"} {
  progress "extracting parasitics into $spef_file"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
}
progress "reading parasitics $spef_file"
read_spef $spef_file

# constrain behind the built tree
# The SDC has no driving cell, because the model would add that cell's
# delay to every arc.
set ::clock_tree_built 1
progress "reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# write the constraints with their reference pins resolved, once
# The shift mode needs nothing else from this session.
if {$::env(HANDOFF_FIRST)} {
  progress "writing $out_dir/ufd_tile_$mode.sdc"
  write_sdc -no_timestamp $out_dir/ufd_tile_$mode.sdc
}
if {$mode eq "shift"} {
  progress done
  exit
}

# flat timing of the register port
# Each value is the arc that the model gives: a setup or hold margin to the
# core_clk edge at which the register port's clock rises, or a delay from
# that edge to an output. Lines read FLAT LABEL PORT ARC EDGE PS.
proc launch_time {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} {
    error "no launch clock in the tag [$path tag]"
  }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  return [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
}

proc flat_arcs {label} {
  set count 0
  foreach port [lsort -dictionary [lmap port [get_ports {s_axi_*}] {get_full_name $port}]] {
    set pin [get_ports $port]
    foreach rf {rise fall} {
      if {[get_property $pin direction] eq "input"} {
        foreach {arc side} {setup max hold min} {
          set worst ""
          foreach end [find_timing_paths -${rf}_from $pin -path_delay $side \
                         -group_path_count 10000 -endpoint_path_count 1] {
            if {[$end is_output_delay] || [$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
            set path [$end path]
            set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
            if {$arc eq "setup"} {
              set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
            } else {
              set value [expr {[$end target_clk_delay] - $delay + [$end margin]}]
            }
            if {$worst eq "" || $value > $worst} {
              set worst $value
            }
          }
          if {$worst ne ""} {
            puts [format "FLAT %s %s %s %s %.3f" $label $port $arc $rf [expr {$worst * 1e12}]]
            incr count
          }
        }
      } else {
        foreach {arc side} {clock_to_output max clock_to_output_min min} {
          set ends [find_timing_paths -${rf}_to $pin -path_delay $side -group_path_count 1]
          if {![llength $ends]} continue
          set path [[lindex $ends 0] path]
          set value [expr {[$path arrival] - [launch_time $path]}]
          puts [format "FLAT %s %s %s %s %.3f" $label $port $arc $rf [expr {$value * 1e12}]]
          incr count
        }
      }
    }
  }
  progress "$count flat register-port arcs, $label"
}

# once as signed off, and once without derates, as the model writer takes them
flat_arcs ocv
unset_timing_derate
flat_arcs plain

# write the timing model from the model variant
progress "reading $::env(HANDOFF_MODEL_SDC)"
read_sdc $::env(HANDOFF_MODEL_SDC)
set lib_file $out_dir/ufd_tile_$corner.lib
progress "writing $lib_file"
write_timing_model -library_name ufd_tile_$corner -cell_name ufd_tile $lib_file
progress done
