# Detailed route
source flow/settings.tcl
load_corner_stage 5_route_global
apply_cell_list

# Bar M5 over the pin edge of every macro
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($macro_pin_edge_keepout * $dbu)}]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $keepout}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $keepout}] [$box yMax]
  }
}

# Route on the tracks
detailed_route -output_drc $results_dir/6_route_drc.rpt -droute_end_iter $detailed_route_iterations \
  -or_seed $detailed_route_seed -verbose 1

# Repair hold that the routed wires took below the margin, on extracted parasitics,
# because the repair at global route judged it on estimates
annotate_extraction $results_dir/6_route_first.spef
set routed_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "hold after the first detailed route: %.2f ps" $routed_hold]
if {$routed_hold < $hold_margin} {
  global_route -start_incremental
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
  global_route -end_incremental
  detailed_route -output_drc $results_dir/6_route_drc.rpt -droute_end_iter $detailed_route_iterations \
    -or_seed $detailed_route_seed -verbose 1
}

# Count what the router left
file delete $results_dir/6_route_drc_check.rpt
detailed_route -check_only -output_drc $results_dir/6_route_drc_check.rpt
set handle [open $results_dir/6_route_drc_check.rpt]
set drc_count [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "router violations: $drc_count"
puts "antenna violations: [check_antennas -report_file $results_dir/6_antenna.rpt]"
puts "wiring faults: [check_wiring]"

# Save before extraction, which drops the router's patches
save_stage 6_route

# Report timing on extracted parasitics
annotate_extraction $results_dir/6_route.spef
report_clock_tree
report_timing_summary
