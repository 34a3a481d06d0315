# After detailed routing: repair on the extracted wires in both modes, each change routed again

# The slice registers reach the macro inputs behind their clock gates about 35 ps before the
# macro clock at FF, so hold there was met on global routes and missed by a hair once extracted.
# The repair keeps 11 ps of hold, 1 ps over the earlier stages' margin: with 5 ps the release-2.1
# layouts ended at +7.6 ps (1.0 GHz) and +9.6 ps (1.2 GHz) of sign-off hold at FF, under release
# 2.0's +9.0 and +9.8 ps, and sign-off read up to 0.8 ps less than the flow on the macro inputs.
source [file join [file dirname [info script]] .. flow modes.tcl]
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
repair_routed_timing -hold_margin 11 -extract_args $extract_args

# The port budgets count from the register whose clock arrival is nearest the mean when the
# constraints are read. Read before extraction, that register's arrival lay 21 ps under the mean
# with extracted wires, which sign-off reads, so the repair above stopped on an output that sign-off
# passes with 10 ps to spare. The session now holds the repair's extracted wires: both modes are read
# again, and the repair runs once more against the budgets that sign-off checks.
source [file join [file dirname [info script]] .. flow modes.tcl]
repair_routed_timing -hold_margin 11 -all_gains -extract_args $extract_args
