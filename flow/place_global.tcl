# Global placement
source flow/settings.tcl
load_stage 2_pdn
apply_cell_list
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check constraints, macros and supplies before placing
check_constrained 1
check_macros
check_supplies

# Place for timing, with the clock tree still ideal
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Repair slew, load and fanout, which also buffers scan_en
estimate_parasitics -placement
repair_design

# Report slow-corner timing
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
check_constrained 1
check_supplies
save_stage 2_place_global

# Report congestion from a trial global route, which is not saved
global_route -allow_congestion -congestion_report_file $results_dir/2_congestion.rpt
