# Scan flop swap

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
read_db $flow_dir/1_floorplan.odb

# swap every DFFHQN for the SDFH of the same drive and threshold
# The tools have no scan insertion for this kit, so each flop is rebuilt
# under its own name with its nets, and SE goes to scan_en. SI stays open
# until the chains are stitched by location after placement, so that an
# unstitched flop shows as such in the early sign-off run.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no scan_en net" }
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} { incr kept }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $master_name" }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops, $kept other sequential cells left"
if {$kept > 0} { error "scan_swap: $kept sequential cells have no scan twin" }

# open the inferred clock gates in test
# Synthesis ties their test enable low. One OR of scan_en and test_mode
# drives them all on a net of its own, so that the trees of the two ports
# gain a single load each. The root gates of clkrst keep scan_en.
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && ![string match clkrst.* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates]} {
  set test_mode [$block findNet test_mode]
  if {$test_mode eq "NULL"} { error "scan_swap: no test_mode net" }
  set gate_enable [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] gate_test_enable_or]
  [$gate_enable findITerm A] connect $scan_enable
  [$gate_enable findITerm B] connect $test_mode
  set gate_enable_net [odb::dbNet_create $block gate_test_enable]
  [$gate_enable findITerm Y] connect $gate_enable_net
  foreach gate $gates {
    set pin [$gate findITerm SE]
    $pin disconnect
    $pin connect $gate_enable_net
  }
}
puts "scan_swap: [llength $gates] inferred clock gates opened by scan_en or test_mode"
global_connect

write_db $flow_dir/2_scan.odb
write_def $flow_dir/2_scan.def
