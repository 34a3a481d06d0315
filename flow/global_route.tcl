# Before global routing: capacity kept back on each layer, and both modes for the repair on the routes

# The read bus crosses the macro row on M5 and M6 over the macros, where no cell needs room for its
# pins, so the upper layers keep back less than the platform's quarter.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05

# Wires are estimated before the constraints are read, so that the port budgets count from a register
# near the mean arrival with wires (see repair_cts.tcl); the flow estimates them again on the routes.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] modes.tcl]
