# Spare cell clusters of a routed layout against the flow's plan

proc stop {text} {
  puts "spare check: FAIL, $text"
  exit 1
}

foreach name {DEF CHECK_LEFS SPARE_PLAN SCAN_CHAINS SPARE_CELLS SPARE_TIE SPARE_CLUSTERS SPARE_REACH SPARE_SPREAD} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach name {SPARE_REACH SPARE_SPREAD} {
  if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
    stop "$name is \"$::env($name)\", not a positive number of um"
  }
}
if {![string is digit -strict $::env(SPARE_CLUSTERS)]} {
  stop "SPARE_CLUSTERS is \"$::env(SPARE_CLUSTERS)\", not a count"
}
set kinds $::env(SPARE_CELLS)
set tie_master $::env(SPARE_TIE)
set reach_um $::env(SPARE_REACH)
set spread_um $::env(SPARE_SPREAD)

# Layout
if {![file readable $::env(DEF)]} {
  stop "no layout $::env(DEF)"
}
if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  stop "$::env(DEF) not read: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(DEF)"
}
set dbu [$block getDbUnitsPerMicron]
foreach master [concat $kinds [list $tie_master]] {
  if {[$db findMaster $master] eq "NULL"} {
    stop "spare master $master is in no LEF"
  }
}

set faults 0
proc fault {text} {
  incr ::faults
  puts "fault: $text"
}

# Orientations in DEF words. The plan can give them in either notation,
# because the flow stage writes the database's names (R0, MX).
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set def_orients [dict create]
dict for {def_name db_name} $orients {
  dict set def_orients $db_name $def_name
  dict set def_orients $def_name $def_name
}

# Plan
if {[catch {open $::env(SPARE_PLAN)} plan_file]} {
  stop "no plan: $plan_file"
}
set plan_lines [split [read $plan_file] \n]
close $plan_file

set header ""
set clusters [dict create]
set cells [dict create]
set used [dict create]
set line_number 0
foreach line $plan_lines {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  set keyword [lindex $fields 0]
  if {$keyword eq "pitch" && [llength $fields] == 6
      && [lindex $fields 2] eq "reach" && [lindex $fields 4] eq "spread"
      && [string is double -strict [lindex $fields 1]]
      && [string is double -strict [lindex $fields 3]]
      && [string is double -strict [lindex $fields 5]]} {
    if {$header ne ""} {
      fault "plan line $line_number repeats the pitch line"
    }
    set header [lmap index {1 3 5} {lindex $fields $index}]
  } elseif {$keyword eq "cluster" && [llength $fields] == 4
      && [regexp {^\d{3}$} [lindex $fields 1]]
      && [string is double -strict [lindex $fields 2]]
      && [string is double -strict [lindex $fields 3]]} {
    lassign $fields -> index x y
    if {[dict exists $clusters $index]} {
      fault "spare_${index}: plan line $line_number lists cluster $index again"
      continue
    }
    dict set clusters $index [dict create x $x y $y members {} tie ""]
  } elseif {$keyword eq "cell" && [llength $fields] == 7
      && [regexp {^\d{3}$} [lindex $fields 3]]
      && [string match "spare_[lindex $fields 3]_*" [lindex $fields 1]]
      && [string is entier -strict [lindex $fields 4]]
      && [string is entier -strict [lindex $fields 5]]
      && [dict exists $def_orients [lindex $fields 6]]} {
    lassign $fields -> name master index x y orient
    if {[dict exists $cells $name]} {
      fault "$name: plan line $line_number lists it again"
      continue
    }
    dict set cells $name [dict create master $master cluster $index x $x y $y orient [dict get $def_orients $orient]]
  } elseif {$keyword eq "used" && [llength $fields] >= 4 && [llength $fields] % 2 == 0} {
    set name [lindex $fields 1]
    if {[dict exists $used $name]} {
      fault "$name: plan line $line_number lists it as used again"
      continue
    }
    dict set used $name [dict create line $line_number pins [lrange $fields 2 end]]
  } else {
    fault "plan line $line_number does not parse: $line"
  }
}
if {$header eq ""} {
  fault "plan has no pitch, reach and spread line"
} else {
  lassign $header pitch plan_reach plan_spread
  puts [format "plan: pitch %.3f um, reach %.3f um, spread %.3f um" $pitch $plan_reach $plan_spread]
  if {abs($plan_reach - $reach_um) > 0.0005 || abs($plan_spread - $spread_um) > 0.0005} {
    puts [format "note: the plan was made for reach %.3f and spread %.3f um, the check holds to %.3f and %.3f um" \
      $plan_reach $plan_spread $reach_um $spread_um]
  }
}
if {[dict size $clusters] == 0} {
  fault "plan has no clusters"
} elseif {[dict size $clusters] != $::env(SPARE_CLUSTERS)} {
  fault "plan has [dict size $clusters] clusters, not $::env(SPARE_CLUSTERS)"
}

