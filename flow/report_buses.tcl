# The write and read buses of a routed database: for every bit of the slices' write-data registers
# and of the output register, the path from the register that launches it (the writer's staging
# register, a slice's read register), back through buffers and inverters, with the routed wire length
# of its nets and the distance between the two registers. Gives the longest of each bus and their
# spread; a report, not a check. Exits 1 when a bus has no bit or a bit has no launching register.
#   ODB=... REPORT=... $(PNR) flow/report_buses.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc plain {name} { string map {\\ {}} $name }
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc wire_um {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  expr {[$wire getLength] / $dbu}
}

# back from an input pin through buffers and inverters to the driving flop: {flop wire_um stages}
proc launch {iterm} {
  set length 0.0
  set stages 0
  set net [$iterm getNet]
  while {$net ne "NULL" && $stages < 64} {
    set length [expr {$length + [wire_um $net]}]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [list "" $length $stages] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return [list $inst $length $stages] }
    if {![regexp {^(BUF|HB|INV)} $master]} { return [list "" $length $stages] }
    incr stages
    set net [[$inst findITerm A] getNet]
  }
  list "" $length $stages
}

set out [open $::env(REPORT) w]
set failed 0
foreach {bus pattern source} {
  "write bus" {g_slice\[*\].u_slice.write_data\[*} {u_writer.staged_data*}
  "read bus"  {u_read_out.output_data\[*}            {g_slice\[*\].u_slice.read_data*}
} {
  set rows {}
  set missing 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match $pattern $name] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lassign [launch [$inst findITerm D]] flop length stages
    if {$flop eq "" || ![string match $source [plain [$flop getName]]]} {
      if {!$missing} {
        puts "$bus: $name traced back $stages stages to [expr {$flop eq "" ? "no register" : [plain [$flop getName]]}]"
      }
      incr missing
      continue
    }
    lassign [centre $flop] x0 y0
    lassign [centre $inst] x1 y1
    lappend rows [list $length [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $stages [plain [$flop getName]] $name]
  }
  if {![llength $rows] || $missing} {
    puts $out "$bus: FAIL, [llength $rows] bits traced, $missing without a launching register of $source"
    set failed 1
    continue
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set n [llength $rows]
  set lengths [lsort -real [lmap row $rows { lindex $row 0 }]]
  puts $out [format "%s: %d bits; routed wire median %.1f um, p95 %.1f um, longest %.1f um" $bus $n \
    [lindex $lengths [expr {$n / 2}]] [lindex $lengths [expr {int(0.95 * ($n - 1))}]] [lindex $lengths end]]
  puts $out "  longest: wire um, register distance um, buffers and inverters, from, to"
  foreach row [lrange $rows 0 4] {
    lassign $row length distance stages from to
    puts $out [format "  %7.1f %7.1f %3d  %s -> %s" $length $distance $stages $from $to]
  }
}
close $out
puts [read [open $::env(REPORT)]]
exit $failed
