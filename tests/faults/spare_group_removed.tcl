# deliberate test bug: the cells of the first channel group (c00) are removed, so that the registers
# of its corridor segment lie farther than 25 um from any group (Topix-MCW specification, Spare
# groups). ODB in the environment: the database to damage in place.
read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
foreach net [list spare_c00_lo spare_c00_hi] {
  if {[$block findNet $net] ne "NULL"} {
    [$block findNet $net] setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_c00_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  error "no cell of group c00"
}
puts "removed the $removed cells of group c00"
write_db $::env(ODB)
