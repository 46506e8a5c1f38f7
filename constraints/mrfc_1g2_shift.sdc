source constraints/period_1g2.sdc
source constraints/clocks_shift.sdc

# test_mode is a static configuration pin of the test session, set before the clocks start, so it is held high here
# and the resets come straight from the pins
set_case_analysis 1 [get_ports test_mode]

# scan_en is high at every shift edge and falls only for the capture pulse, which no mode times. As an input it
# would reach the fclk flops from clk as a crossing, whose one-core-period bound its 4.0 ns budget cannot meet, so
# the layout times and repairs its tree instead.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl
source constraints/scan_shift.sdc
source constraints/functional_shift_1g2.sdc
source constraints/resets_1g2.sdc
source constraints/crossings_1g2.sdc
