# Clock tree preparation

set block [ord::get_db_block]

# Clock port behind a net, through buffers alone, so that gated branches give none
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Price clock wires as M5, where the trunks run
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock nets. The tree builder would put them on a macro tree of
# their own, clocked well before the registers, and their inputs would then need hold buffers.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set source [clock_source [$pin getNet]]
  if {$source eq ""} {
    error "clock tree: the clock of [$inst getName] comes from no clock port"
  }
  lappend ::sram_clock_pins [list $inst $source]
  $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
