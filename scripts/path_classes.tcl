# Setup endpoints by path class
source flow/settings.tcl

set odb_file [flow_env CLASS_ODB $results_dir/final.odb]
set spef_file [flow_env CLASS_SPEF ""]
set sdc_file [flow_env CLASS_SDC constraints/signoff_func.sdc]
set slack_limit [flow_env CLASS_SLACK 0]
set table_file [flow_env CLASS_TABLE build/classes/classes.txt]
file mkdir [file dirname $table_file]

# Read the slow corner, the layout and its wires
load_views
read_db $odb_file
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
  set wires "extracted from [file tail $spef_file]"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
# Propagate the clocks behind the tree; before it they stay ideal
if {[flow_env CLASS_CLOCKS propagated] eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "classes: [file tail $odb_file] with [file tail $sdc_file], wires $wires, slack below $slack_limit ps"

# Classes, first match wins: endpoint pattern, startpoint pattern, name
set class_rules {
  {*u_macro/*             *             macro_input}
  {*                      *u_macro/*    macro_output}
  {*                      port:*        input_port}
  {port:*                 *             output_port}
  {*clock_gate*           *             clock_gate_enable}
  {*u_regfile*shadow*     *             commit_copy}
  {*u_regfile*            *u_regfile*   register_read}
  {*u_regfile*            *             register_write}
  {*u_alias*entry_*       *             alias_entry_state}
  {*u_alias*slot_owner*   *             alias_entry_state}
  {*u_apb*record_*        *             trap_record}
  {*u_alias*              *             alias_lookup}
  {*skid_*                *             drain_skid}
  {*drain_*               *             drain_skid}
  {*u_store*              *             store_buffer}
  {*fwd_*                 *             forwarding}
  {*u_region*             *             region_control}
  {*                      *             other}
}

proc pin_label {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  return [get_full_name $pin]
}

proc class_of {end start} {
  foreach rule $::class_rules {
    lassign $rule end_pattern start_pattern name
    if {[string match $end_pattern $end] && [string match $start_pattern $start]} {
      return $name
    }
  }
}

# Register name without its bit and pin
proc register_of {label} {
  regsub {/[A-Z]+[0-9]*$} $label {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {\\} $name {} name
  return $name
}

# Walk every clk_core setup endpoint below the limit
set counts [dict create]
set worst [dict create]
set starts [dict create]
set ends [dict create]
set total 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $slack_limit -to [get_clocks clk_core]] {
  set end [pin_label [get_property $path_end endpoint]]
  set start_point [get_property $path_end startpoint]
  set start [pin_label $start_point]
  set slack [get_property $path_end slack]
  set class [class_of $end $start]
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
  dict incr starts "$class [register_of $start]"
  dict incr ends "$class [register_of $end]"
  incr total
}

# Print the table and the main registers of each class
set handle [open $table_file w]
proc emit {handle text} {
  puts $text
  puts $handle $text
}
emit $handle "classes: $total clk_core setup endpoints below $slack_limit ps ([file tail $sdc_file], $wires)"
emit $handle [format "%-20s %8s %10s  %s" class endpoints worst_ps "worst path"]
foreach class [lsort [dict keys $counts]] {
  lassign [dict get $worst $class] slack start end
  emit $handle [format "%-20s %8d %10.1f  %s -> %s" $class [dict get $counts $class] $slack $start $end]
}
foreach {label table} [list startpoints $starts endpoints $ends] {
  emit $handle "classes: main $label"
  set rows [lsort -integer -decreasing -stride 2 -index 1 $table]
  foreach {key count} [lrange $rows 0 59] {
    emit $handle [format "  %-20s %6d  %s" [lindex $key 0] $count [lindex $key 1]]
  }
}
close $handle
puts "classes: table in $table_file"
