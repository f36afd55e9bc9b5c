# Timing model against the flat block at one corner and input transition, each side in a session of its own

set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_COMPARE_SIDE)
set stem $::env(HANDOFF_COMPARE_STEM)
set figures_file ${stem}_flat.txt
set top jce_top

source [file join [file dirname [info script]] port_groups.tcl]
set groups $port_groups

proc functional_inputs {} {
  global groups
  set ports {}
  foreach {group direction clock pattern} $groups {
    if {$direction eq "input"} {
      lappend ports {*}[group_ports $direction $pattern]
    }
  }
  return $ports
}

proc file_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# The check's title, which names the input transition where it is not zero
proc check_label {transition} {
  global corner
  if {$transition == 0} {
    return "Model check $corner"
  }
  return "Model check $corner at $transition ps input transition"
}

proc figures_of {direction} {
  if {$direction eq "input"} {
    return {setup hold}
  }
  return {clock_to_output_max clock_to_output_min}
}

# Arcs by port. Each group is timed against its own clock's edge at the block's
# clock pin, with zero port delays and no uncertainty, so that slack reads as
# setup, hold and clock-to-output. Paths to the other clock are crossings and
# stay out.
proc measure_arcs {port_delays_set} {
  global groups
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set arcs {}
  foreach {group direction clock pattern} $groups {
    set ports [group_ports $direction $pattern]
    if {[llength $ports] == 0} {
      error "group $group has no $direction ports matching $pattern"
    }
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
      if {$port_delays_set} {
        unset_input_delay -clock $clock $ports
      }
      set_input_delay 0 -clock $clock $ports
    } else {
      if {$port_delays_set} {
        unset_output_delay -clock $clock $ports
      }
      set_output_delay 0 -clock $clock $ports
    }

    # A path end lasts only until the next search, so each is read at once
    foreach port $ports {
      set name [get_full_name $port]
      if {$direction eq "input"} {
        set late [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max]
        if {[llength $late] == 1} {
          dict set arcs $group setup $name [expr {$period - [get_property $late slack]}]
          dict set arcs $group registers $name [get_property $late endpoint]
        }
        set early [find_timing_paths -from $port -to [get_clocks $clock] -path_delay min]
        if {[llength $early] == 1} {
          dict set arcs $group hold $name [expr {-[get_property $early slack]}]
        }
      } else {
        set late [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max]
        if {[llength $late] == 1} {
          dict set arcs $group clock_to_output_max $name [expr {$period - [get_property $late slack]}]
          dict set arcs $group registers $name [get_property $late startpoint]
        }
        set early [find_timing_paths -from [get_clocks $clock] -to $port -path_delay min]
        if {[llength $early] == 1} {
          dict set arcs $group clock_to_output_min $name [get_property $early slack]
        }
      }
    }
  }
  return $arcs
}

proc write_arcs {file arcs} {
  dict for {group values} $arcs {
    dict for {figure ports} $values {
      if {$figure ne "registers"} {
        dict for {port value} $ports {
          puts $file [format "arc %s %s %s %.3f" $group $figure $port $value]
        }
      }
    }
  }
}

# Worst value over a group: the largest setup, hold and late clock-to-output,
# the smallest early clock-to-output
proc worst {figure values} {
  if {$figure eq "clock_to_output_min"} {
    return [tcl::mathfunc::min {*}[dict values $values]]
  }
  return [tcl::mathfunc::max {*}[dict values $values]]
}

# Netlist, SPEF and view constraints of the corner
proc read_flat_block {} {
  global top
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $top
  read_spef $::env(HANDOFF_SPEF)

  # Read with ideal clocks, the port delays count from the clock edge and not
  # from a register's clock pin, so that they can be replaced
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
}

