# ECO 2 in metal only, first part: the connections (Topix-MCW specification, Changes in metal only)
# Environment: ODB; OUT, the folder for eco2_patched.odb and .def, the changed nets (eco2_nets.txt)
# and the spares taken (eco2_spares.txt); REPORT, the record of the change; MAX_DISTANCE (um) bounds
# how far a spare may lie from the logic that it serves.
#
# The routed release-2.2 database. In metal only, no instance is added, removed, moved or resized.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set max_distance [expr {[info exists ::env(MAX_DISTANCE)] ? $::env(MAX_DISTANCE) : 60.0}]
set report [open $::env(REPORT) w]
proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

proc plain {name} { string map {\\ {}} $name }
proc um {value} { expr {$value / $::dbu} }

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# instances by plain name, and registers by their field and bit (NAME or NAME$suffix)
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [plain [$inst getName]] $inst
}
proc inst {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "eco2: no cell $name"
  }
  dict get $by_name $name
}
proc register {field} {
  global by_name
  set found {}
  dict for {name inst} $by_name {
    if {$name eq $field || [string first "$field\$" $name] == 0} {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] registers for $field"
  }
  lindex $found 0
}

# --- the record of what changes -------------------------------------------------------------------
set changed {}
set taken {}
proc touch {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: [plain [$inst getName]] has no pin $pin"
  }
  $iterm getNet
}
# moves a pin to a net: both nets change
proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach each [list $old $net] {
    if {$each ne "NULL"} {
      $each setDoNotTouch 0
      touch $each
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# --- spares ---------------------------------------------------------------------------------------
set groups {}
dict for {name inst} $by_name {
  if {[regexp {^spare_([a-z0-9]+)_} $name -> group]} {
    dict lappend groups $group $inst
  }
}
proc group_centre {group} {
  global groups
  set sx 0.0
  set sy 0.0
  foreach inst [dict get $groups $group] {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength [dict get $groups $group]]
  list [expr {$sx / $n}] [expr {$sy / $n}]
}
proc tie_net {group value} {
  set net [[ord::get_db_block] findNet spare_${group}_[expr {$value ? "hi" : "lo"}]]
  if {$net eq "NULL"} {
    error "eco2: group $group has no tie net for $value"
  }
  return $net
}

# The free spare of a kind (its master's name up to the drive, such as ao32) that adds the least wire:
# the Manhattan distance from its group to the load that it serves at X Y, and from its group to the
# nearest pin of each net that it joins (which is routed again whole, so the new branch starts
# there). Its group must lie within max_distance of X Y.
proc take {kind x y nets} {
  global groups taken max_distance
  set best ""
  set best_cost 1e9
  set best_d 0
  dict for {group insts} $groups {
    lassign [group_centre $group] gx gy
    set d [expr {hypot($gx - $x, $gy - $y)}]
    if {$d > $max_distance} continue
    set cost [expr {abs($gx - $x) + abs($gy - $y)}]
    foreach net $nets {
      set nearest 1e9
      foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set nearest [expr {min($nearest, abs($gx - $px) + abs($gy - $py))}]
      }
      if {$nearest < 1e9} {
        set cost [expr {$cost + $nearest}]
      }
    }
    if {$cost >= $best_cost} continue
    foreach inst $insts {
      set name [plain [$inst getName]]
      if {![regexp "^spare_${group}_${kind}_\\d+\$" $name] || [dict exists $taken $name]} continue
      set best $inst
      set best_cost $cost
      set best_d $d
      break
    }
  }
  if {$best eq ""} {
    error [format "eco2: no free spare %s within %.0f um of %.1f,%.1f" $kind $max_distance $x $y]
  }
  dict set taken [plain [$best getName]] [format "%.1f um from the load, %.1f um of added wire" $best_d $best_cost]
  # dont_touch comes off each spare that the change takes, before it is connected
  $best setDoNotTouch 0
  return $best
}

# A spare gate of KIND near a point, its input pins on the nets of PINS (a dict; 0 and 1 are the
# ties of the gate's own group) and its output on a new net NAME. Returns the new net.
proc gate {kind x y pins name} {
  set block [ord::get_db_block]
  set nets {}
  dict for {pin net} $pins {
    if {$net ni {0 1}} {
      lappend nets $net
    }
  }
  set inst [take $kind $x $y $nets]
  regexp {^spare_([a-z0-9]+)_} [plain [$inst getName]] -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $pins $pin]} {
      error "eco2: no net given for [plain [$inst getName]]/$pin"
    }
    set net [dict get $pins $pin]
    if {$net in {0 1}} {
      set net [tie_net $group $net]
    }
    if {[$iterm getNet] ne $net} {
      move $inst $pin $net
    }
  }
  set out [odb::dbNet_create $block eco2_$name]
  [$inst findITerm Y] connect $out
  touch $out
  note [format "  %-24s %-22s %s" eco2_$name [plain [$inst getName]] \
    [join [lmap {pin net} $pins { expr {$net in {0 1} ? "$pin=$net" : "$pin=[plain [$net getName]]"} }] " "]]
  return $out
}