# Cluster members
dict for {name cell} $cells {
  set index [dict get $cell cluster]
  if {![dict exists $clusters $index]} {
    fault "$name is in cluster $index, which the plan does not list"
    continue
  }
  set members [dict get $clusters $index members]
  lappend members $name
  dict set clusters $index members $members
  if {[dict get $cell master] eq $tie_master} {
    dict set clusters $index tie $name
  }
}

# Used spares: cells of the plan, every signal pin of the master listed once
set listed [dict create]
dict for {name entry} $used {
  set line_number [dict get $entry line]
  if {![dict exists $cells $name]} {
    fault "$name: plan line $line_number lists it as used, but the plan has no such cell"
    continue
  }
  set master_name [dict get $cells $name master]
  if {$master_name eq $tie_master} {
    fault "$name: plan line $line_number lists a tie cell as used"
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fault "$name: plan line $line_number lists it as used, but $master_name is in no LEF"
    continue
  }
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signals [$mterm getName]
    }
  }
  set pins [dict create]
  foreach {pin net} [dict get $entry pins] {
    if {$pin ni $signals} {
      fault "$name: plan line $line_number lists pin $pin, but $master_name has no signal pin of that name"
    } elseif {[dict exists $pins $pin]} {
      fault "$name: plan line $line_number lists pin $pin twice"
    } else {
      dict set pins $pin $net
    }
  }
  foreach pin $signals {
    if {![dict exists $pins $pin]} {
      fault "$name: plan line $line_number leaves out pin $pin"
    }
  }
  dict set listed $name $pins
}

# Composition by master: SPARE_CELLS and one tie each
set expected [dict create]
foreach master [concat $kinds [list $tie_master]] {
  dict incr expected $master
}
set totals [dict create]
dict for {index cluster} $clusters {
  set counts [dict create]
  foreach name [dict get $cluster members] {
    set master [dict get $cells $name master]
    dict incr counts $master
    dict incr totals $master
  }
  foreach master [lsort -unique [concat [dict keys $expected] [dict keys $counts]]] {
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$want != $have} {
      fault "spare_${index}: $have of $master in the plan, expected $want"
    }
  }
  set tie [dict get $cluster tie]
  if {$tie ne "" && $tie ne "spare_${index}_tie"} {
    fault "$tie is the tie cell of cluster $index, expected the name spare_${index}_tie"
  }
}

# Placement against the plan
set placed [dict create]
dict for {name cell} $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "$name is missing from the layout"
    continue
  }
  dict set placed $name $inst
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $cell master]} {
    fault "$name is $master, the plan has [dict get $cell master]"
  }
  lassign [$inst getLocation] x y
  set orient [dict get $def_orients [$inst getOrient]]
  if {$x != [dict get $cell x] || $y != [dict get $cell y] || $orient ne [dict get $cell orient]} {
    fault "$name moved to ($x $y) $orient, the plan has ([dict get $cell x] [dict get $cell y]) [dict get $cell orient]"
  }
  # FIXED in a DEF reads as FIRM
  set status [$inst getPlacementStatus]
  if {$status ne "FIRM"} {
    fault "$name is $status, not FIXED"
  }
}

