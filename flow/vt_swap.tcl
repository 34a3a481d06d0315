# Threshold-voltage closure on the routed database, the last stage before the final report.
# Environment: ODB (in), OUT (the database written), REPORT, SLOW_LIBS, FAST_LIBS, PLATFORM_DIR,
# TIMING_SDC (the functional constraints; scan paths are timed there too, through the SI pins),
# FLAVORS (the flavors allowed, slowest first: "R L" or "R L SL"),
# SETUP_MARGIN and PORT_MARGIN (ps, for paths between registers and for paths from or to a port),
# HOLD_MARGIN and HOLD_ROOM (ps), ROUNDS.

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
source [file join [file dirname [info script]] layer_rc.tcl]

# Setup is judged as sign-off judges it: wires extracted from the routes, and the constraints read
# after them, so that the port budgets count from the register nearest the mean clock arrival with
# those wires.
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

# RVT to LVT, and LVT to SLVT where the grade allows it
set flavors $::env(FLAVORS)
set setup_margin $::env(SETUP_MARGIN)
set port_margin $::env(PORT_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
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

proc worst {kind corner} {
  return [worst_slack -$kind -scene $corner]
}

proc is_port_path {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  return [expr {[get_property $start is_port] || [get_property $end is_port]}]
}

say [format "start: setup %.1f ps at SS, hold %.1f ps at FF" [worst max slow] [worst min fast]]
# a round may not take hold below its margin, nor below where it started
set hold_floor [expr {min($hold_margin, [worst min fast])}]
set swapped {}
for {set round 1} {$round <= $::env(ROUNDS)} {incr round} {
  set limit [expr {max($setup_margin, $port_margin)}]
  set paths [find_timing_paths -path_delay max -scene slow -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $limit]
  set moves {}
  set short 0
  foreach path $paths {
    set slack [get_property $path slack]
    set margin [expr {[is_port_path $path] ? $port_margin : $setup_margin}]
    if {$slack >= $margin} continue
    incr short
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      set name [get_property $inst full_name]
      if {[dict exists $moves $name]} continue
      set odb_inst [[ord::get_db_block] findInst $name]
      if {$odb_inst eq "NULL"} continue
      set master [[$odb_inst getMaster] getName]
      set to [faster $master]
      if {$to eq ""} continue
      # Hold at FF through the cell's pins, with room for the faster flavor: its outputs for the
      # paths that it drives, its inputs for a register's own hold time. A cell whose hold slack is
      # within HOLD_ROOM of the hold margin is left as it is.
      set hold_ok 1
      foreach out [get_pins -of_objects $inst] {
        set min_slack [get_property $out slack_min]
        if {$min_slack ne "" && $min_slack ne "INF" && $min_slack < $hold_margin + $::env(HOLD_ROOM)} {
          set hold_ok 0
        }
      }
      if {!$hold_ok} continue
      dict set moves $name [list $master $to]
    }
  }
  if {$short == 0} {
    say "round $round: every path keeps its margin"
    break
  }
  if {[dict size $moves] == 0} {
    say "round $round: $short paths short of their margin, and no cell on them can move"
    break
  }
  dict for {name move} $moves {
    replace_cell [get_cells $name] [lindex $move 1]
  }
  set hold [worst min fast]
  if {$hold < $hold_floor} {
    set path [lindex [find_timing_paths -path_delay min -scene fast] 0]
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[dict exists $moves $cell]} { lappend cells $cell }
    }
    say "worst hold path after the round: [get_full_name [get_property $path endpoint]], moved cells on it: $cells"
    dict for {name move} $moves {
      replace_cell [get_cells $name] [lindex $move 0]
    }
    say [format "round %d: %d cells would leave hold at %.1f ps, taken back" $round [dict size $moves] $hold]
    break
  }
  dict for {name move} $moves {
    lappend swapped [list $name {*}$move]
  }
  say [format "round %d: %d paths short, %d cells moved a flavor faster; setup %.1f ps, hold %.1f ps" \
         $round $short [dict size $moves] [worst max slow] $hold]
}

# figures of the stage
set count {}
foreach move $swapped {
  lassign $move name from to
  regexp {_([A-Z]+)$} $to -> flavor
  dict incr count $flavor
}
say "cells moved: [llength $swapped] ([join [lmap {k v} $count {format "%d to %s" $v $k}] {, }])"
say [format "end: setup %.1f ps at SS, hold %.1f ps at FF" [worst max slow] [worst min fast]]
foreach move $swapped {
  puts $report "moved [join $move { }]"
}
close $report
write_db $::env(OUT)
