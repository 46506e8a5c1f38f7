source constraints/clocks_func.sdc

# functional mode, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# functional mode, scan muxes select data
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl
source constraints/sample.sdc
source constraints/axi.sdc
source constraints/passthrough.sdc
source constraints/ahb.sdc
source constraints/scan_func.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
