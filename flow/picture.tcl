# Pictures of a layout for the documents: DEF, PLATFORM_DIR and the images to draw in the environment
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)

# The viewer cannot read the layout tool's database, so the congestion map comes from a global route
# of the clock-tree DEF in this session. It uses the flow's signal and clock layers and the capacity
# that the global route step keeps back on each layer, read from that step's own script. The router
# finds the clock nets through timing, hence the libraries and the stage's constraints.
if {[info exists ::env(CONGESTION_IMAGE)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_sdc $::env(SDC)
  set_routing_layers -signal M2-M7 -clock M4-M7
  set settings [open [file join [file dirname [info script]] global_route.tcl]]
  foreach line [split [read $settings] \n] {
    if {[string match "set_global_routing_layer_adjustment *" $line]} {
      eval $line
    }
  }
  close $settings
  global_route -congestion_iterations 50 -allow_congestion -verbose
}

set width 1200

gui::show {
  # macro labels: unit and bank
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [string map {\\ {}} [$inst getName]]
    set unit [lindex [split $name .] 0]
    regsub {^g_slice\[([0-9]+)\]$} $unit {slice \1} unit
    set unit [string map {u_link link u_ownership bitmap} $unit]
    regexp {g_bank\[([0-9]+)\]} $name -> bank
    add_label -position [list $x [expr {$y + 1.8}]] -anchor center -color black -size 8 $unit
    add_label -position [list $x [expr {$y - 1.8}]] -anchor center -color black -size 8 "bank $bank"
  }

  # Filler cells cover every free site and the supply mesh on M8 and M9 covers the die, so both
  # stay out of every picture. Pin names stay on, since hiding them hides the pin markers as well, and
  # at this size no name is drawn.
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # floorplan: macros, cell placement and pins
  if {[info exists ::env(FLOORPLAN_IMAGE)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    save_image -width $width $::env(FLOORPLAN_IMAGE)
  }

  # signal and clock routing on every layer
  if {[info exists ::env(ROUTED_IMAGE)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Misc/Labels" visible false
    save_image -width $width $::env(ROUTED_IMAGE)
    gui::set_display_controls "Misc/Labels" visible true
  }

  # an ECO's cells, highlighted on the placement: ECO_CELLS holds the patterns of their names, and
  # ECO_NETS a file of the nets that it routed, highlighted with their wires in a colour of their own
  if {[info exists ::env(ECO_IMAGE)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    foreach pattern $::env(ECO_CELLS) {
      select -type Inst -name $pattern -highlight 0
    }
    # the groups whose spares the ECO takes, labelled where they stand
    set labelled {}
    foreach pattern $::env(ECO_CELLS) {
      set inst [[ord::get_db_block] findInst $pattern]
      if {$inst eq "NULL" || ![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group]} continue
      if {$group in $labelled} continue
      lappend labelled $group
      set box [$inst getBBox]
      add_label -position [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \
        -anchor "bottom left" -color yellow -size 10 "spares $group"
    }
    if {[info exists ::env(ECO_NETS)]} {
      set channel [open $::env(ECO_NETS)]
      foreach name [split [string trim [read $channel]] \n] {
        select -type Net -name $name -highlight 1
      }
      close $channel
    }
    save_image -width $width $::env(ECO_IMAGE)
    gui::clear_highlights -1
  }

  # global routing congestion over all layers, on the placement
  if {[info exists ::env(CONGESTION_IMAGE)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
    save_image -width $width $::env(CONGESTION_IMAGE)
  }
} false
