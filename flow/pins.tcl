# Pin plan: every signal pin on a fixed slot of its edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Pins stand on every sixth M4 track on the west and east edges and on every
# eighth M5 track on the north edge
set edges [dict create \
  west  [list $::env(IO_PLACER_H) 6] \
  east  [list $::env(IO_PLACER_H) 6] \
  north [list $::env(IO_PLACER_V) 8]]

# Empty slots between neighbouring groups on one edge
set group_gap 4

# Macro columns, from the placed macros
proc column_box {block patterns} {
  set boxes {}
  foreach pattern $patterns {
    set found [lmap inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {set inst} else continue
    }]
    if {[llength $found] != 1} {
      utl::error FLW 961 "Pin plan: [llength $found] macros match $pattern, not one."
    }
    set inst [lindex $found 0]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 962 "Pin plan: [$inst getName] is not fixed yet, so the pins have no column to follow."
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

lassign [column_box $block {u_window.u_w0.* u_window.u_w1.*}] window_x0 window_y0 window_x1 window_y1
lassign [column_box $block {u_pow5_table.u_p0.* u_pow5_table.u_p1.*}] table_x0 table_y0 table_x1 table_y1
lassign [column_box $block {u_result.u_value_* u_result.u_side_*}] result_x0 result_y0 result_x1 result_y1
lassign [column_box $block {u_compact.u_o0.* u_compact.u_o1.*}] store_x0 store_y0 store_x1 store_y1

# Slots of an edge: every pitch-th track of the pin layer. The first track is
# chosen so that no slot shares a track with a supply strap on that layer
# (via landing pads don't count), because a pin there would have to jog off its
# track as soon as it enters the core.
proc edge_slots {block layer_name pitch} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        set low [expr {$horizontal ? [$wire yMin] : [$wire xMin]}]
        set high [expr {$horizontal ? [$wire yMax] : [$wire xMax]}]
        set length [expr {$horizontal ? [$wire xMax] - [$wire xMin] : [$wire yMax] - [$wire yMin]}]
        if {$length <= 2 * ($high - $low)} {
          continue
        }
        set first [expr {max(0, int(floor(double($low - $reach - $origin) / $step)) + 1)}]
        set last [expr {min($count - 1, int(ceil(double($high + $reach - $origin) / $step)) - 1)}]
        for {set track $first} {$track <= $last} {incr track} {
          dict set blocked $track 1
        }
      }
    }
  }

  for {set offset 0} {$offset < $pitch} {incr offset} {
    set clear 1
    foreach track [dict keys $blocked] {
      if {$track % $pitch == $offset} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [dict create layer $layer_name origin [expr {$origin + $offset * $step}] \
        step [expr {$pitch * $step}] count [expr {($count - $offset + $pitch - 1) / $pitch}]]
    }
  }
  utl::error FLW 963 "Pin plan: every $pitch-th track of $layer_name meets a supply strap somewhere."
}

proc slot_position {slots slot} {
  return [expr {[dict get $slots origin] + $slot * [dict get $slots step]}]
}

proc slot_at_or_above {slots position} {
  return [expr {int(ceil(double($position - [dict get $slots origin]) / [dict get $slots step]))}]
}

proc slot_at_or_below {slots position} {
  return [expr {int(floor(double($position - [dict get $slots origin]) / [dict get $slots step]))}]
}

# Ports by bus, bits in ascending order
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  dict lappend buses $bus [list $bit $name]
}

proc pins_of {buses_name names} {
  upvar $buses_name buses
  set pins {}
  foreach bus $names {
    if {![dict exists $buses $bus]} {
      utl::error FLW 964 "Pin plan: the netlist has no port $bus."
    }
    foreach entry [lsort -integer -index 0 [dict get $buses $bus]] {
      lappend pins [lindex $entry 1]
    }
    dict unset buses $bus
  }
  return $pins
}

# One group: consecutive slots from the first, held to a span of the edge
proc plan_group {name edge slots first pins low high} {
  set last [expr {$first + [llength $pins] - 1}]
  set start [slot_position $slots $first]
  set end [slot_position $slots $last]
  if {$first < 0 || $last >= [dict get $slots count] || $start < $low || $end > $high} {
    set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    utl::error FLW 965 [format "Pin plan: %s needs %.3f to %.3f um on the %s edge, outside its span of %.3f to %.3f um." \
      $name [expr {$start / $um}] [expr {$end / $um}] $edge [expr {$low / $um}] [expr {$high / $um}]]
  }
  return [dict create name $name edge $edge layer [dict get $slots layer] pitch [dict get $slots step] \
    first $start last $end pins $pins]
}

dict for {edge setting} $edges {
  dict set slots $edge [edge_slots $block {*}$setting]
}
set plan {}

