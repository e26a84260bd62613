# Layout settings by stage

# Inputs and results
proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design checkpoint_alias
set results_dir [flow_env FLOW_RESULTS build/flow]
set netlist_file [flow_env FLOW_NETLIST build/synth/checkpoint_alias.v]
set sdc_file [flow_env FLOW_SDC constraints/checkpoint_alias.sdc]
set cell_list_file [flow_env FLOW_CELLS build/cells/approved.txt]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count [flow_env THREADS 4]
set_thread_count $thread_count
file mkdir $results_dir

# Kit views, slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_32x46.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/fakeregfile_32x46.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# Read views and the previous stage
proc load_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  load_views
  read_db $::results_dir/$stage.odb
  read_constraints
  source $::platform_dir/setRC.tcl
}

# Read the SDC and stop on any constraint that matches nothing
proc read_constraints {} {
  tee -variable messages [list read_sdc $::sdc_file]
  set misses [regexp -all -line -inline {^.*(not found|does nothing|matched nothing).*$} $messages]
  if {[llength $misses] > 0} {
    error "constraints that match nothing: [llength $misses], such as [lindex $misses 0]"
  }
}

# Stop on an unconstrained endpoint; scan inputs wait for the stitch stage
proc check_constrained {{allow_scan_inputs 0}} {
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints}
  set missing {}
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning*" $pin]} {
      continue
    }
    if {$allow_scan_inputs && [string match "*/SI" $pin]} {
      continue
    }
    lappend missing $pin
  }
  if {[llength $missing] > 0} {
    error "unconstrained endpoints: [llength $missing], such as [lrange $missing 0 4]"
  }
  puts "constraints: every endpoint constrained"
}

# Stop on a macro that is unplaced, off the grid, outside the core or over another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach value $coords {
      if {$value % $grid != 0} {
        error "macro $name is off the manufacturing grid"
      }
    }
    lassign $coords x0 y0 x1 y1
    foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
      if {![core_holds $x $y]} {
        error "macro $name has a corner outside the core at $x $y"
      }
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "macros: [llength $boxes] placed legally"
}

# Test a point against the L-shaped core, edges included
proc core_holds {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set side [[$block getDieArea] xMax]
  set half [expr {$side / 2}]
  set margin [expr {round($::core_margin * $dbu)}]
  if {$x < $margin || $y < $margin || $x > $side - $margin || $y > $side - $margin} {
    return 0
  }
  return [expr {!($x > $half - $margin && $y > $half - $margin)}]
}

# Stop on a supply pin off its net or a grid that does not join
proc check_supplies {{legalized 0}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supply pins left unconnected: $open"
  }
  foreach net {VDD VSS} {
    if {$legalized} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies: every supply pin connected, VDD and VSS grids joined"
}

# Bar every library cell that the approved list leaves out
proc apply_cell_list {} {
  if {![file readable $::cell_list_file]} {
    error "approved cell list $::cell_list_file is missing"
  }
  set approved [dict create]
  set handle [open $::cell_list_file]
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      dict set approved $name 1
    }
  }
  close $handle
  set barred {}
  foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    if {![dict exists $approved $name] && ![string match fakeregfile* $name]} {
      lappend barred $lib_cell
    }
  }
  set_dont_use $barred
  puts "cell list: [dict size $approved] approved, [llength $barred] library cells barred"
}

