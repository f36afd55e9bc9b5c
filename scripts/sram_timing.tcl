# Slack and clock arrival (ps) at the SRAMs, whose Liberty view is typical only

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
set corner $::env(TIMING_CORNER)

# Derates as sign-off applies them: 5% on every path, 10% on the SRAMs' own
# delays, which come from their typical view at every corner
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 9} {
  puts "sram timing: FAIL, [llength $macros] macros in $::env(TIMING_DEF), 9 expected"
  exit 1
}
foreach master [lsort -unique [lmap name $macros {[[[ord::get_db_block] findInst $name] getMaster] getName}]] {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}

# Worst slack of the paths from and to each SRAM
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set worst [dict create]
puts [format "%-28s %10s %10s %10s %10s %10s" macro setup_out setup_in hold_out hold_in clock]
foreach name [lsort $macros] {
  set cell [get_cells $name]
  set row {}
  foreach {delay direction} {max -from max -to min -from min -to} {
    set slack [worst_slack $delay $direction $cell]
    if {$slack eq ""} {
      puts "sram timing: FAIL, no $delay path $direction $name"
      exit 1
    }
    lappend row $slack
    set key "$delay$direction"
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  set clock_pin [lindex [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] 0]
  if {$clock_pin eq ""} {
    set clock_pin [get_pins $name/clk]
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  lappend row $arrival
  puts [format "%-28s %10.1f %10.1f %10.1f %10.1f %10.1f" $name {*}$row]
}

# The float path's three SRAM reads: the text's window beats, the table word,
# and the result store, which a float passes only while east_val is stalled
foreach {step names} {
  "window read (W0, W1)" {u_window.u_w0.u_ram u_window.u_w1.u_ram}
  "table read (P0, P1, P2)" {u_pow5_table.u_p0.u_ram u_pow5_table.u_p1.u_ram u_pow5_table.u_p2.u_ram}
  "result store read (R0, R1)" {u_result.u_value_store.u_ram u_result.u_side_store.u_ram}
} {
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    puts "sram timing: FAIL, the $step names macros that the layout does not have"
    exit 1
  }
  set row {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -from $cells]
    if {[llength $paths] == 0} {
      puts "sram timing: FAIL, no $delay path from the $step"
      exit 1
    }
    set path [lindex $paths 0]
    lappend row [get_property $path slack] [get_full_name [get_property $path endpoint]]
  }
  puts [format "float path %s: setup %.1f ps at %s, hold %.1f ps at %s" $step {*}$row]
}

puts [format "sram timing %s: worst setup %.1f ps, worst hold %.1f ps" $corner \
  [expr {min([dict get $worst max-from], [dict get $worst max-to])}] \
  [expr {min([dict get $worst min-from], [dict get $worst min-to])}]]
