source flow/setup.tcl
read_db $build/pdn.odb
set block [ord::get_db_block]
set escaped 0

proc expect_failure {what script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "fails as it should on $what: $message"
  } else {
    puts "ESCAPED: $what passed"
    incr ::escaped
  }
}

rename read_constraints read_flow_constraints
proc read_constraints {} {
  read_flow_constraints
  foreach extra $::extra_sdc {
    read_sdc $extra
  }
}

set extra_sdc tests/cases/unmatched.sdc
expect_failure "a constraint that matches nothing" { check_constraints }

set extra_sdc tests/cases/unconstrained.sdc
expect_failure "an unconstrained endpoint" { check_constraints }

set macro [lindex [macro_insts] 0]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
expect_failure "a turned macro" { check_macros }

set cell [lindex [$block getInsts] end]
[$cell findITerm VDD] disconnect
expect_failure "an unconnected supply" { check_supplies }

if {$escaped} {
  exit 1
}
