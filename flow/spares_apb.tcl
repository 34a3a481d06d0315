# After the global placement with the pins (POST_GLOBAL_PLACE_TCL): the APB spare group moves to the
# centre of the register unit's registers, and the APB-pins group to that of the APB slave's, as they
# now stand (flow/spares.tcl, spares_mode apb).
set ::spares_mode apb
source [file join [file dirname [info script]] spares.tcl]
