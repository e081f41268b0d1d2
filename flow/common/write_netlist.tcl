# Netlist of a database

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Remove the named ports
# Scan outputs carry the chains only in shift, so a functional comparison leaves them out on both sides.
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(REMOVED_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if {[llength $::env(REMOVED_PORTS)] && !$removed} {
  error "netlist: no port matches $::env(REMOVED_PORTS)"
}

# Leave out cells without a function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [get_lib_cells -quiet [$master getName]]] && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "netlist: $::env(NETLIST_FILE), $removed ports removed, [llength $physical] physical cells left out"
