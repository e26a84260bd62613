# Floorplan
source flow/settings.tcl

load_views
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan twin of a plain flop
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[RLS]+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

# Sum cell and macro area, counting every flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
set needed_area [expr {$cell_area + $macro_area}]
puts [format "area: cells %.1f um2 with %d scan flops, macros %.1f um2" $cell_area $flop_count $macro_area]

# Size the L: the core is the die inset by the margin, with the north-east quarter of the die cut out
proc core_area_of {side} {
  set core_side [expr {$side - 2 * $::core_margin}]
  set notch [expr {$side / 2.0}]
  return [expr {$core_side * $core_side - $notch * $notch}]
}
set side [expr {$die_step * ceil(sqrt($needed_area / $target_utilization / 0.75) / $die_step)}]
while {$needed_area / [core_area_of $side] > $target_utilization} {
  set side [expr {$side + $die_step}]
}
while {$needed_area / [core_area_of [expr {$side - $die_step}]] <= $target_utilization} {
  set side [expr {$side - $die_step}]
}

# Keep the outline frozen at RTL freeze, and report what the netlist alone would ask for
if {[info exists frozen_side]} {
  puts [format "outline: the netlist asks for a side of %.2f um, frozen at %.2f um" $side $frozen_side]
  set side $frozen_side
}
set half [expr {$side / 2.0}]
set margin $core_margin
set utilization [expr {$needed_area / [core_area_of $side]}]
puts [format "outline: side %.2f um, core %.1f um2, utilization %.1f%%" $side [core_area_of $side] [expr {100 * $utilization}]]

set die_polygon [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
set core_polygon [list $margin $margin \
  [expr {$side - $margin}] $margin \
  [expr {$side - $margin}] [expr {$half - $margin}] \
  [expr {$half - $margin}] [expr {$half - $margin}] \
  [expr {$half - $margin}] [expr {$side - $margin}] \
  $margin [expr {$side - $margin}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by instance name
proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp $name_pattern $name -> index]} {
      lappend found [list $index $inst]
    }
  }
  return $found
}
set ways [lsort -integer -index 0 [find_macros fakeregfile_32x46 {u_alias[./].*u_way\D*([0-9]+)}]]
set stores {}
foreach part {data_lo data_hi addr_lo addr_hi} {
  set match [find_macros fakeregfile_128x64 "u_store\[./\].*u_($part)\[./\]"]
  if {[llength $match] != 1} {
    error "store-buffer macro u_$part: [llength $match] matches"
  }
  lappend stores [lindex $match 0 1]
}
if {[llength $ways] != 8} {
  error "alias-way macros: [llength $ways] found, 8 expected"
}

# Snap to the site grid in x and to M4 tracks in y
proc snap_x {x} {
  return [expr {$::site_width * round($x / $::site_width)}]
}
proc snap_y_down {y} {
  return [expr {$::macro_y_step * floor($y / $::macro_y_step + 1e-6)}]
}
proc snap_y_up {y} {
  return [expr {$::macro_y_step * ceil($y / $::macro_y_step - 1e-6)}]
}
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

set way_master [[lindex $ways 0 1] getMaster]
set way_width [expr {double([$way_master getWidth]) / $dbu}]
set way_height [expr {double([$way_master getHeight]) / $dbu}]
set store_master [[lindex $stores 0] getMaster]
set store_width [expr {double([$store_master getWidth]) / $dbu}]
set store_height [expr {double([$store_master getHeight]) / $dbu}]
set way_step [expr {$site_width * ceil($way_width / $site_width)}]
set store_step [expr {$site_width * ceil($store_width / $site_width)}]
set core_east [expr {$side - $margin}]
set quarter_west [expr {$half - $margin}]
set quarter_top [expr {$half - $margin}]

# Place the alias ways at the notch edge, flush east: two groups, each two facing columns of two
set alias_bottom [snap_y_down [expr {$quarter_top - 2 * $way_height}]]
set east_column [expr {$site_width * floor(($core_east - $way_width) / $site_width)}]
# Abut the back-to-back columns exactly, since a step on the site grid leaves a sliver
# narrower than the spacing that the macros' obstructions need
set column_x [list \
  [snap_x [expr {$east_column - 3 * $way_step - 2 * $alias_channel}]] \
  [snap_x [expr {$east_column - 2 * $way_step - $alias_channel}]] \
  [expr {[snap_x [expr {$east_column - 2 * $way_step - $alias_channel}]] + $way_width}] \
  $east_column]
for {set way 0} {$way < 8} {incr way} {
  set column [expr {$way / 2}]
  set y [expr {$alias_bottom + ($way % 2) * $way_height}]
  place [lindex $ways $way 1] [lindex $column_x $column] $y [lindex {MY R0 MY R0} $column]
}

