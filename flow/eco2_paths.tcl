# Slack of the paths that ECO 2 touches, on one database
# Environment: ODB, SPEF, SDC, NETS (the ECO's list of changed nets; run on the release-2.2 database
# and on the ECO's, it gives the before and after), SLOW_LIBS, FAST_LIBS, PLATFORM_DIR and REPORT.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set report [open $::env(REPORT) w]
puts $report "paths through the nets of ECO 2 on [file tail [file dirname $::env(ODB)]]/[file tail $::env(ODB)], [file tail $::env(SDC)]"
puts $report [format "design: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
puts $report [format "%-48s %12s %12s" net "setup (SS)" "hold (FF)"]
set channel [open $::env(NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
# The worst setup path at the slow corner and the worst hold path at the fast corner through each
# net that the ECO changes (those of the start database that it keeps, and its new ones, which are
# not here on the start database), with the design's worst slacks above.
foreach name $names {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts $report [format "%-48s %12s %12s" $name "not here" ""]
    continue
  }
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set path [find_timing_paths -through $net -path_delay $delay -scene $corner -group_path_count 1]
    if {[llength $path]} {
      lappend slacks [format %.1f [get_property [lindex $path 0] slack]]
    } else {
      lappend slacks "untimed"
    }
  }
  puts $report [format "%-48s %12s %12s" $name {*}$slacks]
}
close $report
puts [read [open $::env(REPORT)]]
