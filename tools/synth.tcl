# Checkpoint and alias unit synthesis

# Take the settings from the command line as name and value pairs
set settings [dict create {*}$argv]
foreach name {top params rtl liberty lef dont_use sdc sdc_dir netlist stages reports threads} {
    if {![dict exists $settings $name]} {
        error "synth.tcl: no value for $name"
    }
}
set reports [dict get $settings reports]
puts "synth: top [dict get $settings top], [llength [dict get $settings rtl]] RTL files"
set_thread_count [dict get $settings threads]

# Read the slow-corner cells first, since the first library sets the units, then the macros
foreach library [dict get $settings liberty] {
    read_liberty $library
}
read_lef [dict get $settings lef]

# Bar every cell outside the approved list
set handle [open [dict get $settings dont_use]]
set barred [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $barred]} {
    error "synth.tcl: the don't-use list is empty"
}
set_dont_use $barred
puts "synth: [llength $barred] cells barred"
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register under its RTL name and polarity, so that sign-off pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
foreach {name value} [dict get $settings params] {
    lappend parameters -parameter $name=$value
}
read_rtl -top [dict get $settings top] {*}$parameters {*}[dict get $settings rtl]
read_sdc -read_dir [dict get $settings sdc_dir] [dict get $settings sdc]

# Build for 5% more delay between registers than the constraints give, which
# leaves placement room to close the slow corner
set_layout_estimate -figures {derate 0.05}

# Synthesize, keeping the stages for equivalence
puts "synth: synthesizing"
synthesize -effort high -stages [dict get $settings stages]

# Report and write
report_results
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_check_types > $reports/electrical.txt
write_register_record -flat $reports/registers.tsv
write_netlist [dict get $settings netlist]
puts "synth: wrote [dict get $settings netlist]"
