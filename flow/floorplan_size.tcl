# ==============================================================================
# floorplan_size.tcl : die and core from the synthesized netlist
# ==============================================================================

# Dead logic goes first so that the area below is the area that is placed.
eliminate_dead_logic

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ------------------------------------------------------------------------------
# Area after the scan-flop swap
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set swap_area  0.0
set flops      0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
      && ![regexp {(^|\.)meta($|[.\[$])} [$inst getName]]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set swap_area [expr {$swap_area + [master_area $scan_master] - [master_area $master]}]
    incr flops
  }
}

set utilization [expr {$::env(HOOLOCK_UTILIZATION) / 100.0}]
set aspect      $::env(HOOLOCK_ASPECT)
set margin      $::env(HOOLOCK_CORE_MARGIN)
set target_area [expr {($cell_area + $swap_area + $macro_area) / $utilization}]

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------

# The die is exactly aspect:1 on the 5 nm step of its height. The core keeps
# the margin on the south and west edges, where it starts on the row and
# macro pin grids (2.16 um is a multiple of 0.27, 0.054 and 0.048), and ends
# on whole rows and sites.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_size  [list [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]

proc core_size {die_height aspect margin site_size} {
  lassign $site_size site_width row_height
  set die_width [expr {$die_height * $aspect}]
  set rows  [expr {int(floor(($die_height - 2 * $margin) / $row_height + 1e-9))}]
  set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width + 1e-9))}]
  list $die_width [expr {$sites * $site_width}] [expr {$rows * $row_height}]
}

set linear    [expr {2 * $margin * ($aspect + 1)}]
set estimate  [expr {($linear + sqrt($linear * $linear - 4 * $aspect * (4 * $margin * $margin - $target_area))) / (2 * $aspect)}]
set best_error 1e9
for {set step -400} {$step <= 400} {incr step} {
  set die_height [expr {round($estimate * 200 + $step) / 200.0}]
  lassign [core_size $die_height $aspect $margin $site_size] die_width core_width core_height
  set error [expr {abs($core_width * $core_height - $target_area)}]
  if {$error < $best_error} {
    set best_error $error
    set best [list $die_width $die_height $core_width $core_height]
  }
}
lassign $best die_width die_height core_width core_height

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: %d flops to swap, cells %.1f um2 (+%.1f after swap), macros %.1f um2" \
  $flops $cell_area $swap_area $macro_area]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, planned utilization %.2f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $swap_area + $macro_area) / ($core_width * $core_height)}]]