# The true value of a register for logic near X Y: an inverter that its QN already drives within
# 20 um of X Y, or a spare inverter.
proc true_net {inst x y} {
  set qn [pin_net $inst QN]
  foreach iterm [$qn getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]] && ![string match spare_* [$load getName]]} {
      lassign [centre $load] lx ly
      if {hypot($lx - $x, $ly - $y) <= 20.0} {
        return [pin_net $load Y]
      }
    }
  }
  gate inv $x $y [dict create A $qn] "[regsub -all {[^A-Za-z0-9]+} [plain [$inst getName]] _]_true"
}

# --- the core reset's nets, with their polarity, from the bypass cell through buffers and inverters
proc reset_nets {} {
  set root [pin_net [inst u_core_reset.u_bypass] Y]
  set found [list [list $root 1]]
  set queue [list [list $root 1]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match spare_* [$load getName]]} continue
      if {[regexp {^(BUF|HB)} $master]} {
        set next [list [pin_net $load Y] $polarity]
      } elseif {[string match INV* $master]} {
        set next [list [pin_net $load Y] [expr {!$polarity}]]
      } else {
        continue
      }
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}
# The reset net of a polarity to tap near a point: of the nets whose driver lies within 30 um, the one
# with the fewest loads, since the ECO routes each tapped net again whole; else the nearest. Or {}.
proc reset_net {polarity x y} {
  set near {}
  set best {}
  set best_d 1e9
  foreach item [reset_nets] {
    lassign $item net value
    if {$value != $polarity} continue
    set loads 0
    set d 1e9
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] dx dy
        set d [expr {hypot($dx - $x, $dy - $y)}]
      } else {
        incr loads
      }
    }
    if {$d <= 30.0} {
      lappend near [list $loads $d $net]
    }
    if {$d < $best_d} {
      set best $net
      set best_d $d
    }
  }
  if {[llength $near]} {
    return [lindex [lsort -integer -index 0 [lsort -real -index 1 $near]] 0 2]
  }
  return $best
}

# the change (Topix-MCW interface, Release 2.3 (ECO 2))
note "ECO 2 on [file tail $::env(ODB)]: spares taken (output net, spare cell, input pins)"

# --- ID[1:0] -------------------------------------------------------------------------------------
# The load of revision bit 0 moves to the tie-low, and that of bit 1 to the tie-high, of the spare
# group nearest the load, so the field reads 0x02.
foreach {bit value} {0 0 1 1} {
  set tie ""
  foreach pattern [list "u_regs.u_revision.g_bit\[$bit\].g_one.u_tie" "u_regs.u_revision.g_bit\[$bit\].g_zero.u_tie"] {
    if {[dict exists $by_name $pattern]} {
      set tie [dict get $by_name $pattern]
    }
  }
  if {$tie eq ""} {
    error "eco2: no tie cell of revision bit $bit"
  }
  set old [pin_net $tie [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "H" : "L"}]]
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm getInst] eq $tie} continue
    # the tie of the other polarity in the group nearest the load
    lassign [centre [$iterm getInst]] lx ly
    set nearest ""
    set nearest_d 1e9
    dict for {group insts} $groups {
      lassign [group_centre $group] gx gy
      set d [expr {hypot($gx - $lx, $gy - $ly)}]
      if {$d < $nearest_d} {
        set nearest $group
        set nearest_d $d
      }
    }
    set target [tie_net $nearest $value]
    move [$iterm getInst] [[$iterm getMTerm] getName] $target
    incr loads
    note [format "  revision bit %d: load %s/%s to %s, %.1f um away" $bit [plain [[$iterm getInst] getName]] \
      [[$iterm getMTerm] getName] [$target getName] $nearest_d]
  }
  if {$loads == 0} {
    error "eco2: revision bit $bit has no load"
  }
  # the field's own tie keeps its place and its net, which has no load now and loses its wire
  note [format "  revision bit %d: %s left with no load on %s" $bit [plain [$tie getName]] [$old getName]]
}

