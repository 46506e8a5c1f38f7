# ECO 2 netlist change on the tape-out base, in metal alone: PROT (bits 10 to 8 of AXI_ATTR), its start copy, its core
# copy, the three axi_awprot registers at the north pins with their port inverters, and the read leg, each mapped onto
# a free spare cell that keeps its name. New nets start with eco2_.
set block [ord::get_db_block]

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc origin {inst} {
  $inst getLocation
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_place {places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  list [expr {round($x / double([llength $places]))}] [expr {round($y / double([llength $places]))}]
}

proc port_place {name} {
  set box [[$::block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the start database"
  }
  return $net
}

# registers by their RTL name, without the suffix that synthesis appends or the escapes of the database
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] "\$"] 0]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the start database"
  }
  dict get $::registers $name
}

# the net that the released logic reads from an input port, after its input and hold buffers
proc port_input {port} {
  set net [[$::block findBTerm $port] getNet]
  while 1 {
    set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [[lindex $loads 0] getInst] Y]
  }
}

# free spares by master
# A spare is free while every input sits on its cluster's tie net and its output has no net.
set spare_kinds {
  SDFHx1_ASAP7_75t_L flop NAND2x1_ASAP7_75t_L nand NOR2x1_ASAP7_75t_L nor INVx2_ASAP7_75t_L inv
  BUFx2_ASAP7_75t_L buf HB1xp67_ASAP7_75t_L hold AO21x1_ASAP7_75t_L ao21 AOI22x1_ASAP7_75t_L aoi22
  XOR2x1_ASAP7_75t_L xor
}
set free_spares {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  incr spare_count
  set master [[$inst getMaster] getName]
  if {![dict exists $spare_kinds $master]} {
    continue
  }
  set free 1
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set free [expr {$free && [$term getNet] eq "NULL"}]
    } elseif {[$term isInputSignal]} {
      set free [expr {$free && [$term getNet] ne "NULL" && [regexp {^spare_c[0-9]+_(lo|hi)$} [[$term getNet] getName]]}]
    }
  }
  if {$free} {
    dict lappend free_spares [dict get $spare_kinds $master] $inst
  }
}
if {!$spare_count} {
  error "the start database holds no spare cells"
}
puts "eco2: $spare_count spare cells, free: [lmap {kind insts} $free_spares { list $kind [llength $insts] }]"

# the used spares, for the table and the checks after routing
set used {}

proc release_ties {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      $term disconnect
    }
  }
}

# the nearest free spare of a kind to a place
proc take_spare {kind place role} {
  set best ""
  set best_distance 1e30
  if {[dict exists $::free_spares $kind]} {
    foreach inst [dict get $::free_spares $kind] {
      set here [distance [origin $inst] $place]
      if {$here < $best_distance} {
        set best $inst
        set best_distance $here
      }
    }
  }
  if {$best eq ""} {
    error "no free spare $kind is left for $role"
  }
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $best]
  release_ties $best
  dict set ::used [$best getName] [list $kind $role]
  return $best
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# a spare gate for a new net: inputs as pin and net pairs, output on the net eco2_NAME
proc spare_gate {kind place name inputs} {
  set inst [take_spare $kind $place $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect [new_net eco2_$name]
  return $inst
}

# clock leaves
# A leaf is the net on a register's clock pin. Its root is the clock gate or port above it, found through the tree's
# buffers and inverters.
proc clock_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [[$driver getInst] getName]}]
    }
    set net [pin_net [$driver getInst] A]
  }
}

set leaves {}
foreach inst [dict values $registers] {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  dict set leaves [$net getName] [list $net [clock_root $net] [origin [$driver getInst]]]
}

proc root_of_register {name} {
  lindex [dict get $::leaves [[pin_net [register $name] CLK] getName]] 1
}

