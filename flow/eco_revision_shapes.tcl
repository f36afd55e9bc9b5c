# Shapes of a routed wire, one list each: {segment LAYER X_MIN Y_MIN X_MAX Y_MAX}
# or {via VIA X Y}, where VIA is a tech via or a block via
proc wire_shapes {wire} {
  set shapes {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}
