# Clock trunk ECO: trunk wire below M6 routed again on M6 and M7

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lowest_trunk [[$tech findLayer M6] getRoutingLevel]

# Trunk nets, held to M6 and M7 as in the flow's routing steps
source [file join [file dirname [info script]] clock_trunks.tcl]

# Wire below M6 on a trunk, away from its pins. Metal within two M6 pitches of
# a pin of the net belongs to the pin's via stack, as in the layer check.
set reach [expr {2 * [[$tech findLayer M6] getPitch]}]
proc near_pin {net shape} {
  global reach
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set pin [$term getBBox]
    if {[$shape xMin] >= [$pin xMin] - $reach && [$shape xMax] <= [$pin xMax] + $reach \
        && [$shape yMin] >= [$pin yMin] - $reach && [$shape yMax] <= [$pin yMax] + $reach} {
      return 1
    }
  }
  return 0
}

proc low_shapes {net} {
  global lowest_trunk
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] < $lowest_trunk \
          && ![near_pin $net $shape]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc find_offenders {} {
  global block clock_trunks
  set offenders [dict create]
  foreach name $clock_trunks {
    set shapes [low_shapes [$block findNet $name]]
    if {[llength $shapes] > 0} {
      dict set offenders $name $shapes
      puts "Trunk wire below M6: $name, [llength $shapes] shapes"
    }
  }
  return $offenders
}

# Keep-outs for the new routes
# The router counts a wire between two pins a few tracks apart as the way into
# them, outside the trunk layer range, and routes it on M2 again. For the route,
# M2 to M5 are blocked along each low wire between the pin windows, across the
# rows it lies in, so that the net has to rise to M6 beside each pin. They stop
# half an M2 pitch inside the rows to stay clear of the M2 rails.
set window [[$tech findLayer M6] getPitch]
set rail_clearance [expr {[[$tech findLayer M2] getPitch] / 2}]
proc block_low_wires {net shapes} {
  global block tech window rail_clearance
  set keep_outs {}
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set pin [$term getBBox]
    lappend pins [list [expr {[$pin xMin] - $window}] [expr {[$pin yMin] - $window}] \
      [expr {[$pin xMax] + $window}] [expr {[$pin yMax] + $window}]]
  }
  foreach shape $shapes {
    lassign $shape layer x_min y_min x_max y_max
    set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
      set low $y_min
      set high $y_max
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y_min && [$box yMax] >= $y_max} {
          set low [expr {[$box yMin] + $rail_clearance}]
          set high [expr {[$box yMax] - $rail_clearance}]
        }
      }
      set spans [list [list $x_min $x_max]]
    } else {
      set low [expr {$x_min - $window}]
      set high [expr {$x_max + $window}]
      set spans [list [list $y_min $y_max]]
    }

    # Spans along the wire outside every pin window that it passes
    foreach pin $pins {
      lassign $pin pin_x_min pin_y_min pin_x_max pin_y_max
      if {$horizontal} {
        if {$y_max < $pin_y_min || $y_min > $pin_y_max} {
          continue
        }
        set from $pin_x_min
        set to $pin_x_max
      } else {
        if {$x_max < $pin_x_min || $x_min > $pin_x_max} {
          continue
        }
        set from $pin_y_min
        set to $pin_y_max
      }
      set cut {}
      foreach span $spans {
        lassign $span start end
        if {$to <= $start || $from >= $end} {
          lappend cut $span
          continue
        }
        if {$from > $start} {
          lappend cut [list $start $from]
        }
        if {$to < $end} {
          lappend cut [list $to $end]
        }
      }
      set spans $cut
    }

    foreach span $spans {
      lassign $span start end
      foreach layer_name {M2 M3 M4 M5} {
        set layer [$tech findLayer $layer_name]
        if {$horizontal} {
          lappend keep_outs [odb::dbObstruction_create $block $layer $start $low $end $high]
        } else {
          lappend keep_outs [odb::dbObstruction_create $block $layer $low $start $high $end]
        }
      }
    }
  }
  return $keep_outs
}