# Stop on a spare module that lost a cell, changed one or had a tie taken off
proc check_spares {{used {}}} {
  set block [ord::get_db_block]
  set expected [lsort [concat {*}$::spare_rows]]
  set modules [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> module]} {
      dict lappend modules $module $inst
    }
  }
  if {[dict size $modules] != $::spare_module_count} {
    error "spares: [dict size $modules] modules, $::spare_module_count expected"
  }
  dict for {module insts} $modules {
    set masters {}
    foreach inst $insts {
      lappend masters [[$inst getMaster] getName]
    }
    if {[lsort $masters] ne $expected} {
      error "spares: $module holds [lsort $masters]"
    }
    set tie_low [$block findNet ${module}_tie_lo]
    set tie_high [$block findNet ${module}_tie_hi]
    if {$tie_low eq "NULL" || $tie_high eq "NULL"} {
      error "spares: $module has lost a tie net"
    }
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      if {[$inst getPlacementStatus] ne "FIRM"} {
        error "spares: [$inst getName] is no longer fixed at its place"
      }
      if {[$inst getName] in $used} {
        continue
      }
      if {[string match SDFH* $master]} {
        if {[[$inst findITerm D] getNet] ne $tie_low || [[$inst findITerm CLK] getNet] eq "NULL"} {
          error "spares: [$inst getName] has D off its tie or no clock"
        }
        if {[info exists ::clock_tree_built] && $::clock_tree_built && ![$inst isDoNotTouch]} {
          error "spares: [$inst getName] is not held behind the clock tree"
        }
        continue
      }
      if {![$inst isDoNotTouch]} {
        error "spares: [$inst getName] has lost dont_touch"
      }
      set tie [expr {$master in $::spare_tied_high ? $tie_high : $tie_low}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {[string match TIEHI* $master]} {
          set ok [expr {$net eq $tie_high}]
        } elseif {[string match TIELO* $master]} {
          set ok [expr {$net eq $tie_low}]
        } elseif {[$iterm isOutputSignal]} {
          set ok [expr {$net eq "NULL"}]
        } else {
          set ok [expr {$net eq $tie}]
        }
        if {!$ok} {
          error "spares: [$inst getName]/[[$iterm getMTerm] getName] is not as the module ties it"
        }
      }
    }
  }
  puts "spares: [dict size $modules] modules of [llength $expected] cells in place, all tied but [llength $used] that an ECO uses"
}

proc save_stage {stage} {
  if {$stage ni {1_floorplan 1_scan 2_pdn 2_place_global}} {
    check_spares
  }
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
  puts "saved $::results_dir/$stage.odb and .def"
}

# Floorplan
set target_utilization 0.46
# Die side fixed at RTL freeze, from 46% starting utilization of the L-shaped core (run 03)
set frozen_side 164.16
# Core margin on every edge, a whole number of rows and sites
set core_margin 1.08
# Die side snaps to this step so that the notch corner lies on the row and site grid
set die_step 1.08
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
# Macro y steps on M4 tracks so that the west-edge pins land on tracks
set macro_y_step 0.048
set macro_halo 1.0
# Channel between facing alias columns, rows included
set alias_channel 18.0
# Channel between facing store-buffer macros; rows of 14 um or more keep their taps
set store_channel 16.2
# Strip below the store-buffer macros for the south-edge flops: 313 port
# flops at half density over the quarter's width take about 16 rows, 20 are kept
set south_strip_min 5.4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set scan_area_per_flop 0.0729

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_edge_clearance 3.0
# Place release 1.0's pins from its table in every configuration, because the pin
# placer moves them with each new netlist (empty runs the placer)
set pin_table flow/pins_release_1_0.tcl

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
# Sign-off loads each 32x46 macro with 6.5 mW and each 128x64 macro with 8.0 mW
# (its Liberty's 5 mW plus the specification's 1.5 and 3 mW), so an alias macro
# draws 9.3 mA from 6.1 x 16.8 um. Its own grid of M5 every 1.2 um, M6 every
# 4.8 um and M7 every 5.4 um takes that to an M8 supply pin no more than 2.7 um
# away, for about 10 mV of the 21 mV that 3% of 0.7 V allows. The core M5 to M7
# mesh serves the cells, which draw about 16 mA in all.
set pdn_rail_width 0.018
set pdn_m5_width 0.216
# Rails are 28 ohm/um, and beside a macro they end without a strap on one side:
# M5 every 5.4 um keeps a 40 uA clock buffer there within 7 mV
set pdn_m5_pitch 5.4
set pdn_m6_width 0.288
set pdn_m6_pitch 10.8
set pdn_m7_width 0.544
set pdn_m7_pitch 21.6
set pdn_m8_width 1.6
set pdn_m8_pitch 5.4
set pdn_macro_m5_width 0.12
set pdn_macro_m5_pitch 1.2
set pdn_macro_m6_width 0.288
# M6 is the only layer across the back-to-back alias columns for the nets between
# the two groups, so every 2.4 um (a third of its tracks) overflowed global routing
set pdn_macro_m6_pitch 4.8
set pdn_macro_m7_width 0.544
set pdn_macro_m7_pitch 5.4
# Cut pitch of the V6 and V7 arrays, since the deck wants 45 nm between cuts
set pdn_cut_pitch {0.078 0.078}

