# Directory macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_west [expr {double([$core xMin]) / $micron}]
set core_east [expr {double([$core xMax]) / $micron}]
set core_south [expr {double([$core yMin]) / $micron}]
set core_north [expr {double([$core yMax]) / $micron}]
set row_height 0.27
set site_width 0.054

# Collect the directory macros in way order
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend names [$inst getName]
  }
}
set macros {}
foreach name [lsort -dictionary $names] {
  lappend macros [$block findInst $name]
}
set macro_count [llength $macros]
if {$macro_count < 2 || $macro_count > 4} {
  utl::error FLW 921 "The bank floorplan holds 2 to 4 directory macros, found $macro_count"
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $micron}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $micron}]

# Stand the macros against the north edge, on the row grid
set rows [expr {int(floor(($core_north - $core_south - $macro_height) / $row_height))}]
set macro_y [expr {$core_south + $rows * $row_height}]

# Split the width into one slot a pair. Each slot holds the mirrored first macro at its west side,
# the way-slice column, and the second macro at its east side, so both face the column with their pins.
set pair_count [expr {($macro_count + 1) / 2}]
set slot_width [expr {($core_east - $core_west) / $pair_count}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set slot_west [expr {$core_west + $pair * $slot_width}]
  set slot_east [expr {$slot_west + $slot_width}]
  set first [lindex $macros [expr {2 * $pair}]]
  set second [lindex $macros [expr {2 * $pair + 1}]]
  set first_x [expr {$site_width * ceil($slot_west / $site_width)}]
  place_macro -macro_name [$first getName] -location [list $first_x $macro_y] -orientation MY
  if {$second ne ""} {
    set second_x [expr {$site_width * floor(($slot_east - $macro_width) / $site_width)}]
    place_macro -macro_name [$second getName] -location [list $second_x $macro_y] -orientation R0
  }
}

# Report the arrangement
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
  $inst setPlacementStatus FIRM
}
