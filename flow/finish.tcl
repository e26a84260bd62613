# Fill and final views
source flow/settings.tcl
load_corner_stage 6_route
apply_cell_list

# Fill the rows and join every supply pin
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1

# Count what the router's checker finds with the fillers in
detailed_route -check_only -output_drc $results_dir/7_final_drc.rpt
puts "antenna violations: [check_antennas]"

# Check the spares, then save the final database, DEF and netlist before extraction
check_spares
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v
puts "saved $results_dir/final.odb, final.def and final.v"

# Report timing on extracted parasitics
annotate_extraction $results_dir/final.spef
report_clock_tree
report_timing_summary
