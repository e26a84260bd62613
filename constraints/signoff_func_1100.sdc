# Checkpoint and alias unit, functional mode of the 1,100 MHz grade

# Clocks
set core_period 909
set apb_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan_en at 0: the chains are idle and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode at 0: the reset synchronizers drive the domain resets, not the pins.
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
