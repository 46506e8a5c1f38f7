set table [lindex $argv 0]
set buses {pass-through fifo0-write fifo1-write fifo0-read fifo1-read axi-wdata sample gather-haar haar-quant
  quant-choose choose-pack cost-sram map-sram}
set misses 0

proc miss {text} {
  incr ::misses
  puts "MISS: $text"
}

set file [open $table]
set lines [split [string trim [read $file]] \n]
close $file
if {![string match "# layout of *, checkout *" [lindex $lines 0]]} {
  miss "$table does not name its layout and checkout"
}
set header [split [lindex $lines 1] \t]
set found {}
foreach line [lrange $lines 2 end] {
  set row {}
  foreach name $header value [split $line \t] {
    dict set row $name $value
  }
  set stage "[dict get $row bus] [dict get $row stage]"
  dict incr found [dict get $row bus]
  if {![string is integer -strict [dict get $row ends]] || [dict get $row ends] == 0} {
    miss "stage $stage has no ends"
  }
  foreach figure {setup_ss_ps hold_ff_ps span_um} {
    if {![string is double -strict [dict get $row $figure]]} {
      miss "stage $stage has no $figure"
    }
  }
}
foreach bus $buses {
  if {![dict exists $found $bus]} {
    miss "bus $bus has no stage in $table"
  }
}
if {$misses} {
  error "check_bus_plan: $misses misses in $table"
}
puts "bus plan: [llength [lrange $lines 2 end]] stages of [llength $buses] buses, setup at SS and hold at FF for each"
