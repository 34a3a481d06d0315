# Standard-cell power of one dumped window at the typical corner. The environment gives NETLIST,
# SPEF, SDC, LIBS, VCD, SCOPE (the design's level in the dump) and REPORT.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design topix_mcw

# Power reads no slack, so the port budgets need not wait for the tree's arrivals.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# activity of the window
read_vcd -scope $::env(SCOPE) $::env(VCD)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set counts {}
foreach {line origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  dict set counts $origin $count
}
set annotated [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
set pins [tcl::mathop::+ {*}[dict values $counts]]
if {$pins == 0 || $annotated < 0.95 * $pins} {
  puts "FAIL: the dump gives the activity of $annotated of $pins pins"
  exit 1
}

# Register clock pins. The tool takes the free-running tree at the clock's own rate, and the
# branches behind the clock gates from the dump, so a stopped branch shows as stopped.
set clock_density [expr {2.0 / [sta::time_ui_sta [get_property [get_clocks clk] period]]}]
set clock_pins [all_registers -clock clk -clock_pins]
set free 0
set gated 0
set running 0
set stopped 0
set gated_density 0.0
foreach pin $clock_pins {
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "clock"} {
    incr free
  } elseif {$origin eq "vcd"} {
    incr gated
    set gated_density [expr {$gated_density + $density}]
    if {$density >= 0.9 * $clock_density} {
      incr running
    } elseif {$density <= 0.1 * $clock_density} {
      incr stopped
    }
  } else {
    puts "FAIL: [get_full_name $pin] takes its activity from neither the clock nor the dump ($origin)"
    exit 1
  }
}
set gated_pct [expr {$gated ? 100 * $gated_density / ($gated * $clock_density) : 0.0}]

# power by group, and of the macros alone
set macros [get_cells -filter "ref_name =~ fake*"]
if {[llength $macros] != 12} {
  puts "FAIL: [llength $macros] macros, not 12"
  exit 1
}
set number {([-+0-9.eE]+)}
with_output_to_variable text { report_power -digits 6 }
puts $text
set groups {}
foreach {line group internal switching leakage total} [regexp -all -inline -line "^(\\w+)\\s+$number\\s+$number\\s+$number\\s+$number" $text] {
  dict set groups $group $total
}
with_output_to_variable text { report_power -digits 6 -instances $macros }
set macro_power 0.0
set found 0
foreach {line internal switching leakage total name} [regexp -all -inline -line "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+(\\S+)\\s*$" $text] {
  set macro_power [expr {$macro_power + $total}]
  incr found
}
foreach group {Total Clock Sequential Combinational} {
  if {![dict exists $groups $group]} {
    puts "FAIL: no $group row in the power report"
    exit 1
  }
}
if {$found != 12} {
  puts "FAIL: power of $found macros in the report, not 12"
  exit 1
}
set cells [expr {[dict get $groups Total] - $macro_power}]

# the spare flops, whose clock pins are sinks of the free-running tree (Topix-MCW specification,
# Spare cells and the revision field): their share of the standard cells' power
set spares [get_cells -quiet spare_*_dff]
set spare_power 0.0
set spare_found 0
if {[llength $spares]} {
  with_output_to_variable text { report_power -digits 6 -instances $spares }
  foreach {line internal switching leakage total name} [regexp -all -inline -line "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+(\\S+)\\s*$" $text] {
    set spare_power [expr {$spare_power + $total}]
    incr spare_found
  }
  if {$spare_found != [llength $spares]} {
    puts "FAIL: power of $spare_found spare flops in the report, not [llength $spares]"
    exit 1
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-24s %10.4f" standard_cells_mw [expr {1e3 * $cells}]]
puts $report [format "%-24s %10.4f" macros_mw [expr {1e3 * $macro_power}]]
puts $report [format "%-24s %10.4f" spare_flops_mw [expr {1e3 * $spare_power}]]
puts $report [format "%-24s %10d" spare_flops $spare_found]
foreach group {Clock Sequential Combinational} {
  puts $report [format "%-24s %10.4f" [string tolower $group]_mw [expr {1e3 * [dict get $groups $group]}]]
}
puts $report [format "%-24s %10d" pins_from_dump $annotated]
puts $report [format "%-24s %10d" pins $pins]
puts $report [format "%-24s %10d" free_clock_pins $free]
puts $report [format "%-24s %10d" gated_clock_pins $gated]
puts $report [format "%-24s %10.1f" gated_clock_rate_pct $gated_pct]
puts $report [format "%-24s %10d" gated_pins_running $running]
puts $report [format "%-24s %10d" gated_pins_stopped $stopped]
close $report
