# Buffer trees of the case-analysis inputs

# Hold the buffers and inverters behind scan_en and test_mode as they are.
# Case analysis holds both inputs in every mode, so setup repair sees no
# timing on their trees and sizes their cells down to the smallest, whose
# slew then fails sign-off's limit. The placement's repair sized them.
proc hold_case_trees {block} {
  set held 0
  foreach port {scan_en test_mode} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
          if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr held
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
      set nets $next
    }
  }
  puts "case trees: $held buffers and inverters behind scan_en and test_mode held"
}
