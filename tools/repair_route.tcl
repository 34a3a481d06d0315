# After detailed routing: repair on the extracted wires in both modes, each change routed again

# The slice registers reach the macro inputs behind their clock gates about 35 ps before the
# macro clock at FF, so hold there was met on global routes and missed by a hair once extracted.
# The repair keeps 14 ps of hold: with 5 ps the release-2.1 layouts ended at +7.6 ps (1.0 GHz) and
# +9.6 ps (1.2 GHz) of sign-off hold at FF, under release 2.0's +9.0 and +9.8 ps, and sign-off read up
# to 0.8 ps less than the flow on the macro inputs. With 11 ps release 2.4's first 1.0 GHz layout
# (trial p24) ended at +12.6 ps of sign-off hold at FF, on flop-to-flop paths with no cell between,
# under the floor of +13.0 ps that release 2.1 set (+11.9 ps at 1.2 GHz). The margin is the layout's
# ROUTE_HOLD_MARGIN (flow/grades.mk): 14 ps for the landscape block, 16 ps for the portrait derivative,
# whose first layout (trial p25-4) ended at +14.2 ps in the flow and +12.8 ps in sign-off at FF, on a
# slice's write-data register into its macro.
source [file join [file dirname [info script]] .. flow modes.tcl]
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) -extract_args $extract_args

# The port budgets count from the register whose clock arrival is nearest the mean when the
# constraints are read. Read before extraction, that register's arrival lay 21 ps under the mean
# with extracted wires, which sign-off reads, so the repair above stopped on an output that sign-off
# passes with 10 ps to spare. The session now holds the repair's extracted wires: both modes are read
# again, and the repair runs once more against the budgets that sign-off checks.
source [file join [file dirname [info script]] .. flow modes.tcl]
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) -all_gains -extract_args $extract_args
