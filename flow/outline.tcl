# Block outline from the synthesized netlist: tclsh flow/outline.tcl NETLIST PLATFORM OUTLINE.mk [FIXED.mk]
# With FIXED.mk, an outline fixed by a slot (the portrait derivative's), it gives the netlist's
# utilization in that outline and writes that outline again, instead of deriving one.
lassign $argv netlist platform outline fixed

set utilization 0.52
set aspect 1.4
set site_width 0.054
set row_height 0.27
# Room between core and die for the pins and their access wires: 8 rows, a multiple of the site too.
set pin_margin 2.16

# cell sizes from the LEF views of the platform copy
proc read_sizes {file} {
  set sizes {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height] && [info exists master]} {
      dict set sizes $master [list $width $height]
      unset master
    }
  }
  close $channel
  return $sizes
}

set sizes {}
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram_256x128.lef \
               $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef] {
  set sizes [dict merge $sizes [read_sizes $lef]]
}

# instances by master
set counts {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master] && [dict exists $sizes $master]} {
    dict incr counts $master
  }
}
close $channel

set cell_count 0
set cell_area 0.0
set macro_area 0.0
set macro_lines {}
dict for {master count} $counts {
  lassign [dict get $sizes $master] width height
  if {[string match fake* $master]} {
    set macro_area [expr {$macro_area + $count * $width * $height}]
    lappend macro_lines [format "  %2d x %-20s %7.2f x %6.2f um" $count $master $width $height]
  } else {
    incr cell_count $count
    set cell_area [expr {$cell_area + $count * $width * $height}]
  }
}
if {$cell_count == 0 || $macro_area == 0.0} {
  puts stderr "error: no standard cells or macros found in $netlist"
  exit 1
}

if {$fixed ne ""} {
  set channel [open $fixed]
  set text [read $channel]
  close $channel
  if {![regexp {CORE_AREA = ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)} $text -> lx ly ux uy] ||
      ![regexp {DIE_AREA = 0 0 ([0-9.]+) ([0-9.]+)} $text -> die_width die_height]} {
    puts stderr "error: no CORE_AREA or DIE_AREA in $fixed"
    exit 1
  }
  set core_width [expr {$ux - $lx}]
  set core_height [expr {$uy - $ly}]
  puts "Outline of topix_mcw, fixed in [file tail $fixed]"
  puts [format "  standard cells  %6d cells, %9.1f um2" $cell_count $cell_area]
  puts [join $macro_lines \n]
  puts [format "  macros          %9.1f um2" $macro_area]
  puts [format "  core            %.3f x %.3f um (%d sites, %d rows), 1:%.3f north-south, utilization %.1f%%" \
          $core_width $core_height [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}] \
          [expr {$core_height / $core_width}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  puts [format "  die             %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
  set channel [open $outline w]
  puts -nonewline $channel $text
  close $channel
  exit 0
}

# core at the starting utilization, 1.4:1 east-west, snapped to sites and rows
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set height [expr {$width / $aspect}]
set core_width [expr {round($width / $site_width) * $site_width}]
set core_height [expr {round($height / $row_height) * $row_height}]

set die_width [expr {$core_width + 2 * $pin_margin}]
set die_height [expr {$core_height + 2 * $pin_margin}]
set core_ux [expr {$pin_margin + $core_width}]
set core_uy [expr {$pin_margin + $core_height}]

puts "Outline of topix_mcw"
puts [format "  standard cells  %6d cells, %9.1f um2" $cell_count $cell_area]
puts [join $macro_lines \n]
puts [format "  macros          %9.1f um2" $macro_area]
puts [format "  core area       (%.1f + %.1f) / %.2f = %.1f um2" $cell_area $macro_area $utilization $core_area]
puts [format "  core            sqrt(%.1f x %.1f) = %.2f um wide, %.2f / %.1f = %.2f um high" \
        $core_area $aspect $width $width $aspect $height]
puts [format "  snapped         %.3f x %.3f um (%d sites, %d rows), utilization %.1f%%" \
        $core_width $core_height [expr {round($core_width / $site_width)}] \
        [expr {round($core_height / $row_height)}] \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "  die             %.3f x %.3f um, %.2f um for pins on each side" $die_width $die_height $pin_margin]

set channel [open $outline w]
puts $channel "# derived by flow/outline.tcl from [file tail $netlist]"
puts $channel [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $pin_margin $pin_margin $core_ux $core_uy]
puts $channel [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $channel
