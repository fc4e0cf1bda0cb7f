# Hold budgets of input ports from sign-off's reference

# Sign-off counts an input's minimum delay from the early arrival of the
# register nearest the mean clock arrival, chosen on the final parasitics
# with one corner loaded. The flow reads the constraints before a stage's
# parasitics, so its reference is chosen on other arrivals, and on the
# routed try of run r24 it arrived 181.7 ps at FF against sign-off's
# 168.3 ps, where scan_in[10] missed hold at sign-off by 0.5 ps while the
# flow saw 16 ps of slack. Each port named gets a second minimum delay
# from the register nearest the mean at the fast scene of each mode,
# chosen once the parasitics are in, with the budget that its early
# arrival gives. Repair then meets the tighter of the two, and the
# constraints stay as they are.
proc port_hold_reference {ports clock} {
  foreach mode {func shift} scene {fast shift_fast} {
    set_mode $mode
    set reference [port_hold_reference_pin $clock $scene]
    set target [lindex [port_hold_arrival $reference $clock $scene] 0]

    # measure what a zero budget gives the first port, then shift it
    set port_list [get_ports $ports]
    set_input_delay -clock $clock -reference_pin $reference -min 0 -add_delay $port_list
    set given [lindex [port_hold_arrival [lindex $port_list 0] $clock $scene] 0]
    set delay [expr {$target - $given}]
    set_input_delay -clock $clock -reference_pin $reference -min $delay -add_delay $port_list
    puts [format "port_hold: %s, %d ports from %s, early arrival %.1f ps, budget %.1f ps" $mode \
      [llength $port_list] [get_full_name $reference] $target $delay]
  }
}

# register clock pin nearest the mean clock arrival in one scene of the mode set
proc port_hold_reference_pin {clock scene} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $scene]} { error "port_hold: no register arrivals at scene $scene" }
  set arrivals [dict get $found $scene]
  set mean [::clock_arrival::mean $arrivals]
  set reference ""
  set best 1e30
  dict for {pin time} $arrivals {
    if {abs($time - $mean) < $best} {
      set best [expr {abs($time - $mean)}]
      set reference $pin
    }
  }
  return $reference
}

# early and late arrival of a rise at a pin or port in one scene
proc port_hold_arrival {pin clock scene} {
  set head "($clock ^) r "
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "port_hold: no arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}
