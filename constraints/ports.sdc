# Checkpoint and alias unit, derates and interface

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register file macros by 10%, because they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# Execution lanes, west edge
set ex_inputs [get_ports {ex_rd_valid ex_rd_addr ex_wr_valid ex_wr_addr ex_wr_data}]
set_input_delay {*}$core_clock -max 445 $ex_inputs
set_input_delay {*}$core_clock -min 0 $ex_inputs
set_output_delay {*}$core_clock -max 500 [get_ports ex_rd_data]
set_output_delay {*}$core_clock -min 0 [get_ports ex_rd_data]

# Memory operations and forwarded data, south edge
set mem_inputs [get_ports {mem_valid mem_store mem_protect mem_region mem_addr mem_mask mem_wdata}]
set_input_delay {*}$core_clock -max 555 $mem_inputs
set_input_delay {*}$core_clock -min 0 $mem_inputs
set fwd_outputs [get_ports {fwd_valid fwd_hit fwd_mask fwd_data}]
set_output_delay {*}$core_clock -max 500 $fwd_outputs
set_output_delay {*}$core_clock -min 0 $fwd_outputs

# L1 drain port, south edge
set_input_delay {*}$core_clock -max 445 [get_ports drain_ready]
set_input_delay {*}$core_clock -min 0 [get_ports drain_ready]
set drain_outputs [get_ports {drain_valid drain_addr drain_mask drain_data}]
set_output_delay {*}$core_clock -max 445 $drain_outputs
set_output_delay {*}$core_clock -min 0 $drain_outputs

# Front end, notch edges
set fe_inputs [get_ports {fe_commit fe_rollback}]
set_input_delay {*}$core_clock -max 500 $fe_inputs
set_input_delay {*}$core_clock -min 0 $fe_inputs
set fe_outputs [get_ports {fe_ready fe_trap fe_trap_cause}]
set_output_delay {*}$core_clock -max 390 $fe_outputs
set_output_delay {*}$core_clock -min 0 $fe_outputs

# APB, north edge, 40% of the pclk period each way
set apb_budget [expr {0.4 * $apb_period}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan chains, north edge, 40% of the chain's clock period each way; chain 15 is on pclk
set scan_core_budget [expr {0.4 * $core_period}]
set scan_apb_budget [expr {0.4 * $apb_period}]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_core_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set scan_core_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_clock -max $scan_core_budget $scan_core_inputs
set_input_delay {*}$core_clock -min 0 $scan_core_inputs
set_output_delay {*}$core_clock -max $scan_core_budget $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs
set_input_delay {*}$apb_clock -max $scan_apb_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max $scan_apb_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# Test controls
# They also reach the pclk flops, where the clk_core to pclk bound below covers them.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max $scan_core_budget $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs

# Reset pins
# Give each reset pin an arrival at its own clock so that the synchronizer's first stage
# is a constrained endpoint; the maximum delay below is the bound that matters.
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# core_rst_n is asynchronous and its first flop is in reset_sync: bound the pin to
# one clk_core period, as the crossings are.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold has no meaning for an asynchronous pin; the maximum delay above still bounds it.
set_false_path -hold -from [get_ports core_rst_n]
# presetn is asynchronous and its first flop is in reset_sync: bound the pin to one
# pclk period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# Hold has no meaning for an asynchronous pin; the maximum delay above still bounds it.
set_false_path -hold -from [get_ports presetn]

# Crossings from clk_core to pclk
# The clocks are asynchronous, and each crossing ends in a synchronizer or in a register
# that a synchronized toggle qualifies: bound the path to one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold has no meaning between asynchronous clocks; the maximum delay above still bounds the path.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Crossings from pclk to clk_core
# The configuration and the trap acknowledge reach clk_core through synchronizers and held
# data: bound the path to one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks; the maximum delay above still bounds the path.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
