# Functional ECO: the patch of scripts/eco_cone.py made on the routed release database
# The environment gives ODB (the routed database), PATCH (the cone file), OUT (the results folder),
# SLOW_LIBS and FAST_LIBS, SDC (the flow's constraints), DONT_USE (the flow's barred cells after the
# clock tree), PLATFORM_DIR, FILL_CELLS, ROUTE_ARGS (words
# for detailed_route), SETUP_MARGIN and HOLD_MARGIN (ps, for the repair of the new logic) and PREFIX
# (the names of the patch's cells and nets begin with it).

# --- the routed database, timed at both corners against its built tree ---------------------------
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
foreach pattern $::env(DONT_USE) {
  set cells [get_lib_cells -quiet $pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] layer_rc.tcl]
source $::env(PATCH)
set ::prefix $::env(PREFIX)
set report [open $::env(OUT)/eco.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}
# A net of the patch: a new net by its name, an input port's net (port:NAME), or the net on a pin of
# a register, clock gate or macro of the routed database (pin:CELL/PIN), which gets a net if it has
# none.
proc net {name} {
  set block [ord::get_db_block]
  if {[regexp {^port:(.*)$} $name -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no net on port $port"
    }
    return [$bterm getNet]
  }
  if {[regexp {^pin:(.*)/([^/]+)$} $name -> cell pin]} {
    set iterm [[inst $cell] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin on $cell"
    }
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block "$::prefix[string map {/ _} $name]"]
    }
    return [$iterm getNet]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# the start: every cell's place and status, and the pins of every net, to find what the ECO changes
set start_cells {}
foreach cell [$block getInsts] {
  dict set start_cells [$cell getName] [list [$cell getLocation] [$cell getPlacementStatus] [$cell isDoNotTouch]]
}
proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [pin_set $net]
  }
}
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# The filler cells leave; the new cells take their room, and the fill goes back at the end.
set fillers 0
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $cell
    incr fillers
  }
}
note "eco: $fillers filler and decap cells taken out"

global_route -start_incremental

# --- netlist ------------------------------------------------------------------------------------
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach name $eco_inputs {
  net $name
}

proc connect {cell pins} {
  foreach {pin name} $pins {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [[$cell getMaster] getName] has no pin $pin"
    }
    $iterm connect [net $name]
    touch [net $name]
  }
}

set added {}
foreach gate $eco_gates {
  lassign $gate name master pins
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  connect $cell $pins
  lappend added $cell
}

# A changed register of the same unit gives the new flops their scan enable, and the unit's
# read-data clock gate gives the new clock gate its place on the tree.
set reference_flop [inst [lindex [lindex $eco_moves 0] 0]]
set scan_enable [pin_net $reference_flop SE]
set sibling_gate ""
foreach cell [$block getInsts] {
  if {[string match ICG* [[$cell getMaster] getName]] && [string match [lindex [split [$reference_flop getName] .] 0].* [$cell getName]]} {
    if {$sibling_gate eq "" || [string match *read_gate* [$cell getName]]} {
      set sibling_gate $cell
    }
  }
}
if {$sibling_gate eq ""} {
  error "eco: no clock gate in the unit of [$reference_flop getName]"
}
note "eco: scan enable from [$reference_flop getName], clock from [$sibling_gate getName]/CLK"

# New registers: every flop becomes its scan twin (SDFH, with the same QN), the clock gate takes its
# clock from the tree beside its sibling.
set new_flops {}
set new_gates {}
foreach register $eco_registers {
  lassign $register name master pins
  # a name's brackets are escaped in the database, as the netlist reader leaves them
  set name [string map {[ \\[ ] \\]} $name]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    set cell [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    connect $cell $pins
    [$cell findITerm SE] connect $scan_enable
    touch $scan_enable
    lappend new_flops $cell
  } elseif {[string match ICG* $master]} {
    # The gate drives its flops without a buffer, so it takes the drive of ICGx4, which keeps the
    # clock slew at its flops near the tree's.
    regsub {^ICGx[0-9p]+(DC)?_} $master ICGx4_ master
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    connect $cell [dict remove $pins CLK SE]
    set tree [pin_net $sibling_gate CLK]
    [$cell findITerm CLK] connect $tree
    [$cell findITerm SE] connect [pin_net $sibling_gate SE]
    touch $tree
    touch [pin_net $sibling_gate SE]
    lappend new_gates $cell
  } else {
    error "eco: no rule for a new register of $master ($name)"
  }
  lappend added $cell
}

# changed registers take their new next state
set moved_from {}
foreach move $eco_moves {
  lassign $move name pin new_net
  set iterm [[inst $name] findITerm $pin]
  set old [$iterm getNet]
  touch $old
  lappend moved_from $old
  $iterm disconnect
  $iterm connect [net $new_net]
}