# Global placement
set place_density 0.62

# Spare modules
# Cells of one module, a list for each of its two rows from the west. A spare flop is
# an LVT scan flop on the ungated clk_core tree, and the gates' inputs are tied.
set spare_rows {
  {SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
   INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L XOR2x1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}
  {SDFHx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
   AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L BUFx4_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
}
# Gates whose inputs go to the module's tie-high net; every other input goes to its tie-low net
set spare_tied_high {NOR2x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L}
# Grid of 7 by 7 points over the die's square, 23.45 um apart, less the 9 in the notch: 40 modules
set spare_grid 7
set spare_module_count 40
# Room kept free around a module beyond each macro's halo, and the furthest a point may move
set spare_clearance 1.0
set spare_search 14.0
# Every standard cell lies this close to the centre of a module
set spare_reach 20.0

# Scan
set scan_chain_count 16
# Bucket side in um for the nearest-neighbour search of the chain order
set scan_order_bucket 5.4
set scan_pclk_chain 15
set asynchronous_inputs {core_rst_n presetn}

# Corners from the clock tree on: slow for setup, fast for hold, typical for the clock slew limit
set corner_tags {slow SS fast FF typical TT}

proc corner_libs {tag} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macros have a typical view only, which every corner reads
  lappend libs $::platform_dir/lib/NLDM/fakeregfile_32x46.lib $::platform_dir/lib/NLDM/fakeregfile_128x64.lib
  return $libs
}

# Extract the routed wires and annotate them at every corner through a SPEF
proc annotate_extraction {spef_file} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef_file
  foreach corner [dict keys $::corner_tags] {
    read_spef -corner $corner $spef_file
  }
}

