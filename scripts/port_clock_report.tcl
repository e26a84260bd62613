# Clock arrival at the port registers
source flow/settings.tcl

set def_file [flow_env PORT_CLOCK_DEF $results_dir/final.def]
set table_file [flow_env PORT_CLOCK_TABLE build/portclock/port_clock.txt]
set report_corners {typical TT slow SS}
set report_clocks {clk_core pclk}
file mkdir [file dirname $table_file]

# Read the views of both corners and the routed DEF
define_corners {*}[dict keys $report_corners]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
dict for {corner tag} $report_corners {
  foreach lib [corner_libs $tag] {
    read_liberty -corner $corner $lib
  }
}
puts "port clock: reading $def_file"
read_def $def_file

# Read the constraints behind the tree and propagate every clock
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extract the routed wires with the kit's rules
# The extraction is written out and read back at each corner, because the timer is
# not given the wires by extract_parasitics alone.
set spef_file [file rootname $table_file].spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file
foreach corner [dict keys $report_corners] {
  read_spef -corner $corner $spef_file
}
puts "port clock: parasitics extracted with [file tail $extraction_rules] and read from $spef_file"

# Collect the flops of each clock, clock gates and macros left out
set clock_pins [dict create]
foreach clock $report_clocks {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_macro_cell $cell] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    dict set clock_pins $clock [get_full_name $cell] [get_full_name $pin]
  }
  puts "port clock: $clock clocks [dict size [dict get $clock_pins $clock]] flops"
}

# Find the flops whose D an input port reaches and the flops that reach an output port
set static_ports {clk_core pclk core_rst_n presetn scan_en test_mode}
set port_cells [dict create]
foreach port [get_ports *] {
  if {[regsub {\[.*} [get_name $port] {}] in $static_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  } else {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      dict set port_cells [get_full_name $cell] 1
    }
  }
}
set other_cells [dict size $port_cells]
foreach clock $report_clocks {
  foreach cell [dict keys [dict get $clock_pins $clock]] {
    if {[dict exists $port_cells $cell]} {
      incr other_cells -1
    }
  }
}
puts "port clock: [dict size $port_cells] cells on port paths, $other_cells of them not flops of these clocks"

# Time every flop of each clock at each corner and write one row per clock and corner
set handle [open $table_file w]
puts $handle "def $def_file"
puts $handle "parasitics extract_parasitics [file tail $extraction_rules]"
puts $handle "clock corner period_ps flops mean_ps min_ps max_ps skew_ps port_flops port_mean_ps port_min_ps port_max_ps port_spread_ps farthest_flop"
foreach clock $report_clocks {
  set period [get_property [get_clocks $clock] period]
  foreach corner [dict keys $report_corners] {
    set times {}
    set port_times [dict create]
    dict for {cell pin} [dict get $clock_pins $clock] {
      set time [clock_arrival $pin $corner $clock]
      if {$time eq ""} {
        close $handle
        error "no $clock arrival at $pin in the $corner corner"
      }
      lappend times $time
      if {[dict exists $port_cells $cell]} {
        dict set port_times $cell $time
      }
    }
    if {[dict size $port_times] == 0} {
      close $handle
      error "no flop of $clock lies on a port path"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set values [dict values $port_times]
    set spread 0.0
    set farthest ""
    dict for {cell time} $port_times {
      if {abs($time - $mean) >= $spread} {
        set spread [expr {abs($time - $mean)}]
        set farthest $cell
      }
    }
    set row [format "%s %s %.1f %d %.2f %.2f %.2f %.2f %d %.2f %.2f %.2f %.2f %s" $clock $corner $period \
      [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
      [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread $farthest]
    puts $handle $row
    puts "port clock: $row"
  }
}
close $handle
puts "port clock: wrote $table_file"