# West edge, south to north: record beats beside the window column, ending at
# its top, then the descriptors past its top corner, the way into the fetch
set west [dict get $slots west]
set pins [pins_of buses {west_data west_data_end west_data_last west_data_flush west_data_valid west_data_ready}]
set last [slot_at_or_below $west $window_y1]
lappend plan [plan_group west_data west $west [expr {$last - [llength $pins] + 1}] $pins $window_y0 $window_y1]
set pins [pins_of buses {west_desc_valid west_desc_ready west_desc_last west_desc}]
lappend plan [plan_group west_desc west $west [expr {$last + 1 + $group_gap}] $pins $window_y1 [$core yMax]]

# East edge: values beside the result column, ending at its top, and the
# string beats above them, beside the string store. Both handshakes then face
# the result unit's acceptance logic and the reset synchronizer, which sit
# further north.
set east [dict get $slots east]
set pins [pins_of buses {east_val_data east_val_tag east_val_column east_val_kind east_val_status
  east_val_valid east_val_ready}]
set last [slot_at_or_below $east $result_y1]
lappend plan [plan_group east_val east $east [expr {$last - [llength $pins] + 1}] $pins $result_y0 $result_y1]
set pins [pins_of buses {east_str_data east_str_valid east_str_ready}]
lappend plan [plan_group east_str east $east [expr {$last + 1 + $group_gap}] $pins $store_y0 $store_y1]

# North edge, west to east: scan from the table column's east side, core_clk
# where its trunk starts at the middle of the edge, then the register port
# from the result column's west side
set north [dict get $slots north]
set clock_slot [expr {round(double(([$die xMin] + [$die xMax]) / 2 - [dict get $north origin]) / [dict get $north step])}]
set pins [pins_of buses {scan_in scan_out scan_en scan_mode}]
lappend plan [plan_group scan north $north [slot_at_or_above $north $table_x1] $pins \
  $table_x1 [slot_position $north [expr {$clock_slot - 1 - $group_gap}]]]
set pins [pins_of buses {core_clk core_rst_n}]
lappend plan [plan_group core north $north $clock_slot $pins $table_x1 $result_x0]
set pins [pins_of buses {reg_clk reg_rst_n reg_req reg_write reg_ack reg_addr reg_wdata reg_rdata}]
lappend plan [plan_group register north $north [slot_at_or_above $north $result_x0] $pins $result_x0 $store_x0]

if {[dict size $buses]} {
  utl::error FLW 966 "Pin plan: no group for [join [dict keys $buses] {, }]."
}

# The floorplan check sources this file for the plan alone
if {[info exists pin_plan_only]} {
  return
}

# Place, fixed, so that the flow's own pin placement leaves them
suppress_message PPL 70
foreach group $plan {
  set edge [dict get $group edge]
  set position [dict get $group first]
  foreach name [dict get $group pins] {
    set along [expr {double($position) / $dbu}]
    switch $edge {
      west {set location [list [expr {double([$die xMin]) / $dbu}] $along]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
      north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
    }
    set size {}
    if {$name eq "core_clk" && [info exists ::env(CLOCK_PIN_LENGTH)]} {
      set width [expr {double([[[ord::get_db_tech] findLayer [dict get $group layer]] getWidth]) / $dbu}]
      set size [list -pin_size [list $width $::env(CLOCK_PIN_LENGTH)]]
    }
    place_pin -pin_name $name -layer [dict get $group layer] -location $location -force_to_die_boundary {*}$size
    incr position [dict get $group pitch]
  }
}
unsuppress_message PPL 70

# Each pin on its slot, against its edge
foreach group $plan {
  set edge [dict get $group edge]
  set position [dict get $group first]
  foreach name [dict get $group pins] {
    set box [[$block findBTerm $name] getBBox]
    switch $edge {
      west {set placed [expr {[$box xMin] == [$die xMin] && [$box yMin] + [$box yMax] == 2 * $position}]}
      east {set placed [expr {[$box xMax] == [$die xMax] && [$box yMin] + [$box yMax] == 2 * $position}]}
      north {set placed [expr {[$box yMax] == [$die yMax] && [$box xMin] + [$box xMax] == 2 * $position}]}
    }
    if {!$placed} {
      utl::error FLW 967 [format "Pin plan: %s landed at %.3f %.3f um, off its slot at %.3f um on the %s edge." $name \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {double($position) / $dbu}] $edge]
    }
    incr position [dict get $group pitch]
  }
  puts [format "Pins: %-8s %-5s %s %3d pins, %s to %s, %.3f to %.3f um, pitch %.3f um" [dict get $group name] $edge \
    [dict get $group layer] [llength [dict get $group pins]] [lindex [dict get $group pins] 0] \
    [lindex [dict get $group pins] end] [expr {double([dict get $group first]) / $dbu}] \
    [expr {double([dict get $group last]) / $dbu}] [expr {double([dict get $group pitch]) / $dbu}]]
}