# Centres near the grid point, and each cluster's own centre
set spread [expr {$spread_um * $dbu}]
set centres {}
dict for {index cluster} $clusters {
  set grid_x [expr {[dict get $cluster x] * $dbu}]
  set grid_y [expr {[dict get $cluster y] * $dbu}]
  set box {}
  foreach name [dict get $cluster members] {
    if {![dict exists $placed $name]} {
      continue
    }
    set bbox [[dict get $placed $name] getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
    set offset [expr {hypot($x - $grid_x, $y - $grid_y)}]
    if {$offset > $spread} {
      fault [format "%s is %.3f um from the grid point of cluster %s, more than %s um" \
        $name [expr {$offset / $dbu}] $index $spread_um]
    }
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x_min y_min x_max y_max
      set box [list [expr {min($x_min, [$bbox xMin])}] [expr {min($y_min, [$bbox yMin])}] \
        [expr {max($x_max, [$bbox xMax])}] [expr {max($y_max, [$bbox yMax])}]]
    }
  }
  if {$box ne ""} {
    lassign $box x_min y_min x_max y_max
    lappend centres [list $index [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
  }
}

# Scan chains
set scanned [dict create]
set chains 0
if {[catch {open $::env(SCAN_CHAINS)} chain_file]} {
  stop "no scan chain description: $chain_file"
}
set line_number 0
foreach line [split [read $chain_file] \n] {
  incr line_number
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
    continue
  }
  if {[lindex $fields 0] eq "chain" && [llength $fields] == 7} {
    incr chains
    set chain [lindex $fields 1]
  } elseif {[llength $fields] == 3 && [string is digit -strict [lindex $fields 0]] && $chains > 0} {
    dict set scanned [lindex $fields 1] $chain
  } else {
    close $chain_file
    stop "scan chain description line $line_number does not parse: $line"
  }
}
close $chain_file
if {$chains == 0} {
  stop "no chains in $::env(SCAN_CHAINS)"
}
dict for {name cell} $cells {
  if {[dict exists $scanned $name]} {
    fault "$name is on scan chain [dict get $scanned $name]"
  }
}

# Core clock tree: the port's net and every net after a buffer on it.
# Buffers are known by their kit names (BUFx), so no timing model is read.
# Branches after a clock gate are left out because a spare flop there would
# stop with the gate.
set clock_nets [dict create]
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "no net on port core_clk"
}
set queue [list [$port getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUFx* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Pins of the spares and the tie nets
proc signal_pins {inst io} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $io && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc tie_driven {net} {
  if {[string match spare_*_low [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return 1
    }
  }
  return 0
}

set used_faults 0
dict for {index cluster} $clusters {
  set tie_net_name spare_${index}_low
  set tie_net [$block findNet $tie_net_name]
  set members [dict get $cluster members]

  foreach name $members {
    if {![dict exists $placed $name]} {
      continue
    }
    set inst [dict get $placed $name]

    # Tie cell drives its own net
    if {$name eq [dict get $cluster tie]} {
      foreach iterm [signal_pins $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $tie_net_name} {
          set shown [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
          fault "$name output [[$iterm getMTerm] getName] is on $shown, not $tie_net_name"
        }
      }
      continue
    }

    # Used spares on the nets the plan lists, in place of the rules below
    if {[dict exists $listed $name]} {
      dict for {pin want} [dict get $listed $name] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          fault "$name pin $pin is not on its master in the layout, the plan lists $want"
          incr used_faults
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fault "$name pin $pin is unconnected, the plan lists $want"
          incr used_faults
        } elseif {[$net getName] ne $want} {
          fault "$name pin $pin is on net [$net getName], the plan lists $want"
          incr used_faults
        }
      }
      continue
    }

    # Inputs tied, the flop clock on the tree
    foreach iterm [signal_pins $inst INPUT] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$pin eq "CLK"} {
        if {$net eq "NULL"} {
          fault "$name clock $pin is unconnected"
        } elseif {[tie_driven $net]} {
          fault "$name clock $pin is tied (net [$net getName])"
        } elseif {![dict exists $clock_nets [$net getName]]} {
          fault "$name clock $pin is on net [$net getName], not on the core clock tree"
        }
      } elseif {$net eq "NULL"} {
        fault "$name input $pin is unconnected"
      } elseif {[$net getName] ne $tie_net_name} {
        fault "$name input $pin is on net [$net getName], not $tie_net_name"
      }
    }

    # Outputs free
    foreach iterm [signal_pins $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > 0} {
        fault "$name output [[$iterm getMTerm] getName] shares net [$net getName] with $loads other pins"
      }
    }
  }

  # Nothing else on the tie net
  if {$tie_net eq "NULL"} {
    fault "spare_${index}_tie: no net $tie_net_name in the layout"
    continue
  }
  foreach bterm [$tie_net getBTerms] {
    fault "$tie_net_name reaches port [$bterm getName]"
  }
  foreach iterm [$tie_net getITerms] {
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {$name eq [dict get $cluster tie]} {
      continue
    }
    if {[$iterm getIoType] ne "INPUT"} {
      fault "$name pin $pin drives $tie_net_name"
    } elseif {$name ni $members} {
      fault "$name input $pin is on $tie_net_name, outside cluster $index"
    }
  }
}

