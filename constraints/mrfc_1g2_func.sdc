source constraints/period_1g2.sdc
source constraints/clocks_func_1g2.sdc

# test_mode is a static configuration pin, low outside the test session and set before the clocks start, so the
# reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# functional mode is defined by scan_en low, so the scan muxes select data; the layout times the enable tree
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl
source constraints/sample.sdc
source constraints/axi.sdc
source constraints/passthrough.sdc
source constraints/ahb.sdc
source constraints/scan_func_1g2.sdc
source constraints/resets_1g2.sdc
source constraints/crossings_1g2.sdc
