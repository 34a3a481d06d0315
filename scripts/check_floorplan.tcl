# Floorplan and scan targets of a saved stage: STAGE (floorplan, place or final), SHAPE (landscape, the
# block of both speed grades, or portrait, the derivative of Topix-MCW specification, Portrait
# derivative) and ODB in the environment
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(STAGE)
if {$stage ni {floorplan place final}} {
  puts "FAIL stage \"$stage\" is none of floorplan, place, final"
  exit 1
}
set shape [expr {[info exists ::env(SHAPE)] ? $::env(SHAPE) : ""}]
if {$shape ni {landscape portrait}} {
  puts "FAIL shape \"$shape\" is neither landscape nor portrait"
  exit 1
}
set failures 0
set checked 0

proc check {name ok detail} {
  global failures checked
  incr checked
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# the verdict line, and the exit status
proc finish {} {
  global failures checked stage
  if {$failures} {
    puts "floorplan check: FAIL at $stage, $failures of $checked items failed"
    exit 1
  }
  puts "floorplan check: PASS at $stage, $checked items"
  exit 0
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc plain {name} {
  string map {\\ {}} $name
}

# flow settings, as the flow reads them
set settings {}
set channel [open flow/config.mk]
while {[gets $channel line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

set macros {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  # filler and decap cells of the final layout fill the rows and are no logic
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * [$core dy])}]

# outline: 1.4 east-west for the landscape block, 1.4 north-south for the portrait derivative
if {$shape eq "landscape"} {
  set aspect [expr {$core_width / $core_height}]
  check outline [expr {abs($aspect - 1.4) < 0.01}] \
    [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
} else {
  set aspect [expr {$core_height / $core_width}]
  check outline [expr {abs($aspect - 1.4) < 0.01}] \
    [format "core %.2f x %.2f um, 1:%.3f north-south" $core_width $core_height $aspect]
}

# utilization at the floorplan, before scan, taps and repair
if {$stage eq "floorplan"} {
  check utilization [expr {abs($utilization - 52.0) <= 1.0}] [format "%.1f%% of the core, target 52%%" $utilization]
  finish
}
puts [format "info utilization          %.1f%% of the core after scan, taps and repair, filler cells left out" $utilization]

# macros: placed, fixed, inside the core, on the site and row grid, in an orientation of the rows
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
    lappend problems "off the site or row grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "orientation [$inst getOrient]"
  }
  check macro [expr {![llength $problems]}] "[plain [$inst getName]] [join $problems {, }]"
}

# the pin edge of a macro: the side of its box that its signal pins touch
proc pin_edge {inst} {
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  if {$high - [$box xMin] < [$box dx] / 10} {
    return west
  } elseif {[$box xMax] - $low < [$box dx] / 10} {
    return east
  }
  return mixed
}

# Macros pair by bank: the bank 0 macro's pins face east across a channel to the bank 1 macro of the
# same slice or unit, whose pins face west.
set data_row {}
foreach inst $macros {
  set name [plain [$inst getName]]
  if {![regexp {^(.*)g_bank\[0\]} $name -> owner]} continue
  set partner ""
  foreach other $macros {
    if {[plain [$other getName]] eq [string map {g_bank[0] g_bank[1]} $name]} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    check "macro pair" 0 "$name has no bank 1 partner"
    continue
  }
  set gap [um [expr {[[$partner getBBox] xMin] - [[$inst getBBox] xMax]}]]
  set facing [expr {[pin_edge $inst] eq "east" && [pin_edge $partner] eq "west"}]
  set level [expr {[[$inst getBBox] yMin] == [[$partner getBBox] yMin]}]
  if {[string match g_slice* $owner]} {
    lappend data_row $inst $partner
    set wanted [expr {$gap >= 10.5 && $gap <= 11.5}]
  } else {
    set wanted [expr {$gap >= 5.0 && $gap <= 20.0}]
  }
  check "macro pins" [expr {$facing && $level && $wanted}] \
    [format "%s: pins %s and %s, channel %.2f um" [string trimright $owner .] [pin_edge $inst] [pin_edge $partner] $gap]
}

# The data macros: the landscape block's eight in one row on the core's south edge; the portrait
# derivative's in two rows, row A on the south edge with slices 0 and 1 and row B above it, clear of
# row A, with slices 2 and 3, each of row B's macros at the x of the same bank of the slice two below.
if {$shape eq "landscape"} {
  set on_edge 1
  foreach inst $data_row {
    if {[[$inst getBBox] yMin] != [$core yMin]} {
      set on_edge 0
    }
  }
  check "data row" [expr {[llength $data_row] == 8 && $on_edge}] "[llength $data_row] data macros on the south edge"
} else {
  set row_a {}
  set row_b {}
  set misplaced {}
  set row_a_top [$core yMin]
  set row_b_y {}
  foreach inst $data_row {
    regexp {g_slice\[(\d)\]} [plain [$inst getName]] -> slice
    if {$slice < 2} {
      lappend row_a $inst
      if {[[$inst getBBox] yMin] != [$core yMin]} {
        lappend misplaced "[plain [$inst getName]] off the south edge"
      }
      set row_a_top [expr {max($row_a_top, [[$inst getBBox] yMax])}]
    } else {
      lappend row_b $inst
      lappend row_b_y [[$inst getBBox] yMin]
    }
  }
  set row_b_y [lsort -unique -integer $row_b_y]
  # Row B stands directly above row A: the macro's height and both keep-outs, rounded up to the
  # 2.16 um macro grid, above the core's south edge.
  set ram_height [um [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
  set keepouts [expr {2 * [dict get $settings MACRO_ROWS_HALO_Y]}]
  set row_b_wanted [expr {[$core yMin] + round(ceil(($ram_height + $keepouts) / 2.16 - 1e-9) * 2.16 * $dbu)}]
  if {[llength $row_b_y] != 1} {
    lappend misplaced "row B at [llength $row_b_y] heights"
  } elseif {[lindex $row_b_y 0] < $row_a_top} {
    lappend misplaced "row B overlaps row A"
  } elseif {[lindex $row_b_y 0] != $row_b_wanted} {
    lappend misplaced [format "row B not at %.2f um" [um [expr {$row_b_wanted - [$core yMin]}]]]
  }
  foreach inst $row_b {
    set below [string map {g_slice[2] g_slice[0] g_slice[3] g_slice[1]} [plain [$inst getName]]]
    set found 0
    foreach other $row_a {
      if {[plain [$other getName]] eq $below} {
        set found 1
        if {[[$other getBBox] xMin] != [[$inst getBBox] xMin]} {
          lappend misplaced "[plain [$inst getName]] not above $below"
        }
      }
    }
    if {!$found} {
      lappend misplaced "[plain [$inst getName]] has no macro below"
    }
  }
  set detail [format "row A %d on the south edge, row B %d at %s um" [llength $row_a] [llength $row_b] \
    [join [lmap y $row_b_y { format %.2f [um [expr {$y - [$core yMin]}]] }] ,]]
  check "data rows" [expr {[llength $row_a] == 4 && [llength $row_b] == 4 && ![llength $misplaced]}] \
    "$detail above the core's south edge [lrange $misplaced 0 3]"
}

# keep-outs: no cell inside a macro's halo
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders [plain [$inst getName]]
    }
  }
}
check "keep-outs" [expr {![llength $intruders]}] \
  "[llength $intruders] cells within [dict get $settings MACRO_ROWS_HALO_X] um of a macro [lrange $intruders 0 2]"

