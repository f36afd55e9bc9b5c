# SLVT off registers and clock cells after a repair

# The repair's threshold swaps ignore the dont-use list, and at 855 ps gave
# SLVT to a dozen scan flops. Each goes back to its LVT twin, which has the
# same footprint, and is marked dont_touch so that the next repair leaves it.
proc restore_register_vt {} {
  set db [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
    if {!$clock_driver && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} {
      continue
    }
    $inst swapMaster [$db findMaster [regsub {_SL$} $name _L]]
    $inst setDoNotTouch 1
    incr count
  }
  puts "Registers and clock cells taken back from SLVT: $count"
}
