# Timing ECO on the final layout
source flow/settings.tcl
load_corner_stage final
apply_cell_list

# Time the layout on sign-off's parasitics where they exist, else on this flow's extraction
set spef_found 0
if {$eco_parasitics_dir ne ""} {
  foreach {corner name} $eco_spef_names {
    set spef $eco_parasitics_dir/$name.spef
    if {[file readable $spef]} {
      read_spef -corner $corner $spef
      incr spef_found
    }
  }
}
if {$spef_found == 0} {
  annotate_extraction $results_dir/eco_start.spef
}
puts "eco: parasitics from [expr {$spef_found > 0 ? "$spef_found sign-off files" : "extraction"}]"
report_timing_summary

# Repair slew and load, then setup, then hold with BUFx2 alone
remove_fillers
global_route -start_incremental
repair_design
repair_setup $eco_setup_margin
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
  if {[get_name $cell] ne $hold_buffer} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_use $other_buffers
apply_cell_list
detailed_placement
check_placement -verbose

# Route what the repair changed
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt -droute_end_iter $detailed_route_iterations \
  -or_seed $detailed_route_seed -verbose 1
puts "antenna violations: [check_antennas]"

# Fill again and save before extraction
filler_placement $fill_cells
global_connect
check_supplies 1
detailed_route -check_only -output_drc $results_dir/eco_final_drc.rpt
check_spares
write_db $results_dir/eco.odb
write_def $results_dir/eco.def
write_verilog -remove_cells $fill_cells $results_dir/eco.v
puts "saved $results_dir/eco.odb, eco.def and eco.v"

# Report timing on extracted parasitics
annotate_extraction $results_dir/eco.spef
report_clock_tree
report_timing_summary
