# ECO 1 netlist change on the released database: AXI_ATTR, its start copy and core copy, the AW register of
# axi_awcache, the read leg beside the read multiplexer and the start check. Released registers keep their names,
# new registers take the names that synthesis gives them in the patched RTL, and new gates and their nets start
# with eco1_.
set block [ord::get_db_block]
set eco_insts {}

# released registers by their RTL name, without the suffix that synthesis appends or the escapes of the database
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] "\$"] 0]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the released database"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc output {name} {
  pin_net [register $name] QN
}

# the value that a register takes next, before any buffer that hold repair put in front of its D pin
proc next_state {name} {
  set net [pin_net [register $name] D]
  while 1 {
    set driver [lindex [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# an input port after its input buffer
proc port_input {port} {
  set loads [[[$::block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $port does not end in one input buffer"
  }
  pin_net [[lindex $loads 0] getInst] Y
}

# a new gate: its instance is named eco1_gate_NAME and its output net eco1_NAME, and its inputs are given as pin
# and net pairs
proc gate {master name inputs} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] eco1_gate_$name]
  lappend ::eco_insts $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $::block eco1_$name]
  [$inst findITerm Y] connect $net
  return $net
}

# a new scan register under its RTL name, with its output net named after it; clock and scan pins are joined later
set new_registers {}
proc add_register {name suffix} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] "$escaped\$$suffix"]
  lappend ::eco_insts $inst
  dict set ::registers $name $inst
  dict set ::new_registers $name $inst
  set net [odb::dbNet_create $::block "${escaped}_q_n"]
  [$inst findITerm QN] connect $net
  return $inst
}

proc set_next_state {name net} {
  [[register $name] findITerm D] connect $net
}

# a changed register takes a new gate between its D pin and the released logic
proc insert_at_d {name master gate_name inputs} {
  set term [[register $name] findITerm D]
  set old [$term getNet]
  $term disconnect
  set net [gate $master $gate_name [concat $inputs [list $old]]]
  $term connect $net
}

# reset values: AXI_ATTR and the core copy 0x33, axi_awcache 3
proc reset_bit {value bit} {
  expr {($value >> $bit) & 1}
}

# new registers
foreach bit {0 1 2 3 4 5 6 7} {
  set high [reset_bit 0x33 $bit]
  add_register "u_regs.axi_attr\[$bit\]" [expr {$high ? "_SDFFE_PP1P_" : "_SDFFE_PP0P_"}]
  add_register "u_regs.shadow_axi_attr\[$bit\]" _DFF_P_
  add_register "u_regs.u_core.axi_attr\[$bit\]" [expr {$high ? "_SDFF_PP1_" : "_SDFF_PP0_"}]
}
foreach bit {0 1 2 3} {
  add_register "u_axi.axi_awcache\[$bit\]" [expr {[reset_bit 3 $bit] ? "_SDFFE_PP1P_" : "_SDFFE_PP0P_"}]
}

# released registers and ports that the change reads
set fabric_reset_n [output u_regs.fabric_reset]
set core_reset_n [output u_regs.core_reset]
set axi_reset_n [output u_axi.reset]
set valid_n [output u_regs.u_ahb.access_valid]
set write_n [output u_regs.u_ahb.access_write]
set error_n [output u_regs.u_ahb.access_error]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set address_n($bit) [output "u_regs.u_ahb.access_address\[$bit\]"]
}
set hready [port_input ahb_hready]
set fabric_reset [gate INVx1 fabric_reset [list A $fabric_reset_n]]

