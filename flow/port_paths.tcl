# Port paths against the hand-off views' bounds, between the threshold stage and the filler cells
# Environment: ODB (in), OUT (the database written), REPORT, SLOW_LIBS, FAST_LIBS, PLATFORM_DIR,
# TIMING_SDC (the functional constraints), PORTS (patterns of the inputs whose budgets the views'
# check holds), FLAVORS (slowest first: "R L" or "R L SL"), SETUP_MARGIN and HOLD_MARGIN (ps, the
# port's setup and hold counted the views' way), MOVES (the most cells moved for one port), OUTPUTS
# (patterns of the outputs that the check holds) and OUTPUT_MARGIN (ps, an output's setup counted
# the views' way).

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
source [file join [file dirname [info script]] layer_rc.tcl]

set spef [file rootname $::env(REPORT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# the sign-off modes' functional constraints: scan_en held at 0
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

set flavors $::env(FLAVORS)
# The check's own model reads 41 to 48 ps less setup at the core inputs than this script's bound
# (release 2.1, 1.2 GHz grade), and SETUP_MARGIN covers that.
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
# The check's own model reads 1.7 to 2.4 ps more setup at the core outputs than this script's bound
# (release 2.2, 1.2 GHz grade).
set output_margin $::env(OUTPUT_MARGIN)
set db [ord::get_db]
set report [open $::env(REPORT) w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

# The next faster flavor of a master, or "" when there is none. A flavor has the same footprint,
# pins and wiring, so no cell moves and no wire changes.
proc faster {master} {
  global flavors db
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavor]} { return "" }
  set at [lsearch -exact $flavors $flavor]
  if {$at < 0 || $at == [llength $flavors] - 1} { return "" }
  set name $stem[lindex $flavors [expr {$at + 1}]]
  if {[$db findMaster $name] eq "NULL"} { return "" }
  return $name
}

# Reference register of each input's budget, as the constraints set it. The written constraints
# name it in each set_input_delay.
set written [file rootname $::env(REPORT)].sdc
write_sdc $written
set source [open $written]
set delay {^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] -(min|max) .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
set inputs {}
set output_delay {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$}
set outputs {}
set uncertainty {}
while {[gets $source line] >= 0} {
  if {[regexp $delay $line -> clock kind reference port]} {
    dict set inputs $port clock $clock
    dict set inputs $port $kind [get_pins $reference]
  }
  if {[regexp $output_delay $line -> value clock kind port]} {
    dict set outputs $port clock $clock
    dict set outputs $port $kind $value
  }
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> kind value clock]} {
    dict set uncertainty $clock $kind $value
  }
}
close $source

# Latest late arrival (SS) and earliest early arrival (FF) at the register clock pins of each clock.
# The views' check counts each input budget for setup from the latest register of the tree and for
# hold from the earliest, where the constraints count both from a register near the mean arrival.
set latest {}
set earliest {}
foreach clock [lsort -unique [lmap {port item} $inputs {dict get $item clock}]] {
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  dict set latest $clock [tcl::mathfunc::max {*}$late]
  dict set earliest $clock [tcl::mathfunc::min {*}$early]
  say [format "%s: registers clocked from %.1f ps (FF, early) to %.1f ps (SS, late)" $clock \
         [dict get $earliest $clock] [dict get $latest $clock]]
}

# setup and hold of an input with its budget counted the views' way
proc setup_bound {port} {
  global inputs latest
  set item [dict get $inputs $port]
  set shift [expr {[dict get $latest [dict get $item clock]] - [get_property [dict get $item max] arrival_max_rise]}]
  return [expr {[get_property [get_ports $port] slack_max] - $shift}]
}
proc hold_bound {port} {
  global inputs earliest
  set item [dict get $inputs $port]
  set shift [expr {[get_property [dict get $item min] arrival_min_rise] - [dict get $earliest [dict get $item clock]]}]
  return [expr {[get_property [get_ports $port] slack_min] - $shift}]
}

# the cells of a port's worst setup path at SS that can move, from the port to the register
proc path_cells {port} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -scene slow] 0]
  set endpoint [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  set cells {}
  set after_port 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set after_port [expr {[get_full_name $pin] eq $port}]
      continue
    }
    if {!$after_port} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name ne $endpoint && $name ni $cells && [faster [get_property [get_cells $name] ref_name]] ne ""} {
      lappend cells $name
    }
  }
  return $cells
}

