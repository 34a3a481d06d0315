# Clock arrival spread and clock pin slew of a routed database at one corner, functional mode.
# The environment gives ODB, SPEF, SDC, LIBS (the corner's Liberty files) and CORNER (its name).
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set corner $::env(CORNER)

# core clock skew limit of the specification (ps)
set skew_limit 80

# Arrival of the rising edge at each sink, midway between the early and the late arrival, so that
# the spread holds no OCV margin. Sinks are the register and macro clock pins.
proc clock_spread {clock} {
  global corner
  set arrivals {}
  set macro_pins 0
  set worst_slew 0.0
  set worst_pin none
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "FAIL: no $clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals [expr {($early + $late) / 2}]
    if {[string match fake* [get_property [$pin instance] ref_name]]} {
      incr macro_pins
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {![llength $arrivals]} {
    puts "FAIL: $clock reaches no register"
    exit 1
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$last - $first}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-4s %-3s sinks %5d (%d macro pins), arrival %6.1f to %6.1f ps, mean insertion %6.1f ps, skew %5.1f ps" \
          $clock $corner [llength $arrivals] $macro_pins $first $last $mean $skew]
  puts [format "FIGURE %s_insertion_%s_ps %.1f" $clock [string tolower $corner] $mean]
  puts [format "%-4s %-3s worst clock pin slew %5.1f ps at %s" $clock $corner $worst_slew $worst_pin]
  puts [format "FIGURE %s_skew_%s_ps %.1f" $clock [string tolower $corner] $skew]
  return [list $skew $macro_pins $mean]
}

lassign [clock_spread pclk] pclk_skew pclk_macros pclk_mean
lassign [clock_spread clk] skew macro_pins mean

if {$macro_pins != 12} {
  puts "clock skew: FAIL at $corner, clk reaches $macro_pins macro clock pins, not 12"
  exit 1
}
if {$skew > $skew_limit} {
  puts [format "clock skew: FAIL at %s, clk skew %.1f ps is above %d ps" $corner $skew $skew_limit]
  exit 1
}
puts [format "clock skew: PASS at %s, clk skew %.1f ps (limit %d ps), insertion clk %.1f ps and pclk %.1f ps" \
        $corner $skew $skew_limit $mean $pclk_mean]
