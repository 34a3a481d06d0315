# deliberate test bug: a signal net gets a wire on M8, which only the supply grid may use.
# ODB in the environment: the database to damage in place.
read_db $::env(ODB)
set block [ord::get_db_block]
set net [[$block findBTerm "rd_valid"] getNet]
set layer [[ord::get_db_tech] findLayer M8]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer 10000 10000 20000 10576 STRIPE
puts "planted a wire on M8 in net [$net getName]"
write_db $::env(ODB)
