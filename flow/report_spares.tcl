# Spare groups of a placed, routed or ECO database: groups, cells and area, and the distance from
# each register to the centre of its nearest group, by region; and a check of every spare and of the
# revision field's ties. Every spare is FIXED with its master (the mix of flow/spare_mix.tcl, SDFHx1,
# the ties). A gate is taken once its output has a net, and must then be free of dont_touch; a free
# gate is dont_touch with every input on its group's tie nets. Ties and tie nets are dont_touch, and
# each tie drives its group's net. Flops are never dont_touch; one whose D has left the tie-low is
# taken. The revision ties and their nets are dont_touch. Exits 1 on any problem.
#   ODB=... REPORT=... $(PNR) flow/report_spares.tcl
# Regions: the channels (inside the row of data macros, between them) and the standard-cell area
# (the rest of the core). The register unit's registers other than the event registers and counters
# (which spread over the west of the die) are also given against the APB group, and the APB slave's
# against the APB-pins group. Every register of the channels and the standard-cell area must lie within
# 25 um of the centre of its nearest group (Topix-MCW specification, Spare groups); one farther is a
# problem.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

source [file join [file dirname [info script]] spare_mix.tcl]
set gate_masters [dict keys $spare_mix]

set groups {}
set cells 0
set area 0.0
set flops 0
set used {}
set problems {}
set data_macros {}
proc problem {text} {
  global problems
  lappend problems $text
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend data_macros [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set name [$inst getName]
  if {[string match {u_regs.u_revision.*} [string map {\\ {}} $name]] && [string match TIE* [$master getName]]} {
    if {![$inst isDoNotTouch]} {
      problem "revision tie $name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
        problem "the net of revision tie $name is not dont_touch"
      }
    }
    continue
  }
  if {![regexp {^spare_([a-z0-9]+)_(.*)$} $name -> group part]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  dict lappend groups $group [centre $inst]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    problem "$name is [$inst getPlacementStatus], not FIXED"
  }
  set low [$block findNet spare_${group}_lo]
  set high [$block findNet spare_${group}_hi]
  if {[string match dff* $part]} {
    # a flop: never dont_touch; taken once its D leaves the tie-low
    incr flops
    if {[$master getName] ne "SDFHx1_ASAP7_75t_R"} {
      problem "$name is a [$master getName]"
    }
    if {[$inst isDoNotTouch]} {
      problem "$name is dont_touch"
    }
    if {[[$inst findITerm D] getNet] ne $low} {
      dict set used $name flop
    }
  } elseif {[string match tie?? $part]} {
    # a tie: dont_touch, driving its group's tie net
    set expected [expr {$part eq "tielo" ? $low : $high}]
    if {![$inst isDoNotTouch]} {
      problem "$name is not dont_touch"
    }
    set out [lindex [lmap iterm [$inst getITerms] { expr {[$iterm getSigType] eq "SIGNAL" ? [$iterm getNet] : [continue]} }] 0]
    if {$out ne $expected} {
      problem "$name does not drive spare_${group}_[expr {$part eq "tielo" ? "lo" : "hi"}]"
    }
  } else {
    # a gate: taken once its output has a net, and then free of dont_touch; else dont_touch, every
    # input on its group's ties, the output open
    if {[$master getName] ni $gate_masters} {
      problem "$name is a [$master getName], not a master of the spare mix"
    }
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
      dict set used $name gate
      if {[$inst isDoNotTouch]} {
        problem "$name is taken and still dont_touch"
      }
    } else {
      if {![$inst isDoNotTouch]} {
        problem "$name is free and not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        if {[$iterm getNet] ni [list $low $high]} {
          problem "$name/[[$iterm getMTerm] getName] is free and off its group's ties"
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[a-z0-9]+_(lo|hi)$} [$net getName]] && ![$net isDoNotTouch]} {
    problem "tie net [$net getName] is not dont_touch"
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

set register_unit {register unit, to the APB group}
set apb_slave {APB slave, to the APB-pins group}
set distances [dict create channels {} {standard-cell area} {} $register_unit {} $apb_slave {}]
set worst {}
proc record_distance {region d group name} {
  global distances worst
  dict lappend distances $region $d
  if {![dict exists $worst $region] || $d > [lindex [dict get $worst $region] 0]} {
    dict set worst $region [list $d $name $group]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master] || [string match spare_* [$inst getName]]} continue
  lassign [centre $inst] x y
  set name [string map {\\ {}} [$inst getName]]
  set region [expr {$x > $row_lx && $x < $row_ux && $y < $row_uy ? "channels" : "standard-cell area"}]
  record_distance $region {*}[nearest $x $y] $name
  if {[string match u_regs.* $name] && ![string match u_regs.g_counter* $name] && ![string match u_regs.event_q* $name]} {
    record_distance $register_unit {*}[nearest $x $y apb] $name
  }
  if {[string match u_apb_bridge.* $name]} {
    record_distance $apb_slave {*}[nearest $x $y apbpins] $name
  }
}

# the specification's bound on the distance from any register to its nearest group
set bound 25.0
foreach region {channels {standard-cell area}} {
  if {![dict exists $worst $region]} continue
  set over [llength [lsearch -all -exact -inline [lmap d [dict get $distances $region] { expr {$d > $bound} }] 1]]
  if {$over} {
    lassign [dict get $worst $region] d name group
    problem [format "%d registers of the %s over %.0f um from their nearest group, the farthest %s at %.1f um (group %s)" \
      $over $region $bound $name $d $group]
  }
}

set out [open $::env(REPORT) w]
puts $out [format "spare groups: %d, cells %d (%d flops), area %.2f um2; %d taken (%s)" [dict size $groups] \
  $cells $flops $area [dict size $used] [join [dict keys $used] ", "]]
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
  puts $out "spares report: FAIL, [llength $problems] problems with the spares or the revision ties:"
  foreach problem $problems {
    puts $out "  $problem"
  }
} else {
  puts $out "spares report: PASS, every spare FIXED with its master; free gates and ties dont_touch on their group's ties, taken ones free of it; flops free; revision ties dont_touch; every register within 25 um of a group"
}
close $out
puts [read [open $::env(REPORT)]]
if {[llength $problems]} {
  exit 1
}
