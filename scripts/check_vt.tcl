set netlist_file $::env(CHECK_NETLIST)
set database $::env(CHECK_DB)
set limit $::env(CHECK_SLVT_LIMIT)

# standard cells by threshold voltage, without fill, taps and decaps
set netlist [open $netlist_file]
set cells 0
set slvt 0
set skipped 0
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s} $line -> base vt]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    incr skipped
    continue
  }
  incr cells
  if {$vt eq "SL"} {
    incr slvt
  }
}
close $netlist
if {$cells == 0} {
  error "no standard cells found in $netlist_file"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt: %d of %d standard cells (%.2f%%), limit %s%%, %d fill, tap and decap cells left out" \
  $slvt $cells $share $limit $skipped]

# placed utilization, all cells and macros over the core
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller] || [string match CORE_SPACER $type] || [string match DECAP* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0} {
  error "the database has no core area"
}
puts [format "utilization: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), %.2f%% with taps, %.2f%% with taps and fill" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}] \
  [expr {100 * ($cell_area + $macro_area + $tap_area + $fill_area) / $core_area}]]

if {$share > $limit} {
  puts [format "MISS: SLVT share %.2f%% is over %s%%" $share $limit]
  exit 1
}
puts "check_vt: pass"
