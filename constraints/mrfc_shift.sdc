source constraints/clocks_shift.sdc

# test session, resets taken straight from the pins
set_case_analysis 1 [get_ports test_mode]

# shifting, scan muxes select the chain
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl
source constraints/scan_shift.sdc
source constraints/functional_shift.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