# Transition side: the slew that the functional driving cell gives at the west
# and east inputs of the flat block, for the second check point. A driving cell
# cannot be taken off a port again and hides any later set_input_transition,
# so this runs in a session of its own.
proc transition_side {} {
  global corner groups
  read_flat_block

  set source $::env(HANDOFF_DRIVER_SDC)
  set drivers [lsearch -all -inline -regexp [file_lines $source] {^\s*set_driving_cell\s}]
  if {[llength $drivers] == 0} {
    error "no set_driving_cell in $source"
  }
  foreach line $drivers {
    uplevel #0 $line
  }

  set slews {}
  set largest 0.0
  set largest_port -
  foreach {group direction clock pattern} $groups {
    if {$group in {west_inputs east_inputs}} {
      foreach port [group_ports $direction $pattern] {
        set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
        lappend slews $slew
        if {$slew > $largest} {
          set largest $slew
          set largest_port [get_full_name $port]
        }
      }
    }
  }
  if {[llength $slews] == 0} {
    error "no west or east inputs"
  }
  set smallest [tcl::mathfunc::min {*}$slews]
  set mean [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  if {$smallest <= 0} {
    error "a west or east input has no slew from the driving cell"
  }

  # The largest slew is applied to every functional input, rounded up to 0.1 ps
  set transition [format %.1f [expr {ceil($largest * 10.0) / 10.0}]]
  set file [open $::env(HANDOFF_INPUT_TRANSITION) w]
  puts $file "# Input transition at $corner from [string trim [lindex $drivers 0]] in [file tail $source]"
  puts $file [format "# Slew at %d west and east inputs: %.1f to %.1f ps (%s), mean %.1f ps" \
    [llength $slews] $smallest $largest $largest_port $mean]
  puts $file "transition $transition"
  close $file
  puts [format "Input transition %s: %s ps, the largest slew of %d west and east inputs (%.1f ps at %s, mean %.1f ps)" \
    $corner $transition [llength $slews] $largest $largest_port $mean]
}

# A transition file holds one positive transition in ps
proc read_transition {path} {
  set values {}
  foreach line [file_lines $path] {
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] == 0 || [string match "#*" [lindex $words 0]]} {
      continue
    }
    if {[llength $words] != 2 || [lindex $words 0] ne "transition" || ![string is double -strict [lindex $words 1]]} {
      error "unparsed line in $path: $line"
    }
    lappend values [lindex $words 1]
  }
  if {[llength $values] != 1 || [lindex $values 0] <= 0} {
    error "$path must give exactly one positive transition"
  }
  return [lindex $values 0]
}