# the leaves of a root within reach of a place, nearest first
proc leaves_near {root place reach} {
  set found {}
  dict for {name leaf} $::leaves {
    lassign $leaf net leaf_root leaf_place
    set here [distance $leaf_place $place]
    if {$leaf_root eq $root && $here <= $reach} {
      lappend found [list $here $net]
    }
  }
  lsort -real -index 0 $found
}

# chains as the start stitched them
set chain_of {}
set chain_order {}
set chain_file [open $::env(SPARE_BUILD)/scan_chains.tsv]
set chain_header [gets $chain_file]
while {[gets $chain_file line] >= 0} {
  lassign [split $line "\t"] chain position name
  dict lappend chain_order $chain $name
  dict set chain_of $name [list $chain $position]
}
close $chain_file

# the flops on a leaf that a new flop may stand in front of, by chain
proc leaf_links {leaf} {
  set found {}
  foreach term [$leaf getITerms] {
    set name [[$term getInst] getName]
    if {[$term isInputSignal] && [dict exists $::chain_of $name] && [lindex [dict get $::chain_of $name] 1] > 0} {
      dict lappend found [lindex [dict get $::chain_of $name] 0] [$term getInst]
    }
  }
  return $found
}

# A new register takes a free spare flop within 30 um of a leaf of its own branch, never one chosen by its loads,
# because no clock buffer can be added to carry a leaf further. It joins a chain in front of a flop on that leaf,
# so the link sees little skew. Each choice is a flop, a leaf and a chain, nearest flop to the anchor first and
# nearest leaf next: fclk flops take chain 7, and the clk flops are searched together so that chains 0 to 6 stay
# within 2 flops.
set leaf_reach 30000
proc flop_choices {root anchor fabric} {
  set flops {}
  foreach inst [dict get $::free_spares flop] {
    set near [leaves_near $root [origin $inst] $::leaf_reach]
    if {[llength $near]} {
      lappend flops [list [distance [origin $inst] $anchor] $inst $near]
    }
  }
  set choices {}
  foreach entry [lrange [lsort -real -index 0 $flops] 0 5] {
    lassign $entry anchor_distance inst near
    set chains {}
    foreach leaf_entry $near {
      lassign $leaf_entry leaf_distance leaf
      dict for {chain links} [leaf_links $leaf] {
        if {$fabric == ($chain == 7) && ![dict exists $chains $chain]} {
          dict set chains $chain 1
          lappend choices [list $inst $leaf $leaf_distance $chain [llength $links]]
        }
      }
    }
  }
  return $choices
}

