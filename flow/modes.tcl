# Functional and shift constraints behind a built clock tree

# Both modes are timed at both corners, so that repair also keeps the
# shift paths (chains, scan and reset ports) free of hold misses.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::corner_libraries(slow)
define_scene shift_fast -mode shift -liberty $::corner_libraries(fast)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
