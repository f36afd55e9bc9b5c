# REVISION register: route the changed nets on M2 to M4 with every other wire held
#
# The router rips up and moves neighbouring wires, clock trunks included, and
# a FIXED wire type or dont_touch does not stop it. So this scratch session
# turns every other routed net into a special net whose shapes are special
# wires, which the router takes as obstacles and never reroutes. Only the
# changed nets are then routed, and their wires are spliced into the patched
# layout afterwards. The session starts from the DEF, because starting such
# a session from the database is reported to crash.
#
# A kept net (kept_nets.txt) keeps its old wire, which reaches the frozen
# layers. The router rips up a wire that it finds in place rather than adding
# a branch to it, and a second whole route beside the old wire puts two vias
# on each old pin. So in this session a kept net is only its new spare input
# and a join pin: a block pin laid on the old wire's M2 to M4 segment nearest
# the new input. The old wire is held as a special wire of the same net, and
# the old pins leave the net here only. The router routes the branch between
# the two, and the splice adds the old wire back to the branch.

source [file join [file dirname [info script]] eco_revision_shapes.tcl]

set work $::env(REV_WORK)
foreach lef $::env(REV_LEFS) {
  read_lef $lef
}
read_def $work/patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set file [open $work/kept_nets.txt]
set kept [split [string trim [read $file]] \n]
close $file

# A net's wire becomes a special wire of the same net, held
proc hold_wire {net} {
  set special [odb::dbSWire_create $net ROUTED]
  set shapes 0
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape -> layer x_min y_min x_max y_max
      odb::dbSBox_create $special $layer $x_min $y_min $x_max $y_max NONE
    }
    incr shapes
  }
  odb::dbWire_destroy [$net getWire]
  return $shapes
}

# Manhattan distance from a point to a box
proc box_distance {x y x_min y_min x_max y_max} {
  set dx [expr {$x < $x_min ? $x_min - $x : ($x > $x_max ? $x - $x_max : 0)}]
  set dy [expr {$y < $y_min ? $y_min - $y : ($y > $y_max ? $y - $y_max : 0)}]
  return [expr {$dx + $dy}]
}

# A kept net becomes its new spare input and a join pin on its old wire
proc branch_only {net join_name} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "revision route: kept net [$net getName] gains [llength $inputs] spare inputs, expected one"
  }
  set box [[lindex $inputs 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind layer x_min y_min x_max y_max
    if {$kind ne "segment" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 4} {
      continue
    }
    if {max($x_max - $x_min, $y_max - $y_min) < 2 * [$layer getPitch]} {
      continue
    }
    set distance [box_distance $x $y $x_min $y_min $x_max $y_max]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $layer $x_min $y_min $x_max $y_max]
    }
  }
  if {$best eq ""} {
    error "revision route: kept net [$net getName] has no M2 to M4 segment to join"
  }
  lassign $best distance layer x_min y_min x_max y_max
  set shapes [hold_wire $net]
  foreach iterm [$net getITerms] {
    if {$iterm ni $inputs} {
      $iterm disconnect
    }
  }
  set join [odb::dbBTerm_create $net $join_name]
  $join setIoType INPUT
  $join setSigType SIGNAL
  set pin [odb::dbBPin_create $join]
  odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
  $pin setPlacementStatus FIRM
  puts "revision route: [$net getName] keeps its old wire ($shapes shapes) and joins it on [$layer getName]\
    ($x_min $y_min) to ($x_max $y_max), [lindex $best 0] dbu from [[[lindex $inputs 0] getInst] getName]"
  return [list $layer $x_min $y_min $x_max $y_max]
}

set changed {}
set joins [dict create]
set file [open $work/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "revision route: no net $name"
  }
  if {$name in $kept} {
    if {[$net getWire] eq "NULL"} {
      error "revision route: kept net $name has no wire"
    }
    dict set joins $name [branch_only $net revision_join_[dict size $joins]]
  } elseif {[$net getWire] ne "NULL"} {
    error "revision route: $name still has wires"
  }
  lappend changed $net
}
close $file
if {[dict size $joins] != [llength $kept]} {
  error "revision route: kept_nets.txt names a net that changed_nets.txt does not"
}

