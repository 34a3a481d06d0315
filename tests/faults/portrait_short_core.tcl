# deliberate test bug: the portrait derivative's floorplan loses its top 20 rows, so that its core is
# 1:1.377 north-south, outside the 1.4 +/- 0.01 of Topix-MCW specification, Portrait derivative.
# ODB in the environment: the database to damage in place.
read_db $::env(ODB)
set block [ord::get_db_block]
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]
foreach item [lrange $rows 0 19] {
  odb::dbRow_destroy [lindex $item 1]
}
set core [$block getCoreArea]
set height [expr {20 * round(0.27 * [$block getDbUnitsPerMicron])}]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $height}]]
puts "removed the top 20 rows and took them off the core"
write_db $::env(ODB)
