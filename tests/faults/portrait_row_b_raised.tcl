# deliberate test bug: the whole of the portrait derivative's row B stands 10.8 um higher, 97.2 um
# above the core's south edge instead of the 86.4 um of Topix-MCW specification, Portrait derivative.
# ODB in the environment: the database to damage in place.
read_db $::env(ODB)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_slice\\\[(2|3)\\\]} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + round(10.8 * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus FIRM
  incr moved
}
if {$moved != 4} {
  error "$moved macros of slices 2 and 3 found, 4 expected"
}
puts "moved row B's four macros up by 10.8 um"
write_db $::env(ODB)
