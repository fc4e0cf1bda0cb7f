# Kit views at the slow and fast corners

set platform $::env(FLOW_HOME)/platforms/asap7

define_corners slow fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# read each corner's cells, LVT first, and the SRAMs last
# The kit ships two fast views of the RVT simple cells; the older one is
# taken, as for every other group. The SRAMs have one view, which serves
# both corners under the derates of the constraints.
foreach {corner process} {slow SS fast FF} {
  set ::corner_libraries($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]]
      lappend ::corner_libraries($corner) [lindex $views 0]
    }
    lappend ::corner_libraries($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  lappend ::corner_libraries($corner) $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_256x32.lib
  foreach library $::corner_libraries($corner) {
    read_liberty -corner $corner $library
  }
}
