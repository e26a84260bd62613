# Metal-only ECO: final views
source flow/settings.tcl
source flow/eco_settings.tcl

# Read the spliced layout at every corner
define_corners {*}[dict keys $corner_tags]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
dict for {corner tag} $corner_tags {
  foreach lib [corner_libs $tag] {
    read_liberty -corner $corner $lib
  }
}
read_def $eco_results_dir/eco.def
set clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check placement, supplies, spares, wires and antennas; nothing here may be repaired
set used {}
set handle [open $eco_patch_file]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] >= 3} {
    lappend used [lindex $words 1]
  }
}
close $handle
check_placement -verbose
check_supplies 1

# A DEF carries no dont_touch: hold the spares again, all but those that the patch uses
set block [ord::get_db_block]
set used [lsort -unique $used]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_} [$inst getName]] && [$inst getName] ni $used} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_[0-9]+_tie_(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
check_spares $used
detailed_route -check_only -output_drc $eco_results_dir/eco_drc.rpt
if {[file size $eco_results_dir/eco_drc.rpt] > 0} {
  error "eco: the router's checker finds violations, see $eco_results_dir/eco_drc.rpt"
}
set antennas [check_antennas]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  error "eco: $antennas antenna violations"
}

# Save the database and netlist, then extract and time
write_db $eco_results_dir/eco.odb
write_verilog -remove_cells $fill_cells $eco_results_dir/eco.v
puts "saved $eco_results_dir/eco.odb and eco.v"
annotate_extraction $eco_results_dir/eco.spef
report_clock_tree
report_timing_summary

# Compare every clock pin's arrival at the fast corner with the base's
set handle [open $eco_results_dir/clock_arrivals_base.txt]
set compared 0
set worst 0.0
set worst_pin ""
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line name base
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  set arrival [expr {[llength $clocks] > 0 ? [clock_arrival $pin fast [get_name [lindex $clocks 0]]] : ""}]
  if {$arrival eq "" || $base eq "none"} {
    if {$arrival ne "" || $base ne "none"} {
      error "eco: clock at $name was $base ps in the base and is [expr {$arrival eq "" ? "none" : $arrival}] now"
    }
    continue
  }
  set change [expr {abs($arrival - $base)}]
  if {$change > $worst} {
    set worst $change
    set worst_pin $name
  }
  incr compared
}
close $handle
puts [format "eco: clock arrival at %d pins within %.3f ps of the base at the fast corner, most at %s" $compared $worst $worst_pin]
if {$compared == 0 || $worst > $eco_clock_tolerance} {
  error "eco: clock arrivals moved by up to $worst ps, more than $eco_clock_tolerance"
}
