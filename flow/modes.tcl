# Both modes against the built tree, each at both corners: the flow's functional constraints, which
# leave scan_en free, and scan shift, whose reset bypass and tester budgets have hold checks of
# their own

# Port delays count from the mean clock arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
read_sdc -mode func $::env(TIMING_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
# A hook may read both modes again later in the same session (repair_route.tcl): the scenes stay.
if {![info exists ::shift_scenes]} {
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set ::shift_scenes 1
}
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
