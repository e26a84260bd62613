# Spare flops: clock arrival and the hold of their scan links
source flow/settings.tcl
set stage [flow_env SPARE_STAGE 5_route_global]
load_corner_stage $stage
if {[flow_env SPARE_SPEF ""] ne ""} {
  foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner [flow_env SPARE_SPEF ""]
  }
  set source "extracted parasitics"
} else {
  estimate_parasitics -global_routing
  set source "global-route parasitics"
}
puts "spare report: $stage on $source"

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Worst hold slack over the corners at a pin, in ps
proc hold_slack {pin} {
  set worst 1e9
  foreach corner [dict keys $::corner_tags] {
    set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Each flop's own SI, and the SI of the flop or port that its QN feeds
set mean_fast [register_mean fast]
set worst_in 1e9
set worst_out 1e9
set worst_offset 0
puts [format "%-24s %9s %9s %9s  %s" flop "hold in" "hold out" "clock FF" "next on the chain"]
foreach inst $flops {
  set name [$inst getName]
  set slack_in [hold_slack [get_pins $name/SI]]
  set slack_out 1e9
  set next ""
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      # Follow hold and slew buffers on to the next flop or port
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
        continue
      }
      set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      set slack_out [expr {min($slack_out, [hold_slack $pin])}]
      set next [get_full_name $pin]
    }
    foreach port [$net getBTerms] {
      set next "port [$port getName]"
    }
  }
  set offset [expr {[clock_arrival [get_pins $name/CLK] fast] - $mean_fast}]
  set worst_in [expr {min($worst_in, $slack_in)}]
  set worst_out [expr {min($worst_out, $slack_out)}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
  puts [format "%-24s %9.1f %9.1f %+9.1f  %s" $name $slack_in $slack_out $offset $next]
}
puts [format "spare report: %d flops, worst hold into a spare SI %.1f ps, out of a spare QN %.1f ps, clock at most %+.1f ps from the register mean at FF" \
  [llength $flops] $worst_in $worst_out $worst_offset]