# write decode of 0x07C: a completing word write whose captured address is 31 on page 0
set access_low [gate NOR3x1 access_low [list A $address_n(0) B $address_n(1) C $address_n(2)]]
set access_mid [gate NOR2x1 access_mid [list A $address_n(3) B $address_n(4)]]
set access_page [gate AND5x1 access_page [list A $address_n(5) B $address_n(6) C $address_n(7) D $address_n(8) E $address_n(9)]]
set access_attr [gate AND3x1 access_attr [list A $access_low B $access_mid C $access_page]]
set hready_n [gate INVx1 hready_n [list A $hready]]
set valid_ready [gate NOR2x1 valid_ready [list A $valid_n B $hready_n]]
set error [gate INVx1 access_error [list A $error_n]]
set write_clean [gate NOR2x1 write_clean [list A $write_n B $error]]
set attr_write [gate AND3x1 attr_write [list A $access_attr B $valid_ready C $write_clean]]
set attr_write_n [gate INVx1 attr_write_n [list A $attr_write]]

# AXI_ATTR and its start copy
foreach bit {0 1 2 3 4 5 6 7} {
  set attr($bit) [gate INVx1 "axi_attr_$bit" [list A [output "u_regs.axi_attr\[$bit\]"]]]
  set written [gate AO22x1 "axi_attr_written_$bit" [list A1 $attr_write A2 [port_input "ahb_hwdata\[$bit\]"] B1 $attr_write_n B2 $attr($bit)]]
  if {[reset_bit 0x33 $bit]} {
    set next [gate OR2x2 "axi_attr_next_$bit" [list A $fabric_reset B $written]]
  } else {
    set next [gate AND2x2 "axi_attr_next_$bit" [list A $fabric_reset_n B $written]]
  }
  set_next_state "u_regs.axi_attr\[$bit\]" $next
  set_next_state "u_regs.shadow_axi_attr\[$bit\]" $attr($bit)
}

# core copy, taken at start like the other settings
set core_reset [gate INVx1 core_reset [list A $core_reset_n]]
foreach bit {0 1 2 3 4 5 6 7} {
  set shadow_n [output "u_regs.shadow_axi_attr\[$bit\]"]
  if {[reset_bit 0x33 $bit]} {
    set next [gate NAND2x1 "core_attr_next_$bit" [list A $core_reset_n B $shadow_n]]
  } else {
    set next [gate NOR2x1 "core_attr_next_$bit" [list A $core_reset B $shadow_n]]
  }
  set_next_state "u_regs.u_core.axi_attr\[$bit\]" $next
}

# axi_awcache, loaded with axi_awid at each grant
# A grant needs axi_awvalid low, so axi_awvalid rises exactly at a grant, and bit 1 of the next axi_awid is set
# only for a size-map burst.
# The next state of axi_awvalid comes late, so the reset is applied to both choices and the grant selects
# between them in the last gate.
set axi_reset [gate INVx1 axi_reset [list A $axi_reset_n]]
set grant [gate AND2x2 grant [list A [next_state u_axi.axi_awvalid] B [output u_axi.axi_awvalid]]]
set grant_n [gate NAND2x1 grant_n [list A [next_state u_axi.axi_awvalid] B [output u_axi.axi_awvalid]]]
set map_burst [next_state "u_axi.axi_awid\[1\]"]
set map_burst_n [gate INVx1 map_burst_n [list A $map_burst]]
foreach bit {0 1 2 3} {
  set map_n [output "u_regs.u_core.axi_attr\[[expr {$bit + 4}]\]"]
  set row_n [output "u_regs.u_core.axi_attr\[$bit\]"]
  set kind_n [gate AO22x1 "awcache_kind_n_$bit" [list A1 $map_burst A2 $map_n B1 $map_burst_n B2 $row_n]]
  set held_n [output "u_axi.axi_awcache\[$bit\]"]
  if {[reset_bit 3 $bit]} {
    set load [gate NAND2x1 "awcache_load_$bit" [list A $axi_reset_n B $kind_n]]
    set hold [gate NAND2x1 "awcache_hold_$bit" [list A $axi_reset_n B $held_n]]
  } else {
    set load [gate NOR2x1 "awcache_load_$bit" [list A $axi_reset B $kind_n]]
    set hold [gate NOR2x1 "awcache_hold_$bit" [list A $axi_reset B $held_n]]
  }
  set next [gate AO22x1 "awcache_next_$bit" [list A1 $grant A2 $load B1 $grant_n B2 $hold]]
  set_next_state "u_axi.axi_awcache\[$bit\]" $next

  # the port leaves its tie cell for an inverter from the new register
  set port_net [[$block findBTerm "axi_awcache\[$bit\]"] getNet]
  foreach term [$port_net getITerms] {
    set tie [$term getInst]
    if {![regexp {^TIE(HI|LO)} [[$tie getMaster] getName]]} {
      error "axi_awcache\[$bit\] is driven by [$tie getName], not a tie cell"
    }
    puts "eco1: removed tie cell [$tie getName] of axi_awcache\[$bit\]"
    odb::dbInst_destroy $tie
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_L] "eco1_gate_awcache_port_$bit"]
  lappend eco_insts $inst
  [$inst findITerm A] connect [output "u_axi.axi_awcache\[$bit\]"]
  [$inst findITerm Y] connect $port_net
}

