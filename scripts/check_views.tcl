# Read-back of the hand-off views

set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set tech_lef $::env(VIEWS_TECH_LEF)
set design checkpoint_alias
set views_name [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : $design}]
set corners {SS TT FF}
set core_period [expr {[info exists ::env(VIEWS_PERIOD)] ? $::env(VIEWS_PERIOD) : 1111}]
set output_pin {ex_rd_data[0]}
set input_pin {mem_addr[3]}
file mkdir $check_dir
set failures 0

proc fail {message} {
  puts "check views: FAIL $message"
  incr ::failures
}

# Read the abstract
read_lef $tech_lef
read_lef $views_dir/$views_name.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "check views: no macro $design in $views_dir/$views_name.lef"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]
puts [format "check views: LEF %s, class %s, %.2f x %.2f um" $design [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Collect the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {box boxes} {
  lassign $box a0 b0 a1 b1
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
      return 1
    }
  }
  return 0
}

# Count the pins and find any that the chip cannot reach from outside the L outline
set signal_pins {}
set supply_pins 0
set notch_pins 0
set unreachable {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    continue
  }
  lappend signal_pins [list [$mterm getName] [$mterm getIoType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x0 == 0 || $y0 == 0 || $x1 == $width || $y1 == $height} {
        continue
      }
      if {$x0 >= $half_x && $y1 <= $half_y} {
        set window [list $x0 $y1 $x1 $half_y]
      } elseif {$y0 >= $half_y && $x1 <= $half_x} {
        set window [list $x1 $y0 $half_x $y1]
      } else {
        lappend unreachable [$mterm getName]
        continue
      }
      incr notch_pins
      if {[dict exists $obstructions $layer] && [overlaps $window [dict get $obstructions $layer]]} {
        lappend unreachable [$mterm getName]
      }
    }
  }
}
puts "check views: LEF pins [llength $signal_pins] signal and $supply_pins supply, $notch_pins shapes on the notch edges"
if {[llength $unreachable] > 0} {
  fail "[llength $unreachable] pins are blocked from the outside, such as [lrange $unreachable 0 3]"
}

# Find the notch free of obstructions and every routing layer of the block blocked
set in_notch 0
dict for {layer boxes} $obstructions {
  if {[overlaps [list $half_x $half_y $width $height] $boxes]} {
    incr in_notch
  }
}
puts "check views: LEF obstructions on [join [lsort [dict keys $obstructions]] { }]"
if {$in_notch > 0} {
  fail "obstructions reach into the notch on $in_notch layers"
} else {
  puts [format "check views: notch from %.2f um to %.2f um in x and y free of obstructions" \
    [expr {double($half_x) / $dbu}] [expr {double($width) / $dbu}]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $obstructions $layer]} {
    fail "no obstruction on $layer"
  }
}
if {[dict exists $obstructions M9]} {
  fail "M9 is blocked, which the chip's grid needs over the straps"
}

# Write a top that holds one copy of the block, each pin on a port of its name
set directions {}
set bits {}
foreach pin $signal_pins {
  lassign $pin name direction
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict set directions $base [string tolower $direction]
    dict lappend bits $base $index
  } else {
    dict set directions $name [string tolower $direction]
  }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [dict get $bits $name]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set top_file $check_dir/views_top.v
set handle [open $top_file w]
puts $handle "module views_top ([join [dict keys $directions] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle

# Read the timing models, one corner each
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views_dir/${views_name}_$corner.lib
}
read_verilog $top_file
link_design views_top
set lib_pin_count 0
foreach lib_pin [get_lib_pins ${views_name}_SS/$design/*] {
  if {![dict exists $bits [get_name $lib_pin]]} {
    incr lib_pin_count
  }
}
puts "check views: Liberty pins $lib_pin_count, LEF signal pins [llength $signal_pins]"
if {$lib_pin_count != [llength $signal_pins]} {
  fail "the Liberty has $lib_pin_count pins and the LEF [llength $signal_pins]"
}

# Time the port arcs of the model at each corner
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
# Propagate the clocks, since with ideal clocks the timer takes the model's tree latency off every arc
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk_core [get_ports $input_pin]
set_output_delay 0 -clock clk_core [get_ports $output_pin]
set clock_to_output {}
foreach corner $corners {
  set cell [get_lib_cells ${views_name}_$corner/$design]
  set area [get_property $cell area]
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_ports $output_pin]]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "$corner: no clock-to-output arrival at $output_pin"
    continue
  }
  dict set clock_to_output $corner $late
  with_output_to_variable text [list report_checks -scenes $corner -path_delay max \
    -from [get_ports $input_pin] -digits 1]
  if {![regexp {library setup time} $text] || ![regexp {([-0-9.]+)\s+slack} $text -> setup_slack]} {
    fail "$corner: no setup check at $input_pin"
    continue
  }
  set setup [expr {$core_period - $setup_slack}]
  with_output_to_variable text [list report_checks -scenes $corner -path_delay min \
    -from [get_ports $input_pin] -digits 1]
  regexp {([-0-9.]+)\s+slack} $text -> hold_slack
  puts [format "check views: %s area %.1f um2, clock to %s %.1f to %.1f ps, setup of %s %.1f ps, hold %.1f ps" \
    $corner $area $output_pin $early $late $input_pin $setup [expr {-$hold_slack}]]
}

# Hold the fast view's clock-to-output below the slow view's, which a session with several corners breaks
if {[dict size $clock_to_output] == 3} {
  if {[dict get $clock_to_output FF] >= [dict get $clock_to_output TT] ||
      [dict get $clock_to_output TT] >= [dict get $clock_to_output SS]} {
    fail "clock-to-output does not fall from SS to TT to FF: $clock_to_output"
  }
}

if {$failures > 0} {
  puts "check views: FAIL, $failures failures"
  exit 1
}
puts "check views: PASS"
