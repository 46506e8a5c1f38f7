set output $::env(HANDOFF_BUILD)

read_db $::env(FLOW_BUILD)/final/mrfc.odb
read_lef $output/mrfc.lef

set block [ord::get_db_block]
set master [[ord::get_db] findMaster mrfc]
if {$master eq "NULL"} {
  error "$output/mrfc.lef holds no block mrfc"
}

# every signal port is a pin, and the outline is the die
set pins [llength [lmap term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set term
}]]
set ports [llength [lmap term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set term
}]]
set die [$block getDieArea]
if {$pins != $ports} {
  error "the abstract has $pins signal pins and the block $ports ports"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "the abstract is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}
set obstructions [llength [$master getObstructions]]
if {$obstructions == 0} {
  error "the abstract has no obstruction"
}
puts "abstract mrfc: $pins signal pins, [$master getWidth] by [$master getHeight], $obstructions obstructions"

set count [open $output/mrfc.pins w]
puts $count $pins
close $count
