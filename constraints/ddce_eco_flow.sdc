create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Layout constraints: functional clocks with scan_en left free, so that
# placement buffers the scan enable and repairs hold on the shift paths.
# Sign-off holds it by case analysis in each mode.

# test_mode only switches the reset synchronizers to their bypass and is
# static in every mode, so layout holds it at its functional value.
set_case_analysis 0 [get_ports test_mode]

source constraints/ddce_eco_interface.sdc
