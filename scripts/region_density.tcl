# Cell density of the caster channel and the north band of a placed layout

foreach lef $::env(DENSITY_LEFS) {
  read_lef $lef
}
read_def $::env(DENSITY_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(1.5 * $dbu)}]

proc column_box {block patterns} {
  set boxes {}
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $boxes] != [llength $patterns]} {
    puts "region_density: FAIL, [llength $boxes] macros match $patterns"
    exit 1
  }
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

# Regions between the halos: the caster channel from the table column to the
# result column, the north band above every column
lassign [column_box $block {u_pow5_table.u_p0.* u_pow5_table.u_p1.*}] - - table_x1 table_y1
lassign [column_box $block {u_result.u_value_* u_result.u_side_* u_pow5_table.u_p2.*}] result_x0 - - result_y1
set top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set top [expr {max($top, [[$inst getBBox] yMax])}]
  }
}
set regions [dict create \
  caster_channel [list [expr {$table_x1 + $halo}] [$core yMin] [expr {$result_x0 - $halo}] \
    [expr {max($table_y1, $result_y1) + $halo}]] \
  north_band [list [$core xMin] [expr {$top + $halo}] [$core xMax] [$core yMax]]]

# Padding as the product rules give it: one site each side of scan flops and of
# cells with five or more signal pins
proc padded {master} {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "SI"} {
      return 1
    }
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  return [expr {$signals >= 5}]
}

set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set failed 0
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set cells 0.0
  set padding 0.0
  set count 0
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    set cell [expr {double([$master getWidth]) * [$master getHeight]}]
    set cells [expr {$cells + $cell}]
    if {[padded $master]} {
      set padding [expr {$padding + 2.0 * $site_width * [$master getHeight]}]
    }
    incr count
    set unit [lindex [split [string map {\\ {}} [$inst getName]] ./] 0]
    regsub {\[.*} $unit {} unit
    if {![regexp {^(u|g)_} $unit]} {
      set unit other
    }
    dict set units $unit [expr {([dict exists $units $unit] ? [dict get $units $unit] : 0.0) + $cell}]
  }
  if {$area <= 0} {
    puts "region_density: FAIL, $name is empty"
    set failed 1
    continue
  }
  set um2 [expr {double($dbu) * $dbu}]
  puts [format "%-15s %7.2f x %6.2f um at %7.2f %7.2f: %6d cells %7.0f um2, padding %5.0f um2, density %.1f%% (%.1f%% with padding)" \
    $name [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] $count [expr {$cells / $um2}] [expr {$padding / $um2}] \
    [expr {100.0 * $cells / $area}] [expr {100.0 * ($cells + $padding) / $area}]]
  set shares [lsort -stride 2 -index 1 -real -decreasing $units]
  puts "  by unit (um2): [join [lmap {unit cell} [lrange $shares 0 15] {format %s=%.0f $unit [expr {$cell / $um2}]}] { }]"
}
exit $failed
