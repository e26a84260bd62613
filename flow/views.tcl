# Hand-off views
source flow/settings.tcl

set views_dir [flow_env VIEWS_DIR build/views]
set views_part [flow_env VIEWS_PART abstract]
# File names carry the grade, while the cell keeps the block's name
set views_name [flow_env VIEWS_NAME $design]
set spef_file $views_dir/$views_name.spef
file mkdir $views_dir
# The routed database: the base's, or an ECO's
set layout_db [flow_env VIEWS_DB $results_dir/final.odb]

if {$views_part eq "abstract"} {
  # Read the routed block with the sign-off functional constraints
  load_views
  read_db $layout_db
  set ::clock_tree_built 1
  set sdc_file [flow_env VIEWS_FUNC_SDC constraints/signoff_func.sdc]
  read_constraints
  set_propagated_clock [all_clocks]

  # Write the abstract with each layer in use blocked
  set lef_file $views_dir/$views_name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Cut every obstruction to the L outline and free M9 and Pad, which the block does not use.
  # The writer blocks the bounding box of the die, which would take the notch from the
  # front end's decode block and M9 from the chip's grid over the supply straps.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set side [[$block getDieArea] xMax]
  set half [expr {$side / 2}]
  set outline [list [list 0 0 $side $half] [list 0 $half $half $side]]

  # Open a window from each notch pin to the notch edge on its layer. The pins stand
  # 0.1 um inside the die, so the chip's wires reach them only through these windows.
  proc subtract_box {boxes hole} {
    lassign $hole a0 b0 a1 b1
    set kept {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
        lappend kept $box
        continue
      }
      if {$b0 > $y0} { lappend kept [list $x0 $y0 $x1 $b0] }
      if {$b1 < $y1} { lappend kept [list $x0 $b1 $x1 $y1] }
      if {$a0 > $x0} { lappend kept [list $x0 [expr {max($y0, $b0)}] $a0 [expr {min($y1, $b1)}]] }
      if {$a1 < $x1} { lappend kept [list $a1 [expr {max($y0, $b0)}] $x1 [expr {min($y1, $b1)}]] }
    }
    return $kept
  }
  set reach [expr {$dbu}]
  set layer_outlines {}
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 >= $half && $y1 < $half && $half - $y1 <= $reach} {
          set hole [list $x0 $y1 $x1 $half]
        } elseif {$y0 >= $half && $x1 < $half && $half - $x1 <= $reach} {
          set hole [list $x1 $y0 $half $y1]
        } else {
          continue
        }
        if {[dict exists $holes $layer $hole]} {
          continue
        }
        dict set holes $layer $hole 1
        if {![dict exists $layer_outlines $layer]} {
          dict set layer_outlines $layer $outline
        }
        dict set layer_outlines $layer [subtract_box [dict get $layer_outlines $layer] $hole]
      }
    }
  }

  # Rewrite the obstructions of the whole die
  set full_box [format {RECT +0 0 %s %s ;} [ord::dbu_to_microns $side] [ord::dbu_to_microns $side]]
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obstruction 0
  set layer ""
  set cut 0
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $text eq "END"} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
      if {$layer in {M9 Pad}} {
        continue
      }
    }
    if {$in_obstruction && $layer in {M9 Pad}} {
      continue
    }
    if {$in_obstruction && [regexp "^$full_box\$" $text]} {
      set indent [string range $line 0 [expr {[string first R $line] - 1}]]
      set boxes $outline
      if {[dict exists $layer_outlines $layer]} {
        set boxes [dict get $layer_outlines $layer]
      }
      foreach box $boxes {
        lappend kept "${indent}RECT  [join [lmap value $box {ord::dbu_to_microns $value}] { }] ;"
      }
      incr cut
      continue
    }
    lappend kept $line
  }
  if {$cut == 0} {
    error "views: no obstruction over the whole die in $lef_file to cut to the L outline"
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts [format "views: wrote %s, %d layers blocked over the L outline, notch above %.2f um open" \
    $lef_file $cut [ord::dbu_to_microns $half]]

  # Write the netlist without fill
  write_verilog -remove_cells $fill_cells $views_dir/$views_name.v
  puts "views: wrote $views_dir/$views_name.v"

  # Extract the routed wires once, since the kit has one set of extraction rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  puts "views: wrote $spef_file"

  # Write the functional constraints flat, with the port budgets at the tree's reference pins
  write_sdc -digits 3 $views_dir/$views_name.sdc
  puts "views: wrote $views_dir/$views_name.sdc"
} elseif {$views_part eq "shift"} {
  # Write the shift constraints flat in a session of their own, since the timer keeps
  # the functional mode's case analysis once read
  load_views
  read_db $layout_db
  set ::clock_tree_built 1
  set sdc_file constraints/signoff_shift.sdc
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $views_dir/${views_name}_shift.sdc
  puts "views: wrote $views_dir/${views_name}_shift.sdc"
} else {
  # Read the views of this corner alone, since with several loaded every model takes the slow clock-to-output
  if {$views_part ni [dict values $corner_tags]} {
    error "views: VIEWS_PART must be abstract, shift or one of [dict values $corner_tags], not $views_part"
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [corner_libs $views_part] {
    read_liberty $lib
  }
  read_db $layout_db

  # Time the routed block on its extracted wires, from constraints without port drivers
  set ::clock_tree_built 1
  set sdc_file constraints/views.sdc
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $spef_file
  puts "views: $views_part corner"
  report_worst_slack -max
  report_worst_slack -min

  # Write the block as one Liberty cell of this corner
  set liberty_file $views_dir/${views_name}_$views_part.lib
  write_timing_model -library_name ${views_name}_$views_part -cell_name $design $liberty_file
  puts "views: wrote $liberty_file"
}
