# Timing view of the routed block at one corner, and its abstract: LIBS, ODB, SDC, SPEF, CORNER,
# LIB and LEF (empty for none) in the environment. SDC is the mode's hand-off constraints without
# the input driving cell, which the model would otherwise count into every arc. Each corner runs in
# a session of its own, since with several corners loaded the fast view takes the slow
# clock-to-output.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

read_sdc $::env(SDC)
read_spef $::env(SPEF)

write_timing_model -library_name topix_mcw_$::env(CORNER) $::env(LIB)

if {$::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