# read leg: AXI_ATTR joins bits 7 to 0 of the read data register where the released multiplexer reads 0
# The register loads in two cases: a read held in wait states, from the captured address, and a read in its
# address phase, from the bus address.
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set haddr($bit) [port_input "ahb_haddr\[$bit\]"]
}
set bus_low [gate AND5x1 bus_low [list A $haddr(2) B $haddr(3) C $haddr(4) D $haddr(5) E $haddr(6)]]
set bus_page [gate NOR3x1 bus_page [list A $haddr(7) B $haddr(8) C $haddr(9)]]
set bus_top [gate NOR2x1 bus_top [list A $haddr(10) B $haddr(11)]]
set bus_attr [gate AND3x1 bus_attr [list A $bus_low B $bus_page C $bus_top]]
set hsize1_n [gate INVx1 hsize1_n [list A [port_input "ahb_hsize\[1\]"]]]
set word_size [gate NOR3x1 word_size [list A [port_input "ahb_hsize\[2\]"] B [port_input "ahb_hsize\[0\]"] C $hsize1_n]]
set hwrite_n [gate INVx1 hwrite_n [list A [port_input ahb_hwrite]]]
set bus_read [gate AND5x1 bus_read [list A $hready B [port_input ahb_hsel] C [port_input "ahb_htrans\[1\]"] D $word_size E $hwrite_n]]
set valid_write [gate NOR2x1 valid_write [list A $valid_n B $write_n]]
set completing_n [gate NAND2x1 completing_n [list A $valid_write B $error_n]]
set read_now [gate AND3x1 read_now [list A $bus_read B $bus_attr C $completing_n]]
set waiting [gate NOR2x1 waiting [list A $hready B $valid_n]]
set read_held [gate AND4x1 read_held [list A $waiting B $write_n C $error_n D $access_attr]]
set attr_read [gate OA21x2 attr_read [list A1 $read_held A2 $read_now B $fabric_reset_n]]
foreach bit {0 1 2 3 4 5 6 7} {
  insert_at_d "u_regs.u_ahb.ahb_hrdata\[$bit\]" AO21x1 "read_attr_$bit" [list A1 $attr_read A2 $attr($bit) B]
}

# start check: the pass register also needs both fields outside the values that AXI4 reserves for AWCACHE
# (bit 1 clear with bit 2 or bit 3 set)
foreach field {row map} low {0 4} {
  set upper_clear [gate NAND2x1 "${field}_upper_set" [list A [output "u_regs.shadow_axi_attr\[[expr {$low + 2}]\]"] B [output "u_regs.shadow_axi_attr\[[expr {$low + 3}]\]"]]]
  set legal($field) [gate NAND2x1 "${field}_legal" [list A [output "u_regs.shadow_axi_attr\[[expr {$low + 1}]\]"] B $upper_clear]]
}
insert_at_d u_regs.u_check.pass AND3x1 pass_legal [list A $legal(row) B $legal(map) C]

puts "eco1: [llength $eco_insts] cells added by the netlist change, [dict size $new_registers] of them registers"
