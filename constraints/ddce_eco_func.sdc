create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Functional mode: scan shifting and the test bypass of the reset synchronizers
# are held off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ddce_eco_interface.sdc
