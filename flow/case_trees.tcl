# Buffer trees of the case-analysis inputs

# Hold the buffers and inverters behind scan_en and test_mode as they are.
# Case analysis holds both inputs in every mode, so setup repair sees no
# timing on their trees and sizes their cells down to the smallest, whose
# slew then fails sign-off's limit. The placement's repair sized them. The
# walk goes on through the OR that opens the inferred clock gates in test.
proc case_tree_cells {block} {
  set cells {}
  foreach port {scan_en test_mode} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set tree_cell [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
          if {!$tree_cell && [$inst getName] ne "gate_test_enable_or"} continue
          if {[dict exists $cells $inst]} continue
          dict set cells $inst 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $cells]
}

proc hold_case_trees {block} {
  set held 0
  foreach inst [case_tree_cells $block] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "case trees: $held cells behind scan_en and test_mode held"
}

proc release_case_trees {block} {
  set cells [case_tree_cells $block]
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  puts "case trees: [llength $cells] cells behind scan_en and test_mode released"
}

# Size up the weak cells of the trees
# Repair leaves the nets under case analysis as placement built them. On
# the routed tries a one-finger inverter drove 11 test-enable pins over
# 91 um at 0.37 ns, and a BUFx3 drove 22 scan-enable pins over 105 um at
# 0.37 ns (runs r20 and r21). Every inverter and buffer takes x3 at least,
# and x5 where its net has 16 loads or more or spans 60 um or more. With
# delay_cells set, a delay cell of the trees becomes a buffer the same way.
proc strengthen_case_trees {block {delay_cells 0}} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  foreach inst [case_tree_cells $block] {
    set master [[$inst getMaster] getName]
    if {$delay_cells && [regexp {^HB\dx(p\d+|\d+)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      set kind BUF
      set size 1
    } elseif {![regexp {^(INV|BUF)x(p33|p67|1|2|3|4)_ASAP7_75t_(L|R|SL)$} $master -> kind size vt]} {
      continue
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} continue
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set target [expr {($loads >= 16 || $span >= 60.0) ? 5 : 3}]
    if {$size eq "4" && $target == 3} continue
    if {$size eq $target} continue
    $inst swapMaster [$db findMaster ${kind}x${target}_ASAP7_75t_$vt]
    incr resized
  }
  puts "case trees: $resized weak cells sized up"
}
