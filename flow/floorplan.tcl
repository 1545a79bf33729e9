# Die and core from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Add up standard cells and macros, each flop at the size of the scan twin that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx} [$master getName] SDFHx twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core, rounded up to whole sites and to pairs of rows
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set sites [expr {int(ceil(sqrt($core_target / $aspect) / $site_width))}]
set rows [expr {2 * int(ceil($sites * $site_width * $aspect / (2 * $row_height)))}]

puts [format "floorplan: sized at %.0f%% the core is %d sites by %d rows" [expr {100.0 * $utilization}] $sites $rows]

# Keep the outline of the RTL freeze, where it is set
if {[info exists ::env(CORE_SITES)] && $::env(CORE_SITES) ne ""} {
  set sites $::env(CORE_SITES)
  set rows $::env(CORE_ROWS)
}
set core_width [expr {$sites * [$site getWidth] / double($dbu)}]
set core_height [expr {$rows * [$site getHeight] / double($dbu)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Make the rows and the tracks again
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Report the figures
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d sites, %d rows, %.0f um2), aspect %.3f, utilization %.1f%%" \
  $core_width $core_height $sites $rows $core_area [expr {$core_height / $core_width}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "floorplan: die %.3f x %.3f um, margin %.2f um" $die_width $die_height $margin]

# Bar the cells of DONT_USE_CELLS already here. The timing repair that the flow runs after the
# floorplan sets no bar of its own, and it swapped the flops to RVT where setup failed.
set_dont_use $::env(DONT_USE_CELLS)
