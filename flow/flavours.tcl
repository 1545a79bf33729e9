# Threshold-voltage flavours

# Count the cells by flavour, without taps, fill, decaps and macros
set flavour_counts [dict create L 0 R 0 SL 0]
set off_flavour {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} continue
  dict incr flavour_counts $flavour
  if {$flavour eq "L"} continue

  # Flops, clock gates and tree buffers stay LVT
  set output [$inst findITerm Y]
  set clock_driver [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
  if {[$master isSequential] || $clock_driver} {
    lappend off_flavour "[$inst getName] ([$master getName])"
  }
}

set flavour_total [tcl::mathop::+ {*}[dict values $flavour_counts]]
set slvt_share [expr {100.0 * [dict get $flavour_counts SL] / $flavour_total}]
puts [format "flavours: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, at most 28%%)" $flavour_total \
  [dict get $flavour_counts L] [dict get $flavour_counts R] [dict get $flavour_counts SL] $slvt_share]
if {[llength $off_flavour]} {
  error "flavours: [llength $off_flavour] flops, clock gates or tree buffers are not LVT, first [lindex $off_flavour 0]"
}
if {$slvt_share > 28.0} {
  error [format "flavours: SLVT is %.1f%% of the cells" $slvt_share]
}
