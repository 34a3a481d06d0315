# deliberate test bug: one macro of the portrait derivative's row B stands 2.16 um higher than the
# others, so that row B is no longer one row (Topix-MCW specification, Portrait derivative).
# ODB in the environment: the database to damage in place.
read_db $::env(ODB)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[string match {g_slice\\\[3\\\]*g_bank\\\[1\\\]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "no macro of slice 3, bank 1"
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + round(2.16 * [$block getDbUnitsPerMicron])}]
$moved setPlacementStatus FIRM
puts "moved [$moved getName] up by 2.16 um"
write_db $::env(ODB)
