# Routed wire shapes

# Segments of a net's routed wire, as {layer x0 y0 x1 y1} in database units, vias left out
proc wire_segments {wire} {
  set segments {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $segments
}
