# openroad -no_init -exit scripts/scan_shift/netlist.tcl
# env: ODB (database), NETLIST (Verilog to write)

if {![file exists $::env(ODB)]} {
  puts "FAIL netlist $::env(ODB) is missing"
  exit 1
}
read_db $::env(ODB)

# physical-only masters are left out, as in the sign-off netlist
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical [$master getName]]} {
    continue
  }
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
