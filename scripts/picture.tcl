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
save_image -resolution 0.15 {*}$arguments $::env(PICTURE_PNG)
