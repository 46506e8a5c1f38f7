# ports of the DEF: name -> direction, use, layer and box in um (supply ports keep their first shape)
proc def_ports {def} {
  set ports {}
  set units 1000.0
  set file [open $def]
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> value]} {
      set units [expr {double($value)}]
    }
    if {[regexp {^PINS } $line]} {
      break
    }
  }
  set text ""
  while {[gets $file line] >= 0 && ![string match "END PINS*" $line]} {
    append text $line " "
  }
  close $file

  foreach entry [lrange [split [string map {" ;" \x01} $text] \x01] 0 end-1] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
      continue
    }
    regexp {\+ DIRECTION (\S+)} $entry -> direction
    regexp {\+ USE (\S+)} $entry -> use
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
        ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
      error "port $name in $def has no placed shape"
    }
    if {$orient ne "N"} {
      error "port $name in $def is placed $orient, which this reader does not turn"
    }
    set box [lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] {
      expr {$value / $units}
    }]
    dict set ports [string map {\\ {}} $name] [list $direction $use $layer $box]
  }
  return $ports
}

# die of the DEF in um
proc def_die {def} {
  set file [open $def]
  set units 1000.0
  while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      close $file
      return [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($units)}}]
    }
  }
  close $file
  error "$def has no DIEAREA"
}