# pins by edge
set edges {
  in_*   west
  rd_*   east
  req_*  north  clr_*  north  desc_* north  clk north  rst_n north
  pclk   south  presetn south paddr* south  psel south  penable south  pwrite south
  pwdata* south prdata* south pready south  pslverr south
  scan_* south  test_mode south
}
set misplaced {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        set edge inside
      }
      if {$edge ne $wanted || $layer > 7} {
        lappend misplaced "$name ($edge, M$layer)"
      }
      if {$name in {clk rst_n} && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > [$die dx] / 20} {
        lappend misplaced "$name (off the middle)"
      }
    }
  }
}
check "pin edges" [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# routing layers: signals on M1 to M7; M8 and M9 only for supply
set lowest [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set layers_ok [expr {[$block getMaxRoutingLayer] <= 7 && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}]
foreach setting {IO_PLACER_H IO_PLACER_V} {
  foreach layer [dict get $settings $setting] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > 7} {
      set layers_ok 0
    }
  }
}
# Only the supply nets may have shapes on M8 and M9. Before routing no signal net has a wire; on the
# final layout every signal net with two or more pins has one, and its shapes lie on M1 to M7.
set high_shapes 0
set routed 0
set unrouted 0
set wire_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    if {$stage eq "final"} {
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        dict incr wire_layers [$layer getName]
        if {[$layer getRoutingLevel] > 7} {
          incr high_shapes
        }
      }
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getRoutingLevel] > 7} {
        incr high_shapes
      }
    }
  }
}
set wire_summary [join [lmap {name count} $wire_layers {format "%s %d" $name $count}] ", "]
if {$stage eq "final"} {
  check "routing layers" [expr {$layers_ok && !$high_shapes && $routed > 0 && !$unrouted}] \
    "signals $lowest to $highest, pins on [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V], $high_shapes signal shapes above M7, $routed nets routed, $unrouted unrouted; wire segments by layer: $wire_summary"
} else {
  check "routing layers" [expr {$layers_ok && !$high_shapes && !$routed}] \
    "signals $lowest to $highest, pins on [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V], $high_shapes signal shapes above M7, $routed nets routed"
}

