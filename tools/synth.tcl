# Synthesis of topix_mcw at the slow corner: THREADS=N gatesyn tools/synth.tcl PLATFORM OUT SDC RTL..
lassign $argv platform out sdc
set rtl [lrange $argv 3 end]

set_thread_count $::env(THREADS)

# Standard cells at SS, LVT first and RVT beside it. SLVT is left out while the clock closes
# without it, which keeps the share far under the specification's 32%.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# macros last, since the first library sets the units
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# layers and cell sizes for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Every flop must have a scan twin of the same output, so that the layout flow can swap it for
# SDFH: DFFHQx4 and DFFLQx4 (Q only) and the latches have none. Scan flops and clock gates come
# only from the scan swap and the RTL. The small *xp* and *x1p* cells are barred as in the
# platform, for routability.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep their names, count and polarity, so that equivalence and the RTL check pair
# them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The count of each unit comes from a build that keeps the units apart and optimises across them.
if {[info exists count_units]} {
  set_keep_hierarchy -all -across
}

read_rtl -top topix_mcw {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# The RTL instantiates every clock gate through mcw_clock_gate; all of them stay.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates instantiated: [llength $gates]"
set_dont_touch $gates

# The reset synchronizers' test_mode bypass is one AND-OR cell in the RTL, kept so that case
# analysis of test_mode cuts the raw reset in functional mode.
set bypass [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_R"]
puts "reset bypass cells instantiated: [llength $bypass]"
set_dont_touch $bypass

# The ID register's revision field is one tie cell a bit (mcw_revision), kept as cells of their own
# so that a later revision is a change in metal only.
set ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
puts "revision tie cells instantiated: [llength $ties]"
set_dont_touch $ties

synthesize -effort medium -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# threshold mix, against the specification's limit of 32% SLVT
set mix {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr mix $vt
  }
}
set total [expr [join [dict values $mix] +]]
set channel [open $out/vt.txt w]
dict for {vt count} $mix {
  puts $channel [format "%-4s %6d cells %5.1f%%" [dict get {L LVT R RVT SL SLVT} $vt] $count [expr {100.0 * $count / $total}]]
}
close $channel

if {[info exists count_units]} {
  write_netlist -flat -paths $out/units.v
  set units {}
  set channel [open $out/units.v]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s+[A-Za-z]\w*\s+(\S+)\s*\($} $line -> name]} continue
    if {![regexp {^\\?([A-Za-z_]\w*)(\[\d+\])?\.} $name -> unit]} {
      set unit "top level"
    }
    dict incr units $unit
  }
  close $channel
  set channel [open $out/units.txt w]
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $channel [format "%-18s %6d" $unit $count]
  }
  close $channel
  return
}

write_register_record $out/registers.tsv
write_netlist $out/topix_mcw.v
