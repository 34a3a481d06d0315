# Spare groups of a placed or routed database: groups, cells and area, their placement status and
# dont_touch, and the distance from each register to the centre of its nearest group, by region.
#   ODB=... REPORT=... $(PNR) flow/report_spares.tcl
# Regions: the channels (inside the row of data macros, between them) and the standard-cell area
# (the rest of the core). The APB slave and the register unit's registers other than the event
# registers and counters (which spread over the west of the die) are also given against the APB group.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set groups {}
set cells 0
set area 0.0
set flops 0
set problems {}
set data_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend data_macros [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  if {![regexp {^spare_([a-z0-9]+)_(.*)$} [$inst getName] -> group part]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  dict lappend groups $group [centre $inst]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus], not FIXED"
  }
  if {$part eq "dff"} {
    incr flops
    if {[$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is dont_touch"
    }
  } elseif {![$inst isDoNotTouch]} {
    lappend problems "[$inst getName] is not dont_touch"
  }
}
if {![dict size $groups]} {
  error "spares report: no spare group in $::env(ODB)"
}

set centres {}
dict for {group points} $groups {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  dict set centres $group [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

set row_lx [tcl::mathfunc::min {*}[lmap rect $data_macros { lindex $rect 0 }]]
set row_ux [tcl::mathfunc::max {*}[lmap rect $data_macros { lindex $rect 2 }]]
set row_uy [tcl::mathfunc::max {*}[lmap rect $data_macros { lindex $rect 3 }]]

proc nearest {x y {only ""}} {
  global centres
  set best 1e9
  set best_group ""
  dict for {group point} $centres {
    if {$only ne "" && $group ne $only} continue
    set d [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$d < $best} {
      set best $d
      set best_group $group
    }
  }
  list $best $best_group
}

set distances {channels {} {standard-cell area} {} {APB slave and register unit, to the APB group} {}}
set worst {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master] || [string match spare_* [$inst getName]]} continue
  lassign [centre $inst] x y
  set region [expr {$x > $row_lx && $x < $row_ux && $y < $row_uy ? "channels" : "standard-cell area"}]
  lassign [nearest $x $y] d group
  dict lappend distances $region $d
  if {![dict exists $worst $region] || $d > [lindex [dict get $worst $region] 0]} {
    dict set worst $region [list $d [string map {\\ {}} [$inst getName]] $group]
  }
  set name [string map {\\ {}} [$inst getName]]
  if {([string match u_regs.* $name] && ![string match u_regs.count* $name] && ![string match u_regs.event_q* $name]) \
      || [string match u_apb_bridge.* $name]} {
    set region {APB slave and register unit, to the APB group}
    lassign [nearest $x $y apb] d group
    dict lappend distances $region $d
    if {![dict exists $worst $region] || $d > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $d $name $group]
    }
  }
}

set out [open $::env(REPORT) w]
puts $out [format "spare groups: %d, cells %d (%d flops), area %.2f um2" [dict size $groups] $cells $flops $area]
puts $out "distance from each register to the centre of its nearest group (um):"
puts $out [format "  %-50s %7s %7s %7s %7s %9s" region registers median p95 max "over 20"]
dict for {region list} $distances {
  set sorted [lsort -real $list]
  set n [llength $sorted]
  if {!$n} continue
  set over [llength [lsearch -all -exact -inline [lmap d $sorted { expr {$d > 20.0} }] 1]]
  puts $out [format "  %-50s %7d %7.1f %7.1f %7.1f %9d" $region $n [lindex $sorted [expr {$n / 2}]] \
    [lindex $sorted [expr {int(0.95 * ($n - 1))}]] [lindex $sorted end] $over]
}
puts $out "farthest register of each region:"
dict for {region item} $worst {
  lassign $item d name group
  puts $out [format "  %-50s %6.1f um  %s (group %s)" $region $d $name $group]
}
if {[llength $problems]} {
  puts $out "spares report: FAIL, [llength $problems] spare cells out of their placement or dont_touch:"
  foreach problem $problems {
    puts $out "  $problem"
  }
} else {
  puts $out "spares report: every gate and tie FIXED and dont_touch, every flop FIXED and free"
}
close $out
puts [read [open $::env(REPORT)]]
if {[llength $problems]} {
  exit 1
}