# --- ADMIT_THRESHOLD's reset value, 160 to 192 ---------------------------------------------------
# On the data pin of each register, whose D is rst ? reset value : next value, bit 5 takes D & ~rst
# and bit 6 takes D | rst.
foreach {bit op} {5 clear 6 set} {
  set flop [register "u_regs.admit_threshold\[$bit\]"]
  lassign [centre $flop] x y
  set d [pin_net $flop D]
  if {$op eq "set"} {
    set rst [reset_net 1 $x $y]
    set out [gate or2 $x $y [dict create A $d B $rst] admit_threshold_${bit}_d]
  } else {
    set rst_n [reset_net 0 $x $y]
    if {$rst_n eq ""} {
      set rst_n [gate inv $x $y [dict create A [reset_net 1 $x $y]] reset_n]
    }
    set out [gate and2 $x $y [dict create A $d B $rst_n] admit_threshold_${bit}_d]
  }
  move $flop D $out
}

# --- the error of a write to a read-only word ----------------------------------------------------
# A write to word 0 (ID), 3 (FREE_CELLS) or 4 (STATUS) sets the error register with the decode
# ~w[9] & .. & ~w[3] & ((~w[2] & w[1] & w[0]) | (~w[1] & ~w[0])) & bus_write, added into its data pin
# (~mapped) by an AND-OR.
set err [register u_regs.bus_err]
lassign [centre $err] x y
set q {}
for {set i 0} {$i < 10} {incr i} {
  lappend q [pin_net [register "u_apb_bridge.hold_word\[$i\]"] QN]
}
set w0 [true_net [register "u_apb_bridge.hold_word\[0\]"] $x $y]
set w1 [true_net [register "u_apb_bridge.hold_word\[1\]"] $x $y]
set write [true_net [register u_apb_bridge.bus_write] $x $y]
# (~w2 & w1 & w0) | (~w1 & ~w0)
set low [gate ao32 $x $y [dict create A1 [lindex $q 2] A2 $w1 A3 $w0 B1 [lindex $q 1] B2 [lindex $q 0]] ro_low]
# ~w9 & ~w8 & ~w7
set high_a [gate oa222 $x $y [dict create A1 [lindex $q 9] A2 0 B1 [lindex $q 8] B2 0 C1 [lindex $q 7] C2 0] ro_high_a]
# ~w6 & ~w5 & ~w4
set high_b [gate ao33 $x $y [dict create A1 [lindex $q 6] A2 [lindex $q 5] A3 [lindex $q 4] B1 0 B2 0 B3 0] ro_high_b]
# ~w3 & low & bus_write
set write_low [gate oa332 $x $y [dict create A1 [lindex $q 3] A2 0 A3 0 B1 $low B2 0 B3 0 C1 $write C2 0] ro_write]
# error = ~mapped | (high_a & high_b & write_low)
set d [pin_net $err D]
set out [gate ao32 $x $y [dict create A1 $high_a A2 $high_b A3 $write_low B1 $d B2 1] bus_err_d]
move $err D $out

# --- the spare ties that still serve spares keep dont_touch; the record ----------------------------
foreach net [$block getNets] {
  if {[regexp {^spare_[a-z0-9]+_(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
note "spares taken, with the distance of their group from the load that they serve and the wire that they add:"
set spares [open $::env(OUT)/eco2_spares.txt w]
dict for {name d} $taken {
  note "  $name $d"
  puts $spares $name
}
close $spares

# the wires of every changed net come off; flow/eco2_route.tcl routes those nets alone
set nets [open $::env(OUT)/eco2_nets.txt w]
set count 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $nets $name
  incr count
}
close $nets
note "nets changed: $count (each loses its wire and is routed again where it has two pins or more)"
note "spares taken: [dict size $taken]"
write_db $::env(OUT)/eco2_patched.odb
write_def $::env(OUT)/eco2_patched.def
close $report
