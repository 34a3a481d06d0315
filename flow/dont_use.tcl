# Barred cells of the stage, before its first repair (PRE_FLOORPLAN_TCL, PRE_DETAIL_ROUTE_TCL)
#
# The floorplan stage sizes cells and swaps their thresholds, and the detailed route stage runs the
# repair on extracted wires, and neither stage sets the list that make passes in DONT_USE_CELLS
# before it: without this, release 2.0's floorplan repair took 1,878 SLVT and 5,921 xp cells into the
# 1.2 GHz grade, which the later stages kept. The placement repair counts barred cells and stops on
# any (flow/repair_place.tcl).
set_dont_use $::env(DONT_USE_CELLS)

# Slew buffers of the global route's repair keep their masters through the repair on extracted wires
# where ROUTE_KEEP_SLEW_BUFFERS is 1 (flow/grades.mk). In the 1.2 GHz grade of release 2.6 that repair
# swapped the buffer that drives the test_mode net to the core reset synchronizer, 160 um from the
# test pins, for an HB1xp67 delay cell, and sign-off read 0.456 ns of slew at its end at SS, against
# 0.32 ns (trial t26-5). The net is constant in both modes, so no timing check held the swap back.
if {[info exists ::env(ROUTE_KEEP_SLEW_BUFFERS)] && $::env(ROUTE_KEEP_SLEW_BUFFERS) == 1} {
  set slew_buffers [get_cells -quiet load_slew*]
  if {[llength $slew_buffers] > 0} {
    set_dont_touch $slew_buffers
    puts "slew buffers kept as built: [llength $slew_buffers]"
  }
}
