# Spare cell groups, made after the first global placement and before scan stitching
# (Topix-MCW specification, Spare cells and the revision field)
# The flow sources its hooks inside a procedure: the variables that the procedures below share are
# global.
global block dbu pitch keepout nudge group_width tie_lo_master tie_hi_master flop_master spare_mix \
  data_row core_lx core_ly core_ux core_uy macros data_macros blocked taken rows clock_net apb_clock_net scan_en_net \
  groups cells area macro_rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] spare_mix.tcl]

# a regular grid over the standard-cell area, about 30 um apart
set pitch 30.0
# keep-out around a macro, and how far a grid site may move to leave it (um)
set keepout 2.0
set nudge 10.0
# a group's cells fill rows up to this width (um)
set group_width 3.6
set tie_lo_master TIELOx1_ASAP7_75t_R
set tie_hi_master TIEHIx1_ASAP7_75t_R
set flop_master SDFHx1_ASAP7_75t_R

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# macros and hard placement blockages, each as {lx ly ux uy} in um
set macros {}
set data_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend macros $rect
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend data_macros $rect
  }
}
set blocked {}
foreach rect $macros {
  lassign $rect lx ly ux uy
  lappend blocked [list [expr {$lx - $keepout}] [expr {$ly - $keepout}] [expr {$ux + $keepout}] [expr {$uy + $keepout}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside {x y rects} {
  foreach rect $rects {
    lassign $rect lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return 1
    }
  }
  return 0
}

# the nearest free point within the nudge distance, in steps of 1 um along x and y, or {}
proc free_point {x y} {
  global blocked nudge core_lx core_ly core_ux core_uy
  for {set step 0} {$step <= $nudge} {incr step} {
    foreach {dx dy} [list 0 $step 0 -$step $step 0 -$step 0] {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {$px < $core_lx + 2 || $px > $core_ux - 2 || $py < $core_ly + 1 || $py > $core_uy - 1} continue
      if {![inside $px $py $blocked]} {
        return [list $px $py]
      }
    }
  }
  return {}
}

# Site occupancy: fixed instances (taps, end caps, macros) and the spares placed so far.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {lx ly ux uy} {
  global taken
  foreach rect $taken {
    lassign $rect tlx tly tux tuy
    if {$lx < $tux && $ux > $tlx && $ly < $tuy && $uy > $tly} {
      return 1
    }
  }
  return 0
}

# rows by their y origin (dbu), for the row search
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}

# the first legal x (dbu) at or after x in a row for a width (dbu), or -1
proc legal_x {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + int(ceil(double(max($x, [$box xMin]) - $origin) / $site)) * $site}]
  set ly [$box yMin]
  set uy [$box yMax]
  while {$x + $width <= [$box xMax]} {
    if {![overlaps $x $ly [expr {$x + $width}] $uy]} {
      return $x
    }
    set x [expr {$x + $site}]
  }
  return -1
}

# rows that cover x, nearest to y first
proc rows_near {x y} {
  global rows
  set keyed {}
  foreach row $rows {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend keyed [list [expr {abs($centre - $y)}] $row]
  }
  lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}

# Places the masters of a group from {x y} (um), filling rows of up to group_width and going on to
# the next nearest row. Returns the instances.
proc place_group {name x y masters} {
  global block taken group_width
  set x0 [dbu [expr {$x - $group_width / 2}]]
  set limit [dbu $group_width]
  set placed {}
  set queue $masters
  foreach row [rows_near [dbu $x] [dbu $y]] {
    if {![llength $queue]} break
    set cursor $x0
    while {[llength $queue]} {
      lassign [lindex $queue 0] inst_name master
      set width [$master getWidth]
      set at [legal_x $row $cursor $width]
      if {$at < 0 || $at + $width > $x0 + $limit} break
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block $master $inst_name]
      }
      $inst setPlacementStatus PLACED
      $inst setOrient [$row getOrient]
      $inst setLocation $at [lindex [$row getOrigin] 1]
      # FIRM in the database is FIXED in DEF
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend placed $inst
      set cursor [expr {$at + $width}]
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue]} {
    error "spares: group $name has no room near [format %.1f,%.1f $x $y]"
  }
  return $placed
}

set db [ord::get_db]
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no master $name"
  }
  return $found
}

