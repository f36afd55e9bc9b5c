# After the tree: SRAM clocks, constraints against the tree, setup and hold

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of the tree from a root net down, through the tree's buffers
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Flops that drive a net, through up to four levels of logic
proc driving_flops {net {depth 4}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[driving_flops [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# SRAM clocks. Each SRAM gets a buffer of its own beside its clock pin, fed from
# its clock's subtree two levels above the leaf net that clocks most of the
# flops driving its inputs. That puts it 10 to 20 ps ahead of the flops, so its
# 50 ps of hold takes fewer buffers. One level up left it 20 to 35 ps behind
# them, for the wire to the buffer, and three levels doubled the register skew.
# A stub from the upper net straight to the pin slowed whole branches by 130 ps.
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_levels 2
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst clock_net]
  if {![[$inst getMaster] isBlock] || $property eq "NULL"} {
    continue
  }
  set root [$block findNet [$property getValue]]
  if {$root eq "NULL"} {
    utl::error FLW 951 "[$inst getName]: clock net [$property getValue] is gone after the tree."
  }
  set nets [tree_nets $root]
  set leaves {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![string match BUF* [$master getName]] && ![$master isBlock]} {
        lappend leaves $net
        break
      }
    }
  }

  set drivers [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      foreach flop [driving_flops [$iterm getNet]] {
        dict set drivers [$flop getName] [[$flop findITerm CLK] getNet]
      }
    }
  }
  set best ""
  set best_count 0
  foreach leaf $leaves {
    set count [llength [lsearch -all -exact [dict values $drivers] $leaf]]
    if {$count > $best_count} {
      set best $leaf
      set best_count $count
    }
  }

  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {$best eq ""} {
    set best_distance inf
    foreach leaf $leaves {
      set driver [net_driver $leaf]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    set best $root
  }

  set feed $best
  for {set level 0} {$level < $sram_levels} {incr level} {
    set driver [net_driver $feed]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    if {[lsearch -exact $nets $parent] < 0} {
      break
    }
    set feed $parent
  }

  set name [string map {. _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set box [$inst getBBox]
  set gap [expr {2 * $dbu}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $gap - [$sram_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x [expr {$pin_y - [$sram_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s fed from %s, above leaf %s (%d of %d driving flops)" [$inst getName] \
    [$feed getName] [$best getName] $best_count [dict size $drivers]]
}
global_connect
detailed_placement

# Constraints read again with the tree built, so that the port delays count from
# the mean arrival at the registers. The flow's SDC leaves scan_en free, so that
# the shift paths get hold repair too.
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
report_stage 4_tree

repair_timing_helper
source [file join [file dirname [info script]] register_vt.tcl]
restore_register_vt
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
