# ==============================================================================
# check_vt.tcl : SLVT share of the standard cells
# ==============================================================================

set limit [expr {[info exists ::env(HOOLOCK_SLVT_LIMIT)] ? $::env(HOOLOCK_SLVT_LIMIT) : 32.0}]
set odb   [expr {[info exists ::env(HOOLOCK_ODB)] ? $::env(HOOLOCK_ODB) : ""}]

if {![string is double -strict $limit] || $limit < 0 || $limit > 100} {
  puts "FAIL vt_inputs: the SLVT limit '$limit' is not a percentage"
  exit 1
}
if {$odb eq "" || ![file readable $odb]} {
  puts "FAIL vt_inputs: database '$odb' is missing"
  exit 1
}
read_db $odb

# ------------------------------------------------------------------------------
# Count by threshold voltage
# ------------------------------------------------------------------------------

# Taps, fillers and decaps are left out. They are not in the netlist, the flow
# places them in the kit's primary LVT, and their number follows the free area,
# so counting them would only dilute the share. Tie cells are counted.
set physical {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
set count    [dict create R 0 L 0 SL 0 SRAM 0]
set excluded 0
set macros   0
set unknown  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in $physical} {
    incr excluded
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> vt]} {
    dict incr count $vt
  } else {
    lappend unknown $name
  }
}

set total [tcl::mathop::+ {*}[dict values $count]]
if {[llength $unknown]} {
  puts "FAIL vt_inputs: [llength $unknown] cells without an ASAP7 threshold voltage suffix, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL vt_inputs: $odb holds no standard cells"
  exit 1
}

# ------------------------------------------------------------------------------
# Share
# ------------------------------------------------------------------------------

set share [expr {100.0 * [dict get $count SL] / $total}]
puts [format "vt_share: %d standard cells counted, %d taps, fillers and decaps and %d macros left out" \
  $total $excluded $macros]
puts [format "vt_share: LVT %d (%.2f%%), RVT %d (%.2f%%), SLVT %d (%.2f%%), SRAM %d" \
  [dict get $count L] [expr {100.0 * [dict get $count L] / $total}] \
  [dict get $count R] [expr {100.0 * [dict get $count R] / $total}] \
  [dict get $count SL] $share [dict get $count SRAM]]
if {$share <= $limit} {
  puts [format "PASS vt_share: SLVT %.2f%% of %d cells, limit %g%%" $share $total $limit]
} else {
  puts [format "FAIL vt_share: SLVT %.2f%% of %d cells, limit %g%%" $share $total $limit]
  exit 1
}
