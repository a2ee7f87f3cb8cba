# ==============================================================================
# path_read_patch.tcl : revision B cones patched into the kit-update block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOOLOCK_PATH_READ_FROM)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set banned [dict create]
set list [open $::env(HOOLOCK_KIT)/banned_cells.txt]
foreach line [split [read $list] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  dict set banned [lindex $line 0] 1
}
close $list

proc legal_master {name} {
  if {[dict exists $::banned $name]} {
    utl::error FLW 951 "$name is banned by the kit update."
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 952 "No master $name."
  }
  return $master
}

proc is_register {inst} {
  regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

set ::before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set ::before_nets [$net getName] [net_pins $net]
}
set ::before_cells [dict create]
foreach inst [$block getInsts] {
  dict set ::before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The patch needs free sites. The routing stage places the fill again.
remove_fillers

# ------------------------------------------------------------------------------
# Nets of the plan
# ------------------------------------------------------------------------------

set ::plan_nets [dict create]
set ::new_cells {}
set ::tie_count 0

proc plan_net {name} {
  if {![dict exists $::plan_nets $name]} {
    dict set ::plan_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  dict get $::plan_nets $name
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A reference of the plan names the database net that stands for a net of
# revision B. Registers keep their names, and both revisions' flops have
# only QN, so a register's QN net is taken with its polarity as it is.
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      return [plan_net $name]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 953 "The block has no net $name."
      }
      return $net
    }
    register {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![is_register $inst]} {
        utl::error FLW 954 "The block has no register $name."
      }
      return [output_net [$inst findITerm QN] "path_read_qn_[llength $::new_cells]_[incr ::tie_count]"]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    macro {
      set inst [$block findInst $name]
      return [output_net [$inst findITerm $pin] "path_read_macro_[incr ::tie_count]"]
    }
    const {
      set master [legal_master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master "path_read_tie_[incr ::tie_count]"]
      set net [odb::dbNet_create $block "path_read_tie_net_$::tie_count"]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::new_cells $tie
      return $net
    }
  }
  utl::error FLW 955 "Unknown reference $reference."
}

# ------------------------------------------------------------------------------
# Cells, registers and clock gates
# ------------------------------------------------------------------------------

set plan_file [open $::env(HOOLOCK_CONES)]
set plan [split [string trim [read $plan_file]] \n]
close $plan_file

set ::new_registers {}
set ::new_gates {}
set reclocked {}
set endpoints {}
set substitutions {}
foreach line $plan {
  switch [lindex $line 0] {
    cell {
      lassign $line - name master connections
      set inst [odb::dbInst_create $block [legal_master $master] $name]
      foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [reference_net $reference]
      }
      lappend ::new_cells $inst
    }
    register {
      lassign $line - name master clock first data output
      if {!$first} {
        if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
          utl::error FLW 956 "$name: no scan twin for $master."
        }
        set master SDFHx${drive}_ASAP7_75t_$vt
      }
      set inst [odb::dbInst_create $block [legal_master $master] $name]
      [$inst findITerm D] connect [reference_net $data]
      if {$output ne "open"} {
        [$inst findITerm QN] connect [reference_net $output]
      }
      lappend ::new_cells $inst
      lappend ::new_registers [list $inst $clock $first]
    }
    gate {
      lassign $line - name master clock enable output
      set inst [odb::dbInst_create $block [legal_master $master] $name]
      [$inst findITerm ENA] connect [reference_net $enable]
      [$inst findITerm GCLK] connect [reference_net $output]
      lappend ::new_cells $inst
      lappend ::new_gates [list $inst $clock]
    }
    reclock {
      lappend reclocked [lrange $line 1 2]
    }
    endpoint {
      lappend endpoints [lrange $line 1 end]
    }
    substitute {
      lappend substitutions [lrange $line 1 end]
    }
  }
}

# ------------------------------------------------------------------------------
# Substitutions
# ------------------------------------------------------------------------------