# Place the store buffer below them, else in the west half beside the quarter
set store_bottom [snap_y_up [expr {$margin + $south_strip_min}]]
set store_gap [expr {$alias_bottom - $store_bottom - $store_height}]
if {$store_gap >= 0} {
  set store_east $core_east
  puts [format "store buffer: south-east quarter, %.2f um below the alias ways" $store_gap]
} else {
  set store_east [expr {$quarter_west - $macro_halo}]
  puts [format "store buffer: west of the quarter, since the quarter leaves %.2f um between it and the alias ways with a %.2f um strip of south-edge flops" $store_gap $south_strip_min]
}
set store_x0 [expr {$site_width * floor(($store_east - $store_width) / $site_width)}]
# Abut the data and address pair back to back, as the alias columns
set store_x [list \
  [snap_x [expr {$store_x0 - 3 * $store_step - 2 * $store_channel}]] \
  [snap_x [expr {$store_x0 - 2 * $store_step - $store_channel}]] \
  [expr {[snap_x [expr {$store_x0 - 2 * $store_step - $store_channel}]] + $store_width}] \
  $store_x0]
foreach inst $stores x $store_x orientation {MY R0 MY R0} {
  place $inst $x $store_bottom $orientation
}
set store_west [lindex $store_x 0]

# Block the notch for placement, since global placement spreads over the core's bounding box
set notch_low [expr {round(($half - $margin) * $dbu)}]
set die_top [expr {round($side * $dbu)}]
odb::dbBlockage_create $block $notch_low $notch_low $die_top $die_top

# Cut rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Spread port groups over a stretch of an edge, in bit order
proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
proc pin_groups {edge low high groups} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set position $low
  foreach group $groups {
    set length [expr {($high - $low) * [llength $group] / double($total)}]
    set region [format "%s:%.3f-%.3f" $edge $position [expr {$position + $length}]]
    set_io_pin_constraint -pin_names $group -region $region
    set_io_pin_constraint -pin_names $group -group -order
    set position [expr {$position + $length}]
  }
}

# Place the execution lanes on the west edge, write ports in the middle
proc read_lane {port} {
  return [concat [list "ex_rd_valid\[$port\]"] [bits ex_rd_addr [expr {6 * $port}] [expr {6 * $port + 5}]] \
    [bits ex_rd_data [expr {64 * $port}] [expr {64 * $port + 63}]]]
}
proc write_lane {port} {
  return [concat [list "ex_wr_valid\[$port\]"] [bits ex_wr_addr [expr {6 * $port}] [expr {6 * $port + 5}]] \
    [bits ex_wr_data [expr {64 * $port}] [expr {64 * $port + 63}]]]
}
pin_groups left $pin_edge_clearance [expr {$side - $pin_edge_clearance}] \
  [list [read_lane 0] [read_lane 1] [write_lane 0] [write_lane 1] [read_lane 2] [read_lane 3]]

# Place memory, forwarding and drain ports on the south edge under the store buffer
set memory_ports [concat mem_valid mem_store mem_protect mem_region [bits mem_addr 3 47] [bits mem_mask 0 7] [bits mem_wdata 0 63]]
set forward_ports [concat fwd_valid fwd_hit [bits fwd_mask 0 7] [bits fwd_data 0 63]]
set drain_ports [concat drain_valid drain_ready [bits drain_addr 3 47] [bits drain_mask 0 7] [bits drain_data 0 63]]
set south_low [expr {max($pin_edge_clearance, $store_west - 10.0)}]
pin_groups bottom $south_low [expr {$side - $pin_edge_clearance}] \
  [list $memory_ports $forward_ports $drain_ports]

# Place APB, reset, clock and scan ports on the north edge of the west half
set apb_ports [concat pclk presetn apb_psel apb_penable apb_pwrite [bits apb_paddr 0 11] [bits apb_pwdata 0 31] \
  [bits apb_prdata 0 31] apb_pready apb_pslverr]
set test_ports [concat scan_en test_mode [bits scan_in 0 15] [bits scan_out 0 15]]
pin_groups top $pin_edge_clearance [expr {$half - $pin_edge_clearance}] [list $apb_ports $test_ports]

# Place the front-end ports on the notch edges next to the inner corner, on tracks and inside the die
proc on_track {value offset pitch} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}
set notch_pitch 0.96
set pin_depth 0.042
# Keep the notch pins 0.1 um inside the die: the router treats the notch as an obstruction,
# and a pin that touches it is a short and breaks the end-of-line spacing.
set notch_inset 0.1
set index 0
foreach port [concat fe_commit fe_rollback fe_ready fe_trap [bits fe_trap_cause 0 2]] {
  set x [on_track [expr {$half + 2.0 + $index * $notch_pitch}] 0.012 0.048]
  place_pin -pin_name $port -layer [lindex $pin_layers_vertical 0] -location [list $x [expr {$half - $pin_depth - $notch_inset}]]
  incr index
}
set index 0
foreach port {clk_core core_rst_n} {
  set y [on_track [expr {$half + 2.0 + $index * $notch_pitch}] 0.012 0.048]
  place_pin -pin_name $port -layer [lindex $pin_layers_horizontal 0] -location [list [expr {$half - $pin_depth - $notch_inset}] $y]
  incr index
}

# Take every pin from a table where a grade keeps the pins of its release.
# The boxes go in through the database, since place_pin centres a pin and rounds an odd width.
proc pin_box {name layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin table: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}
if {$pin_table eq ""} {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $pin_edge_clearance
} else {
  source $pin_table
  puts "pins: every pin from $pin_table"
}

# Report the outline
puts [format "die: L of side %.2f um, notch corner at %.2f %.2f" $side $half $half]
puts "core polygon: [lmap value $core_polygon {format %.3f $value}]"
save_stage 1_floorplan
