# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set channel $::env(MACRO_CHANNEL)
set keepout $::env(MACRO_EDGE_KEEPOUT)

# Snap to the placement grid, counted from the core corner
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Find one macro by master and by the parts of its instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %-45s %-16s %-2s at %8.3f %8.3f" [string map {\\ {}} [$inst getName]] \
    [[$inst getMaster] getName] $orientation [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Macros that stand back to back keep this gap, the M4 spacing to wide metal, because their
# obstructions cover M1 to M4 to the edge and a gap under one site broke the spacing rules
set back_gap 0.072

# Name separator after flattening, either / or .
set sep {[./]}

# Macros keep clear of the south and north edges
set bottom [snap_up [expr {double([$die yMin]) / $dbu + $keepout}] $core_bottom $row_height]
set top [snap_down [expr {double([$die yMax]) / $dbu - $keepout}] $core_bottom $row_height]

# Stack a column of macros upward from the bottom band, each on a row boundary
proc stack_column {insts x orientation bottom top row_height} {
  set y $bottom
  foreach inst $insts {
    put_macro $inst $x $y $orientation
    set y [expr {$y + ceil([macro_height $inst] / $row_height - 1e-6) * $row_height}]
  }
  if {$y > $top + 1e-6} {
    error [format "macros: column at x %.3f reaches %.3f, above the band at %.3f" $x $y $top]
  }
}

# State store against the west edge, pins facing east, in the north part of the column
set state_store [find_macro fakeram7_64x256 u_capture${sep}u_state_store${sep}u_macro]
set x [snap_up $core_left $core_left $site_width]
put_macro $state_store $x [snap_down [expr {$top - [macro_height $state_store]}] $core_bottom $row_height] MY
set x [expr {$x + [macro_width $state_store]}]

# Index column across the first channel, pins facing west, with two link-pool macros above it
set x [snap_up [expr {$x + $channel}] $core_left $site_width]
set index_column {}
for {set index 0} {$index < 4} {incr index} {
  lappend index_column [find_macro fakeram7_256x32 u_dictionary${sep}g_index\\\[$index\\\]${sep}u_sram${sep}u_macro]
}
foreach link {0 1} {
  lappend index_column [find_macro fakeram7_256x32 u_bin_writer${sep}g_link\\\[$link\\\]${sep}u_sram${sep}u_macro]
}
stack_column $index_column $x R0 $bottom $top $row_height
set x [expr {$x + [macro_width [lindex $index_column 0]]}]

# Block store in two mirrored column pairs, low halves west and high halves east, each pair facing
# its own channel; bank b stands in row b / 2, its halves mirrored about the middle of the field
set first_bank [find_macro fakeram_256x128 u_block_store${sep}g_bank\\\[0\\\]${sep}u_low${sep}u_macro]
set bank_width [macro_width $first_bank]
set bank_height [macro_height $first_bank]
set columns {}
foreach {orientation gap} {MY 0 R0 1 MY 0 R0 1} {
  if {$gap} {
    set x [snap_up [expr {$x + $channel}] $core_left $site_width]
  } else {
    set x [snap_up [expr {$x + $back_gap}] $core_left $site_width]
  }
  lappend columns [list $x $orientation]
  set x [expr {$x + $bank_width}]
}
for {set bank 0} {$bank < 4} {incr bank} {
  set row [expr {$bank / 2}]
  foreach {half column} [list u_low [expr {$bank % 2}] u_high [expr {3 - $bank % 2}]] {
    set inst [find_macro fakeram_256x128 u_block_store${sep}g_bank\\\[$bank\\\]${sep}${half}${sep}u_macro]
    lassign [lindex $columns $column] column_x orientation
    if {$row == 0} {
      set y $bottom
    } else {
      set y [snap_down [expr {$top - [macro_height $inst]}] $core_bottom $row_height]
    }
    put_macro $inst $column_x $y $orientation
  }
}

# One link-pool macro above the lower bank in each block-store column, on the pin edge
set link 2
foreach column $columns {
  lassign $column column_x orientation
  set inst [find_macro fakeram7_256x32 u_bin_writer${sep}g_link\\\[$link\\\]${sep}u_sram${sep}u_macro]
  if {$orientation eq "MY"} {
    set column_x [snap_down [expr {$column_x + $bank_width - [macro_width $inst]}] $core_left $site_width]
  }
  set y [snap_up [expr {$bottom + $bank_height}] $core_bottom $row_height]
  put_macro $inst $column_x $y $orientation
  incr link
}

# Reference store facing east across a channel to the last link-pool macros and the heads and tails
set x [snap_up [expr {$x + $back_gap}] $core_left $site_width]
set reference_column {}
for {set index 0} {$index < 3} {incr index} {
  lappend reference_column [find_macro fakeram_256x128 u_bin_writer${sep}g_reference\\\[$index\\\]${sep}u_sram${sep}u_macro]
}
stack_column $reference_column $x MY $bottom $top $row_height
set x [snap_up [expr {$x + $bank_width + $channel}] $core_left $site_width]
set table_column [list \
  [find_macro fakeram7_256x32 u_bin_writer${sep}g_link\\\[6\\\]${sep}u_sram${sep}u_macro] \
  [find_macro fakeram7_256x32 u_bin_writer${sep}g_link\\\[7\\\]${sep}u_sram${sep}u_macro] \
  [find_macro fakeram7_256x32 u_bin_writer${sep}u_heads${sep}u_macro]]
stack_column $table_column $x R0 $bottom $top $row_height
set x [expr {$x + [macro_width [lindex $table_column 0]]}]

# The rest of the width holds the walk units and the output slices
set slices [expr {$core_right - $x}]
puts [format "macros: %.3f um left for the output slices" $slices]
if {$slices < $channel} {
  error [format "macros: only %.3f um left east of the macros" $slices]
}
