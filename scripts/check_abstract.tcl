source scripts/def_ports.tcl
set platform $::env(PLATFORM_DIR)
set def $::env(FLOW_BUILD)/final/mrfc.def
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$::env(HANDOFF_BUILD)/mrfc.lef"}]
set misses 0

proc miss {text} {
  incr ::misses
  if {$::misses <= 20} {
    puts "MISS: $text"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster mrfc]
if {$master eq "NULL"} {
  error "check_abstract: $lef holds no block mrfc"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}
proc same_box {a b} {
  foreach x $a y $b {
    if {abs($x - $y) > 0.0005} {
      return 0
    }
  }
  return 1
}

# outline
lassign [def_die $def] die_x0 die_y0 die_x1 die_y1
set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
if {![same_box $size [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]]} {
  miss "the abstract is [join $size { by }] um, the die [expr {$die_x1 - $die_x0}] by [expr {$die_y1 - $die_y0}] um"
}

# signal pins against the DEF: name, direction, layer and shape
set ports [def_ports $def]
set pins {}
foreach term [$master getMTerms] {
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [[$box getTechLayer] getName] [microns $box]
    }
  }
  dict set pins [$term getName] [list [$term getIoType] [$term getSigType] $shapes]
}
set signals 0
dict for {name port} $ports {
  lassign $port direction use layer box
  if {$use ne "SIGNAL"} {
    continue
  }
  incr signals
  if {![dict exists $pins $name]} {
    miss "port $name of the DEF has no pin in the abstract"
    continue
  }
  lassign [dict get $pins $name] pin_direction pin_use shapes
  if {$pin_direction ne $direction} {
    miss "pin $name is $pin_direction in the abstract and $direction in the DEF"
  }
  if {[llength $shapes] != 2 || [lindex $shapes 0] ne $layer || ![same_box [lindex $shapes 1] $box]} {
    miss "pin $name is at {$shapes} in the abstract and at $layer {$box} in the DEF"
  }
}
dict for {name pin} $pins {
  if {[lindex $pin 1] eq "SIGNAL" && ![dict exists $ports $name]} {
    miss "pin $name of the abstract is no port of the DEF"
  }
}

# M1 to M7 blocked, M8 and M9 left to the supplies
set blocked {}
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer]} {
    miss "the abstract has no obstruction on $layer"
  }
}
foreach layer {M8 M9} {
  if {[dict exists $blocked $layer]} {
    miss "the abstract blocks $layer, which carries only the supply pins"
  }
}

# supply straps on M8 and M9, with every bump point of the drop analysis on an M9 strap of its own rail
set config_file signoff/$::env(LEVEL_NAME).toml
set config [read [open $config_file]]
foreach net {VDD VSS} {
  if {![dict exists $pins $net]} {
    miss "the abstract has no supply pin $net"
    continue
  }
  set straps {M8 0 M9 0}
  foreach {layer box} [lindex [dict get $pins $net] 2] {
    dict incr straps $layer
  }
  dict for {layer count} $straps {
    if {$count == 0} {
      miss "supply pin $net has no shape on $layer"
    }
  }
  if {![regexp "sources\\.$net = \\\[(\[^=\]*)\\n\\\]" $config -> points]} {
    error "check_abstract: $config_file gives no power sources for $net"
  }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points]
  set off 0
  foreach {all x y} $points {
    set found 0
    foreach {layer box} [lindex [dict get $pins $net] 2] {
      lassign $box x0 y0 x1 y1
      if {$layer eq "M9" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set found 1
      }
    }
    if {!$found} {
      incr off
      miss "bump point $x $y of $net lies on no M9 shape of its pin"
    }
  }
  puts "abstract $net: [dict get $straps M8] straps on M8, [dict get $straps M9] on M9, [expr {[llength $points] / 3}] bump points"
}

# pin ranges by interface, and by field for the pass-through
set groups {}
dict for {name port} $ports {
  lassign $port direction use layer box
  if {$use ne "SIGNAL"} {
    continue
  }
  set group [regsub {\[\d+\]$} $name ""]
  if {![string match mc_* $name]} {
    regexp {^(axi|smp|ahb|scan)_} $name -> group
  }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $layer $x $x $y $y]
  }
  lassign [dict get $groups $group] count layers west east south north
  if {$layer ni $layers} {
    lappend layers $layer
  }
  dict set groups $group [list [incr count] $layers [expr {min($west, $x)}] [expr {max($east, $x)}] \
    [expr {min($south, $y)}] [expr {max($north, $y)}]]
}
dict for {group range} $groups {
  lassign $range count layers west east south north
  puts [format "abstract pins %s: %d on %s, x %.3f to %.3f, y %.3f to %.3f" $group $count [join $layers {, }] \
    $west $east $south $north]
}

if {$misses} {
  error "check_abstract: $misses misses in $lef"
}
puts "abstract mrfc: $signals signal pins as in the DEF, [join $size { by }] um, obstructions on [join [dict keys $blocked] {, }]"
