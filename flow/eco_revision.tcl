# REVISION register: the gate change on jce2's routed database
#
# Word address 0x0c reads 1. The compare is built from the QN nets of the
# acc_addr registers and merged ahead of the hold of xrdata[0]:
#   D' = D | (acc_addr == 0x0c & performed)
# Only spare inputs leave their tie net, and the D net of xrdata[0] is split.
# No cell is added, removed, moved or resized.

source [file join [file dirname [info script]] eco_revision_shapes.tcl]

read_db $::env(REV_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(REV_WORK)

# Registers by name, with or without the escapes of the bus index
proc find_register {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revision: [llength $found] registers match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "revision: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Touched registers
set address_qn {}
set address_places {}
for {set bit 0} {$bit < 8} {incr bit} {
  set register [find_register "^u_regs\\.acc_addr\\\\?\\\[$bit\\\\?\\\]\\\$"]
  lappend address_qn [pin_net $register QN]
  lappend address_places [centre $register]
}
set performed [find_register {^u_regs\.performed\$}]
set performed_qn [pin_net $performed QN]
set read_bit [find_register {^u_regs\.xrdata\\?\[0\\?\]\$}]
set read_d [pin_net $read_bit D]
set read_driver ""
foreach iterm [$read_d getITerms] {
  if {[$iterm isOutputSignal]} {
    set read_driver [$iterm getInst]
  }
}
if {$read_driver eq "" || [llength [$read_d getITerms]] != 2} {
  error "revision: the D net of [$read_bit getName] is not one driver and the register"
}
foreach net [concat $address_qn [list $performed_qn $read_d]] {
  puts "revision: touched net [$net getName], [llength [$net getITerms]] pins"
}

# Spare clusters, with their cells by kind and their centres
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d{3})_(\w+)_(\d+)$} [$inst getName] -> cluster kind index]} {
    dict lappend clusters $cluster $inst
  }
}
proc cluster_cell {cluster kind index} {
  global block
  set inst [$block findInst spare_${cluster}_${kind}_${index}]
  if {$inst eq "NULL"} {
    error "revision: no spare_${cluster}_${kind}_${index}"
  }
  return $inst
}
proc cluster_centre {cells} {
  set x 0
  set y 0
  foreach inst $cells {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# The merge takes the cluster nearest to xrdata[0], its D driver and
# performed, because the counter reads into xrdata[0] gain its gate and wire.
# The compare takes the nearest other cluster to the address bits and the merge.
set merge_places [list [centre $read_bit] [centre $read_driver] [centre $performed]]
set best ""
dict for {cluster cells} $clusters {
  set sum 0
  foreach place $merge_places {
    incr sum [distance [cluster_centre $cells] $place]
  }
  if {$best eq "" || $sum < [lindex $best 1]} {
    set best [list $cluster $sum]
  }
}
set merge_cluster [lindex $best 0]
set merge_centre [cluster_centre [dict get $clusters $merge_cluster]]
set best ""
dict for {cluster cells} $clusters {
  if {$cluster eq $merge_cluster} {
    continue
  }
  set here [cluster_centre $cells]
  set sum [distance $here $merge_centre]
  foreach place $address_places {
    incr sum [distance $here $place]
  }
  if {$best eq "" || $sum < [lindex $best 1]} {
    set best [list $cluster $sum]
  }
}
set compare_cluster [lindex $best 0]
foreach {role cluster} [list compare $compare_cluster merge $merge_cluster] {
  lassign [cluster_centre [dict get $clusters $cluster]] x y
  puts [format "revision: %s cluster spare_%s at (%.3f %.3f) um" $role $cluster \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Connections
# Each used input leaves the cluster's tie net for its new net; the inputs
# not named stay tied low. An OA22 or AO22 used as an AND2 keeps one input of
# each pair (OA22) or the whole second pair (AO22) tied, so that it passes
# the function. Nets named revision_* are new.
lassign $address_qn qn0 qn1 qn2 qn3 qn4 qn5 qn6 qn7
set changed [dict create]
set used {}
proc net_named {name} {
  global block changed
  if {[string match revision_* $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } else {
    set net [$block findNet $name]
  }
  dict set changed [$net getName] 1
  return $net
}
proc rewire {inst pins} {
  global block changed used
  set tie_net [$block findNet [regsub {^(spare_\d{3})_.*$} [$inst getName] {\1_low}]]
  # Spares are dont_touch, which also locks their connections
  set tie_kept [$tie_net isDoNotTouch]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  dict for {pin name} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {[$iterm isInputSignal] && $old ne $tie_net} {
      error "revision: [$inst getName]/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not its tie net"
    }
    if {[$iterm isOutputSignal] && $old ne "NULL"} {
      error "revision: [$inst getName]/$pin already drives [$old getName]"
    }
    if {$old ne "NULL"} {
      dict set changed [$old getName] 1
      $iterm disconnect
    }
    $iterm connect [net_named $name]
  }
  $inst setDoNotTouch 1
  $tie_net setDoNotTouch $tie_kept
  set line "used [$inst getName]"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    append line " [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  lappend used $line
}

# Compare: bits 7, 6, 3, 2, 1 and 0 in the compare cluster
set compare $compare_cluster
rewire [cluster_cell $compare nor2 0] [list A [$qn3 getName] B [$qn2 getName] Y revision_bits_3_2]
rewire [cluster_cell $compare oa22 0] [list A1 [$qn7 getName] B1 [$qn6 getName] Y revision_bits_7_6]
rewire [cluster_cell $compare ao22 0] [list A1 [$qn1 getName] A2 [$qn0 getName] Y revision_bits_1_0]
rewire [cluster_cell $compare nand2 0] [list A revision_bits_3_2 B revision_bits_7_6 Y revision_miss_7_2]
rewire [cluster_cell $compare inv 0] [list A revision_bits_1_0 Y revision_miss_1_0]
rewire [cluster_cell $compare nor2 1] [list A revision_miss_7_2 B revision_miss_1_0 Y revision_bits_7_6_3_0]

# Bits 5 and 4, performed and the merge in the merge cluster
set merge $merge_cluster
rewire [cluster_cell $merge oa22 0] [list A1 [$qn5 getName] B1 [$qn4 getName] Y revision_bits_5_4]
rewire [cluster_cell $merge nand2 0] [list A revision_bits_5_4 B revision_bits_7_6_3_0 Y revision_miss]
rewire [cluster_cell $merge nor2 0] [list A revision_miss B [$performed_qn getName] Y revision_read]

# The merge: D' = revision_read | D, an AO22 with each pair on one net
set merge_cell [cluster_cell $merge ao22 0]
set read_d_name [$read_d getName]
rewire $merge_cell [list A1 revision_read A2 revision_read B1 $read_d_name B2 $read_d_name Y revision_xrdata_0_next]
set read_pin [$read_bit findITerm D]
$read_pin disconnect
$read_pin connect [net_named revision_xrdata_0_next]

# Old wires of every changed net go, and the route session routes them again.
# A net that only gains a spare input keeps its wire when it reaches V4 or
# above, because rerouting it on M2 to M4 would change the frozen layers. The
# route session then routes a branch from the new input to the old wire.
set gain_only [lmap net [concat $address_qn [list $performed_qn]] {$net getName}]
set old_wire [dict create]
set kept {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set upper 0
  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer x_min y_min x_max y_max
    if {$kind eq "segment"} {
      dict incr old_wire [$layer getName] [expr {max($x_max - $x_min, $y_max - $y_min)}]
      set top $layer
    } else {
      set top [$layer getTopLayer]
    }
    if {[$top getRoutingLevel] > 4} {
      set upper 1
    }
  }
  if {!$upper} {
    odb::dbWire_destroy $wire
  } elseif {$name in $gain_only} {
    lappend kept $name
    puts "revision: $name keeps its wire, which reaches V4 or above"
  } else {
    error "revision: $name loses a pin and has wire on V4 or above"
  }
}
set out [open $work/kept_nets.txt w]
puts -nonewline $out [join $kept \n]
close $out
puts "revision: wire of the changed nets before, by layer:[join [lmap {layer length} [lsort -stride 2 $old_wire] \
  {format { %s %.1f um} $layer [expr {double($length) / $dbu}]}] ,]"
puts "revision: [llength $used] spares used, [dict size $changed] nets changed"

set out [open $work/changed_nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out

# The revision's spare list: jce2's plan with the used spares marked
set plan [open $::env(REV_PLAN)]
set plan_text [read $plan]
close $plan
set out [open $work/spares.txt w]
puts -nonewline $out $plan_text
puts $out "# Spares used by the REVISION change, with every signal pin and its net"
puts $out [join $used \n]
close $out
puts "revision: [join $used "\nrevision: "]"

# The patched layout without the reserved-track obstructions, as the flow
# writes its final DEF. They are kept aside for the final database.
set out [open $work/obstructions.txt w]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
close $out
write_def $work/patched.def
