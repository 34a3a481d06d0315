# Setup repair on the placement, after the design repair, with a margin kept for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns 100

# barred cells left in the placement
set barred 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      incr barred
      break
    }
  }
}
puts "placement repair: $barred barred cells"
if {$barred > 0} {
  error "placement repair: $barred cells match DONT_USE_CELLS"
}
