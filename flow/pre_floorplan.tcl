# Before the floorplan stage's first repair (PRE_FLOORPLAN_TCL): the barred cells, and dont_touch on
# the revision field's tie cells, so that the stage's tie repair leaves each a cell of its own with its
# one multiplexer load (Topix-MCW specification, Spare cells and the revision field).
source [file join [file dirname [info script]] dont_use.tcl]

set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_regs.u_revision.*} [string map {\\ {}} [$inst getName]]]} continue
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr revision_ties
}
if {$revision_ties != 8} {
  error "revision field: $revision_ties tie cells found, 8 expected"
}
puts "revision field: 8 tie cells dont_touch"
