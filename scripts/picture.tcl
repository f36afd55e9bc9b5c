# Layout picture from a DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets hidden, since the grid would cover everything else
set options {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}}

# Only the macros and the cells that PICTURE_ONLY names, without wires, to mark
# them out. The others are dropped from this session's database, which is
# never written.
if {[info exists ::env(PICTURE_ONLY)] && $::env(PICTURE_ONLY) ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(PICTURE_ONLY) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  lappend options {Nets/Signal false} {Nets/Clock false}
}

set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}

# A close-up: the area in um, with only the named cells and the wires of the
# named nets, as for an ECO's changes
set resolution 0.15
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lappend arguments -area $::env(PICTURE_AREA)
  set resolution 0.02
  proc named {name patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![named [$inst getName] $::env(PICTURE_CELLS)]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![named [$net getName] $::env(PICTURE_NETS)]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
save_image -resolution $resolution {*}$arguments $::env(PICTURE_PNG)
