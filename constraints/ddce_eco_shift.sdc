# In shift the chip's clock generator drives the same 25 MHz clock onto clk and
# pclk. They stay separate clocks because no chain mixes them.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# Shift mode: scan enable and the test bypass of the reset synchronizers are on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ddce_eco_interface.sdc
