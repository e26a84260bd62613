# Macro clock report
source flow/settings.tcl

set spef_dir [flow_env MACRO_CLOCK_SPEF_DIR ""]
if {$spef_dir eq ""} {
  error "macro clock report: MACRO_CLOCK_SPEF_DIR names no folder of sign-off parasitics"
}

# Read the routed layout with sign-off's parasitics at each corner
load_corner_stage final
dict for {corner name} $eco_spef_names {
  set spef_file $spef_dir/$name.spef
  if {![file exists $spef_file]} {
    error "macro clock report: no $spef_file"
  }
  read_spef -corner $corner $spef_file
}
puts "macro clock report: final.odb of $results_dir with the parasitics of $spef_dir"

# Print each gated pin's clock, its lead on the register mean and its gate's enable slack
set mean_fast [register_mean fast]
set mean_slow [register_mean slow]
set worst_lead ""
set worst_setup ""
set worst_hold ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_pins {
    set pin [get_pins [$inst getName]/$name]
    set gate [[[[$inst findITerm $name] getNet] getFirstOutput] getInst]
    set enable [get_pins [$gate getName]/ENA]
    set setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -to $enable] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scene fast -to $enable] 0] slack]
    set lead [expr {$mean_fast - [clock_arrival $pin fast]}]
    puts [format "macro clock: %-26s %s slow %6.1f ps, fast %6.1f ps, lead at fast %5.1f ps, slew at slow %5.1f ps, enable setup %6.1f ps (slow), hold %6.1f ps (fast)" \
      [$inst getName] $name [clock_arrival $pin slow] [clock_arrival $pin fast] $lead [pin_slew $pin slow] $setup $hold]
    foreach {variable value} [list worst_lead $lead worst_setup $setup worst_hold $hold] {
      if {[set $variable] eq "" || $value < [set $variable]} {
        set $variable $value
      }
    }
  }
}
puts [format "macro clock: register mean %.1f ps at slow, %.1f ps at fast" $mean_slow $mean_fast]
puts [format "macro clock: least lead %.1f ps at fast, worst enable setup %.1f ps at slow, worst enable hold %.1f ps at fast" \
  $worst_lead $worst_setup $worst_hold]

# Print the worst setup paths at the slow corner and hold paths at the fast corner
report_checks -path_delay max -scene slow -group_path_count 3 -format end
report_checks -path_delay min -scene fast -group_path_count 3 -format end
report_checks -path_delay max -scene slow -digits 1
