# the edges of the die that a pin touches
proc pin_edges {bterm die} {
  set bounds [$bterm getBBox]
  set edges {}
  if {[$bounds xMin] <= [$die xMin]} { lappend edges west }
  if {[$bounds xMax] >= [$die xMax]} { lappend edges east }
  if {[$bounds yMin] <= [$die yMin]} { lappend edges south }
  if {[$bounds yMax] >= [$die yMax]} { lappend edges north }
  return $edges
}
