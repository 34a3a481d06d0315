# After the clock tree: both modes read again against the built tree, repair at both corners

# The port budgets count from the register whose clock arrival is nearest the mean when the
# constraints are read, so the wires are estimated first: without them that register's arrival lay
# 20 ps from the mean with wires, which sign-off reads, and the repair aimed at other port budgets.
estimate_parasitics -placement
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement
repair_timing_helper

# test_mode is constant in both modes, so the timer gives its buffers no slew, and sizing shrank
# them to delay cells whose slew broke the library's limit at SS. They become BUFx2 and stay so.
set nets [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)[^_]*_ASAP7_75t_(L|R)$} [[$buffer getMaster] getName] -> kind vt]} continue
    if {$kind eq "HB"} {
      $buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
    }
    set_dont_touch [get_cells [string map {\\ {}} [$buffer getName]]]
    lappend nets [[$buffer findITerm Y] getNet]
  }
}

detailed_placement
check_placement -verbose
