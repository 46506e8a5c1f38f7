# Constraints of the 1.2 GHz grade for its layout stages: those of the released flow with the core period and
# the bounds that follow it at 833.3 ps.
source constraints/period_1g2.sdc
source constraints/clocks_func_1g2.sdc

# functional mode, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

source constraints/boundary.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl
source constraints/sample.sdc
source constraints/axi.sdc
source constraints/passthrough.sdc
source constraints/ahb.sdc
source constraints/scan_flow.sdc
source constraints/resets_1g2.sdc
source constraints/crossings_1g2.sdc
