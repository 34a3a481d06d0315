# Macro placement from the data flow, by master and instance name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
# Macro origins sit on rows (0.27 um) and on the M4 tracks of their pins (0.048 um).
set macro_grid 2.16

# The database escapes the brackets of flattened names; the patterns are regular expressions on
# the plain name.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc size_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lib_master [[ord::get_db] findMaster $master]
  list [expr {[$lib_master getWidth] / double($dbu)}] [expr {[$lib_master getHeight] / double($dbu)}]
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# Signal pins' layer and x extent of a placed macro, the extent in database units
proc pin_column {inst} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  list $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# tracks of the layer above the pins that come nearer to the pin column than the clearance (dbu)
proc tracks_over_pins {inst clearance} {
  lassign [pin_column $inst] layer lx ux
  set above [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set found {}
  foreach track [[[ord::get_db_block] findTrackGrid $above] getGridX] {
    if {$track > $lx - $clearance && $track < $ux + $clearance} {
      lappend found $track
    }
  }
  return $found
}

# A macro's pins all lie on its west edge at R0; MY turns them to the east edge.
# The macro then moves by whole sites until every M5 track clears its pin column by 6 nm. A track
# over the 24 nm pins lets the router drop a via into a pin, and the via's M4 enclosure reaches
# past the pin's inner end into the wide-metal spacing of the supply stripes beside it.
proc place {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  set clearance [expr {round(0.006 * $dbu)}]
  foreach sites {0 1 -1 2 -2 3 -3 4 -4} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $sites * $site}] $y] \
      -orientation $orientation
    if {![llength [tracks_over_pins $inst $clearance]]} break
  }
  if {[llength [tracks_over_pins $inst $clearance]]} {
    error "macro placement: tracks cross the pins of [$inst getName] at every site near $x"
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-45s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orientation \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts "Macro placement (instance, orientation, box in um)"

# The outline's shape chooses the arrangement: a core wider than tall (the landscape block) takes the
# data macros in one row, a core taller than wide (the portrait derivative, Topix-MCW specification,
# Portrait derivative) in two rows of two slice pairs.
set portrait [expr {$core_uy - $core_ly > $core_ux - $core_lx}]
lassign [size_of fakeram_256x128] ram_width ram_height
source [file join [file dirname [info script]] data_block.tcl]
set channel [data_channel_width]
set pair_gap [data_pair_gap]

# One slice pair from x at y: bank 0 mirrored beside bank 1, so that both pin edges face the slice's
# own channel. Returns the x after the pair and its gap.
proc place_pair {slice x y} {
  # the sizes of the caller's scope: the flow sources this script inside a procedure
  upvar 1 ram_width ram_width channel channel pair_gap pair_gap site_width site_width
  place [find_macro fakeram_256x128 "g_slice\\\[$slice\\\].*g_bank\\\[0\\\]"] $x $y MY
  set x [snap [expr {$x + $ram_width + $channel}] $site_width]
  place [find_macro fakeram_256x128 "g_slice\\\[$slice\\\].*g_bank\\\[1\\\]"] $x $y R0
  snap [expr {$x + $ram_width + $pair_gap}] $site_width
}

if {!$portrait} {
  # Data row along the south edge: four slice pairs west to east, centred.
  set row_span [expr {4 * (2 * $ram_width + $channel) + 3 * $pair_gap}]
  set x [snap [expr {$core_lx + ($core_ux - $core_lx - $row_span) / 2}] $site_width]
  # flush with the core's south edge, which the outline's pin margin puts on the macro grid
  set y $core_ly
  for {set slice 0} {$slice < 4} {incr slice} {
    set x [place_pair $slice $x $y]
  }

  # The south-east corner beside the row keeps no cells in its lowest 10 um. Output registers placed
  # there, 80 um under the read pins, drew the read bus along the die's south edge under the row,
  # where global routing overflowed by one track.
  set se_lx $x
  set se_uy [expr {$core_ly + 10.0}]
  # The blockage is soft: the global placer keeps cells out of it, and the fixed end caps of the rows
  # may stand in it.
  set se_blockage [odb::dbBlockage_create $block [expr {round($se_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($core_ux * $dbu)}] [expr {round($se_uy * $dbu)}]]
  $se_blockage setSoft
  puts [format "placement blockage: %.2f %.2f %.2f %.2f" $se_lx $core_ly $core_ux $se_uy]
  set data_top [expr {$core_ly + $ram_height}]
} else {
  # Two rows of two slice pairs at the south: row A on the core's south edge holds slices 0 and 1,
  # row B directly above it slices 2 and 3, each pair above the pair of row A at the same x, so that
  # a slice's channel runs on as one corridor (flow/data_block.tcl for the block's west edge).
  set x_start [data_block_west $core_lx $core_ux $ram_width $channel $pair_gap $site_width]
  # row B on the macro grid, the rows' keep-outs apart
  set row_b [expr {$core_ly + ceil(($ram_height + 2.0) / $macro_grid - 1e-9) * $macro_grid}]
  foreach {y slices} [list $core_ly {0 1} $row_b {2 3}] {
    set x $x_start
    foreach slice $slices {
      set x [place_pair $slice $x $y]
    }
  }
  set data_top [expr {$row_b + $ram_height}]

  # The south-east corner beside row A keeps no cells in its lowest 10 um, as in the landscape block.
  # The first placement of the derivative put output registers and some of slice 0's read registers
  # there, and the global route ended one track over at row A's south-east corner, where read-bus
  # wires ran under the macros in the pin margin.
  set se_lx $x
  set se_uy [expr {$core_ly + 10.0}]
  set se_blockage [odb::dbBlockage_create $block [expr {round($se_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($core_ux * $dbu)}] [expr {round($se_uy * $dbu)}]]
  $se_blockage setSoft
  puts [format "placement blockage: %.2f %.2f %.2f %.2f" $se_lx $core_ly $core_ux $se_uy]
}

# the band above the data macros, clear of their keep-out
set band_ly [expr {$data_top + 2.0}]
set band_height [expr {$core_uy - $band_ly}]
set middle [expr {($core_lx + $core_ux) / 2}]
set link_channel 10.0

# Link macros at the north centre, pins facing each other across the arbiter's channel, with room
# above them for the request input registers under the pins.
lassign [size_of fakeregfile_128x64] link_width link_height
set y [snap [expr {$core_uy - 12.0 - $link_height}] $macro_grid]
set x [snap [expr {$middle - $link_channel / 2 - $link_width}] $site_width]
set link_lx $x
place [find_macro fakeregfile_128x64 {u_link\..*g_bank\[0\]}] $x $y MY
set x [snap [expr {$middle + $link_channel / 2}] $site_width]
place [find_macro fakeregfile_128x64 {u_link\..*g_bank\[1\]}] $x $y R0

# Bitmap macros between the writer and the arbiter, with the ownership pipelines in their channel:
# in the landscape block centre-west, a third of the width from the west edge; in the portrait
# derivative, whose band is narrower, midway between the core's west edge and the link macros, so
# that the arbiter keeps its room beside the links.
lassign [size_of fakeregfile_64x64] bitmap_width bitmap_height
if {!$portrait} {
  set bitmap_middle [expr {$core_lx + 0.33 * ($core_ux - $core_lx)}]
} else {
  set bitmap_middle [expr {($core_lx + $link_lx) / 2}]
}
set y [snap [expr {$band_ly + ($band_height - $bitmap_height) / 2}] $macro_grid]
set x [snap [expr {$bitmap_middle - $link_channel / 2 - $bitmap_width}] $site_width]
place [find_macro fakeregfile_64x64 {u_ownership\..*g_bank\[0\]}] $x $y MY
set x [snap [expr {$bitmap_middle + $link_channel / 2}] $site_width]
place [find_macro fakeregfile_64x64 {u_ownership\..*g_bank\[1\]}] $x $y R0
