# ECO 2 in metal only, last part: the spliced DEF read back into a database (ODB) at the fill stage
# Environment: LEFS (technology LEF first), DEF, ODB, MIN_LAYER and MAX_LAYER.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
puts "eco2: read $::env(DEF)"

# DEF carries no routing layers of the block: the flow's (MIN_LAYER to MAX_LAYER)
set block [ord::get_db_block]
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer $::env(MIN_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $::env(MAX_LAYER)] getRoutingLevel]

# DEF carries no dont_touch: the spares that the ECO left free, their tie nets and the revision
# field's ties get it again, so that a later repair or ECO step finds them as release 2.2 left them.
# The spare flops and the spares that the ECO took stay free.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z0-9]+_(.*)$} [$inst getName] -> part] || [string match dff* $part]} continue
  set out [expr {[string match tie* $part] ? "" : [$inst findITerm Y]}]
  if {$out ne "" && [$out getNet] ne "NULL"} continue
  $inst setDoNotTouch 1
  incr kept
}
foreach net [$block getNets] {
  if {[regexp {^spare_[a-z0-9]+_(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# the revision field's ties and their nets, as the floorplan stage set them
foreach inst [$block getInsts] {
  if {![string match {u_regs.u_revision.*} [string map {\\ {}} [$inst getName]]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
write_db $::env(ODB)
puts "eco2: dont_touch again on $kept free spare gates and ties"
