# REVISION register: route the changed nets on M2 to M4 with every other wire held
#
# The router rips up and moves neighbouring wires, clock trunks included, and
# a FIXED wire type or dont_touch does not stop it. So this scratch session
# turns every other routed net into a special net whose shapes are special
# wires, which the router takes as obstacles and never reroutes. Only the
# changed nets are then routed, and their wires are spliced into the patched
# layout afterwards. The session starts from the DEF, because starting such
# a session from the database is reported to crash.

source [file join [file dirname [info script]] eco_revision_shapes.tcl]

set work $::env(REV_WORK)
foreach lef $::env(REV_LEFS) {
  read_lef $lef
}
read_def $work/patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed {}
set file [open $work/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "revision route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "revision route: $name still has wires"
  }
  lappend changed $net
}
close $file

# Held nets
set held 0
set held_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $net in $changed} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape -> layer x_min y_min x_max y_max
      odb::dbSBox_create $special $layer $x_min $y_min $x_max $y_max NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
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
set dbu [$block getDbUnitsPerMicron]
puts [format "revision route: %d nets routed, %.1f um of wire, by layer:%s" [llength $changed] \
  [expr {double($length) / $dbu}] [join [lmap {layer length} [lsort -stride 2 $layers_used] \
  {format { %s %.1f um} $layer [expr {double($length) / $dbu}]}] ,]]

# Router violations on the changed nets. The held shapes break rules among
# themselves (minimum area, end of line, corners) that the same wires as
# regular nets meet, so those are counted apart, and the spliced layout is
# checked again with its real wires.
if {![file readable $work/route_drc.rpt]} {
  error "revision route: no violation report"
}
set names [lmap net $changed {string map {\\ {}} [$net getName]}]
set report [open $work/route_drc.rpt]
set on_changed 0
set among_held 0
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set hit 0
  foreach source [regexp -all -inline {net:\S+} $sources] {
    if {[string map {\\ {}} [string range $source 4 end]] in $names} {
      set hit 1
    }
  }
  if {$hit} {
    incr on_changed
    puts "revision route: violation on a changed net: $sources"
  } else {
    incr among_held
  }
}
close $report
puts "revision route: $on_changed router violations on changed nets, $among_held among held shapes"
if {$on_changed != 0} {
  error "revision route: $on_changed violations on changed nets, see route_drc.rpt"
}

foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}
write_def $work/routed_changed.def
