source flow/setup.tcl
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# the scan outputs are new in the layout, so the functional comparison leaves them out
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}

# Unused spares leave the comparison: a spare whose output reads nothing goes, and then the tie cells that tie only
# what went. They cannot change an output, and the equivalence would only look for partners for their flops.
proc reads_nothing {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        return 0
      }
    }
  }
  return 1
}
set removed 0
foreach pass {cells ties} {
  foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] && [reads_nothing $inst]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_c[0-9]+_(lo|hi)$} [$net getName]] && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# A used spare flop takes the name that the patched synthesis gives its register, so the two are paired by name.
set synthesized {}
set records [open $::env(EQUIV_REGISTERS)]
while {[gets $records line] >= 0} {
  lassign [split $line "\t"] register fate instance
  dict set synthesized $register $instance
}
close $records
set roles {attr u_regs/axi_attr start u_regs/shadow_axi_attr core u_regs/u_core.axi_attr awprot u_axi/axi_awprot}
set table [open $::env(EQUIV_SPARES)]
gets $table
set renamed 0
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] spare master role
  if {![regexp {^(attr|start|core|awprot)_([0-9]+)$} $role -> copy bit] || ![string match SDFH* $master]} {
    continue
  }
  set index [expr {$copy eq "awprot" ? $bit - 8 : $bit}]
  set register "[dict get $roles $copy]\[$index\]"
  if {![dict exists $synthesized $register]} {
    error "the patched synthesis has no register $register for $spare"
  }
  set name [string map {[ \\[ ] \\]} [dict get $synthesized $register]]
  [$block findInst $spare] rename $name
  incr renamed
}
if {$renamed != 12} {
  error "$renamed used spare flops renamed, not 12"
}
puts "equiv_netlist: $removed unused spare cells left out, $renamed used spare flops renamed"
write_verilog $::env(EQUIV_NETLIST)
