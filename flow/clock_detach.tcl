# ==============================================================================
# clock_detach.tcl : clock wire model and SRAM clock pins off the tree
# ==============================================================================

# The tree is built for the clock layer's own resistance, because the
# platform's clock wire estimate of 51 ohm/um is the M2 to M3 value and
# makes the tree deeper than the routed wires need.
set_wire_rc -clock -layer $::env(HOOLOCK_CLOCK_LAYER)

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# far ahead of the registers. Their clock pins are taken off the clock nets
# here and are fed from the register tree afterwards (clock_macros.tcl). Each
# is recorded with its net, which is the clock port's own and carries the
# clock's name.
set block  [ord::get_db_block]
set record [open $::env(RESULTS_DIR)/macro_clock_pins.txt w]
set count  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 941 "Clock pin [$inst getName]/[[$iterm getMTerm] getName] is open."
    }
    puts $record [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
    incr count
  }
}
close $record
puts "Clock pins of SRAMs taken off the tree: $count"
