source constraints/clocks_shift.sdc

# test_mode is a static configuration pin of the test session, set before the clocks start, so it is held high here
# and the resets come straight from the pins
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl
source constraints/scan_shift.sdc
source constraints/functional_shift.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
