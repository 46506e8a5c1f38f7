source flow/cts.tcl

# At 0.8333 ns the tree stage's repair took out the only buffer of frst_n, which then met its reset synchronizer
# and the test-mode bypass directly, and every port must reach logic through a buffer. A data input that lost its
# buffer gets one back beside its pin, held against later repairs, before the design is routed. test_mode is held
# by case analysis in both modes and has no buffer in any level.
set block [ord::get_db_block]
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$term getName] eq "test_mode"} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [$first getName]]} {
    continue
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] port_buffer_[$term getName]]
  set feed [odb::dbNet_create $block port_feed_[$term getName]]
  foreach load $loads {
    $load disconnect
    $load connect $feed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  set pin [lindex [$term getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
  puts "grade cts: buffer [$buffer getName] put back on port [$term getName]"
}
detailed_placement
check_placement
puts "grade cts: $port_buffers port buffers put back"
save_stage cts
