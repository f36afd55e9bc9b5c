# SRAM delays for repair at the grade's clock

# The SRAMs have a typical view only, so sign-off times their access at SS
# with the typical delay and a 10% derate. Where JCE_SRAM_REPAIR_DERATE is set,
# repair times it as if the macro slowed like the kit's cells at SS, so that
# the logic behind the read data keeps the 80 ps that the SRAM path report
# asks for. Reports go back to the constraints' 10%.
proc sram_repair_derate {state} {
  if {![info exists ::env(JCE_SRAM_REPAIR_DERATE)]} {
    return
  }
  set derate [expr {$state eq "on" ? $::env(JCE_SRAM_REPAIR_DERATE) : 1.10}]
  set_timing_derate -late -cell_delay $derate [get_lib_cells */fakeram_256x*]
  puts "SRAM late derate for repair: $derate"
}
