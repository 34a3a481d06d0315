# The block of data macros in the portrait derivative (Topix-MCW specification, Portrait derivative),
# shared by the macro placement and the pin constraints, which run before the macros are placed.
# Sizes in um.

# a slice's channel between its two macros, and the gap between two slice pairs, in both outlines
proc data_channel_width {} { return 11.0 }
proc data_pair_gap {} { return 2.0 }

# Two slice pairs side by side, each bank 0 beside bank 1 across the slice's channel, a gap between
# the pairs. The block stands between a west margin (the ingress skid buffer, the writer, both free
# pools and the APB slave, beside the ingress and APB pins) and an east margin (the output register,
# beside the read-data pins), which take the width left over as 58 to 42.
proc data_block_west {core_lx core_ux ram_width channel pair_gap site_width} {
  set span [expr {2 * (2 * $ram_width + $channel) + $pair_gap}]
  set west_margin [expr {0.58 * ($core_ux - $core_lx - $span)}]
  expr {round(($core_lx + $west_margin) / $site_width) * $site_width}
}
