# One hand-off view read alone, in a session that loads only the kit, the macros' views and the
# views. ITEM is lef, liberty or timing; the environment gives its files (TECH_LEF, LEF; LIB;
# CELL_LEFS, LIBS, NETLIST, SDC, SPEF, MODE and CORNER). Each prints one line of figures.
set item $::env(ITEM)

# abstract with the technology
if {$item eq "lef"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(LEF)
  set master [[ord::get_db] findMaster topix_mcw]
  if {$master eq "NULL"} {
    error "[file tail $::env(LEF)] holds no topix_mcw"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set signal 0
  set supply 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      incr supply
    } else {
      incr signal
    }
  }
  puts [format "lef %s class %s size %.3f x %.3f um ports %d supplies %d" [file tail $::env(LEF)] \
    [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    $signal $supply]
  exit
}

# timing model alone
if {$item eq "liberty"} {
  read_liberty $::env(LIB)
  set library [file rootname [file tail $::env(LIB)]]
  set cell [get_lib_cells $library/topix_mcw]
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  set counts {}
  foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
    lappend counts [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
  }
  puts [format "liberty %s ports %d setup %d hold %d clock_to_output %d clock_tree %d %d" \
    [file tail $::env(LIB)] [llength [get_lib_pins $library/topix_mcw/*]] {*}$counts]
  exit
}

# netlist, parasitics and one mode's constraints at one corner
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design topix_mcw
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Unused outputs (macro read data, adder carries, the spare gates) have no wire in the SPEF; a driver
# with a load and no parasitics is counted.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare 0
foreach name [lrange [split [string trim $text] \n] 1 end] {
  set name [string trim $name]
  if {[string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  # the outputs of the spare gates have no net at all
  if {$net eq "NULL"} continue
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr bare
  }
}

puts [format "timing %s %s setup %.3f hold %.3f ports %d unannotated %d" $::env(MODE) $::env(CORNER) \
  [worst_slack -max] [worst_slack -min] [llength [get_ports *]] $bare]
