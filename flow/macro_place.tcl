# ==============================================================================
# macro_place.tcl : SRAM placement from the data flow
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 911 "Expected $count instances of $master_name, found [llength $found]."
  }
  lsort -dictionary $found
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# Every pin of these macros lies on the west edge on M4, at 12 nm plus whole
# M4 pitches from the macro origin, as the M4 tracks do from the die origin.
# A y on the M4 pitch therefore puts every pin on a track.
set pitch [um [[$tech findLayer M4] getPitch]]
proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "Macro %-40s %-3s at %9.3f %9.3f" $name $orientation $x $y]
}

set core    [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

set channel $::env(HOOLOCK_BANK_CHANNEL)

# ------------------------------------------------------------------------------
# Catalog
# ------------------------------------------------------------------------------

# The catalog feeds the selected-path output at the north-east corner, so it
# stands against the east edge from the south, pins facing the core.
set catalog [macros_of fakeram_256x128 1]
lassign [macro_size fakeram_256x128] catalog_width catalog_height
set catalog_x [expr {$core_ux - $catalog_width}]
place_sram [lindex $catalog 0] $catalog_x $core_ly R0

# ------------------------------------------------------------------------------
# State banks
# ------------------------------------------------------------------------------

# Four facing pairs along the south edge. The west bank of a pair is mirrored
# so that both banks' pins face the logic channel between them, where the
# 512-bit row enters the pick and update logic to the north.
set banks [macros_of fakeregfile_128x64 8]
lassign [macro_size fakeregfile_128x64] bank_width bank_height
set pair_width [expr {2 * $bank_width + $channel}]
set pairs      [expr {[llength $banks] / 2}]
set free       [expr {$catalog_x - $core_lx - $pairs * $pair_width}]
if {$free < 0} {
  utl::error FLW 912 [format "The bank pairs need %.2f um more core width." [expr {-$free}]]
}
set gap [expr {$free / $pairs}]

for {set pair 0} {$pair < $pairs} {incr pair} {
  set west_x [expr {$core_lx + $pair * ($pair_width + $gap)}]
  set west_x [expr {round($west_x * $dbu) / double($dbu)}]
  set east_x [expr {$west_x + $bank_width + $channel}]
  place_sram [lindex $banks [expr {2 * $pair}]]     $west_x $core_ly MY
  place_sram [lindex $banks [expr {2 * $pair + 1}]] $east_x $core_ly R0
}

# ------------------------------------------------------------------------------
# Tag macros
# ------------------------------------------------------------------------------

# The tags are read in the first stage, next to the descriptor pins at the
# west end of the north edge. They stack down the west edge from the north
# corner, pins facing east into the core.
set tags [macros_of fakeram_32x46 4]
lassign [macro_size fakeram_32x46] tag_width tag_height
set tag_y $core_uy
foreach tag $tags {
  set tag_y [snap_down [expr {$tag_y - $tag_height}] $pitch]
  place_sram $tag $core_lx $tag_y MY
}
if {$tag_y < $core_ly + $bank_height} {
  utl::error FLW 913 "The tag stack reaches the state banks."
}
