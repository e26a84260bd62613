# Timing exception reach
source flow/settings.tcl

set odb_file [flow_env EXCEPTION_ODB $results_dir/final.odb]
set spef_file [flow_env EXCEPTION_SPEF $results_dir/final.spef]
set mode [flow_env EXCEPTION_MODE func]
set table_file [flow_env EXCEPTION_TABLE build/exceptions/$mode.txt]
set mode_sdc [flow_env EXCEPTION_SDC constraints/signoff_$mode.sdc]
set held_values [dict get {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1}} $mode]
file mkdir [file dirname $table_file]

# Exceptions of the mode constraints, as written there
# Each row: kind, from, to. A kind of "case" names a port held by case analysis.
set exception_rows {
  {max_delay core_rst_n {}}
  {false_hold core_rst_n {}}
  {max_delay presetn {}}
  {false_hold presetn {}}
  {max_delay clk_core pclk}
  {false_hold clk_core pclk}
  {max_delay pclk clk_core}
  {false_hold pclk clk_core}
  {case scan_en {}}
  {case test_mode {}}
}

# Count the exception commands in the constraint files, so that a new one is not missed
proc count_commands {files} {
  set count 0
  foreach file $files {
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_case_analysis|set_disable_timing|set_clock_groups)\M} $line]} {
        incr count
      }
    }
    close $stream
  }
  return $count
}

# Read the slow corner and the routed layout
load_views
read_db $odb_file
read_spef $spef_file
puts "exceptions: [file tail $odb_file] with [file tail $spef_file]"

# Return the endpoints of paths that the options select, one path each
proc endpoints_of {delay args} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [get_property $path_end endpoint]] 1
  }
  # Name the endpoints of a narrow exception
  if {[llength $args] > 0 && [dict size $ends] <= 4} {
    puts "exceptions: $delay $args ends at [join [dict keys $ends] {, }]"
  }
  return [dict size $ends]
}

proc from_to_options {from to} {
  set options {}
  if {$from in {clk_core pclk}} {
    lappend options -from [get_clocks $from]
  } else {
    lappend options -from [get_ports $from]
  }
  if {$to ne ""} {
    lappend options -to [get_clocks $to]
  }
  return $options
}

# Check that the report lists every exception of the mode
set commands [count_commands [list $mode_sdc constraints/ports.sdc]]
set listed [llength $exception_rows]
if {$commands != $listed} {
  error "$mode: constraints hold $commands exception commands, the report lists $listed"
}

# Read the mode behind the built tree
set ::clock_tree_built 1
set sdc_file $mode_sdc
read_constraints
set_propagated_clock [all_clocks]
set timed [endpoints_of max]
puts "exceptions: $mode times $timed endpoints"

set rows {}
lappend rows [format "%-6s %-11s %-11s %-9s %9s %9s" mode exception from to endpoints untimed]
lappend rows [format "%-6s %-11s %-11s %-9s %9d %9s" $mode timed - - $timed -]
set total_rows 0
foreach row $exception_rows {
  lassign $row kind from to
  switch $kind {
    max_delay {
      set count [endpoints_of max {*}[from_to_options $from $to]]
    }
    false_hold {
      # Lift the hold exception for the count, then restore it
      unset_path_exceptions -hold {*}[from_to_options $from $to]
      set count [endpoints_of min {*}[from_to_options $from $to]]
      set_false_path -hold {*}[from_to_options $from $to]
    }
    case {
      # Lift the case analysis to count the endpoints that the port reaches and the
      # checks that the constant removes, then restore it
      unset_case_analysis [get_ports $from]
      set count [llength [get_fanout -from [get_ports $from] -endpoints_only]]
      set untimed [expr {[endpoints_of max] - $timed}]
      set_case_analysis [dict get $held_values $from] [get_ports $from]
    }
  }
  set removed [expr {$kind eq "case" ? $untimed : "-"}]
  lappend rows [format "%-6s %-11s %-11s %-9s %9d %9s" $mode $kind $from [expr {$to eq "" ? "-" : $to}] $count $removed]
  puts "exceptions: $mode $kind from $from to $to: $count endpoints, checks removed $removed"
  incr total_rows
}
set table [open $table_file w]
puts $table [join $rows "\n"]
close $table
puts "exceptions: $total_rows rows written to $table_file"
