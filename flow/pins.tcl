# Pin edges by interface, for the pin placer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# ingress west
set_io_pin_constraint -pin_names [port_names in_*] -region left:*

# The outline's shape chooses the read-data and APB edges' extents (Topix-MCW specification, Portrait
# derivative): a core taller than wide is the portrait derivative.
set die_height [expr {[$die dy] / double($dbu)}]
set portrait [expr {[[$block getCoreArea] dy] > [[$block getCoreArea] dx]}]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_ux [expr {[[$block getCoreArea] xMax] / double($dbu)}]

if {!$portrait} {
  # Read data leaves on the east edge above the macro row. Pins beside the row drew the output
  # register and the read bus to the die's south-east corner, where global routing overflowed in the
  # narrow strip under the macros; this way the bus rises over the row on M5 and M6.
  set row_top [expr {([[$block getCoreArea] yMin] + [[[ord::get_db] findMaster fakeram_256x128] getHeight]) / double($dbu)}]
  set_io_pin_constraint -pin_names [port_names rd_*] \
    -region right:[format %.3f [expr {$row_top + 4}]]-[format %.3f [expr {$die_height - 4}]]
} else {
  # In the portrait derivative the east margin runs beside both data rows and the band above them,
  # and the read-data pins spread over the east edge from 4 um above row A's read-data pins (the
  # data macro's rd_out pins, in its lower 37 um) to 4 um below the north-east corner. With pins down
  # to the corner, the first placement of the derivative drew output registers and read-bus wires
  # into the south-east corner, and its global route ended one track over at row A's south-east
  # corner, where row A's read buses, which cross the macros on M6 alone, crowded its lowest 10 um.
  set read_top 0
  foreach mterm [[[ord::get_db] findMaster fakeram_256x128] getMTerms] {
    if {![string match rd_out* [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set read_top [expr {max($read_top, [$box yMax])}]
      }
    }
  }
  set read_top [expr {([[$block getCoreArea] yMin] + $read_top) / double($dbu)}]
  set_io_pin_constraint -pin_names [port_names rd_*] \
    -region right:[format %.3f [expr {$read_top + 4}]]-[format %.3f [expr {$die_height - 4}]]
}

# requests, discards and descriptors north, clock and reset in its middle
set_io_pin_constraint -pin_names [port_names {req_* clr_* desc_*}] -region top:*
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region top:[format %.3f [expr {$middle - 3}]]-[format %.3f [expr {$middle + 3}]]

# APB and test south, under the APB slave: in the landscape block over the west 40% of the edge, at
# the west end of the band; in the portrait derivative west of the data macros, which stand on the
# core's south edge, beside the west margin's south end.
if {!$portrait} {
  set south_end [format %.3f [expr {$die_width * 0.4}]]
} else {
  # the west edge of the data macros, which are placed after the pin constraints are set
  source [file join [file dirname [info script]] data_block.tcl]
  set ram_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  set data_lx [data_block_west $core_lx $core_ux $ram_width [data_channel_width] [data_pair_gap] $site_width]
  set south_end [format %.3f [expr {$data_lx - 1}]]
}
set_io_pin_constraint -pin_names [port_names {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}] \
  -region bottom:0-$south_end
set_io_pin_constraint -pin_names [port_names {scan_en test_mode scan_in* scan_out*}] \
  -region bottom:0-$south_end
