# Placed design against its constraints, macros and supplies: LIBS, ODB and SDCS in the environment.
# The run ends with exit 1 on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc fail {what} {
  global failures
  puts "FAIL $what"
  incr failures
}

# constraints of each mode the flow times; the Makefile also fails on any not-found warning in the log
foreach sdc $::env(SDCS) {
  puts "constraints $sdc"
  read_sdc $sdc
  set channel [open $::env(MCW_BUILD)/flow/reports/check_setup.txt w]
  close $channel
  check_setup -unconstrained_endpoints -no_clock -verbose > $::env(MCW_BUILD)/flow/reports/check_setup.txt
  set channel [open $::env(MCW_BUILD)/flow/reports/check_setup.txt]
  set text [read $channel]
  close $channel
  if {[regexp -nocase {unconstrained|unclocked} $text]} {
    puts $text
    fail "unconstrained or unclocked endpoints under $sdc"
  }
}

# macros: inside the core, on the manufacturing grid, placed, apart
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "macros checked: [llength $macros]"

# supplies: every power and ground pin on a net, and each supply net in one piece. The flow joins the
# pins of the cells that it makes after the floorplan (the spare groups) to the supplies by the
# floorplan's global connection rules only in its final stage, so the rules are applied here first:
# a pin that no rule reaches stays open and fails.
global_connect
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supply} {
  fail "$open_supply supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  }
}

if {$failures} {
  puts "check of the placed design: $failures failures"
  exit 1
}
puts "check of the placed design: passed"