proc search_flops {roles lengths taken} {
  set core [lrange $lengths 0 6]
  set spread [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]
  if {$spread - [llength $roles] > 2} {
    return ""
  }
  if {![llength $roles]} {
    return [list {}]
  }
  set role [lindex $roles 0]
  foreach choice [dict get $::choices $role] {
    lassign $choice inst leaf leaf_distance chain capacity
    set key "[$leaf getName] $chain"
    set count [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
    if {[dict exists $taken $inst] || $count >= $capacity} {
      continue
    }
    set next [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
    set rest [search_flops [lrange $roles 1 end] $next [dict replace $taken $key [expr {$count + 1}] $inst 1]]
    if {$rest ne ""} {
      return [list [concat [list $role $choice] [lindex $rest 0]]]
    }
  }
  return ""
}

# the chosen flop leaves its ties, takes its clock leaf and its output net, and joins its chain
set flop_leaf {}
set flop_chain {}
set chain_next {}
set scan_links {}
proc join_flop {role choice} {
  lassign $choice inst leaf leaf_distance chain
  set name [$inst getName]
  dict set ::free_spares flop [lsearch -all -inline -not -exact [dict get $::free_spares flop] $inst]
  release_ties $inst
  dict set ::used $name [list flop $role]
  dict set ::flop_leaf $name [list $leaf $leaf_distance]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm QN] connect [new_net eco2_${role}_n]

  set next ""
  set best_distance 1e30
  foreach other [dict get [leaf_links $leaf] $chain] {
    set here [distance [origin $other] [origin $inst]]
    if {![dict exists $::chain_next [$other getName]] && $here < $best_distance} {
      set next $other
      set best_distance $here
    }
  }
  dict set ::chain_next [$next getName] $name
  dict set ::flop_chain $name [list $chain [$next getName]]
  set link [$next findITerm SI]
  set link_net [$link getNet]
  $link disconnect
  [$inst findITerm SI] connect $link_net
  $link connect [pin_net $inst QN]
  [$inst findITerm SE] connect [pin_net $next SE]
  lappend ::scan_links [list $name SI] [list [$next getName] SI]
  set order [dict get $::chain_order $chain]
  dict set ::chain_order $chain [linsert $order [lsearch -exact $order [$next getName]] $name]
  puts "eco2: $role on $name, leaf [$leaf getName] at [expr {$leaf_distance / 1000.0}] um, chain $chain in front of [$next getName]"
  return $inst
}

proc take_flop {role root anchor} {
  set choices [flop_choices $root $anchor 1]
  if {![llength $choices]} {
    error "no free spare flop lies within [expr {$::leaf_reach / 1000}] um of a leaf of $root with a flop of chain 7 for $role"
  }
  join_flop $role [lindex $choices 0]
}

# branches, from the ECO 1 register of the same copy
set attr_root [root_of_register "u_regs.axi_attr\[0\]"]
set start_root [root_of_register "u_regs.shadow_axi_attr\[0\]"]
set core_root [root_of_register "u_regs.u_core.axi_attr\[0\]"]
set pin_root [root_of_register "u_axi.axi_awid\[0\]"]
puts "eco2: branches $attr_root, $start_root, $core_root, $pin_root"

# nets of ECO 1 that the change reads
set attr_write [existing_net eco1_attr_write]
set attr_write_n [existing_net eco1_attr_write_n]
set fabric_reset [existing_net eco1_fabric_reset]
set core_reset [existing_net eco1_core_reset]
set axi_reset [existing_net eco1_axi_reset]
set attr_read [existing_net eco1_attr_read]

# registers
set attr_flop {}
set start_flop {}
set core_flop {}
set pin_flop {}
foreach bit {8 9 10} {
  dict set attr_flop $bit [take_flop attr_$bit $attr_root [origin [register "u_regs.u_ahb.ahb_hrdata\[$bit\]"]]]
}
foreach bit {8 9 10} {
  dict set start_flop $bit [take_flop start_$bit $start_root [origin [dict get $attr_flop $bit]]]
}
set choices {}
foreach bit {8 9 10} {
  dict set choices core_$bit [flop_choices $core_root [origin [dict get $start_flop $bit]] 0]
}
foreach bit {8 9 10} {
  dict set choices awprot_$bit [flop_choices $pin_root [port_place "axi_awprot\[[expr {$bit - 8}]\]"] 0]
}
set lengths [lmap chain {0 1 2 3 4 5 6 7} { llength [dict get $chain_order $chain] }]
set found [search_flops [dict keys $choices] $lengths {}]
if {$found eq ""} {
  error "no choice of free spare flops lets the clk registers join chains 0 to 6 within 2 flops"
}
dict for {role choice} [lindex $found 0] {
  lassign [split $role _] kind bit
  dict set [expr {$kind eq "core" ? "core_flop" : "pin_flop"}] $bit [join_flop $role $choice]
}
puts "eco2: chains of [lmap chain {0 1 2 3 4 5 6 7} { llength [dict get $chain_order $chain] }] flops"

# AXI_ATTR.PROT and its start copy: q = INV(QN), written_n = AOI22(write, hwdata, write_n, q),
# D = NOR2(fabric reset, written_n); the start copy loads q behind the start copy gate
foreach bit {8 9 10} {
  set flop [dict get $attr_flop $bit]
  set shadow [dict get $start_flop $bit]
  set read_flop [register "u_regs.u_ahb.ahb_hrdata\[$bit\]"]
  set true [spare_gate inv [mean_place [list [origin $flop] [origin $shadow] [origin $read_flop]]] attr_$bit \
    [list A [pin_net $flop QN]]]
  set written [spare_gate aoi22 [mean_place [list [origin $flop] [origin $true]]] attr_written_n_$bit \
    [list A1 $attr_write A2 [port_input "ahb_hwdata\[$bit\]"] B1 $attr_write_n B2 [pin_net $true Y]]]
  set next [spare_gate nor [mean_place [list [origin $flop] [origin $written]]] attr_next_$bit \
    [list A $fabric_reset B [pin_net $written Y]]]
  [$flop findITerm D] connect [pin_net $next Y]
  [$shadow findITerm D] connect [pin_net $true Y]

  # read leg in front of the read data register, whose released multiplexer reads 0 here
  set term [$read_flop findITerm D]
  set old [$term getNet]
  $term disconnect
  set read [spare_gate ao21 [mean_place [list [origin $read_flop] [origin $true]]] read_attr_$bit \
    [list A1 $attr_read A2 [pin_net $true Y] B $old]]
  $term connect [pin_net $read Y]
}

# core copy: D = NOR2(core reset, start copy QN)
foreach bit {8 9 10} {
  set flop [dict get $core_flop $bit]
  set shadow [dict get $start_flop $bit]
  set next [spare_gate nor [mean_place [list [origin $flop] [origin $shadow]]] core_next_$bit \
    [list A $core_reset B [pin_net $shadow QN]]]
  [$flop findITerm D] connect [pin_net $next Y]
}

# axi_awprot registers: D = NOR2(AXI reset, core copy QN), the core copy's QN carried north by spare buffers about
# every 75 um; the port takes an inverter beside its pin, and the tie cell that drove it is left driving nothing
set repeater_span 75000

# The AXI reset reaches the three gates through one spare buffer halfway from ECO 1's reset inverter, because that
# inverter alone drove the long wire to the AW pins past the slew limit.
set pin_places [lmap bit {8 9 10} { origin [dict get $pin_flop $bit] }]
set reset_place [mean_place [list [origin [[driver_of $axi_reset] getInst]] [mean_place $pin_places]]]
set awprot_reset [pin_net [spare_gate buf $reset_place awprot_reset [list A $axi_reset]] Y]

foreach bit {8 9 10} {
  set port "axi_awprot\[[expr {$bit - 8}]\]"
  set flop [dict get $pin_flop $bit]
  set core [dict get $core_flop $bit]
  set next [spare_gate nor [origin $flop] awprot_next_$bit [list A $awprot_reset]]
  [$flop findITerm D] connect [pin_net $next Y]

  set from [origin $core]
  set to [origin $next]
  set span [distance $from $to]
  set count [expr {max(1, int(ceil($span / double($repeater_span))) - 1)}]
  set net [pin_net $core QN]
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {$step / double($count + 1)}]
    set place [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
      [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
    set repeater [spare_gate buf $place core_${bit}_north_$step [list A $net]]
    set net [pin_net $repeater Y]
  }
  [$next findITerm B] connect $net

  # The tie cell keeps a net of its own, which nothing reads, because a cell with no net at all leaves the netlist
  # that sign-off compares and would count as removed.
  set port_net [[$block findBTerm $port] getNet]
  foreach term [$port_net getITerms] {
    set tie [$term getInst]
    if {![regexp {^TIE(HI|LO)} [[$tie getMaster] getName]]} {
      error "$port is driven by [$tie getName], not a tie cell"
    }
    $term disconnect
    $term connect [new_net eco2_awprot_tie_$bit]
    puts "eco2: tie cell [$tie getName] of $port left driving nothing"
  }
  set driver [take_spare inv [port_place $port] port_$bit]
  [$driver findITerm A] connect [pin_net $flop QN]
  [$driver findITerm Y] connect $port_net
}

puts "eco2: [dict size $used] spare cells used, [dict size $flop_leaf] of them flops"
