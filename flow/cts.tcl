# Clock tree
source flow/settings.tcl
load_corner_stage 3_place 0
apply_cell_list

set block [ord::get_db_block]

# Take the macro clock gates off clk_core, so that the tree balances the flops alone
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gates {}
  foreach name $macro_clock_pins {
    set driver [[[$inst findITerm $name] getNet] getFirstOutput]
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "macro clock: [$inst getName]/$name is driven by [$gate getName], not a clock gate"
    }
    [$gate findITerm CLK] disconnect
    lappend gates $gate
  }
  lappend macro_gates [list $inst $gates]
}
puts "macro clock gates taken off the tree: [expr {[llength $macro_gates] * [llength $macro_clock_pins]}]"

# Build the trees of clk_core and pclk
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts

# Hold the spare flops as they are once the tree is built, because setup repair would
# otherwise swap their threshold voltage like any cell with slack to spare
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spares: $spare_flops flops held from here on"

# Read the constraints again, so that port budgets count from the mean arrival of the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Drive the macro buffers from a root of their own at the clock pin, which keeps the port's load light
set port [$block findBTerm clk_core]
set root_master [[ord::get_db] findMaster $macro_root_buffer]
set root_buffer [odb::dbInst_create $block $root_master macro_clock_root]
set root_net [odb::dbNet_create $block macro_clock_trunk]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect [$port getNet]
[$root_buffer findITerm Y] connect $root_net
set port_box [$port getBBox]
$root_buffer setLocation [expr {[$port_box xMin] - 2000 - [$root_master getWidth]}] [$port_box yMin]
$root_buffer setPlacementStatus PLACED

# Hang each macro's two gates on a buffer of its own, with each gate beside its pin
set master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
set index 0
foreach item $macro_gates {
  lassign $item inst gates
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  set macro_box [$inst getBBox]
  set offset 1000
  foreach gate $gates name $macro_clock_pins {
    [$gate findITerm CLK] connect $net
    set gate_width [[$gate getMaster] getWidth]
    if {[$inst getOrient] eq "MY"} {
      set gate_x [expr {[$macro_box xMax] + $offset}]
    } else {
      set gate_x [expr {[$macro_box xMin] - $offset - $gate_width}]
    }
    $gate setLocation $gate_x [[[$inst findITerm $name] getBBox] yMin]
    $gate setPlacementStatus PLACED
    set offset [expr {$offset + $gate_width}]
  }
  set pin_box [[$inst findITerm [lindex $macro_clock_pins 0]] getBBox]
  if {[$inst getOrient] eq "MY"} {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$master getWidth]}]
  }
  $buffer setLocation $buffer_x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $inst $buffer]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Lead of the latest macro on the register mean
proc macro_lead {corner} {
  set latest 0.0
  foreach item $::macro_buffers {
    foreach name $::macro_clock_pins {
      set pin [get_pins [[lindex $item 0] getName]/$name]
      set latest [expr {max($latest, [clock_arrival $pin $corner])}]
    }
  }
  return [expr {[register_mean $corner] - $latest}]
}

# Delay the register tree at its root, a stage at a time, until the macros lead it by enough at the fast corner
set stages 0
while {1} {
  set lead [macro_lead fast]
  puts [format "macro clock: lead %.1f ps at the fast corner with %d delay stages before the register tree" $lead $stages]
  if {$lead >= $macro_clock_lead || $stages >= $register_root_stages} {
    break
  }
  set tree_root ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm getInst] ne $root_buffer} {
      set tree_root $iterm
    }
  }
  set stage_master [[ord::get_db] findMaster $register_root_buffer]
  set stage [odb::dbInst_create $block $stage_master register_clock_delay_$stages]
  set stage_net [odb::dbNet_create $block register_clock_stage_$stages]
  $stage_net setSigType CLOCK
  $tree_root disconnect
  [$stage findITerm A] connect [$port getNet]
  [$stage findITerm Y] connect $stage_net
  $tree_root connect $stage_net
  $stage setLocation [expr {[$port_box xMin] - 4000 - [$stage_master getWidth]}] [expr {[$port_box yMin] - 1000 * ($stages + 1)}]
  $stage setPlacementStatus PLACED
  global_connect
  detailed_placement
  estimate_parasitics -placement
  incr stages
}
if {$lead < $macro_clock_lead} {
  puts [format "macro clock: the lead of %.1f ps stays short of %.1f ps" $lead $macro_clock_lead]
}

# Report the macro clocks against the registers
foreach item $macro_buffers {
  lassign $item inst buffer
  foreach name $macro_clock_pins {
    set pin [get_pins [$inst getName]/$name]
    puts [format "macro clock: %-32s %s fed from %-24s fast %.1f ps, slow %.1f ps, slew %.1f ps slow" [$inst getName] $name \
      [[[$buffer findITerm A] getNet] getName] [clock_arrival $pin fast] [clock_arrival $pin slow] [pin_slew $pin slow]]
  }
}
report_clock_tree

# Repair slew and load, then setup
repair_design
repair_setup $setup_margin

# Repair hold with BUFx2 alone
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

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check constraints, macros and supplies
check_constrained
check_macros
check_supplies 1

# Report timing at every corner
estimate_parasitics -placement
report_clock_tree
report_timing_summary
save_stage 4_cts
