# Holds a placed layout to the floorplan and scan targets of its flow settings

# A database keeps the reserved-track obstructions, which a final DEF lacks
if {[file extension $::env(CHECK_DEF)] eq ".odb"} {
  read_db $::env(CHECK_DEF)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Settings as the flow has them. A level's file includes the common settings
# from its own folder and overrides some of them in the lines that follow.
proc read_settings {path settings_name} {
  upvar $settings_name settings
  if {[catch {open $path} file]} {
    puts "FAIL  flow settings $path unreadable: $file"
    exit 1
  }
  foreach line [split [read $file] \n] {
    if {[regexp {^include\s+\$\(dir \$\(abspath \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)(\S+)\s*$} $line -> name]} {
      read_settings [file join [file dirname $path] $name] settings
    } elseif {[regexp {^\s*-?include\s} $line]} {
      puts "FAIL  flow settings $path: cannot follow \"$line\""
      exit 1
    } elseif {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $file
}

set flow_config [expr {[info exists ::env(CHECK_FLOW_CONFIG)] && $::env(CHECK_FLOW_CONFIG) ne ""
  ? $::env(CHECK_FLOW_CONFIG) : "flow/config.mk"}]
set settings [dict create]
read_settings $flow_config settings

set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? {pass} : {FAIL}}]  $text"
  if {!$ok} {
    incr ::failures
  }
}

# Outline and utilization; the placed layout may sit up to 4 points from the
# target, since the clock tree and later repair are still to come.
set ratio [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($ratio - [dict get $settings CORE_ASPECT_RATIO]) < 0.01}] \
  [format "outline %.2f x %.2f um, height to width %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target [expr {100.0 * [dict get $settings CORE_TARGET_UTILIZATION]}]
verdict [expr {abs($utilization - $target) <= 4.0}] \
  [format "utilization %.1f%% (cells, taps and macros over the core), target %.0f%% within 4 points" $utilization $target]

# Macros: each turned so that its pins face its logic
set turns {
  u_window.u_w0.*      MY  u_window.u_w1.*      MY
  u_pow5_table.u_p0.*  MY  u_pow5_table.u_p1.*  MY  u_pow5_table.u_p2.*  R0
  u_result.u_value_*   MY  u_result.u_side_*    MY
  u_compact.u_o0.*     R0  u_compact.u_o1.*     R0
}
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
verdict [expr {[llength $macros] == 9}] "[llength $macros] macros"
foreach {pattern orient} $turns {
  set found [lmap inst $macros {if {[string match $pattern [$inst getName]]} {set inst} else continue}]
  if {[llength $found] != 1} {
    verdict 0 "[llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  verdict [expr {[$inst getOrient] eq $orient}] "[$inst getName] turned [$inst getOrient], wants $orient"
}

# Keep-outs: no cell within the row halo of a macro
set halo_x [expr {int([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {int([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"

# Pins by edge
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[string match west_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match east_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set ok [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
verdict [expr {[llength $misplaced] == 0}] "pins off their edge: [llength $misplaced] [lrange $misplaced 0 9]"

# Pin plan: each group on its edge and layer, bits in order on consecutive
# slots, within half a slot of the planned span
foreach name {IO_PLACER_H IO_PLACER_V} {
  if {![info exists ::env($name)]} {
    set ::env($name) [dict get $settings $name]
  }
}
set pin_plan_only 1
source flow/pins.tcl

proc pin_edge {die box} {
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return none
}

proc pin_along {edge box} {
  if {$edge in {west east}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set on_edge [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set box [$bterm getBBox]
    set edge [pin_edge $die $box]
    dict lappend on_edge $edge [list [$bterm getName] [pin_along $edge $box]]
  }
}

foreach group $plan {
  set edge [dict get $group edge]
  set layer [[ord::get_db_tech] findLayer [dict get $group layer]]
  set pitch [dict get $group pitch]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set problems {}
  set positions {}
  set previous ""
  foreach name [dict get $group pins] {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set bpin [lindex [$bterm getBPins] 0]
    set position [pin_along $edge $box]
    if {[pin_edge $die $box] ne $edge} {
      lappend problems "$name off the $edge edge"
    }
    if {[[[lindex [$bpin getBoxes] 0] getTechLayer] getName] ne [$layer getName]} {
      lappend problems "$name not on [$layer getName]"
    }
    if {[$bpin getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name not fixed"
    }
    if {($position - $origin) % $step} {
      lappend problems "$name off track"
    }
    if {$previous ne ""} {
      if {$position <= [lindex $positions end]} {
        lappend problems [format "%s at %.3f um, out of order after %s at %.3f um" $name \
          [expr {double($position) / $dbu}] $previous [expr {double([lindex $positions end]) / $dbu}]]
      } elseif {$position - [lindex $positions end] != $pitch} {
        lappend problems [format "%.3f um from %s to %s" [expr {double($position - [lindex $positions end]) / $dbu}] \
          $previous $name]
      }
    }
    lappend positions $position
    set previous $name
  }
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  foreach entry [expr {[dict exists $on_edge $edge] ? [dict get $on_edge $edge] : {}}] {
    lassign $entry name position
    if {$position >= $low && $position <= $high && $name ni [dict get $group pins]} {
      lappend problems "$name inside the group"
    }
  }
  if {abs($low - [dict get $group first]) > $pitch / 2 || abs($high - [dict get $group last]) > $pitch / 2} {
    lappend problems "span off the plan"
  }
  if {$pitch % $step} {
    lappend problems "pitch not a whole number of tracks"
  }
  verdict [expr {[llength $problems] == 0}] [format \
    "pin group %s: %s edge, %s, %d pins %s to %s, %.3f to %.3f um (plan %.3f to %.3f), pitch %.3f um (%d tracks)%s" \
    [dict get $group name] $edge [$layer getName] [llength $positions] [lindex [dict get $group pins] 0] \
    [lindex [dict get $group pins] end] [expr {double($low) / $dbu}] \
    [expr {double($high) / $dbu}] [expr {double([dict get $group first]) / $dbu}] \
    [expr {double([dict get $group last]) / $dbu}] [expr {double($pitch) / $dbu}] [expr {$pitch / $step}] \
    [expr {[llength $problems] ? ": [join [lrange $problems 0 5] {, }]" : ""}]]
}

# West and east pins at their released centres, measured from the south edge
# of the die. The plan above is recomputed from this layout's own macros, so
# only this comparison notices a column that moved the pins with it.
if {[info exists ::env(CHECK_PIN_REFERENCE)] && $::env(CHECK_PIN_REFERENCE) ne ""} {
  set reference_path $::env(CHECK_PIN_REFERENCE)
  set reference [dict create]
  set unusable {}
  if {[catch {open $reference_path} file]} {
    set unusable [list $file]
  } else {
    set number 0
    foreach line [split [read $file] \n] {
      incr number
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(west|east)\s+(\S+)\s+(\d+\.\d+)\s*$} $line -> name edge layer centre]
          || [dict exists $reference $name]} {
        lappend unusable "line $number \"$line\""
        continue
      }
      dict set reference $name [list $edge $layer [expr {round($centre * $dbu * 2)}]]
    }
    close $file
    if {![llength $unusable] && ![dict size $reference]} {
      set unusable [list "no pins in $reference_path"]
    }
  }

  if {[llength $unusable]} {
    verdict 0 "pin reference $reference_path unusable: [join [lrange $unusable 0 4] {, }][expr {
      [llength $unusable] > 5 ? " and [expr {[llength $unusable] - 5}] more" : ""}]"
  } else {
    # Centres in half database units, so a pin of odd height stays exact
    set tolerance [expr {2 * $dbu / 1000}]
    set mismatches [dict create west {} east {}]
    set count [dict create west 0 east 0]
    dict for {name entry} $reference {
      dict incr count [lindex $entry 0]
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set box [$bterm getBBox]
      set edge [pin_edge $die $box]
      set centre [expr {[$box yMin] + [$box yMax] - 2 * [$die yMin]}]
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {![dict exists $reference $name]} {
        if {$edge in {west east}} {
          dict lappend mismatches $edge "$name not in the reference"
        }
        continue
      }
      lassign [dict get $reference $name] released_edge released_layer released_centre
      if {$edge ne $released_edge} {
        dict lappend mismatches $released_edge "$name on the $edge edge"
      } elseif {abs($centre - $released_centre) > $tolerance} {
        dict lappend mismatches $edge [format "%s at %.3f um, released %.3f um" $name \
          [expr {$centre / 2.0 / $dbu}] [expr {$released_centre / 2.0 / $dbu}]]
      } elseif {$layer ne $released_layer} {
        dict lappend mismatches $edge "$name on $layer, released $released_layer"
      }
      dict unset reference $name
    }
    dict for {name entry} $reference {
      dict lappend mismatches [lindex $entry 0] "$name missing"
    }
    foreach edge {west east} {
      set problems [dict get $mismatches $edge]
      verdict [expr {[llength $problems] == 0}] [format "%s pins against %s: %d released, %s" \
        $edge $reference_path [dict get $count $edge] [expr {[llength $problems]
          ? "[llength $problems] not as released: [join [lrange $problems 0 4] {, }]" : "all within 1 nm"}]]
    }
  }
}

# Routing layers for signals
set top_layer [[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]]
set m7 [[ord::get_db_tech] findLayer M7]
verdict [expr {[$top_layer getRoutingLevel] <= [$m7 getRoutingLevel] && [dict get $settings MIN_ROUTING_LAYER] in {M1 M2}}] \
  "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], within M1 to M7"

# Scan chains: the description against the netlist, each cell on its clock
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The next scan input or scan output behind a net, through buffers and inverters
proc chain_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return {none {}}
}

set file [open $::env(CHECK_CHAINS)]
set chains {}
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
    dict set chains $chain [list $clock $length {}]
  } elseif {[regexp {^\s+\d+ (\S+)} $line -> name]} {
    set entry [dict get $chains $chain]
    dict set chains $chain [list [lindex $entry 0] [lindex $entry 1] [concat [lindex $entry 2] [list $name]]]
  }
}
close $file
verdict [expr {[dict size $chains] == 16}] "[dict size $chains] scan chains"
dict for {chain entry} $chains {
  lassign $entry clock length cells
  set wanted [expr {$chain < 15 ? "core_clk" : "reg_clk"}]
  set problems {}
  if {$clock ne $wanted} {
    lappend problems "described on $clock"
  }
  if {[llength $cells] != $length} {
    lappend problems "length [llength $cells] against $length"
  }

  # Walk from scan_in through SI and QN to scan_out, across repair buffers
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set walked {}
  set reaches_out 0
  while {$net ne "NULL" && [llength $walked] <= $length} {
    lassign [chain_successor $net] kind next
    if {$kind eq "port"} {
      set reaches_out [expr {$next eq "scan_out\[$chain\]"}]
      break
    }
    if {$kind ne "flop"} {
      break
    }
    lappend walked [$next getName]
    if {[clock_source [$next findITerm CLK]] ne $wanted} {
      lappend problems "[$next getName] not on $wanted"
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$walked ne $cells} {
    lappend problems "netlist order differs from the description ([llength $walked] cells walked)"
  }
  if {[string match *sync.stage1* [lindex $walked end]]} {
    lappend problems "ends on a synchronizer's first stage"
  }
  if {!$reaches_out} {
    lappend problems "last cell does not reach scan_out\[$chain\]"
  }
  verdict [expr {[llength $problems] == 0}] "chain $chain on $clock, [llength $walked] cells [join $problems {, }]"
}

# Reserved M6 and M7 tracks carry blockages and no supply strap
set blocked 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
    incr blocked
  }
}
set on_reserved 0
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        set center [expr {$horizontal ? ([$wire yMin] + [$wire yMax]) / 2 : ([$wire xMin] + [$wire xMax]) / 2}]
        if {($center - $origin) % (5 * $step) == 0} {
          incr on_reserved
        }
      }
    }
  }
}
verdict [expr {$blocked > 0 && $on_reserved == 0}] "$blocked reserved tracks blocked, $on_reserved supply straps on them"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