# hold of every path through a cell, which may not fall below the block's worst; a register's
# own hold check is on its inputs
proc cell_hold {name {filter "direction == output"}} {
  set worst INF
  foreach pin [get_pins -of_objects [get_cells $name] -filter $filter] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set start_setup [worst_slack -max -scene slow]
set start_hold [worst_slack -min -scene fast]
say [format "start: setup %.1f ps at SS, hold %.1f ps at FF" $start_setup $start_hold]

# The hold cells that the earliest register needs on a request field cost setup at SS, and the check
# takes that setup from the latest register, so each input short of SETUP_MARGIN counted that way gets
# the cells of its worst path moved a flavor faster.
# The scan inputs are timed here through the SI pins with the tester's budget, which the shift mode
# holds, so only the interfaces of the views' check are taken.
set short {}
foreach port [get_ports -filter "direction == input" $::env(PORTS)] {
  set port [get_full_name $port]
  if {![dict exists $inputs $port]} continue
  set item [dict get $inputs $port]
  if {![dict exists $item max] || ![dict exists $item min]} continue
  set setup [setup_bound $port]
  if {$setup < $setup_margin} {
    lappend short [list $port $setup]
  }
}
set short [lsort -real -index 1 $short]
say [format "inputs below %.1f ps of setup from the latest register: %d" $setup_margin [llength $short]]

# Each move is the candidate that closes the port's setup with the least hold lost, or failing
# that, the one with the most setup per ps of hold. A hold buffer of a faster flavor loses about four
# times as much delay at SS as at FF, so the port keeps most of its hold.
set moved {}
foreach entry $short {
  set port [lindex $entry 0]
  set setup_before [setup_bound $port]
  set hold_before [hold_bound $port]
  for {set count 0} {$count < $::env(MOVES)} {incr count} {
    set setup [setup_bound $port]
    set hold [hold_bound $port]
    if {$setup >= $setup_margin} break
    set best {}
    foreach name [path_cells $port] {
      set cell [get_cells $name]
      set from [get_property $cell ref_name]
      set to [faster $from]
      replace_cell $cell $to
      set gain [expr {[setup_bound $port] - $setup}]
      set new_hold [hold_bound $port]
      set other [cell_hold $name]
      replace_cell $cell $from
      if {$gain <= 0 || $new_hold < $hold_margin} continue
      if {$other ne "INF" && $other < $start_hold} continue
      set lost [expr {max($hold - $new_hold, 0.01)}]
      set closes [expr {$setup + $gain >= $setup_margin}]
      set score [expr {$closes ? 1e6 - $lost : $gain / $lost}]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $name $from $to]
      }
    }
    if {$best eq ""} break
    lassign $best score name from to
    replace_cell [get_cells $name] $to
    if {[worst_slack -min -scene fast] < $start_hold || [worst_slack -max -scene slow] < $start_setup} {
      replace_cell [get_cells $name] $from
      say "  $port: $name to $to would take the block below its start, left"
      break
    }
    lappend moved [list $name $from $to $port]
  }
  say [format "%-18s setup %6.1f -> %6.1f ps, hold %6.1f -> %6.1f ps, %s" $port $setup_before \
         [setup_bound $port] $hold_before [hold_bound $port] \
         [expr {[setup_bound $port] >= $setup_margin ? "met" : "short"}]]
}

