# Checkpoint and alias unit, layout constraints

# Clocks
set core_period 1111
set apb_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en and test_mode stay free here, unlike in the sign-off modes, so that the
# shift paths behind the clock gates are timed and get hold repair.

source constraints/ports.sdc

# Test inputs at the pclk flops
# scan_en and test_mode are held in both sign-off modes and change only between shift and
# capture, at the 10 ns shift clock. Bound their paths to the pclk flops by the pclk period
# instead of the clk_core crossing bound, whose one core period, counted from the registers'
# mean clock arrival, left only the flow's repair to pay for it, with SLVT cells (run 16).
set_max_delay $apb_period -ignore_clock_latency -from $test_inputs -to [get_clocks pclk]
