# Global route
source flow/settings.tcl
load_corner_stage 4_cts
apply_cell_list

# Count the gcell edges in a congestion report, which a route without overflow does not write
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# Remove the reports of an earlier run
file delete $results_dir/5_congestion.rpt $results_dir/5_congestion_repaired.rpt

# Route on the gcell grid
dict for {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $results_dir/5_congestion.rpt -verbose
puts "overflow after global route: [overflow_edges $results_dir/5_congestion.rpt] gcell edges"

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
repair_setup $setup_margin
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
# Drop the first route's markers, which the reroute would otherwise report again as its own
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file $results_dir/5_congestion_repaired.rpt
set overflow [overflow_edges $results_dir/5_congestion_repaired.rpt]
puts "overflow after repair: $overflow gcell edges"

# Stop here on overflow, because detailed routing starts only from a clean global route
if {$overflow > 0} {
  error "global route ends with overflow on $overflow gcell edges, see $results_dir/5_congestion_repaired.rpt"
}

# Check and report the result
check_constrained
check_supplies 1
estimate_parasitics -global_routing
report_clock_tree
report_timing_summary
puts "antenna violations at the end of global route: [check_antennas]"
save_stage 5_route_global
