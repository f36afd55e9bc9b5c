# Spare cells: one cluster on each point of a grid over the standard-cell rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set pin_clearance [expr {round($::env(SPARE_PIN_CLEARANCE) * $dbu)}]
set pin_halo [expr {round($::env(SPARE_PIN_HALO) * $dbu)}]

if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]} {
  utl::error FLW 931 "The layout already holds spare cells."
}

# Core edges that carry signal pins
set pin_edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set die [$block getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    lappend pin_edges west
  } elseif {[$box xMax] >= [$die xMax]} {
    lappend pin_edges east
  } elseif {[$box yMax] >= [$die yMax]} {
    lappend pin_edges north
  } elseif {[$box yMin] <= [$die yMin]} {
    lappend pin_edges south
  }
}
set pin_edges [lsort -unique $pin_edges]

# Macros, with the edge their pins face
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_x 0
  set pins_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pins_x [expr {$pins_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set pins_y [expr {$pins_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set pins_x [expr {$pins_x / $count}]
  set pins_y [expr {$pins_y / $count}]
  set distances [list \
    west [expr {$pins_x - [$box xMin]}] east [expr {[$box xMax] - $pins_x}] \
    south [expr {$pins_y - [$box yMin]}] north [expr {[$box yMax] - $pins_y}]]
  set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]
}

# Macro keep-out: the narrowest gap between a macro and a row beside it
set halo [$core dx]
foreach macro $macros {
  lassign $macro macro_left macro_bottom macro_right macro_top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $macro_bottom || [$box yMin] >= $macro_top} {
      continue
    }
    if {[$box xMin] >= $macro_right} {
      set halo [expr {min($halo, [$box xMin] - $macro_right)}]
    }
    if {[$box xMax] <= $macro_left} {
      set halo [expr {min($halo, $macro_left - [$box xMax])}]
    }
  }
}

# Regions: the channels between macro columns, and the bands above and below them
set band_bottom [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
set band_top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
set spans [lsort -integer -index 0 [lmap macro $macros {
  list [expr {[lindex $macro 0] - $halo}] [expr {[lindex $macro 2] + $halo}]
}]]
set regions {}
set x [$core xMin]
foreach span $spans {
  lassign $span left right
  if {$left > $x} {
    lappend regions [list $x $band_bottom $left $band_top]
  }
  set x [expr {max($x, $right)}]
}
if {$x < [$core xMax]} {
  lappend regions [list $x $band_bottom [$core xMax] $band_top]
}
if {$band_top + $halo < [$core yMax]} {
  lappend regions [list [$core xMin] [expr {$band_top + $halo}] [$core xMax] [$core yMax]]
}
if {$band_bottom - $halo > [$core yMin]} {
  lappend regions [list [$core xMin] [$core yMin] [$core xMax] [expr {$band_bottom - $halo}]]
}

# Cluster masters in two rows, placed side by side with one site between cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set kinds [concat $::env(SPARE_CELLS) $::env(SPARE_TIE)]
set lower {}
set upper {}
set lower_width 0
set upper_width 0
foreach kind $kinds {
  set master [[ord::get_db] findMaster $kind]
  if {$master eq "NULL"} {
    utl::error FLW 932 "Spare master $kind is not in the libraries."
  }
  set width [expr {[$master getWidth] + $site_width}]
  if {$lower_width <= $upper_width} {
    lappend lower $master
    incr lower_width $width
  } else {
    lappend upper $master
    incr upper_width $width
  }
}
set cluster_width [expr {max($lower_width, $upper_width)}]
set cluster_height [expr {2 * $row_height}]

# Allowed room for a cluster's centre in a region: clear of the pin-side bands of
# the core, and of the pin faces of the macros beside the region
proc allowed_span {low high side} {
  upvar core core pin_edges pin_edges pin_clearance pin_clearance pin_halo pin_halo \
    macros macros halo halo cluster_width cluster_width cluster_height cluster_height region region \
    site_width site_width row_height row_height
  set half [expr {$side eq "x" ? $cluster_width / 2 : $cluster_height / 2}]
  set low [expr {$low + $half}]
  set high [expr {$high - $half}]
  lassign $region left bottom right top
  if {$side eq "x"} {
    if {"west" in $pin_edges} { set low [expr {max($low, [$core xMin] + $pin_clearance + $half)}] }
    if {"east" in $pin_edges} { set high [expr {min($high, [$core xMax] - $pin_clearance - $half)}] }
  } else {
    if {"south" in $pin_edges} { set low [expr {max($low, [$core yMin] + $pin_clearance + $half)}] }
    if {"north" in $pin_edges} { set high [expr {min($high, [$core yMax] - $pin_clearance - $half)}] }
  }
  foreach macro $macros {
    lassign $macro macro_left macro_bottom macro_right macro_top pin_side
    if {$side eq "x" && $macro_top > $bottom && $macro_bottom < $top} {
      if {$pin_side eq "east" && abs($macro_right + $halo - $left) < $site_width} {
        set low [expr {max($low, $macro_right + $pin_halo + $half)}]
      }
      if {$pin_side eq "west" && abs($macro_left - $halo - $right) < $site_width} {
        set high [expr {min($high, $macro_left - $pin_halo - $half)}]
      }
    }
    if {$side eq "y" && $macro_right > $left && $macro_left < $right} {
      if {$pin_side eq "north" && abs($macro_top + $halo - $bottom) < $row_height} {
        set low [expr {max($low, $macro_top + $pin_halo + $half)}]
      }
      if {$pin_side eq "south" && abs($macro_bottom - $halo - $top) < $row_height} {
        set high [expr {min($high, $macro_bottom - $pin_halo - $half)}]
      }
    }
  }
  if {$low > $high} {
    utl::error FLW 933 "No room for spare cells in region $region along $side."
  }
  return [list $low $high]
}

# Grid points, evenly spread over each region at no more than the pitch
set points {}
foreach region $regions {
  lassign $region left bottom right top
  set columns [expr {int(ceil(double($right - $left) / $pitch))}]
  set rows [expr {int(ceil(double($top - $bottom) / $pitch))}]
  lassign [allowed_span $left $right x] low_x high_x
  lassign [allowed_span $bottom $top y] low_y high_y
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$left + ($i + 0.5) * ($right - $left) / $columns}]
      set y [expr {$bottom + ($j + 0.5) * ($top - $bottom) / $rows}]
      lappend points [list [expr {round(min(max($x, $low_x), $high_x))}] [expr {round(min(max($y, $low_y), $high_y))}]]
    }
  }
}

