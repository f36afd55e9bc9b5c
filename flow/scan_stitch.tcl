# Scan chains by location, on the main global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Runs down the west half of a group of flops and back up the east half, so that
# both ends lie at the north edge. Within a half the flops go by 2 um bands,
# alternating in x.
proc chain_order {flops dbu} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [center $inst x]}]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set keyed {}
    foreach entry $side {
      set inst [lindex $entry 0]
      set band [expr {[center $inst y] / (2 * $dbu)}]
      if {$direction eq "down"} {
        set band [expr {-$band}]
      }
      set x [center $inst x]
      if {$band % 2} {
        set x [expr {-$x}]
      }
      lappend keyed [list $inst $band $x]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Scan flops by clock
set flops [dict create core_clk {} reg_clk {}]
foreach clock {core_clk reg_clk} {
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      dict lappend flops $clock $inst
    }
  }
}
set core_count [llength [dict get $flops core_clk]]
set reg_count [llength [dict get $flops reg_clk]]
if {$core_count + $reg_count != [llength [[$block findNet scan_in_tie] getITerms]] - 1} {
  utl::error FLW 931 "Scan flops on core_clk ($core_count) and reg_clk ($reg_count) don't add up\
    to those swapped in."
}

# Chains 0 to 14 take vertical strips of the core_clk flops, chain 15 the reg_clk flops
set chains {}
set by_x [lmap entry [lsort -integer -index 1 [lmap inst [dict get $flops core_clk] {list $inst [center $inst x]}]] {lindex $entry 0}]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $core_count / 15}]
  set last [expr {($chain + 1) * $core_count / 15 - 1}]
  lappend chains [chain_order [lrange $by_x $first $last] $dbu]
}
lappend chains [chain_order [dict get $flops reg_clk] $dbu]

# A synchronizer's first stage never ends a chain: it trades places with the flop before it
set chains [lmap order $chains {
  set last [lindex $order end]
  if {[string match *sync.stage1* [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  set order
}]

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
# through a buffer that takes the place of the port's tie
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set description [open $::env(WORK_HOME)/scan_chains.txt w]
puts $description "# Scan chains of jce_top, written by flow/scan_stitch.tcl when the chains were stitched"
puts $description "# Shift settings: scan_en = 1, scan_mode = 1, which bypasses the reset synchronizers,"
puts $description "# core_rst_n and reg_rst_n held at 1, core_clk and reg_clk in phase at 5 ns."
puts $description "# Each cell is an ASAP7 SDFH or SDFL with only a QN output, so every stage inverts."
puts $description "# A bit shifted in at scan_in reaches scan_out inverted when the chain length is odd."
puts $description "# chain clock length scan_in scan_out inverting"
set chain 0
foreach order $chains {
  set clock [expr {$chain < 15 ? "core_clk" : "reg_clk"}]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  $out_buffer setLocation [center [lindex $order end] x] [center [lindex $order end] y]
  $out_buffer setPlacementStatus PLACED

  set length [llength $order]
  puts $description [format "chain %d %s %d scan_in\[%d\] scan_out\[%d\] %s" $chain $clock $length \
    $chain $chain [expr {$length % 2 ? "yes" : "no"}]]
  set position 0
  foreach inst $order {
    puts $description [format "  %d %s %s" $position [$inst getName] [[$inst getMaster] getName]]
    incr position
  }
  puts [format "Scan: chain %2d on %s, %4d flops, from %.1f to %.1f um north" $chain $clock $length \
    [expr {double([center [lindex $order 0] y]) / $dbu}] [expr {double([center [lindex $order end] y]) / $dbu}]]
  incr chain
}
close $description

# scan_en tree: a buffer for each run of 32 flops along a chain, one for each chain
# above them. The buffers are kept from the placer's buffer removal.
set scan_en [[$block findBTerm scan_en] getNet]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_R]
set buffers 0
set chain 0
foreach order $chains {
  set trunk [odb::dbInst_create $block $trunk_master "scan_en_trunk_$chain"]
  set trunk_net [odb::dbNet_create $block "scan_en_trunk_${chain}_net"]
  [$trunk findITerm A] connect $scan_en
  [$trunk findITerm Y] connect $trunk_net
  set sum_x 0
  set sum_y 0
  for {set first 0} {$first < [llength $order]} {incr first 32} {
    set run [lrange $order $first [expr {$first + 31}]]
    set leaf [odb::dbInst_create $block $leaf_master "scan_en_leaf_${chain}_$first"]
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_${chain}_${first}_net"]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    set x 0
    set y 0
    foreach inst $run {
      [$inst findITerm SE] connect $leaf_net
      incr x [center $inst x]
      incr y [center $inst y]
    }
    set x [expr {$x / [llength $run]}]
    set y [expr {$y / [llength $run]}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    $leaf setDoNotTouch 1
    incr sum_x $x
    incr sum_y $y
    incr buffers
  }
  set runs [expr {([llength $order] + 31) / 32}]
  $trunk setLocation [expr {$sum_x / $runs}] [expr {$sum_y / $runs}]
  $trunk setPlacementStatus PLACED
  $trunk setDoNotTouch 1
  incr buffers
  incr chain
}
puts "Scan: scan_en drives $buffers buffers"
global_connect

odb::dbInst_destroy [$block findInst scan_in_tie]
odb::dbNet_destroy [$block findNet scan_in_tie]

eliminate_dead_logic
