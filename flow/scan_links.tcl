# ==============================================================================
# scan_links.tcl : own buffers on scan inputs that fail hold
# ==============================================================================

# Hold repair will not buffer a register output that also starts a failing
# setup path (RSZ-0064), so a scan link from such a register into a later
# clock branch keeps its hold miss. Each scan input that fails hold behind
# such a register gets a buffer of its own, which the repair can then add to
# without touching the register's other loads.

set link_block [ord::get_db_block]
set link_dbu   [$link_block getDbUnitsPerMicron]
set link_count 0
foreach inst [$link_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} continue
  set slack [get_property [get_pins "[$inst getName]/SI"] slack_min]
  if {$slack eq "" || $slack >= 0} continue

  set behind_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    set setup [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$setup ne "" && $setup < 0} {
      set behind_register 1
    }
  }
  if {!$behind_register} continue

  lassign [$inst getLocation] link_x link_y
  insert_buffer -buffer_cell $::env(HOOLOCK_SCAN_LINK_CELL) -net [get_nets [$net getName]] \
    -load_pins [get_pins "[$inst getName]/SI"] \
    -location [list [expr {double($link_x) / $link_dbu}] [expr {double($link_y) / $link_dbu}]] \
    -buffer_name scan_link_$link_count -net_name scan_link_net_$link_count
  incr link_count
}
puts "Scan links with a buffer of their own: $link_count"
