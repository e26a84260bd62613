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

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
  puts "saved $::results_dir/$stage.odb and .def"
}

# Floorplan
set target_utilization 0.46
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

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
# Feed point pitch from the drop budget: 3% of 0.7 V is 21 mV for each rail. At
# an assumed 5 W/mm2 (about 80 mW in 0.016 mm2) a 0.216 um M5 strap at 10.8 um
# pitch, tapped by M6 every 10.8 um, drops J*R*p^2/8 = 7.5e-5 A/um * 1.9 ohm/um *
# 117/8 = 2 mV. M6 to M7 and M7 to the M8 pins at 21.6 um add about the same,
# and the rails between M5 straps under 1 mV, which leaves the rest for vias.
set pdn_rail_width 0.018
set pdn_m5_width 0.216
set pdn_m5_pitch 10.8
set pdn_m6_width 0.288
set pdn_m6_pitch 10.8
set pdn_m7_width 0.544
set pdn_m7_pitch 21.6
set pdn_m8_width 1.6
set pdn_m8_pitch 21.6
# Over macros the M4 supply stripes get M5 straps every 2.4 um
set pdn_macro_m5_width 0.12
set pdn_macro_m5_pitch 2.4
set pdn_cut_pitch_m6_m7 {0.34 0.08}

# Global placement
set place_density 0.62

# Scan
set scan_chain_count 16
set scan_pclk_chain 15
set asynchronous_inputs {core_rst_n presetn}
