# Scan chains of a netlist, traced from each scan_in port through SI and QN: tclsh NETLIST OUT_DIR [ORDER]
lassign $argv netlist out_dir reference
set chains 12
set errors 0

proc fail {message} {
  global errors
  puts "scan trace: $message"
  incr errors
}

proc plain {name} {
  string trimleft $name \\
}

# cells and the loads of every net
set channel [open $netlist]
set text [read $channel]
close $channel

set outputs {Y QN Q GCLK H L CON SN}
set macros {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]} continue
  if {[regexp {^fake(ram|regfile)_} $master]} {
    lappend macros [list [plain $name] $master]
    continue
  }
  if {![string match *_ASAP7_75t_* $master]} continue
  set name [plain $name]
  set cell_master($name) $master
  set cell_pins($name) {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)\s*\)} $body] {
    set net [plain $net]
    dict set cell_pins($name) $pin $net
    if {$pin ni $outputs} {
      lappend loads($net) [list $name $pin]
    }
  }
}
unset text

set scan_flops {}
foreach name [lsort [array names cell_master]] {
  if {[string match SDFH* $cell_master($name)]} {
    lappend scan_flops $name
  }
}
puts "scan trace: [array size cell_master] cells, [llength $scan_flops] scan flops in $netlist"

# Chain successors of a net: scan flops at SI and scan_out ports, reached through buffers and
# inverters, each with the parity of the inverters on its way.
proc successors {net} {
  global loads cell_master cell_pins
  set found {}
  set queue [list [list $net 0]]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net inverted
    if {[regexp {^scan_out\[(\d+)\]$} $net -> port]} {
      lappend found [list port $port $inverted]
    }
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load name pin
      set master $cell_master($name)
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $name $inverted]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master] && [dict exists $cell_pins($name) Y]} {
        lappend queue [list [dict get $cell_pins($name) Y] [expr {$inverted ^ [string match *INV* $master]}]]
      }
    }
  }
  return $found
}

# chains from scan_in to scan_out
array set chain_of {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_in\[$chain\]"
  set parity 0
  set order {}
  set complete 0
  while 1 {
    set found [successors $net]
    if {[llength $found] != 1} {
      set where [expr {[llength $order] ? "flop [lindex $order end]" : "scan_in\[$chain\]"}]
      fail "chain $chain: $where reaches [llength $found] chain successors ([lmap item $found {lindex $item 1}])"
      break
    }
    lassign [lindex $found 0] kind target inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "port"} {
      if {$target != $chain} {
        fail "chain $chain ends at scan_out\[$target\]"
      } else {
        set complete 1
      }
      break
    }
    if {[info exists chain_of($target)]} {
      fail "chain $chain: $target is already in chain $chain_of($target)"
      break
    }
    set chain_of($target) $chain
    lappend order $target
    set parity [expr {$parity ^ 1}]
    if {![dict exists $cell_pins($target) QN]} {
      fail "chain $chain: $target has no QN net"
      break
    }
    set net [dict get $cell_pins($target) QN]
  }
  set chain_order($chain) $order
  set chain_parity($chain) $parity
  set chain_complete($chain) $complete
}

# every scan flop on one chain, the APB slave's flops and the APB spare group's pclk flop on the last
set unchained {}
foreach name $scan_flops {
  set apb [expr {[string match u_apb_bridge.* $name] || $name eq "spare_apb_dff_pclk"}]
  if {![info exists chain_of($name)]} {
    lappend unchained $name
  } elseif {$apb != ($chain_of($name) == $chains - 1)} {
    fail "$name is on chain $chain_of($name)"
  }
}

if {[llength $unchained]} {
  fail "[llength $unchained] scan flops are on no chain, such as [lrange $unchained 0 2]"
}

# order of an earlier netlist, if given
if {$reference ne ""} {
  set channel [open $reference]
  while {[gets $channel line] >= 0} {
    lassign $line chain position name
    lappend expected($chain) $name
  }
  close $channel
  for {set chain 0} {$chain < $chains} {incr chain} {
    set was [expr {[info exists expected($chain)] ? $expected($chain) : {}}]
    set now $chain_order($chain)
    if {$was eq $now} continue
    for {set position 0} {[lindex $was $position] eq [lindex $now $position]} {incr position} {}
    fail "chain $chain differs from $reference at position $position:\
          [lindex $now $position] where [lindex $was $position] was"
  }
}

# chain table, order and the testbench's arguments
file mkdir $out_dir
set table [open $out_dir/chains.txt w]
set listing [open $out_dir/chains.order w]
set arguments [open $out_dir/chains.args w]
puts $table [format "%-5s %6s %9s %-8s %s" chain flops inverted complete "first ... last"]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order $chain_order($chain)
  puts $table [format "%-5d %6d %9d %-8s %s ... %s" $chain [llength $order] $chain_parity($chain) \
                 [expr {$chain_complete($chain) ? "yes" : "no"}] [lindex $order 0] [lindex $order end]]
  set position 0
  foreach name $order {
    puts $listing [list $chain $position $name]
    incr position
  }
  puts $arguments "+length_$chain=[llength $order] +inverted_$chain=$chain_parity($chain)"
}
close $table
close $listing
close $arguments

# The memory enables of every macro, which must stay low through the shift, as a module that the
# testbench instantiates
set enable_pins {fakeram_256x128 {ce_in we_in} fakeregfile_128x64 {ren_in wen_in} fakeregfile_64x64 {ren_in wen_in}}
set enables {}
foreach macro $macros {
  lassign $macro name master
  if {![dict exists $enable_pins $master]} {
    fail "macro $name is a $master, whose enables are not known"
    continue
  }
  foreach pin [dict get $enable_pins $master] {
    lappend enables "scan_shift_tb.dut.\\$name .$pin"
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros in $netlist, not 12"
}
set module [open $out_dir/macro_enables.sv w]
puts $module "// generated by scripts/scan_shift.tcl from [file tail $netlist]"
puts $module "module scan_macro_enables (output logic \[[expr {max([llength $enables], 1) - 1}]:0\] enables);"
puts $module "  assign enables = {[join $enables ",\n                    "]};"
puts $module "endmodule"
close $module
puts "scan trace: [llength $enables] enable pins of [llength $macros] macros"

set channel [open $out_dir/chains.txt]
puts -nonewline [read $channel]
close $channel
if {$errors} {
  puts "scan trace: $errors errors"
  exit 1
}