# Read the views of every corner and a stage behind the clock tree
proc load_corner_stage {stage {tree_built 1}} {
  define_corners {*}[dict keys $::corner_tags]
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  dict for {corner tag} $::corner_tags {
    foreach lib [corner_libs $tag] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::results_dir/$stage.odb
  set ::clock_tree_built $tree_built
  read_constraints
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Clock tree
# M5 is priced for tree wires, since the platform's clock default of 51 ohm/um is far above what the trunks see
set clock_wire_layer M5
set clock_tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# Skew and slew limits in ps at the slow corner; the typical corner's clock pin limit is 60 ps
set clock_max_skew 25
set clock_max_slew 45
# The macros are clocked ahead of their launching flops to pay their 50 ps hold and 8 ps uncertainty at the fast corner
set macro_clock_lead 65
set macro_root_buffer BUFx24_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_pins {rclk wclk}
# Stages put ahead of the register tree when the macro branch alone does not lead it by enough
set register_root_buffer BUFx6f_ASAP7_75t_L
set register_root_stages 8

# Timing repair behind the tree, margins in ps
set setup_margin 10
set hold_margin 10
# Repair setup first without SLVT, and only then with it, so that a cell goes to SLVT
# only where LVT does not close its path (SLVT leaks most). Each entry lists the
# threshold-voltage tags that its pass leaves out.
set setup_repair_passes {SL {}}

# Repair setup once a pass, barring the pass's threshold voltages, then restore the cell list
proc repair_setup {margin} {
  foreach tags $::setup_repair_passes {
    if {[llength $tags] == 0} {
      repair_timing -setup -setup_margin $margin
      continue
    }
    set barred {}
    foreach tag $tags {
      lappend barred {*}[get_lib_cells */*_ASAP7_75t_$tag]
    }
    puts "setup repair: pass without [join $tags {, }] ([llength $barred] library cells barred)"
    set_dont_use $barred
    repair_timing -setup -setup_margin $margin
    unset_dont_use $barred
    apply_cell_list
  }
}
# Hold is padded with BUFx2 alone, because the kit's delay cells are below x1 and not approved
set hold_buffer BUFx2_ASAP7_75t_R

# Clock reports
# Arrival of a clock's rising edge at a pin, midway between early and late, in ps
proc clock_arrival {pin corner {clock clk_core}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc is_macro_cell {cell} {
  return [string match fakeregfile* [get_property $cell ref_name]]
}

# Mean clk_core arrival at the registers, clock gates and macros left out
proc register_mean {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[is_macro_cell $cell] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Registers that capture from an input port or launch to an output port
proc port_registers {} {
  set skipped {clk_core pclk core_rst_n presetn scan_en test_mode}
  set found [dict create]
  foreach port [get_ports *] {
    set name [get_name $port]
    if {[regsub {\[.*} $name {}] in $skipped || [string match scan_* $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {![is_macro_cell $cell]} {
        dict set found [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $found]
}

# Print latency, skew, macro lead, port register spread and the clock pin slew at each corner
proc report_clock_tree {} {
  set core_period [get_property [get_clocks clk_core] period]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name $::macro_clock_pins {
        lappend macro_pins [get_pins [$inst getName]/$name]
      }
    }
  }
  set port_cells [port_registers]
  set register_pins [all_registers -clock_pins -edge_triggered]
  foreach corner [dict keys $::corner_tags] {
    set times {}
    foreach pin $register_pins {
      set cell [get_cells -of_objects $pin]
      if {[is_macro_cell $cell] || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set time [clock_arrival $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock %s: clk_core registers %d, latency %.1f to %.1f ps, mean %.1f, skew %.1f" $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    set macro_times [lmap pin $macro_pins {clock_arrival $pin $corner}]
    if {[llength $macro_times] > 0} {
      puts [format "clock %s: macro clock pins %d, latency %.1f to %.1f ps, lead on the register mean %.1f to %.1f ps" $corner \
        [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] \
        [expr {$mean - [tcl::mathfunc::max {*}$macro_times]}] [expr {$mean - [tcl::mathfunc::min {*}$macro_times]}]]
    }
    set worst 0.0
    set worst_pin ""
    foreach cell $port_cells {
      set pin [get_pins -quiet $cell/CLK]
      if {$pin eq ""} {
        continue
      }
      set time [clock_arrival $pin $corner]
      if {$time ne "" && abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin $cell
      }
    }
    puts [format "clock %s: port registers %d, farthest %.1f ps from the mean (%s), limit 30 ps or %.1f ps" $corner \
      [llength $port_cells] $worst $worst_pin [expr {0.05 * $core_period}]]
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [concat $register_pins $macro_pins] {
    set slew [pin_slew $pin typical]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock typical: largest clock pin slew %.1f ps at %s, limit 60 ps" $worst $worst_pin]
}

# Print slack, the worst paths of each corner and the electrical limits
proc report_timing_summary {} {
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach corner [dict keys $::corner_tags] {
    puts "corner $corner"
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end
  }
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -max_count 5
}

# Global route
# Share of each layer's tracks held back from global routing, for the router's own detours.
# M6 holds back less, since it reaches no cell pin, and over the alias macros it is the
# only layer on which the nets between the two alias groups can cross. At 0.15 the
# grade's seam between the back-to-back alias columns took one net more than the
# reserve left there (run 16).
set global_route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.25}
set global_route_iterations 100

# Detailed route
set detailed_route_iterations 64
set detailed_route_seed 0
set extraction_rules $platform_dir/rcx_patterns.rules
# Strip along each macro's pin edge where M5 is barred: the router then leaves the pins along M4, since
# a via dropped on an M4 pin lands its enclosure against the macro's own supply stripes
set macro_pin_edge_keepout 0.06

# Fill and final views
# Plain fillers of each threshold voltage, whose implants must match their neighbours; decap cells put in
# after routing break spacing to the wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the final layout
# Parasitics from sign-off, one SPEF per corner, read in place of this flow's own extraction when present
set eco_parasitics_dir [flow_env ECO_PARASITICS ""]
set eco_spef_names {slow SS fast FF typical TT}
# The ECO mends misses only: a margin here pads every near miss of a routed layout again
set eco_setup_margin 0
set eco_hold_margin 0

# Settings of a speed grade, read last so that they replace the ones above
set grade_settings [flow_env FLOW_GRADE_SETTINGS ""]
if {$grade_settings ne ""} {
  source $grade_settings
}
