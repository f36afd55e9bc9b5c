# Timing view of the block for one corner, in a session with only that corner loaded

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

set top [[ord::get_db_block] getName]
set corner $::env(HANDOFF_CORNER)

# Port budgets count from the mean clock arrival at the port registers. The
# constraints place them only once the tree and its parasitics are known, so
# the SPEF is read ahead of them.
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
  report_parasitic_annotation
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
} else {
  puts "Timing model: no SPEF given, wires estimated from placement with ideal clocks"
  read_sdc $::env(HANDOFF_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

set raw_model $::env(HANDOFF_RAW_MODEL)
write_timing_model -library_name ${top}_$corner -cell_name $top $raw_model
puts "Timing model: [file tail $raw_model]"

# Flat setup and hold of every functional input, by edge of the input
#
# The model's search from an input does not pass the arc from a full adder's
# CON output to its SN output, which flat timing does. Where the worst path of
# an input runs through that arc, the model's setup came out up to 8.6 ps short
# at SS. These figures let correct_model.py raise such arcs to flat timing.
source [file join [file dirname [info script]] port_groups.tcl]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set margins [open $::env(HANDOFF_MARGINS) w]
set parasitics [expr {$::env(HANDOFF_SPEF) eq "" ? "placement estimates" : [file tail $::env(HANDOFF_SPEF)]}]
puts $margins "# Flat margins of $top at $corner in ps, from [file tail $::env(HANDOFF_DEF)] with $parasitics"
foreach {group direction clock pattern} $port_groups {
  if {$direction ne "input"} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  foreach port [group_ports $direction $pattern] {
    unset_input_delay -clock $clock $port
    set_input_delay 0 -clock $clock $port
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set late [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay max]
      if {[llength $late] == 1} {
        puts $margins [format "margin %s %s %s setup %.3f" $name $clock $edge [expr {$period - [get_property $late slack]}]]
      }
      set early [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay min]
      if {[llength $early] == 1} {
        puts $margins [format "margin %s %s %s hold %.3f" $name $clock $edge [expr {-[get_property $early slack]}]]
      }
    }
  }
}
close $margins
puts "Timing model: flat margins in [file tail $::env(HANDOFF_MARGINS)]"
