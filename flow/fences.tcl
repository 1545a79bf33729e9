# Pass-through fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set density 0.5

# Flops of the pass-through, by the ports that they load or drive
proc passthrough_flops {cells} {
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![regexp {^u_passthrough[./]} $name]} continue
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set first_stage [passthrough_flops [get_fanout -from [get_ports l2_in_*] -endpoints_only -only_cells]]
set second_stage [passthrough_flops [get_fanin -to [get_ports l2_out_*] -startpoints_only -only_cells]]

# Band over the bus pins, as tall as the flops need at the chosen density, in pairs of rows
set left [$core xMax]
set right [$core xMin]
foreach port [concat [get_ports l2_in_*] [get_ports l2_out_*]] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set left [expr {min($left, [$box xMin])}]
  set right [expr {max($right, [$box xMax])}]
}
set left [expr {max([$core xMin], $left - 2 * $dbu)}]
set right [expr {min([$core xMax], $right + 2 * $dbu)}]

proc make_fence {name flops left bottom right top} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $flops {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "fences: %s holds %d flops in %.3f to %.3f by %.3f to %.3f um" $name [llength $flops] \
    [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}

foreach {name flops edge} [list pass_stage1 $first_stage south pass_stage2 $second_stage north] {
  if {![llength $flops]} {
    error "fences: no flops found for $name"
  }
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set rows [expr {2 * int(ceil($area / $density / ($right - $left) / (2 * $row_height)))}]
  set height [expr {$rows * $row_height}]
  if {$edge eq "south"} {
    make_fence $name $flops $left [$core yMin] $right [expr {[$core yMin] + $height}]
  } else {
    make_fence $name $flops $left [expr {[$core yMax] - $height}] $right [$core yMax]
  }
}
