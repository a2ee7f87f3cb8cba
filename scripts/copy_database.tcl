# ==============================================================================
# copy_database.tcl : plain or damaged copy of a database
# ==============================================================================

read_db $::env(HOOLOCK_ODB)

if {[info exists ::env(HOOLOCK_FAULT)] && $::env(HOOLOCK_FAULT) ne ""} {
  source $::env(HOOLOCK_FAULT)
}

if {[info exists ::env(HOOLOCK_COPY_ODB)] && $::env(HOOLOCK_COPY_ODB) ne ""} {
  write_db $::env(HOOLOCK_COPY_ODB)
}

# Taps, fillers and decaps have no model, so they stay out of the netlist.
if {[info exists ::env(HOOLOCK_NETLIST)] && $::env(HOOLOCK_NETLIST) ne ""} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HOOLOCK_NETLIST)
}
