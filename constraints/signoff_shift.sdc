# Checkpoint and alias unit, scan shift mode

# Clocks
set core_period 10000
set apb_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan_en at 1: every flop loads its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1: the reset pins pass the synchronizers, so that the tester controls reset.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
