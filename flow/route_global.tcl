# Global route
source flow/settings.tcl
load_corner_stage 4_cts
apply_cell_list

# Route on the gcell grid and stop on overflow
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $results_dir/5_congestion.rpt -verbose

# Repair antennas, if the rules find any
set antenna_count [check_antennas -report_file $results_dir/5_antenna.rpt]
puts "antenna violations after global route: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  puts "antenna violations after repair: [check_antennas]"
}

# Report timing on global-route parasitics
estimate_parasitics -global_routing
report_clock_tree
report_timing_summary

# Repair on these parasitics and reroute what moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
  if {[get_name $cell] ne $hold_buffer} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $other_buffers
apply_cell_list
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results_dir/5_congestion_repaired.rpt

# Check and report the result
check_constrained
check_supplies 1
estimate_parasitics -global_routing
report_clock_tree
report_timing_summary
puts "antenna violations at the end of global route: [check_antennas]"
save_stage 5_route_global
