# Failing setup endpoints of a placed layout by class, at the slow corner

foreach lib $::env(PROFILE_LIBS) {
  read_liberty $lib
}
read_db $::env(PROFILE_DB)
read_sdc $::env(PROFILE_SDC)
source $::env(PROFILE_PARASITICS)
estimate_parasitics -placement
set out $::env(PROFILE_OUT)

# The first class whose rule matches a path's start or end takes it. Ports,
# then the SRAMs, then the unit of the endpoint register.
set classes {
  {west_inputs    start {^west_}}
  {east_inputs    start {^east_}}
  {west_outputs   end   {^west_}}
  {east_outputs   end   {^east_}}
  {sram_reads     start {\.u_ram/}}
  {sram_writes    end   {\.u_ram/}}
  {escape_loop    end   {^u_escape\.}}
  {compactor      end   {^u_compact\.}}
  {caster_array   end   {^(g_caster|u_pow5_table)}}
  {timestamp      end   {^u_timestamp\.}}
  {register_file  end   {^u_(regs|reg_port)\.}}
  {fetch          end   {^u_fetch\.}}
  {window         end   {^u_window\.}}
  {result_store   end   {^u_result\.}}
  {other          end   {.}}
}

proc path_class {start end} {
  foreach class $::classes {
    lassign $class name side pattern
    if {[regexp $pattern [set $side]]} {
      return $name
    }
  }
  return other
}

# Endpoints up to 100 ps of slack, since a class must reach +10 ps here and
# an SRAM path +80 ps
set paths [find_timing_paths -path_delay max -slack_max 100 -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
set stats [dict create]
foreach path_end $paths {
  set slack [expr {[$path_end slack] * 1e12}]
  set pins [lmap pin [lreverse [[$path_end path] pins]] {get_full_name $pin}]
  set clock_pins [lsearch -all -regexp $pins {/(CLK|clk)$}]
  if {[llength $clock_pins]} {
    set pins [lrange $pins [lindex $clock_pins end] end]
  }
  set start [lindex $pins 0]
  set end [lindex $pins end]
  set class [path_class $start $end]
  if {![dict exists $stats $class]} {
    dict set stats $class [dict create count 0 below10 0 wns $slack tns 0.0 worst {}]
  }
  dict with stats $class {
    if {$slack < 0} {
      incr count
      set tns [expr {$tns + $slack}]
    }
    if {$slack < 10} {
      incr below10
    }
    if {[llength $worst] < 3} {
      lappend worst [list $slack $start $end]
    }
  }
}

set table [open $out/profile.txt w]
puts $table [format "%-14s %6s %8s %9s %11s  %s" class failing "< +10" "WNS ps" "TNS ps" "worst path"]
foreach class $classes {
  set name [lindex $class 0]
  if {![dict exists $stats $name]} {
    puts $table [format "%-14s %6d %8d %9s %11s" $name 0 0 "> +100" -]
    continue
  }
  dict with stats $name {
    lassign [lindex $worst 0] slack start end
    puts $table [format "%-14s %6d %8d %9.1f %11.1f  %s -> %s" $name $count $below10 $wns $tns $start $end]
  }
}
set failing [llength [lsearch -all -exact [lmap path_end $paths {expr {[$path_end slack] < 0}}] 1]]
puts $table [format "%-14s %6d" all $failing]
close $table

# The three worst paths of each class in full
file delete $out/profile_paths.txt
dict for {name values} $stats {
  foreach item [dict get $values worst] {
    lassign $item slack start end
    set end_pin [expr {[regexp {/} $end] ? [get_pins $end] : [get_ports $end]}]
    report_checks -path_delay max -to $end_pin -format full -fields {fanout} -digits 1 >> $out/profile_paths.txt
  }
}
puts "profile: $failing failing endpoints, table in $out/profile.txt"
