# Spare cells: fixed where legalization put them, and the plan written

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [open $::env(SPARE_PLAN) w]
puts $plan "# Spare cells as legalized and fixed after detailed placement (written by the flow)"
puts $plan [format "pitch %.3f reach %.3f spread %.3f" $::env(SPARE_PITCH) $::env(SPARE_REACH) $::env(SPARE_SPREAD)]

set spares [lsort [lmap inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {set inst} else continue
}]]
set clusters [dict create]
foreach inst $spares {
  $inst setPlacementStatus FIRM
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  dict lappend clusters $cluster $inst
}

# Register block: the middle 80% of its cells in each direction, widened by the reach
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_ECO_UNIT) [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set count [llength $xs]
set eco_box [list \
  [expr {[lindex $xs [expr {$count / 10}]] - $reach}] [expr {[lindex $ys [expr {$count / 10}]] - $reach}] \
  [expr {[lindex $xs [expr {$count * 9 / 10}]] + $reach}] [expr {[lindex $ys [expr {$count * 9 / 10}]] + $reach}]]

set near 0
set near_kinds [dict create]
dict for {cluster cells} $clusters {
  set tie [$block findInst spare_${cluster}_tie]
  set grid_x [[odb::dbIntProperty_find $tie grid_x] getValue]
  set grid_y [[odb::dbIntProperty_find $tie grid_y] getValue]
  puts $plan [format "cluster %s %.3f %.3f" $cluster [expr {double($grid_x) / $dbu}] [expr {double($grid_y) / $dbu}]]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    puts $plan "cell [$inst getName] [[$inst getMaster] getName] $cluster $x $y [$inst getOrient]"
  }
  lassign $eco_box left bottom right top
  if {$grid_x >= $left && $grid_x <= $right && $grid_y >= $bottom && $grid_y <= $top} {
    incr near
    foreach inst $cells {
      dict incr near_kinds [[$inst getMaster] getName]
    }
  }
}
close $plan

puts "Spare cells: [llength $spares] cells in [dict size $clusters] clusters fixed"
puts "Spare cells within reach of $::env(SPARE_ECO_UNIT): $near clusters, [join [lmap {kind number} $near_kinds {list $number $kind}] {, }]"
