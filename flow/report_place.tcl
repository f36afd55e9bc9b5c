# Placed design: spares fixed, reports, hand-off files and checks

source [file join [file dirname [info script]] spares_fix.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Legalization moves the repaired cells, so setup is repaired once more. This
# stage has no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100
source [file join [file dirname [info script]] register_vt.tcl]
restore_register_vt
detailed_placement
check_placement

# Cells added by repair join the supplies
global_connect

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end > $reports/3_place_ends.rpt

# Worst paths: start, end and the units they pass
set summary [open $reports/3_place_worst.rpt w]
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
  set pins [lreverse [[$path_end path] pins]]
  set clock_pins [lsearch -all -regexp [lmap pin $pins {get_full_name $pin}] {/(CLK|clk)$}]
  if {[llength $clock_pins]} {
    set pins [lrange $pins [lindex $clock_pins end] end]
  }
  set units {}
  foreach pin $pins {
    set unit [lindex [split [get_full_name $pin] ./] 0]
    regsub {\[.*} $unit {} unit
    if {[regexp {^(u|g)_} $unit] && [lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  puts $summary [format "%7.1f ps  %s -> %s  through %s" [expr {[$path_end slack] * 1e12}] \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] [join $units { > }]]
}
close $summary
report_design_area
report_design_area > $reports/3_place_area.rpt

# Hand-off: DEF for the early sign-off, netlist for equivalence
write_def $::env(WORK_HOME)/placed.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(WORK_HOME)/placed.v

set failures {}

# Unconstrained endpoints
check_setup -unconstrained_endpoints -verbose > $reports/3_place_unconstrained.rpt
set file [open $reports/3_place_unconstrained.rpt]
set unconstrained [string trim [read $file]]
close $file
if {$unconstrained ne ""} {
  puts $unconstrained
  lappend failures "unconstrained endpoints"
}

# Constraints that match nothing, found by reading the flow's SDC again with
# object queries that note an empty result
set unmatched {}
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $getter plain_$getter
  proc $getter {args} [string map [list GETTER $getter] {
    set found [plain_GETTER {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "GETTER $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $getter {}
  rename plain_$getter $getter
}
if {[llength $unmatched]} {
  puts "Constraints that match nothing:\n  [join $unmatched "\n  "]"
  lappend failures "unmatched constraints"
}

# Macros: inside the core, on the manufacturing grid, clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "[$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Cells legal, supplies connected
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "illegal placement"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/3_place_grid_$net.rpt} message]} {
    puts $message
    lappend failures "$net grid not connected"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins unconnected"
}

if {[llength $failures]} {
  utl::error FLW 941 "Placed design fails: [join $failures {, }]."
}