# Standard cells, the spare instances the plan leaves out, and spare area
set spare_area 0.0
set tie_area 0.0
set others {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    if {![dict exists $cells $name]} {
      fault "$name ([$master getName]) is not in the plan"
    }
    continue
  }
  if {[$master isBlock] || ![string match CORE* [$master getType]]
      || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set bbox [$inst getBBox]
  lappend others [list $name [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}] [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]]
}
dict for {name cell} $cells {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    fault "$name: master [dict get $cell master] is in no LEF"
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $tie_master} {
    set tie_area [expr {$tie_area + $size}]
  } else {
    set spare_area [expr {$spare_area + $size}]
  }
}
set standard_cells [llength $others]
if {$standard_cells == 0} {
  stop "no standard cells in $::env(DEF)"
}

# Nearest cluster of every standard cell. Clusters sit in buckets one reach
# wide, so any cluster within reach is in the cell's bucket or a neighbour.
# Only cells with none there are held against every cluster.
set reach [expr {$reach_um * $dbu}]
set buckets [dict create]
foreach centre $centres {
  lassign $centre index x y
  dict lappend buckets "[expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]" $centre
}
set far {}
set largest -1.0
set largest_cell ""
set largest_cluster ""
# Without a cluster there is nothing to measure, and the plan has failed already
if {[llength $centres] == 0} {
  set others {}
}
foreach other $others {
  lassign $other name x y
  set column [expr {int(floor($x / $reach))}]
  set row [expr {int(floor($y / $reach))}]
  set best Inf
  set nearest ""
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach centre [dict get $buckets $key] {
        lassign $centre index cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
      }
    }
  }
  if {$best > $reach} {
    foreach centre $centres {
      lassign $centre index cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    lappend far [list $name $best $nearest]
  }
  if {$best > $largest} {
    set largest $best
    set largest_cell $name
    set largest_cluster $nearest
  }
}

# Report
puts "clusters: [dict size $clusters]"
set spare_count 0
foreach master [lsort [dict keys $totals]] {
  puts [format "  %-24s %5d%s" $master [dict get $totals $master] [expr {$master eq $tie_master ? " (tie)" : ""}]]
  incr spare_count [dict get $totals $master]
}
puts [format "spare area: %.1f um2 (spares %.1f, tie cells %.1f)" [expr {$spare_area + $tie_area}] $spare_area $tie_area]
if {[dict size $used] > 0} {
  set usable [expr {$spare_count - ([dict exists $totals $tie_master] ? [dict get $totals $tie_master] : 0)}]
  if {$used_faults == 0} {
    puts "used spares: [dict size $listed] of $usable, as listed"
  } else {
    puts "used spares: [dict size $listed] of $usable, $used_faults [expr {$used_faults == 1 ? "pin" : "pins"}] not as listed"
  }
}
puts "standard cells held to the reach: $standard_cells"
if {$largest_cluster eq ""} {
  puts "largest distance: none, no cluster is placed"
} else {
  puts [format "largest distance: %.3f um, cell %s to cluster %s" [expr {$largest / $dbu}] $largest_cell $largest_cluster]
}

# Far cells, the farthest first. Beyond the first 20 only the count is shown,
# because a plan with too few clusters leaves most of the core too far.
set listed 0
foreach entry [lsort -real -decreasing -index 1 $far] {
  lassign $entry name distance nearest
  if {$listed < 20} {
    fault [format "%s is %.3f um from cluster %s, more than %s um" $name [expr {$distance / $dbu}] $nearest $reach_um]
    incr listed
  } else {
    incr faults
  }
}
if {[llength $far] > $listed} {
  puts "fault: [expr {[llength $far] - $listed}] more cells farther than $reach_um um from every cluster"
}

if {$faults > 0} {
  puts "spare check: FAIL, $faults faults"
  exit 1
}
puts [format "spare check: PASS, %d clusters, %d cells, %.1f um2, largest distance %.1f um (cell %s)" \
  [dict size $clusters] $spare_count [expr {$spare_area + $tie_area}] [expr {$largest / $dbu}] $largest_cell]