# Dead logic: a gate whose outputs drive nothing goes, and its input nets are looked at again.
proc is_gate {cell} {
  set master [$cell getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL)} [$master getName]]}
}
set removed {}
set queue $moved_from
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net getBTerms] ne ""} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![is_gate $driver]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] > 1 || [$other getBTerms] ne ""} {
        set busy 1
      }
    }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
      if {![$iterm isOutputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  lappend queue {*}$inputs
}
# nets left with no pin at all
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getITerms] eq "" && [$net getBTerms] eq ""} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}
note "eco: [llength $removed] dead gates removed, $emptied nets left empty and removed"
set removed_file [open $::env(OUT)/eco_removed.txt w]
puts $removed_file [join $removed \n]
close $removed_file

# --- scan: the new flops join the chain of the flop nearest to them, ahead of it ----------------
proc center {cell} {
  set box [$cell getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# --- placement: each new cell starts at the mean place of the placed cells it connects to ----------
set placed {}
foreach cell [$block getInsts] {
  dict set placed [$cell getName] 1
}
foreach cell $added {
  dict unset placed [$cell getName]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach cell $added {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $cell || ![dict exists $placed [$neighbour getName]]} continue
        lassign [center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $cell setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $cell setPlacementStatus PLACED
      dict set placed [$cell getName] 1
    }
  }
}
foreach cell $added {
  if {![dict exists $placed [$cell getName]]} {
    error "eco: [$cell getName] has no placed neighbour"
  }
}

# scan stitching now that the new flops have places
set chain_flop ""
lassign {0 0} sum_x sum_y
foreach flop $new_flops {
  lassign [center $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set mid_x [expr {$sum_x / [llength $new_flops]}]
set mid_y [expr {$sum_y / [llength $new_flops]}]
set best 1e30
foreach cell [$block getInsts] {
  if {![string match SDFH* [[$cell getMaster] getName]] || [lsearch -exact $new_flops $cell] >= 0} continue
  if {[string match u_apb_bridge.* [$cell getName]]} continue
  if {[[$cell findITerm SI] getNet] eq "NULL"} continue
  lassign [center $cell] x y
  set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
  if {$distance < $best} {
    set best $distance
    set chain_flop $cell
  }
}
set ordered [lmap item [lsort -integer -index 0 [lmap flop $new_flops {
  list [lindex [center $flop] 0] $flop
}]] { lindex $item 1 }]
set chain_in [pin_net $chain_flop SI]
touch $chain_in
[$chain_flop findITerm SI] disconnect
foreach flop $ordered {
  [$flop findITerm SI] connect $chain_in
  set chain_in [pin_net $flop QN]
}
[$chain_flop findITerm SI] connect $chain_in
note "eco: [llength $ordered] flops stitched into the chain ahead of [$chain_flop getName]"

# Only the new cells move: the others are locked while the new ones are legalised, and their
# status is given back after.
proc lock_start {lock} {
  global start_cells
  foreach cell [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$cell getName]]} {
      $cell setPlacementStatus [expr {$lock ? "LOCKED" : [lindex [dict get $start_cells [$cell getName]] 1]}]
    }
  }
}
lock_start 1
detailed_placement

# Repair of the new logic at both corners: the cells of the start are kept as they are (no resize,
# no removal), so that only new cells are sized and only new buffers are put in, on new nets or on
# the nets of the start that now reach new cells.
foreach cell [$block getInsts] {
  if {[dict exists $start_cells [$cell getName]]} {
    $cell setDoNotTouch 1
  }
}
estimate_parasitics -placement
note "eco: placed, before repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
lock_start 0
estimate_parasitics -placement
note "eco: placed, after repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
foreach cell [$block getInsts] {
  if {[dict exists $start_cells [$cell getName]]} {
    $cell setDoNotTouch [lindex [dict get $start_cells [$cell getName]] 2]
  }
}
check_placement -verbose

# what changed against the start
set added_cells 0
set moved 0
set moved_cells {}
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {![dict exists $start_cells $name]} {
    if {[[$cell getMaster] getType] ne "CORE_SPACER"} {
      incr added_cells
    }
  } elseif {[$cell getLocation] ne [lindex [dict get $start_cells $name] 0]} {
    incr moved
    lappend moved_cells $cell
  }
}
note "eco: $added_cells cells added ([llength $added] by the patch, the rest by repair), $moved cells of the start moved"
foreach cell $moved_cells {
  note "eco: moved [$cell getName] ([[$cell getMaster] getName]) from [lindex [dict get $start_cells [$cell getName]] 0] to [$cell getLocation]"
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [pin_set $net]} {
    dict set touched $name 1
  }
}
foreach cell $moved_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}

# --- routing: the wires of every net whose pins changed go, and only those nets are routed -------
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "eco: $rerouted nets to route again"
set nets_file [open $::env(OUT)/eco_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file
global_route -end_incremental
estimate_parasitics -global_routing
note "eco: at global route, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

detailed_route {*}$::env(ROUTE_ARGS)

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(OUT)/6_1_fill.odb
note "eco: written $::env(OUT)/6_1_fill.odb"
close $report