# Flat side: the block at zero input slew, or at the transition of
# HANDOFF_INPUT_TRANSITION on every functional input
proc flat_side {} {
  global corner figures_file groups top
  read_flat_block

  set transition 0
  if {[info exists ::env(HANDOFF_INPUT_TRANSITION)] && $::env(HANDOFF_INPUT_TRANSITION) ne ""} {
    set transition [read_transition $::env(HANDOFF_INPUT_TRANSITION)]
    set_input_transition $transition [functional_inputs]
  }

  set arcs [measure_arcs 1]

  set file [open $figures_file w]
  puts $file "# Flat timing of $top at $corner from $::env(HANDOFF_NETLIST), $::env(HANDOFF_SPEF) and $::env(HANDOFF_SDC)"
  puts $file "transition $transition"
  write_arcs $file $arcs

  # Clock arrival at the port registers, early and late
  set latency {}
  foreach {group direction clock pattern} $groups {
    if {[dict exists $arcs $group registers]} {
      foreach pin [dict values [dict get $arcs $group registers]] {
        if {![get_property $pin is_register_clock]} {
          set pin [get_pins -of_objects [get_cells -of_objects $pin] -filter is_clock]
        }
        dict set latency $clock $pin {}
      }
    }
  }
  dict for {clock pins} $latency {
    set early {}
    set late {}
    foreach pin [dict keys $pins] {
      with_output_to_variable text [list report_arrival -digits 4 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> pin_early pin_late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
      }
      lappend early $pin_early
      lappend late $pin_late
    }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    puts $file [format "latency %s %d %.3f %.3f %.3f" $clock [llength $early] \
      [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  }

  # Leakage, the SRAMs' from their typical view
  with_output_to_variable text {report_power -format json}
  if {![regexp {"Total": \{[^\}]*"leakage": ([0-9.e+-]+)} $text -> leakage]
      || ![regexp {"Macro": \{[^\}]*"leakage": ([0-9.e+-]+)} $text -> macro_leakage]} {
    error "no leakage in the power report"
  }
  puts $file [format "leakage %.4f %.4f" [expr {$leakage * 1e3}] [expr {$macro_leakage * 1e3}]]
  close $file
  puts "[check_label $transition]: flat figures in $figures_file"
}

# Model side: a wrapper around the model cell, with the clocks, loads and derates
proc model_side {} {
  global corner figures_file groups stem top

  # Flat figures from the other session
  set flat_arcs {}
  set flat_latency {}
  set leakage {}
  set transitions {}
  set figures [open $figures_file]
  while {[gets $figures line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -glob -- [lindex $words 0]/[llength $words] {
      "/0" - "#*" {}
      arc/5 {
        lassign $words - group figure port value
        dict set flat_arcs $group $figure $port $value
      }
      latency/6 {
        lassign $words - clock count early mean late
        dict set flat_latency $clock [list $count $early $mean $late]
      }
      transition/2 {
        lappend transitions [lindex $words 1]
      }
      leakage/3 {
        set leakage [lrange $words 1 2]
      }
      default {
        error "unparsed line in $figures_file: $line"
      }
    }
  }
  close $figures
  if {[llength $transitions] != 1 || ![string is double -strict [lindex $transitions 0]]} {
    error "$figures_file must give exactly one input transition"
  }
  set transition [lindex $transitions 0]
  set label [check_label $transition]

  read_lef [lindex $::env(HANDOFF_LEFS) 0]
  read_lef $::env(HANDOFF_ABSTRACT)
  read_liberty $::env(HANDOFF_MODEL)

  set source [open $::env(HANDOFF_NETLIST)]
  set declarations {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output)\s} $line]} {
      lappend declarations $line
    } elseif {[llength $declarations] > 0} {
      break
    }
  }
  close $source
  if {[llength $declarations] == 0} {
    error "no port declarations at the head of $::env(HANDOFF_NETLIST)"
  }
  set names [lmap line $declarations {lindex [regexp -inline -all {[^\s;]+} $line] end}]
  set wrapper ${stem}_wrapper.v
  set file [open $wrapper w]
  puts $file "module ${top}_model ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file " $top u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${top}_model

  # The model's delay arcs are nominal, and the chip's derates apply to them as
  # to any cell, while its setup and hold values already hold the block's own.
  # So the wrapper takes the global derates of the view constraints.
  set sdc [open $::env(HANDOFF_SDC)]
  set lines [split [read $sdc] \n]
  close $sdc
  set kept [concat \
    [lsearch -all -inline -regexp $lines {^\s*set jce_core_period\s}] \
    [lsearch -all -inline -regexp $lines {^\s*(create_clock|set_timing_derate)\s[^\[]*(\[get_ports [^\]]+\])?\s*$}] \
    [lsearch -all -inline -regexp $lines {^\s*set_load\s+\S+\s+\[all_outputs\]\s*$}]]
  if {[llength [lsearch -all -regexp $kept {^\s*create_clock}]] != 2 || [llength [lsearch -all -regexp $kept {^\s*set_load}]] != 1} {
    error "expected two clocks and one output load in $::env(HANDOFF_SDC)"
  }
  foreach line $kept {
    eval $line
  }
  set_propagated_clock [all_clocks]

  # The flat side's input transition, on the same ports
  if {$transition != 0} {
    set_input_transition $transition [functional_inputs]
  }

  set model_arcs [measure_arcs 0]
  set file [open ${stem}_model.txt w]
  puts $file "# [file tail $::env(HANDOFF_MODEL)] in a wrapper at $corner, input transition $transition ps"
  write_arcs $file $model_arcs
  close $file

  # Clock tree latency of the model at its clock pins, for an ideal input edge
  set lib_file [open $::env(HANDOFF_MODEL)]
  set lib_text [read $lib_file]
  close $lib_file
  set model_latency {}
  foreach clock {core_clk reg_clk} {
    set at [string first "pin(\"$clock\")" $lib_text]
    set next [string first "pin(" $lib_text [expr {$at + 1}]]
    set pin_text [string range $lib_text $at [expr {$next < 0 ? "end" : $next}]]
    foreach kind {min max} {
      set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\[^)\]*\\)\\s*\\x7b\\s*values\\(\"(\[-0-9.\]+)"
      if {$at < 0 || ![regexp $pattern $pin_text -> value]} {
        error "the model has no ${kind}_clock_tree_path on $clock"
      }
      dict set model_latency $clock $kind $value
    }
  }

  # Worst figure of each group on both sides, and the largest difference at one port
  set tolerance $::env(HANDOFF_MODEL_TOLERANCE)
  set rows {}
  set largest {0.0 -}
  set faults {}
  foreach {group direction clock pattern} $groups {
    foreach figure [figures_of $direction] {
      if {![dict exists $flat_arcs $group $figure]} {
        lappend faults "$group $figure: no flat figure"
        continue
      }
      if {![dict exists $model_arcs $group $figure]} {
        lappend faults "$group $figure: the model has no arc"
        continue
      }
      set flat [dict get $flat_arcs $group $figure]
      set model [dict get $model_arcs $group $figure]
      set missing [lmap port [dict keys $flat] {
        if {[dict exists $model $port]} continue
        set port
      }]
      if {[llength $missing] > 0} {
        lappend faults "$group $figure: the model has no arc from or to [llength $missing] ports ([lrange $missing 0 2])"
      }
      set port_difference 0.0
      set port_worst -
      dict for {port value} $flat {
        if {[dict exists $model $port]} {
          set difference [expr {[dict get $model $port] - $value}]
          if {abs($difference) > abs($port_difference)} {
            set port_difference $difference
            set port_worst $port
          }
        }
      }
      set flat_worst [worst $figure $flat]
      set model_worst [worst $figure $model]
      lappend rows [list $group $figure [dict size $flat] $flat_worst $model_worst \
        [expr {$model_worst - $flat_worst}] $port_difference $port_worst]
      if {abs($port_difference) > abs([lindex $largest 0])} {
        set largest [list $port_difference "$group $figure at $port_worst"]
      }
      if {abs($port_difference) > $tolerance} {
        lappend faults [format "%s %s: %s differs by %.1f ps" $group $figure $port_worst $port_difference]
      }
    }
  }
  foreach clock {core_clk reg_clk} {
    if {![dict exists $flat_latency $clock]} {
      lappend faults "no flat clock arrival of $clock"
    }
  }

  set report [open $::env(HANDOFF_COMPARE_REPORT) w]
  foreach channel [list stdout $report] {
    puts $channel "$label: [file tail $::env(HANDOFF_MODEL)] against flat timing, in ps"
    puts $channel [format "%-13s %-20s %5s %8s %8s %10s %10s  %s" group figure ports flat model difference \
      "at a port" port]
    foreach row $rows {
      puts $channel [format "%-13s %-20s %5d %8.1f %8.1f %10.1f %10.1f  %s" {*}$row]
    }
    dict for {clock values} $flat_latency {
      lassign $values count early mean late
      puts $channel [format "Latency of %s: model %.1f to %.1f, flat %.1f to %.1f (mean %.1f) at %d port registers" \
        $clock [dict get $model_latency $clock min] [dict get $model_latency $clock max] $early $late $mean $count]
    }
    if {[llength $leakage] == 2} {
      puts $channel [format "Leakage: %.3f mW, of which %.3f mW in the SRAMs" {*}$leakage]
    }
    puts $channel [format "%s: largest difference %.1f ps (%s), tolerance %s ps" $label \
      {*}$largest $tolerance]
  }
  close $report

  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "$label: $fault"
    }
    error "$label fails in [llength $faults] figures"
  }
}

switch -- $side {
  transition {
    transition_side
  }
  flat {
    flat_side
  }
  model {
    model_side
  }
  default {
    error "HANDOFF_COMPARE_SIDE is transition, flat or model, not $side"
  }
}
