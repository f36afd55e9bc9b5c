# REVISION register: check the spliced layout and write its database and netlist

set work $::env(REV_WORK)
set results $::env(REV_RESULTS)
foreach lef $::env(REV_LEFS) {
  read_lef $lef
}
read_def $results/6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Router rule check around the changed wires, with every wire as it stands
set file [open $work/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set x_min ""
foreach name $changed {
  set box [[[$block findNet $name] getWire] getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [expr {2 * $dbu}]
set region [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
drt::check_drc -box $region -output_file $work/region_drc.rpt
if {![file readable $work/region_drc.rpt]} {
  error "revision views: no rule check report"
}
set report [open $work/region_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^violation type} $text]
puts [format "revision views: %d router violations in (%.3f %.3f) to (%.3f %.3f) um" $violations \
  {*}[lmap value $region {expr {double($value) / $dbu}}]]

# In the route session the router does not hold every end-of-line and
# spacing rule against the special wires, so a changed wire can end too close
# to a held one. Each such spot is kept out of the next round on its layer,
# one pitch around.
if {$violations != 0} {
  set names [lmap name $changed {string map {\\ {}} $name}]
  set file [open $work/keep_outs.txt a]
  foreach {-> sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set on_changed 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
      if {[string map {\\ {}} [string range $source 4 end]] in $names} {
        set on_changed 1
      }
    }
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    if {$on_changed} {
      puts $file [list $layer [expr {round($x1 * $dbu) - $pitch}] [expr {round($y1 * $dbu) - $pitch}] \
        [expr {round($x2 * $dbu) + $pitch}] [expr {round($y2 * $dbu) + $pitch}]]
    }
  }
  close $file
  puts "revision views: $violations violations around the changed wires, keep-outs added for the next round"
  exit 2
}

set file [open $work/region.txt w]
puts $file [lmap value $region {format %.3f [expr {double($value) / $dbu}]}]
close $file

# The database keeps the reserved-track obstructions, as jce2's does
set file [open $work/obstructions.txt]
set obstructions [split [string trim [read $file]] \n]
close $file
foreach line $obstructions {
  lassign $line layer x_min y_min x_max y_max
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
}
puts "revision views: [llength $obstructions] reserved-track obstructions restored in the database"

write_db $results/6_final.odb

# Fillers, decaps and taps have supply pins only and stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v
puts "revision views: $results/6_final.odb and 6_final.v written"
