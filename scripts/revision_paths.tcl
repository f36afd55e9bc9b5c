# Slack (ps, the libraries' unit) of the paths into xrdata[0] of the register block, and of the
# REVISION compare where the layout has it

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set corner $::env(TIMING_CORNER)
set layout $::env(TIMING_NAME)

set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.xrdata\\?\[0\\?\]\$} [$inst getName]]} {
    set register $inst
  }
}
if {$register eq ""} {
  puts "revision paths: FAIL, no xrdata\[0\] register in $::env(TIMING_DEF)"
  exit 1
}
set endpoint [get_pins -of_objects [get_cells [$register getName]] -filter "name == D"]

# The D driver: the hold mux, or the merge spare of the REVISION change
set merge ""
foreach iterm [[[$register findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set merge [$iterm getInst]
  }
}

proc report_worst {what delay args} {
  global corner layout
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "revision paths: FAIL, $layout $corner $what has no path"
    exit 1
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "revision paths: %s %s %s %s slack %.1f ps from %s" $layout $corner $what \
    [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] $start]
}

foreach delay {max min} {
  report_worst "into xrdata\[0\]/D" $delay -to $endpoint
  if {[string match spare_* [$merge getName]]} {
    report_worst "compare" $delay -through [get_pins [$merge getName]/A1] -to $endpoint
    report_worst "old D paths" $delay -through [get_pins [$merge getName]/B1] -to $endpoint
  }
}
