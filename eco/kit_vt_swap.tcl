# ==============================================================================
# kit_vt_swap.tcl : threshold-voltage swaps judged on the extraction
# ==============================================================================

# Sourced by kit_eco.tcl after its setup passes, on the extraction of
# kit-start, and by kit_swap.tcl on the routed kit block, on its own
# extraction; the caller names the SPEF in vt_spef. A swap between the
# threshold-voltage flavours of a cell keeps its layout and its wires, so an
# extraction stays exact for it. The repair's own passes judge each move with
# placement estimates for every net of the cell that it changes, and those
# read optimistic on this block: in run route-7 the first pass ended at
# +12.6 ps estimated and -7.1 ps extracted.
#
# Each round reads the extraction again, takes the worst path of every
# endpoint whose setup slack is below HOOLOCK_KIT_VT_MARGIN ps, and moves
# every combinational cell on it to the fastest flavour that the updated kit
# allows, unless the cell's output has less than HOOLOCK_KIT_VT_HOLD ps of
# hold slack. The rounds end when no endpoint is below the margin, when no
# cell on those paths can be swapped, or after HOOLOCK_KIT_VT_ROUNDS rounds.
# The extraction is read once more at the end, so that the steps after this
# one start from it.

if {![info exists ::banned_masters]} {
  set ::banned_masters [dict create]
  set list [open $::env(HOOLOCK_KIT)/banned_cells.txt]
  foreach line [split [read $list] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    dict set ::banned_masters [lindex $line 0] [lrange $line 1 end]
  }
  close $list
  if {[dict size $::banned_masters] == 0} {
    error "kit_vt_swap: the kit update lists no banned cells"
  }
}

proc kit_read_extraction {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::vt_spef
  }
  est::set_parasitics_src placement
}

proc kit_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The fastest flavour of a master that the updated kit allows, or "" when the
# master is already the fastest allowed.
proc kit_fastest_twin {name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base vt]} {
    return ""
  }
  foreach other {SL L R} {
    if {$other eq $vt} {
      return ""
    }
    set twin ${base}_ASAP7_75t_$other
    if {[dict exists $::banned_masters $twin] || [kit_dont_use $twin]} continue
    if {[sta::find_liberty_cell $twin] eq ""} continue
    if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
    return $twin
  }
  return ""
}

proc kit_worst_setup {} {
  sta::redirect_string_begin
  report_worst_slack -max -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {worst slack max (\S+)} $text -> slack]} {
    error "kit_vt_swap: no worst slack in '$text'"
  }
  return $slack
}

set vt_margin   $::env(HOOLOCK_KIT_VT_MARGIN)
set vt_hold     $::env(HOOLOCK_KIT_VT_HOLD)
set vt_swaps    0
set vt_rounds   0
for {set round 1} {$round <= $::env(HOOLOCK_KIT_VT_ROUNDS)} {incr round} {
  kit_read_extraction
  set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
              -sort_by_slack -slack_max $vt_margin]
  # The path ends belong to the search, which a slack query below runs
  # again, so everything is taken from them first.
  set below 0
  set held  0
  set candidates {}
  foreach end $ends {
    if {[$end slack] * 1e12 >= $vt_margin} continue
    incr below
    # The path's pins run from the endpoint back through the data path to
    # the startpoint and on through the clock tree to the clock port; only
    # the cells between the endpoint and the startpoint are taken.
    set end_pin  [$end pin]
    set end_name [get_full_name $end_pin]
    if {[string first / $end_name] < 0} {
      set end_inst NULL
    } else {
      set end_inst [sta::sta_to_db_inst [sta::Pin_instance $end_pin]]
    }
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {$name eq $end_name} continue
      if {[string first / $name] < 0} break
      set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
      if {$inst eq "NULL"} break
      if {$inst eq $end_inst} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} break
      set mterm [$master findMTerm [string range $name [expr {[string last / $name] + 1}] end]]
      if {$mterm eq "NULL" || [$mterm getIoType] ne "OUTPUT"} continue
      set twin [kit_fastest_twin [$master getName]]
      if {$twin ne ""} {
        lappend candidates [list [$inst getName] $pin $twin]
      }
    }
  }
  set cells [dict create]
  foreach candidate $candidates {
    lassign $candidate inst_name pin twin
    if {[dict exists $cells $inst_name]} continue
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < $vt_hold} {
      incr held
      continue
    }
    dict set cells $inst_name $twin
  }
  puts [format "Swap round %d: worst setup slack %s ps on the extraction, %d endpoints below %s ps, %d cells to swap, %d kept for hold" \
          $round [kit_worst_setup] $below $vt_margin [dict size $cells] $held]
  if {$below == 0 || [dict size $cells] == 0} break
  set db [ord::get_db]
  dict for {name twin} $cells {
    [$block findInst $name] swapMaster [$db findMaster $twin]
  }
  incr vt_swaps [dict size $cells]
  incr vt_rounds
}
kit_read_extraction
puts [format "Threshold-voltage swaps on the extraction: %d cells in %d rounds, worst setup slack %s ps" \
        $vt_swaps $vt_rounds [kit_worst_setup]]