# Sinks under the grid
# A trunk sink whose input pin lies under a pair of M5 supply straps has the
# grid's M3 and M4 via stacks above it, so no stack can rise straight from the
# pin and the router reaches M6 through a wire beside it. Such a cell moves
# along its row to the nearest spot that only fillers hold, with the pin clear
# of the straps, and the nets on its pins are routed again.
set strap_clearance [expr {2 * [[$tech findLayer M5] getPitch]}]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}

proc under_straps {x_min x_max} {
  global straps strap_clearance
  foreach strap $straps {
    lassign $strap strap_min strap_max
    if {$strap_max > $x_min - $strap_clearance && $strap_min < $x_max + $strap_clearance} {
      return 1
    }
  }
  return 0
}

proc row_neighbours {inst x_min x_max} {
  global block
  set box [$inst getBBox]
  set found {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
        && [$other_box xMin] < $x_max && [$other_box xMax] > $x_min} {
      lappend found $other
    }
  }
  return $found
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}
set rerouted [dict create]
foreach name [dict keys [find_offenders]] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [$iterm getBBox]
    if {![under_straps [$pin xMin] [$pin xMax]]} {
      continue
    }
    set box [$inst getBBox]
    set target ""
    set steps {}
    for {set step 1} {$step <= 40} {incr step} {
      lappend steps $step [expr {-$step}]
    }
    foreach step $steps {
      set shift [expr {$step * $site_width}]
      if {[under_straps [expr {[$pin xMin] + $shift}] [expr {[$pin xMax] + $shift}]]} {
        continue
      }
      set neighbours [row_neighbours $inst [expr {[$box xMin] + $shift}] [expr {[$box xMax] + $shift}]]
      if {[llength [lmap other $neighbours {if {[[$other getMaster] isFiller]} continue else {set other}}]] == 0} {
        set target [list $shift $neighbours]
        break
      }
    }
    if {$target eq ""} {
      puts "Clock trunk ECO: no free spot along the row for [$inst getName]"
      continue
    }
    lassign $target shift neighbours
    foreach filler $neighbours {
      odb::dbInst_destroy $filler
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    lappend moved $inst
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
        dict set rerouted [[$other getNet] getName] 1
      }
    }
    puts [format "Clock trunk ECO: %s moved %.3f um along its row, clear of the M5 straps" [$inst getName] \
      [expr {double($shift) / [$block getDbUnitsPerMicron]}]]
  }
}
if {[llength $moved] > 0} {
  filler_placement [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {[$inst getMaster] getName} else continue
  }]]
  check_placement -verbose
  foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Clock trunk ECO: [dict size $rerouted] nets on moved cells to route again"
  detailed_route -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1
}

# Route, in up to three rounds. A stack that the router moves to the other side
# of its pin is blocked there too in the next round, so that it ends within the
# pin window. Wires already in place are kept, and neighbours move only where
# the new stacks need room.
set offenders [find_offenders]
puts "Clock trunk ECO: [dict size $offenders] of [llength $clock_trunks] trunk nets to route again"
set keep_outs {}
for {set round 1} {$round <= 3 && [dict size $offenders] > 0} {incr round} {
  dict for {name shapes} $offenders {
    set net [$block findNet $name]
    lappend keep_outs {*}[block_low_wires $net $shapes]
    odb::dbWire_destroy [$net getWire]
  }
  puts "Clock trunk ECO: round $round, [dict size $offenders] nets, [llength $keep_outs] keep-outs on M2 to M5"
  detailed_route -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1
  set offenders [find_offenders]
}
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}
drt::check_drc -output_file $::env(ECO_RESULTS)/eco_drc.rpt

# The routes are checked with the same rule before anything is written
set left 0
foreach name $clock_trunks {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    puts "Clock trunk ECO: $name has no routing"
    incr left
  } elseif {[llength [low_shapes $net]] > 0} {
    puts "Clock trunk ECO: $name still has wire below M6: [low_shapes $net]"
    incr left
  }
}
if {$left > 0} {
  error "clock trunk ECO left $left trunk nets unrouted or below M6"
}

# Final views, without the reserved-track obstructions, as the flow writes them
write_db $::env(ECO_RESULTS)/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_RESULTS)/6_final.def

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
write_verilog -remove_cells $physical $::env(ECO_RESULTS)/6_final.v