# Held nets
set held 0
set held_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $net in $changed} {
    continue
  }
  incr held_shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "revision route: $held nets held as special wires, $held_shapes shapes"

# Keep-outs from an earlier round's rule check of the spliced layout
set keep_outs {}
if {[file readable $work/keep_outs.txt]} {
  set file [open $work/keep_outs.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer x_min y_min x_max y_max
    lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer $layer] $x_min $y_min $x_max $y_max]
  }
  close $file
}
puts "revision route: [llength $keep_outs] keep-outs"

# Route the changed nets alone, on M2 to M4 with pin access from M1
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $work/route_drc.rpt -verbose 1

# Every changed net routed, on M1 to M4 and V1 to V3 only
set layers_used [dict create]
set length 0
foreach net $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "revision route: [$net getName] has no wire"
  }
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      set top [[[lindex $shape 1] getTopLayer] getName]
    } else {
      lassign $shape -> layer x_min y_min x_max y_max
      set top [$layer getName]
      set piece [expr {max($x_max - $x_min, $y_max - $y_min)}]
      set length [expr {$length + $piece}]
      dict incr layers_used $top $piece
    }
    if {$top ni {M1 M2 M3 M4}} {
      error "revision route: [$net getName] has a shape on $top"
    }
  }
}
puts [format "revision route: %d nets routed, %.1f um of wire, by layer:%s" [llength $changed] \
  [expr {double($length) / $dbu}] [join [lmap {layer length} [lsort -stride 2 $layers_used] \
  {format { %s %.1f um} $layer [expr {double($length) / $dbu}]}] ,]]

# Router violations on the changed nets. The held shapes break rules among
# themselves (minimum area, end of line, corners) that the same wires as
# regular nets meet, so those are counted apart, and the spliced layout is
# checked again with its real wires. A kept net's old wire is held too, and
# here it lands on old pins that have left the net, so a violation of a kept
# net alone counts only where it touches the new branch.
if {![file readable $work/route_drc.rpt]} {
  error "revision route: no violation report"
}
proc branch_boxes {net} {
  set boxes {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}
set names [lmap net $changed {string map {\\ {}} [$net getName]}]
set kept_names [lmap name $kept {string map {\\ {}} $name}]
set kept_boxes [dict create]
foreach name $kept {
  dict set kept_boxes [string map {\\ {}} $name] [branch_boxes [$block findNet $name]]
}
set report [open $work/route_drc.rpt]
set on_changed 0
set on_kept_wire 0
set among_held 0
set sources ""
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x_min y_min x_max y_max layer]} {
    continue
  }
  set hit {}
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set name [string map {\\ {}} [string range $source 4 end]]
    if {$name in $names} {
      lappend hit $name
    }
  }
  set box [lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]
  if {[llength $hit] == 1 && [lindex $hit 0] in $kept_names} {
    set touches 0
    foreach branch [dict get $kept_boxes [lindex $hit 0]] {
      lassign $branch b_x_min b_y_min b_x_max b_y_max
      if {[lindex $box 0] <= $b_x_max && [lindex $box 2] >= $b_x_min \
          && [lindex $box 1] <= $b_y_max && [lindex $box 3] >= $b_y_min} {
        set touches 1
      }
    }
    if {!$touches} {
      incr on_kept_wire
      set sources ""
      continue
    }
  }
  if {[llength $hit] != 0} {
    incr on_changed
    puts "revision route: violation on a changed net: $sources at ($x_min $y_min) on $layer"
  } else {
    incr among_held
  }
  set sources ""
}
close $report
puts "revision route: $on_changed router violations on changed nets, $on_kept_wire on kept old wires alone,\
  $among_held among held shapes"
if {$on_changed != 0} {
  error "revision route: $on_changed violations on changed nets, see route_drc.rpt"
}

foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}
write_def $work/routed_changed.def
