# Share of SLVT cells, from a DEF or a netlist

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef $lef_dir/fakeram_256x*.lef] {
  read_lef $lef
}

if {[info exists ::env(DEF)]} {
  set source $::env(DEF)
  read_def $source
} elseif {[info exists ::env(NETLIST)]} {
  set source $::env(NETLIST)
  read_verilog $source
  link_design jce_top
} else {
  puts "slvt: FAIL, give DEF or NETLIST"
  exit 1
}
set block [ord::get_db_block]

# Count logic cells, by unit too
set cells 0
set slvt 0
set unit_cells [dict create]
set unit_slvt [dict create]
set misplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  set unit [lindex [split [$inst getName] .] 0]
  if {![regexp {^[ug]_} $unit]} {
    set unit top
  }
  dict incr unit_cells $unit
  if {![string match *_SL [$master getName]]} {
    continue
  }
  incr slvt
  dict incr unit_slvt $unit

  # Never on a register, latch, clock gate or a cell that drives a clock net
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {$clock_driver || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
    lappend misplaced "[$inst getName] ([$master getName])"
  }
}
dict for {unit count} $unit_cells {
  set share [expr {[dict exists $unit_slvt $unit] ? 100.0 * [dict get $unit_slvt $unit] / $count : 0.0}]
  puts [format "slvt: %-16s %6d cells, %5.1f%% SLVT" $unit $count $share]
}
foreach name [lrange $misplaced 0 19] {
  puts "slvt: SLVT on a register or clock cell: $name"
}
if {$cells == 0} {
  puts "slvt: FAIL, no standard cells in $source"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set limit 32.0
set verdict [expr {$share <= $limit && [llength $misplaced] == 0 ? "PASS" : "FAIL"}]
puts [format "slvt: %.1f%% of %d cells are SLVT (%d), limit %.0f%%, %d on registers or clock cells: %s" \
  $share $cells $slvt $limit [llength $misplaced] $verdict]
exit [expr {$verdict ne "PASS"}]
