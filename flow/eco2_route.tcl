# ECO 2 in metal only, second part: only the changed nets are routed (held-net method)
# Environment: LEFS (technology LEF first), DEF (the patched DEF), NETS (the changed nets, one a
# line), OUT_DEF, DRC_REPORT, MIN_LAYER and MAX_LAYER.
#
# a scratch session from the patched DEF
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set changed {}
set channel [open $::env(NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco2 route: no net $name in the patched DEF"
  }
  dict set changed $name 1
}
close $channel

# Every other signal and clock net becomes special, its wires copied shape for shape into special
# wires, so that the router neither routes nor moves them.
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco2 route: $held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

# the changed nets, which have no wire, routed globally and in detail
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -no_timing -verbose 1

# every changed net with two pins or more must now have wiring (a revision bit's old net keeps only
# its tie)
set unrouted {}
dict for {name _} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco2 route: [llength $unrouted] changed nets have no wire: $unrouted"
}
# scripts/def_splice.py takes only the changed nets' wiring from this DEF into the patched DEF; all
# other wiring stays as it was
write_def $::env(OUT_DEF)
puts "eco2 route: written $::env(OUT_DEF)"
