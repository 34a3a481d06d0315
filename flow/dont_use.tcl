# Barred cells of the stage, before its first repair (PRE_FLOORPLAN_TCL, PRE_DETAIL_ROUTE_TCL)
#
# The floorplan stage sizes cells and swaps their thresholds, and the detailed route stage runs the
# repair on extracted wires, and neither stage sets the list that make passes in DONT_USE_CELLS
# before it: without this, release 2.0's floorplan repair took 1,878 SLVT and 5,921 xp cells into the
# 1.2 GHz grade, which the later stages kept. The placement repair counts barred cells and stops on
# any (flow/repair_place.tcl).
set_dont_use $::env(DONT_USE_CELLS)