# Earliest register clock at SS and latest at FF of each output's clock, derated, from the
# latency report of each scene. The check counts an output budget for setup from the earliest
# register of the tree at SS and for hold from the latest at FF, with the derates, and takes the
# latest launch with no credit for the common clock path.
proc latency {clock scene} {
  with_output_to_variable text { report_clock_latency -clocks [get_clocks $clock] -scenes $scene }
  if {![regexp {rise -> rise.*?-+\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> first last]} {
    error "no clock latency of $clock at $scene"
  }
  return [list $first $last]
}
set out_earliest {}
set out_latest {}
foreach clock [lsort -unique [lmap {port item} $outputs {dict get $item clock}]] {
  dict set out_earliest $clock [lindex [latency $clock slow] 0]
  dict set out_latest $clock [lindex [latency $clock fast] 1]
  say [format "%s: output budgets from %.1f ps (SS, early) and %.1f ps (FF, late)" $clock \
         [dict get $out_earliest $clock] [dict get $out_latest $clock]]
}

# setup and hold of an output with its budget counted the views' way: the port's latest arrival
# against the earliest register's clock
proc output_setup {port} {
  global outputs out_earliest uncertainty
  set item [dict get $outputs $port]
  set clock [dict get $item clock]
  set pin [get_ports $port]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set required [expr {[get_property [get_clocks $clock] period] - [dict get $uncertainty $clock setup] \
                        - [dict get $item max] + [dict get $out_earliest $clock]}]
  return [expr {$required - $arrival}]
}
proc output_hold {port} {
  global outputs out_latest uncertainty
  set item [dict get $outputs $port]
  set clock [dict get $item clock]
  set pin [get_ports $port]
  set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  set required [expr {[dict get $out_latest $clock] + [dict get $uncertainty $clock hold] - [dict get $item min]}]
  return [expr {$arrival - $required}]
}

# The cells that can move on the path to an output with the latest arrival at SS, from its launch
# register to the port. The views' check gives no credit for the common clock path, so the latest
# path can be another than the one of least slack.
proc output_cells {port} {
  set latest {}
  foreach path [find_timing_paths -to [get_ports $port] -path_delay max -scene slow \
                  -endpoint_path_count 8 -group_path_count 8 -unique_paths_to_endpoint] {
    if {$latest eq "" || [get_property $path arrival] > [get_property $latest arrival]} {
      set latest $path
    }
  }
  set start [get_full_name [get_property $latest startpoint]]
  set cells {}
  set after_start 0
  foreach point [get_property $latest points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $start} {
      set after_start 1
    }
    if {!$after_start || [get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name ni $cells && [faster [get_property [get_cells $name] ref_name]] ne ""} {
      lappend cells $name
    }
  }
  return $cells
}

set short {}
foreach port [get_ports -filter "direction == output" $::env(OUTPUTS)] {
  set port [get_full_name $port]
  if {![dict exists $outputs $port]} continue
  set item [dict get $outputs $port]
  if {![dict exists $item max] || ![dict exists $item min]} continue
  set setup [output_setup $port]
  if {$setup < $output_margin} {
    lappend short [list $port $setup]
  }
}
set short [lsort -real -index 1 $short]
say [format "outputs below %.1f ps of setup from the earliest register: %d" $output_margin [llength $short]]

# The same choice of move as for the inputs. An output whose hold is already below HOLD_MARGIN
# may not lose any.
foreach entry $short {
  set port [lindex $entry 0]
  set setup_before [output_setup $port]
  set hold_before [output_hold $port]
  set hold_floor [expr {min($hold_margin, $hold_before)}]
  for {set count 0} {$count < $::env(MOVES)} {incr count} {
    set setup [output_setup $port]
    set hold [output_hold $port]
    if {$setup >= $output_margin} break
    set best {}
    foreach name [output_cells $port] {
      set cell [get_cells $name]
      set from [get_property $cell ref_name]
      set to [faster $from]
      replace_cell $cell $to
      set gain [expr {[output_setup $port] - $setup}]
      set new_hold [output_hold $port]
      set other [cell_hold $name "direction == output || direction == input"]
      replace_cell $cell $from
      if {$gain <= 0 || $new_hold < $hold_floor} continue
      if {$other ne "INF" && $other < $start_hold} continue
      set lost [expr {max($hold - $new_hold, 0.01)}]
      set closes [expr {$setup + $gain >= $output_margin}]
      set score [expr {$closes ? 1e6 - $lost : $gain / $lost}]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $name $from $to]
      }
    }
    if {$best eq ""} break
    lassign $best score name from to
    replace_cell [get_cells $name] $to
    if {[worst_slack -min -scene fast] < $start_hold || [worst_slack -max -scene slow] < $start_setup} {
      replace_cell [get_cells $name] $from
      say "  $port: $name to $to would take the block below its start, left"
      break
    }
    lappend moved [list $name $from $to $port]
  }
  say [format "%-18s setup %6.1f -> %6.1f ps, hold %6.1f -> %6.1f ps, %s" $port $setup_before \
         [output_setup $port] $hold_before [output_hold $port] \
         [expr {[output_setup $port] >= $output_margin ? "met" : "short"}]]
}

# figures of the stage
set count {}
foreach move $moved {
  regexp {_([A-Z]+)$} [lindex $move 2] -> flavor
  dict incr count $flavor
}
set text "cells moved: [llength $moved]"
if {[dict size $count]} {
  append text " ([join [lmap {k v} $count {format "%d to %s" $v $k}] {, }])"
}
say $text
say [format "end: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
foreach move $moved {
  say "moved [join $move { }]"
}
close $report
file delete $written
write_db $::env(OUT)
