# Scan stitching by location: chains 0 to 10 hold the clk flops, chain 11 the pclk flops
set block [ord::get_db_block]
set core_chains 11

# The clock port that reaches a clock pin through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock; the pclk flops are those of the APB slave
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  # the APB slave's flops and the APB spare group's pclk flop
  set apb_slave [expr {[string match u_apb_bridge.* [$inst getName]] || [string match spare_apb_dff_pclk [$inst getName]]}]
  if {$source eq "pclk" && $apb_slave} {
    lappend apb_flops $inst
  } elseif {$source eq "clk" && !$apb_slave} {
    lappend core_flops $inst
  } else {
    error "scan stitch: [$inst getName] is clocked by '$source'"
  }
}

# Serpentine order: bands of 5 um from south to north, west to east and back in turn.
proc serpentine {insts} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Chains 0 to 10 take strips of equal count from west to east.
set keyed {}
foreach inst $core_flops {
  lappend keyed [list [lindex [center $inst] 0] $inst]
}
set by_x [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $apb_flops]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  $iterm getNet
}

# stitching
set ties {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set flops [lindex $chains $chain]

  # A synchronizer's first stage must not drive the chain's output port, so the last other flop
  # moves to the end.
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match *_sync.meta* [[lindex $flops $last] getName]]} break
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set scan_in [$port getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $scan_in
    set scan_in [output_net $flop]
  }

  # The output port's driver, a buffer or a tie cell, takes the last QN instead of its constant.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    lappend ties $driver
    $port disconnect
    $port connect $scan_in
  } elseif {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set constant [[$input getNet] getITerms]
    foreach iterm $constant {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      }
    }
    $input connect $scan_in
  } else {
    error "scan stitch: scan_out\[$chain\] has no buffer or tie cell to take over"
  }

  puts [format "scan chain %2d: %5d flops, %s to %s" $chain [llength $flops] \
          [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# tie cells left without a load
foreach tie [lsort -unique $ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
  }
}
