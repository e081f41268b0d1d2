# Supply pin and straps cut

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Disconnect the VDD pin of one logic cell
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    [$inst findITerm VDD] disconnect
    puts "case: [$inst getName]/VDD disconnected"
    break
  }
}

# Remove the VDD straps on M5, which part the rails from the M6 pins
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
puts "case: $removed VDD shapes removed on M5"

write_db $::env(CASE_DB_FILE)