# A substituted net hands the loads of revision A to the new net, also where
# the repairs put buffers between. Any other load (a clone, or a net merged
# with a removed buffer's) might read the old function, so it stops the
# patch. The buffers, and the driver once nothing else reads it, go to the
# sweep.
set sweep {}
foreach substitution $substitutions {
  lassign $substitution name target loads
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 963 "The block has no net $name to substitute."
  }
  set target [reference_net $target]
  set listed [dict create]
  foreach {inst pin} $loads {
    dict incr listed $inst
  }
  set carriers [list $net]
  set moved [dict create]
  for {set index 0} {$index < [llength $carriers]} {incr index} {
    set carrier [lindex $carriers $index]
    foreach iterm [$carrier getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[lsearch -exact $::new_cells $inst] >= 0} continue
      if {![dict exists $listed $inst_name] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend carriers [[$inst findITerm Y] getNet]
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        utl::error FLW 964 "$name reaches the clock pin of $inst_name."
      }
      if {![dict exists $listed $inst_name]} {
        utl::error FLW 966 "$inst_name reads $name in the block but not in revision A."
      }
      $iterm disconnect
      $iterm connect $target
      dict incr moved $inst_name
    }
  }
  dict for {inst count} $listed {
    if {![dict exists $moved $inst] || [dict get $moved $inst] < $count} {
      utl::error FLW 965 "$inst does not read $name in the block."
    }
  }
  foreach carrier $carriers {
    lappend sweep [list net [$carrier getName]]
  }
}
puts "Substitutions: [llength $substitutions] nets given new drivers"

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set port_buffers 0
foreach endpoint $endpoints {
  set kind [lindex $endpoint 0]
  set target [reference_net [lindex $endpoint end]]
  switch $kind {
    register - gate - macro {
      lassign $endpoint - name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 957 "The block has no $kind $name."
      }
      set iterm [$inst findITerm $pin]
    }
    port {
      set net [[$block findBTerm [lindex $endpoint 1]] getNet]
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
      } else {
        # A port driven by logic keeps its net, and a new buffer drives it
        # from the cone, so the port never meets the cone's other loads.
        if {$driver ne ""} {
          lappend sweep [list inst [[$driver getInst] getName]]
          $driver disconnect
        }
        set buffer [odb::dbInst_create $block [legal_master BUFx2_ASAP7_75t_R] "path_read_port_buffer_[incr port_buffers]"]
        [$buffer findITerm Y] connect $net
        lappend ::new_cells $buffer
        set iterm [$buffer findITerm A]
      }
    }
  }
  set old [$iterm getNet]
  if {$old eq $target} continue
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend sweep [list net [$old getName]]
  }
  $iterm connect $target
}

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# Gates whose outputs lost their last load are removed, back through their
# inputs. Registers, macros, clock cells and physical cells stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_register $inst]} {
    return 0
  }
  if {[regexp {^(ICG|clkbuf|clkload)} [$master getName]] || [regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

# The sweep goes by name, since a net or cell met twice may be gone.
set removed_cells {}
set removed_nets {}
while {[llength $sweep]} {
  lassign [lindex $sweep 0] kind name
  set sweep [lrange $sweep 1 end]
  set driver_insts {}
  if {$kind eq "inst"} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set driver_insts [list $inst]
    }
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver_insts [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
  }
  foreach inst $driver_insts {
    if {[lsearch -exact $::new_cells $inst] >= 0 || ![removable $inst]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets [$net getName]
        odb::dbNet_destroy $net
      } else {
        lappend sweep [list net [$net getName]]
      }
    }
  }
}
puts "Patch: [llength $::new_cells] cells created ([llength $::new_registers] registers,\
  [llength $::new_gates] clock gates), [llength $endpoints] endpoints reconnected,\
  [llength $removed_cells] dead cells removed"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the middle of the existing cells that it connects
# to, or of its anchor (HOOLOCK_PATH_READ_PLACE: cell pattern, then the
# pattern of the existing cells it belongs beside), and cells that connect
# only to new cells follow their neighbours.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set anchors [dict create]
foreach {pattern anchor} $::env(HOOLOCK_PATH_READ_PLACE) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $anchor [$inst getName]] && [dict exists $::before_cells [$inst getName]]} {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 958 "Placement anchor $anchor matches no cell."
  }
  dict set anchors $pattern [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  puts [format "Anchor %s: %d cells about (%.1f, %.1f)" $anchor [llength $xs] \
    [expr {[lindex [dict get $anchors $pattern] 0] / $dbu}] [expr {[lindex [dict get $anchors $pattern] 1] / $dbu}]]
}