# Row segment that holds a span, or NULL
proc row_at {x_low x_high y} {
  upvar block block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x_low && [$box xMax] >= $x_high} {
      return $row
    }
  }
  return NULL
}

# Clusters: each on the two rows nearest its point, tied low by its own tie cell.
# The grid point stays on the tie cell, for the plan that is written once the
# cells are legalized.
set clock_net [[$block findBTerm core_clk] getNet]
set index 0
foreach point $points {
  lassign $point x y
  set cluster [format spare_%03d $index]
  set tie_net [odb::dbNet_create $block ${cluster}_low]
  set counts [dict create]
  set first_row [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height - 1) * $row_height}]
  foreach masters [list $lower $upper] row_y [list $first_row [expr {$first_row + $row_height}]] {
    set width [expr {[tcl::mathop::+ {*}[lmap master $masters {$master getWidth}]] + [llength $masters] * $site_width}]
    set cell_x [expr {[$core xMin] + round(double($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set row [row_at $cell_x [expr {$cell_x + $width}] $row_y]
    if {$row eq "NULL"} {
      utl::error FLW 934 "Spare cluster $cluster at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um is off the rows."
    }
    foreach master $masters {
      if {[$master getName] eq $::env(SPARE_TIE)} {
        set name ${cluster}_tie
      } else {
        set kind [string tolower [regsub {x.*} [$master getName] {}]]
        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$number + 1}]
        set name ${cluster}_${kind}_$number
      }
      set cell [odb::dbInst_create $block $master $name]
      $cell setLocation $cell_x $row_y
      $cell setOrient [$row getOrient]
      $cell setPlacementStatus PLACED
      foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal] || [$master getName] eq $::env(SPARE_TIE)} {
          $iterm connect $tie_net
        }
      }
      if {[$master getName] eq $::env(SPARE_TIE)} {
        odb::dbIntProperty_create $cell grid_x $x
        odb::dbIntProperty_create $cell grid_y $y
      }
      $cell setDoNotTouch 1
      incr cell_x [expr {[$master getWidth] + $site_width}]
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}
global_connect

if {$index != $::env(SPARE_CLUSTERS)} {
  utl::error FLW 935 "The grid gives $index spare clusters, the plan $::env(SPARE_CLUSTERS)."
}
puts "Spare cells: $index clusters of [llength $kinds] cells in [llength $regions] regions"