# scan chains: from each scan_in through SI and QN to its scan_out; repair may have put buffers and
# inverter pairs on the way
proc loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT"} {
          lappend found {*}[loads [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set chained {}
set chain_lines {}
set chains_ok 1
for {set chain 0} {$chain < 12} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set end ""
  while {1} {
    set next ""
    set successors 0
    set ports {}
    foreach load [loads $net] {
      if {[string match *dbBTerm* $load]} {
        lappend ports [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
        incr successors
      }
    }
    if {$successors > 1} {
      set end "a fork"
      break
    }
    # The last flop can also drive a functional output, so its scan output is looked for first.
    if {$next eq "" || [llength $flops] > 100000} {
      set scan_ports [lsearch -all -inline -glob $ports scan_out*]
      set end [lindex [expr {[llength $scan_ports] ? $scan_ports : $ports}] 0]
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set apb 0
  foreach flop $flops {
    dict incr chained [$flop getName]
    # the APB slave's flops and the APB spare group's pclk flop belong to chain 11
    incr apb [expr {[string match u_apb_bridge.* [plain [$flop getName]]] || [$flop getName] eq "spare_apb_dff_pclk"}]
  }
  set last [expr {[llength $flops] ? [plain [[lindex $flops end] getName]] : ""}]
  set ok [expr {$end eq "scan_out\[$chain\]" && [llength $flops] > 0 && ![string match *_sync.meta* $last]}]
  if {$chain == 11} {
    set ok [expr {$ok && $apb == [llength $flops]}]
  } else {
    set ok [expr {$ok && $apb == 0}]
  }
  if {!$ok} {
    set chains_ok 0
  }
  lappend chain_lines [format "%d:%d%s" $chain [llength $flops] [expr {$ok ? "" : "!"}]]
}

set scan_flops 0
set unchained 0
set enable_loads {}
foreach load [loads [[$block findBTerm scan_en] getNet]] {
  if {![string match *dbBTerm* $load]} {
    dict set enable_loads [$load getInst]/[[$load getMTerm] getName] 1
  }
}
# Pins that scan_en reaches through buffers and inverters, with the parity of the inverters on the way.
proc enable_parity {net parity} {
  global enable_parity
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set key [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $enable_parity $key]} continue
    dict set enable_parity $key $parity
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set next [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $parity : $parity}]
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT"} {
          enable_parity [$out getNet] $next
        }
      }
    }
  }
}
set enable_parity {}
enable_parity [[$block findBTerm scan_en] getNet] 0

# A leaf clock gate may take scan_en ORed with the core reset on SE (release 2.1): its SE is good when,
# back through buffers and inverters, it comes from a gate that scan_en at 1 forces, so that SE is 1:
# an OR with scan_en on an input, a NAND with its complement, a NOR with scan_en or an AND with its
# complement behind an odd number of inverters. The parity of the inverters from scan_en to the
# gate's input and from the gate to SE is tracked.
proc forced_by_scan_en {iterm} {
  global enable_parity
  set net [$iterm getNet]
  set parity 0
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        set parity [expr {1 - $parity}]
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![regexp {^(OR|NAND|NOR|AND)[0-9]} $master -> kind]} {
      return 0
    }
    # the input parity that forces the gate, and the value that it forces
    set wanted [expr {$kind in {OR NOR} ? 0 : 1}]
    set forced [expr {$kind in {OR NAND} ? 1 : 0}]
    if {($forced ^ $parity) != 1} {
      return 0
    }
    foreach input [$inst getITerms] {
      set key [$inst getName]/[[$input getMTerm] getName]
      if {[$input getIoType] eq "INPUT" && [dict exists $enable_parity $key] && [dict get $enable_parity $key] == $wanted} {
        return 1
      }
    }
    return 0
  }
  return 0
}

set off_enable 0
set forced_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]] || [dict get $chained [$inst getName]] != 1} {
      incr unchained
    }
  }
  if {[string match SDF* $master] || [string match ICG* $master]} {
    if {![dict exists $enable_loads $inst/SE]} {
      if {[string match ICG* $master] && [forced_by_scan_en [$inst findITerm SE]]} {
        incr forced_enable
      } else {
        incr off_enable
      }
    }
  }
  if {[regexp {^(DFFHQN|DFFHQx|DFFLQ|DHL|DLL)} $master]} {
    incr unchained
  }
}
check "scan chains" [expr {$chains_ok && !$unchained}] \
  "12 chains [join $chain_lines { }], $scan_flops scan flops, $unchained plain or unchained, pclk chain 11 alone"
check "scan enable" [expr {!$off_enable}] \
  "$off_enable scan flops or clock gates with SE off scan_en, $forced_enable clock gates with SE forced to 1 by scan_en through a gate"

finish
