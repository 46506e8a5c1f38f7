source flow/setup.tcl
read_db $::env(EQUIV_DB)

# the scan outputs are new in the layout, so the functional comparison leaves them out
foreach term [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog $::env(EQUIV_NETLIST)
