# ==============================================================================
# pin_order.tcl : reader of the pin-order table
# ==============================================================================

# Returns a dict from edge to its pin names, in rising coordinate along the
# edge (west to east, or south to north). A bus row lists its bits from
# first_bit to last_bit.
proc read_pin_order {path} {
  set file [open $path r]
  set lines [split [string trim [read $file]] "\n"]
  close $file

  if {[lindex $lines 0] ne "edge,port,first_bit,last_bit"} {
    error "$path: unexpected header '[lindex $lines 0]'"
  }
  set order {}
  foreach line [lrange $lines 1 end] {
    lassign [split [string trim $line] ","] edge port first last
    if {$edge ni {north south east west}} {
      error "$path: unknown edge '$edge' in '$line'"
    }
    if {$first eq ""} {
      dict lappend order $edge $port
      continue
    }
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      dict lappend order $edge "$port\[$bit\]"
    }
  }
  return $order
}
