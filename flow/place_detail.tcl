# Detailed placement
source flow/settings.tcl
load_stage 2_scan_stitch
apply_cell_list
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port, so that each pin drives or loads exactly one cell placed beside it
buffer_ports -inputs -outputs

# Legalize and tidy the placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Check constraints, macros and supplies on the legal placement
check_constrained
check_macros
check_supplies 1

# Report slow-corner timing
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
save_stage 3_place
write_verilog $results_dir/3_place.v

# Report congestion from a trial global route, which is not saved
global_route -allow_congestion -congestion_report_file $results_dir/3_congestion.rpt
