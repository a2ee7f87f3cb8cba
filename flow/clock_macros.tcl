# ==============================================================================
# clock_macros.tcl : SRAM clock pins hung on the register tree
# ==============================================================================

source /opt/signoff/sdc.tcl

set ::macro_block  [ord::get_db_block]
set ::macro_dbu    [$::macro_block getDbUnitsPerMicron]
set ::macro_buffer [[ord::get_db] findMaster $::env(HOOLOCK_MACRO_CLOCK_BUFFER)]
if {$::macro_buffer eq "NULL"} {
  utl::error FLW 942 "No clock buffer $::env(HOOLOCK_MACRO_CLOCK_BUFFER)."
}

# Clock arrival at a pin in ps, midway between early and late, as a dict from
# corner to time. Only the rising edge of the upright clock counts.
proc pin_arrival {clock pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    return {}
  }
  dict map {corner time} [dict get $found $clock] {
    sta::time_sta_ui $time
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Distance in um from a point (in database units) to the box around a net's
# pins.
proc net_distance {net x y} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] px py
    lappend xs $px
    lappend ys $py
  }
  set dx [expr {max(0, max([tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs]))}]
  set dy [expr {max(0, max([tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys]))}]
  expr {double($dx + $dy) / $::macro_dbu}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# True for a net that the clock port reaches through buffers alone. A tap
# behind a clock gate would stop the SRAM with the gated registers.
proc ungated {net} {
  if {[dict exists $::ungated_nets $net]} {
    return [dict get $::ungated_nets $net]
  }
  set result 0
  if {[llength [$net getBTerms]]} {
    set result 1
  } else {
    set driver [net_driver $net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      if {[$input getNet] ne "NULL"} {
        set result [ungated [$input getNet]]
      }
    }
  }
  dict set ::ungated_nets $net $result
  return $result
}
set ::ungated_nets [dict create]

proc refresh_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
refresh_timing

set pins_file [open $::env(RESULTS_DIR)/macro_clock_pins.txt r]
set macro_pins [split [string trim [read $pins_file]] "\n"]
close $pins_file

set advance $::env(HOOLOCK_MACRO_CLOCK_ADVANCE)
set corner  $::env(HOOLOCK_MACRO_CLOCK_CORNER)
set clocks  {}
foreach entry $macro_pins {
  lassign $entry inst_name pin_name net_name
  if {[lsearch -exact $clocks $net_name] < 0} {
    lappend clocks $net_name
  }
}

# Every tree net of the clock is a candidate tap, with the clock arrival at
# its driver.
set tap_nets  [dict create]
set tap_means [dict create]
foreach clock $clocks {
  set mean [mean_clock_arrival $clock $corner]
  dict set tap_means $clock $mean
  dict set tap_nets $clock {}
  foreach net [$::macro_block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] < 2} continue
    set pin [sta::find_pin [$driver getName]]
    if {![sta::is_clock $pin] || ![ungated $net]} continue
    set arrival [pin_arrival $clock $pin]
    if {![dict exists $arrival $corner]} continue
    dict lappend tap_nets $clock [list $net [dict get $arrival $corner]]
  }
  puts [format "Clock %s: %d tree nets, register mean %.1f ps at %s" \
    $clock [llength [dict get $tap_nets $clock]] $mean $corner]
}

# Picks the tap whose arrival plus the buffer's delay is nearest the target,
# among nets that pass within reach of the SRAM pin, or the nearest net if
# none does.
proc pick_tap {candidates target delay x y reach} {
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival
    set distance [net_distance $net $x $y]
    set cost [expr {abs($arrival + $delay - $target) + ($distance > $reach ? 1000 + $distance : 0)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

# Each clock pin gets its own buffer next to it, so that the SRAMs add one
# input load to the register tree each and not their 25 fF.
set reach  $::env(HOOLOCK_MACRO_CLOCK_REACH)
set delay  $::env(HOOLOCK_MACRO_CLOCK_DELAY)
set hooked {}
set index  0
foreach entry $macro_pins {
  lassign $entry inst_name pin_name clock
  set inst  [$::macro_block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [pin_center $iterm] x y
  set target [expr {[dict get $tap_means $clock] - $advance}]
  set tap [pick_tap [dict get $tap_nets $clock] $target $delay $x $y $reach]

  set buffer [odb::dbInst_create $::macro_block $::macro_buffer "macro_clkbuf_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::macro_block "macro_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend hooked [list $inst_name $pin_name $clock $buffer $target $x $y]
  incr index
}

global_connect
detailed_placement
refresh_timing

# A second pass moves each buffer to the tap that its measured delay calls for.
foreach entry $hooked {
  lassign $entry inst_name pin_name clock buffer target x y
  set input [$buffer findITerm A]
  set tap [$input getNet]
  set tap_driver [net_driver $tap]
  set pin [sta::find_pin $inst_name/$pin_name]
  set arrival [dict get [pin_arrival $clock $pin] $corner]
  set tap_arrival [dict get [pin_arrival $clock [sta::find_pin [$tap_driver getName]]] $corner]
  set measured_delay [expr {$arrival - $tap_arrival}]
  set better [pick_tap [dict get $tap_nets $clock] $target $measured_delay $x $y $reach]
  if {$better ne $tap} {
    $input disconnect
    $input connect $better
  }
}
refresh_timing

# ------------------------------------------------------------------------------
# Offset record
# ------------------------------------------------------------------------------

set record [open $::env(REPORTS_DIR)/macro_clock_offset.rpt w]
set corners $::env(CORNERS)
set means {}
foreach clock $clocks {
  foreach each $corners {
    dict set means $clock $each [mean_clock_arrival $clock $each]
  }
}
puts $record [format "%-52s %-6s %-22s %s" "SRAM clock pin" "clock" "tap" \
  [join [lmap each $corners {format "%9s %9s" "$each ps" "offset"}] " "]]
foreach entry $hooked {
  lassign $entry inst_name pin_name clock buffer
  set arrival [pin_arrival $clock [sta::find_pin $inst_name/$pin_name]]
  set line [format "%-52s %-6s %-22s" $inst_name/$pin_name $clock [[[$buffer findITerm A] getNet] getName]]
  foreach each $corners {
    set time [dict get $arrival $each]
    append line [format " %9.1f %9.1f" $time [expr {$time - [dict get $means $clock $each]}]]
  }
  puts $record $line
}
foreach clock $clocks {
  puts $record [format "Register mean of %s: %s" $clock \
    [join [lmap each $corners {format "%s %.1f ps" $each [dict get $means $clock $each]}] ", "]]
}
close $record
puts [exec cat $::env(REPORTS_DIR)/macro_clock_offset.rpt]
