# After the first global placement (POST_GLOBAL_PLACE_SKIP_IO_TCL): the spare groups, then scan
# stitching by location, which takes the spare flops into the chains of their regions.
set flow_dir [file dirname [info script]]
source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_stitch.tcl]