set core [$block getCoreArea]
set place [dict create]
foreach inst $::new_cells {
  dict set place $inst [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
set fixed [dict create]
foreach inst $::new_cells {
  dict for {pattern point} $anchors {
    if {[string match $pattern [$inst getName]]} {
      dict set place $inst $point
      dict set fixed $inst 1
    }
  }
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $::new_cells {
    if {[dict exists $fixed $inst]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 40} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $place $neighbour]} {
          if {$round == 0} continue
          lassign [dict get $place $neighbour] x y
        } else {
          lassign [center $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
    if {[llength $xs]} {
      dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

proc put_cell {inst x y} {
  set core   [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {int(min(max($x - [$master getWidth] / 2.0, [$core xMin]), [$core xMax] - [$master getWidth]))}]
  set y [expr {int(min(max($y - [$master getHeight] / 2.0, [$core yMin]), [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

dict for {inst point} $place {
  put_cell $inst {*}$point
}

# Every existing cell is locked, so legalisation moves new cells only.
proc legalise {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalise

# ------------------------------------------------------------------------------
# Clock tree and scan chains
# ------------------------------------------------------------------------------

source $::env(HOOLOCK_ROOT)/eco/path_read_clock.tcl
source $::env(HOOLOCK_ROOT)/eco/path_read_scan.tcl
legalise

# ------------------------------------------------------------------------------
# Check and output
# ------------------------------------------------------------------------------

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::before_cells $name]} continue
  lassign [dict get $::before_cells $name] master x y
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
if {$moved} {
  utl::error FLW 959 "$moved existing cells moved in legalisation."
}

# ------------------------------------------------------------------------------
# Clock slew estimate
# ------------------------------------------------------------------------------

# The changed clock nets have no wires until they are routed, so every net is
# estimated from the placement here. The figure is a guide for the leaf
# sizes; the limit is judged on the routed block's extraction.
set ::clock_tree_built 1
read_sdc $::env(HOOLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
array set scene_keys {-scenes typical}
set typical_scenes [sta::parse_scenes_or_all scene_keys]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![regexp {^(clknet|path_read_clknet|delaynet)} [$net getName]]} continue
  lappend clock_nets $net
}
set worst_changed {0 ""}
set worst_all {0 ""}
foreach net $clock_nets {
  set changed_net [expr {![dict exists $::before_nets [$net getName]] || [dict get $::before_nets [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $typical_scenes max 0 3]
        set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
        if {$slew > [lindex $worst_all 0]} {
          set worst_all [list $slew $where]
        }
        if {$changed_net && $slew > [lindex $worst_changed 0]} {
          set worst_changed [list $slew $where]
        }
      }
    }
  }
}
puts "Clock pin slew at TT, placement estimate: changed clock nets [lindex $worst_changed 0] ps\
  ([lindex $worst_changed 1]), whole block [lindex $worst_all 0] ps ([lindex $worst_all 1])"

set banned_left 0
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    incr banned_left
  }
}
if {$banned_left} {
  utl::error FLW 960 "$banned_left banned cells in the patched block."
}

# Nets whose pins changed, and new nets, lose their wires and are listed for
# the routing stage. Every other net keeps its wires.
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $::before_nets $name] && [dict get $::before_nets $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed_nets $name
}
set list [open $::env(RESULTS_DIR)/6_path_read_nets.txt w]
puts $list [join [lsort $changed_nets] \n]
close $list
set list [open $::env(RESULTS_DIR)/6_path_read_removed.txt w]
foreach cell $removed_cells {
  puts $list "cell [join $cell { }]"
}
foreach net $removed_nets {
  puts $list "net $net"
}
close $list

# New cells are listed for the repair, which may size or buffer only them.
set added 0
set list [open $::env(RESULTS_DIR)/6_path_read_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $::before_cells [$inst getName]]} {
    puts $list "[$inst getName] [[$inst getMaster] getName]"
    incr added
  }
}
close $list
puts "Path read ECO: $added cells added, [llength $removed_cells] removed, $resized resized, 0 moved,\
  [llength $changed_nets] nets to route ([llength $removed_nets] nets removed)"

global_connect
write_db $::env(RESULTS_DIR)/6_path_read_patch.odb
write_def $::env(RESULTS_DIR)/6_path_read_patch.def
write_verilog $::env(RESULTS_DIR)/6_path_read_patch.v