set clock_net [[$block findBTerm clk] getNet]
set apb_clock_net [[$block findBTerm pclk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $apb_clock_net eq "NULL" || $scan_en_net eq "NULL"} {
  error "spares: clk, pclk or scan_en has no net"
}

# one group: gates of the mix (each kind NUMBER times, or once in a small group), a flop and ties
proc make_group {name x y small} {
  global block spare_mix tie_lo_master tie_hi_master flop_master clock_net apb_clock_net scan_en_net
  set masters {}
  dict for {gate number} $spare_mix {
    if {$small} { set number 1 }
    regexp {^([A-Z0-9]+?)x} $gate -> kind
    set kind [string tolower $kind]
    for {set n 0} {$n < $number} {incr n} {
      lappend masters [list spare_${name}_${kind}_$n [master $gate]]
    }
  }
  lappend masters [list spare_${name}_dff [master $flop_master]]
  # the APB group's second flop is on pclk, for a change in the APB slave
  if {$name eq "apb"} {
    lappend masters [list spare_${name}_dff_pclk [master $flop_master]]
  }
  lappend masters [list spare_${name}_tielo [master $tie_lo_master]]
  lappend masters [list spare_${name}_tiehi [master $tie_hi_master]]
  set insts [place_group $name $x $y $masters]

  set low [odb::dbNet_create $block spare_${name}_lo]
  set high [odb::dbNet_create $block spare_${name}_hi]
  [[$block findInst spare_${name}_tielo] findITerm L] connect $low
  [[$block findInst spare_${name}_tiehi] findITerm H] connect $high
  # Gates and ties carry dont_touch (instances and tie nets), so that no repair, buffer removal or
  # tie repair touches them.
  foreach inst $insts {
    set inst_name [$inst getName]
    # A flop is FIXED only: a dont_touch flop stops the scan stitching and the tree builder. Its D is
    # tied low, SE is on scan_en and its clock pin on clk (the APB group's second on pclk), a sink of
    # the free-running tree; the location stitcher, which runs after this script, puts it into its
    # region's chain (the pclk flop into the APB slave's chain).
    if {$inst_name in [list spare_${name}_dff spare_${name}_dff_pclk]} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_en_net
      [$inst findITerm CLK] connect [expr {[string match *_pclk $inst_name] ? $apb_clock_net : $clock_net}]
      continue
    }
    if {[string match *_tie?? $inst_name]} {
      $inst setDoNotTouch 1
      continue
    }
    # inputs alternately on the tie-low and the tie-high, by pin; the output stays unconnected
    set pin 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      $iterm connect [expr {$pin % 2 ? $high : $low}]
      incr pin
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return $insts
}

set groups {}
set cells 0
set area 0.0
proc record {name kind insts} {
  global groups cells area
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set n [llength $insts]
  lappend groups [list $name $kind [um [expr {$sum_x / $n}]] [um [expr {$sum_y / $n}]] $n]
}

# The APB group stands at the centre of the register unit's registers other than its event registers
# and counters (which spread over the west of the die): its read-data register, configuration,
# error and handshake registers, beside the register read multiplexer. The APB-pins group stands at
# the centre of the APB slave's registers, which sit by the APB pins on the south edge. After the
# first global placement, which has no pins yet, each takes a first place there; after the global
# placement with the pins (spares_mode apb, flow/spares_apb.tcl) each moves to its centre again.
proc register_unit_register {name} {
  expr {[string match u_regs.* $name] && ![string match u_regs.g_counter* $name] && ![string match u_regs.event_q* $name]}
}
proc apb_slave_register {name} {
  string match u_apb_bridge.* $name
}

# the free point nearest the centre of the registers that TEST accepts
proc register_anchor {test what} {
  global block
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![$test [string map {\\ {}} [$inst getName]]]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spares: no register of $what to place a group by"
  }
  set point [free_point [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
  if {![llength $point]} {
    error "spares: no free site near $what"
  }
  return $point
}

# Moves a placed group to a new point: its cells leave the occupancy and take the same masters there.
proc move_group {name test what} {
  global block taken
  set group {}
  foreach inst [$block getInsts] {
    if {[string match spare_${name}_* [$inst getName]]} {
      lappend group [list [$inst getName] [$inst getMaster]]
      set box [$inst getBBox]
      set taken [lsearch -all -inline -not -exact $taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {![llength $group]} {
    error "spares: no group $name to move"
  }
  set point [register_anchor $test $what]
  place_group $name {*}$point $group
  puts [format "spares: group %s (%d cells) moved to %.2f %.2f, the centre of %s" $name [llength $group] {*}$point $what]
}

if {[info exists ::spares_mode] && $::spares_mode eq "apb"} {
  move_group apb register_unit_register "the register unit's registers"
  move_group apbpins apb_slave_register "the APB slave's registers"
  return
}

# The row of data macros, with its channels, keeps its grid sites out: each channel has groups of
# its own, and a grid site moved into a channel would crowd it.
set row_lx [tcl::mathfunc::min {*}[lmap rect $data_macros { lindex $rect 0 }]]
set row_ly [tcl::mathfunc::min {*}[lmap rect $data_macros { lindex $rect 1 }]]
set row_ux [tcl::mathfunc::max {*}[lmap rect $data_macros { lindex $rect 2 }]]
set row_uy [tcl::mathfunc::max {*}[lmap rect $data_macros { lindex $rect 3 }]]
set data_row [list [expr {$row_lx - $keepout}] [expr {$row_ly - $keepout}] [expr {$row_ux + $keepout}] \
  [expr {$row_uy + $keepout}]]

# grid groups
set columns [expr {max(1, round(($core_ux - $core_lx) / $pitch))}]
set lines [expr {max(1, round(($core_uy - $core_ly) / $pitch))}]
set step_x [expr {($core_ux - $core_lx) / $columns}]
set step_y [expr {($core_uy - $core_ly) / $lines}]
set skipped 0
set index 0
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_lx + ($i + 0.5) * $step_x}]
    set y [expr {$core_ly + ($j + 0.5) * $step_y}]
    # A site inside the data macros' area within half a step of its north edge moves just north of
    # it, so that the band's south edge keeps its groups. In the landscape block no site is that close
    # (the nearest lies 16 um under the row's keep-out, with a half step of 14 um); in the portrait
    # derivative the sites 10 um under row B's keep-out move, and the registers at the band's south
    # edge were 25.2 um from a group without them (trial p25-3).
    set row_top [lindex $data_row 3]
    if {[inside $x $y [list $data_row]] && $row_top - $y < $step_y / 2} {
      set y [expr {$row_top + 1.0}]
    }
    set point [free_point $x $y]
    if {[inside $x $y [list $data_row]] || ![llength $point] || [inside {*}$point [list $data_row]]} {
      incr skipped
      continue
    }
    set name [format g%02d $index]
    incr index
    record $name grid [make_group $name {*}$point 0]
  }
}

# Channel groups: two in each channel between data macros of one row, at mid-width and at one and
# three quarters of the height that the facing edges share. The channels are 84 um deep, and it takes
# two groups to keep every register in them within about 21 um of one. The landscape block has one
# row of data macros; the portrait derivative two, row A and row B, taken from the south, so that a
# corridor holds two groups in each row's segment.
set macro_rows {}
foreach rect $data_macros {
  dict lappend macro_rows [lindex $rect 1] $rect
}
set channel 0
foreach row_y [lsort -real [dict keys $macro_rows]] {
  set row_macros [lsort -real -index 0 [dict get $macro_rows $row_y]]
  for {set m 1} {$m < [llength $row_macros]} {incr m} {
    lassign [lindex $row_macros [expr {$m - 1}]] alx aly aux auy
    lassign [lindex $row_macros $m] blx bly bux buy
    if {$blx - $aux < 4.0} continue
    set x [expr {($aux + $blx) / 2}]
    set bottom [expr {max($aly, $bly)}]
    set top [expr {min($auy, $buy)}]
    foreach quarter {1 3} {
      set y [expr {$bottom + $quarter * ($top - $bottom) / 4.0}]
      set name [format c%02d $channel]
      incr channel
      record $name channel [make_group $name $x $y 1]
    }
  }
}

record apb apb [make_group apb {*}[register_anchor register_unit_register "the register unit's registers"] 0]
# The APB-pins group has no pclk flop: the stitcher takes only the APB group's into the APB slave's chain.
record apbpins apbpins [make_group apbpins {*}[register_anchor apb_slave_register "the APB slave's registers"] 0]

puts [format "spares: %d groups (%d grid, %d channel, APB, APB pins), %d cells, %.2f um2; %d grid sites on macros skipped" \
        [llength $groups] $index $channel $cells $area $skipped]
foreach group $groups {
  lassign $group name kind x y n
  puts [format "spares: group %-7s %-7s at %7.2f %7.2f, %2d cells" $name $kind $x $y $n]
}
