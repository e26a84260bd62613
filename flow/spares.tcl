# Spare modules
source flow/settings.tcl
load_stage 2_place_global
apply_cell_list

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]

# Module footprint: two rows, as wide as the wider row
set module_width 0
foreach row $spare_rows {
  set width 0
  foreach name $row {
    set width [expr {$width + [[$db findMaster $name] getWidth]}]
  }
  set module_width [expr {max($module_width, $width)}]
}
set module_height [expr {2 * $row_height}]
puts [format "spares: module of %d cells, %.3f by %.3f um" [llength [concat {*}$spare_rows]] \
  [expr {double($module_width) / $dbu}] [expr {double($module_height) / $dbu}]]

# Keep-outs: each macro grown by its halo and the module's clearance
set clearance [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

# Row segments and fixed cells (taps and end caps) by row
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
    set box [$inst getBBox]
    dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Orientation of the row segment that holds x0 to x1 at y, empty where there is none
proc row_orient {x0 x1 y} {
  if {[dict exists $::row_segments $y]} {
    foreach segment [dict get $::row_segments $y] {
      lassign $segment a0 a1 orient
      if {$a0 <= $x0 && $x1 <= $a1} {
        return $orient
      }
    }
  }
  return ""
}

# A footprint is free when its corners lie in the core, at the clearance from the core's edge,
# both its rows hold it with no fixed cell in the way, and it meets no keep-out
set edge [expr {round($spare_clearance * $dbu)}]
proc footprint_free {x y} {
  set x1 [expr {$x + $::module_width}]
  set y1 [expr {$y + $::module_height}]
  foreach row_y [list $y [expr {$y + $::row_height}]] {
    if {[row_orient $x $x1 $row_y] eq ""} {
      return 0
    }
    if {[dict exists $::fixed_cells $row_y]} {
      foreach cell [dict get $::fixed_cells $row_y] {
        lassign $cell a0 a1
        if {$x < $a1 && $a0 < $x1} {
          return 0
        }
      }
    }
  }
  foreach {px py} [list [expr {$x - $::edge}] [expr {$y - $::edge}] [expr {$x1 + $::edge}] [expr {$y - $::edge}] \
                        [expr {$x1 + $::edge}] [expr {$y1 + $::edge}] [expr {$x - $::edge}] [expr {$y1 + $::edge}]] {
    if {![core_holds $px $py]} {
      return 0
    }
  }
  foreach box $::keepouts {
    lassign $box a0 b0 a1 b1
    if {$x < $a1 && $a0 < $x1 && $y < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

# Snap a lower-left corner to the row and site grid of the core
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
proc snap {x y} {
  set x [expr {$::core_x + $::site * round(double($x - $::core_x) / $::site)}]
  set y [expr {$::core_y + $::row_height * round(double($y - $::core_y) / $::row_height)}]
  return [list $x $y]
}

# Grid points over the die's square, less those in the notch. A point whose module
# is not free moves to the nearest free footprint within the search radius.
set side [[$block getDieArea] xMax]
set pitch [expr {double($side) / $spare_grid}]
set search [expr {round($spare_search * $dbu)}]
set modules {}
for {set row 0} {$row < $spare_grid} {incr row} {
  for {set column 0} {$column < $spare_grid} {incr column} {
    set center_x [expr {round(($column + 0.5) * $pitch)}]
    set center_y [expr {round(($row + 0.5) * $pitch)}]
    if {$center_x > $side / 2 && $center_y > $side / 2} {
      continue
    }
    lassign [snap [expr {$center_x - $module_width / 2}] [expr {$center_y - $module_height / 2}]] x y
    set best {}
    set best_distance 0
    set dy_start [expr {-($search / $row_height) * $row_height}]
    set dx_start [expr {-($search / (2 * $site)) * 2 * $site}]
    for {set dy $dy_start} {$dy <= $search} {incr dy $row_height} {
      for {set dx $dx_start} {$dx <= $search} {incr dx [expr {2 * $site}]} {
        set distance [expr {hypot($dx, $dy)}]
        if {$distance > $search || ($best ne "" && $distance >= $best_distance)} {
          continue
        }
        if {[footprint_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
          set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "spares: no free footprint within $spare_search um of grid point $row,$column"
    }
    lassign $best x y
    lappend modules [list spare_${row}_$column $x $y]
    puts [format "spares: spare_%d_%d at %.3f %.3f, %.2f um from its grid point" $row $column \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$best_distance / $dbu}]]
  }
}
if {[llength $modules] != $spare_module_count} {
  error "spares: [llength $modules] modules on the grid, $spare_module_count expected"
}

# Create each module at its place, fixed in the rows' orientation, so that the legalizer
# moves the logic around it and the module stays compact and clear of the halos
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach module $modules {
  lassign $module name x y
  set tie_low [odb::dbNet_create $block ${name}_tie_lo]
  set tie_high [odb::dbNet_create $block ${name}_tie_hi]
  set counts [dict create]
  set row_y $y
  foreach row $spare_rows {
    set cell_x $x
    foreach master_name $row {
      set master [$db findMaster $master_name]
      regexp {^([A-Z]+)} $master_name -> kind
      set kind [string tolower $kind]
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      $inst setOrient [row_orient $cell_x [expr {$cell_x + [$master getWidth]}] $row_y]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + [$master getWidth]}]

      # Tie cells drive the module's nets; flops take clk_core, scan_en and a tied D
      if {$kind eq "tiehi"} {
        [$inst findITerm H] connect $tie_high
      } elseif {$kind eq "tielo"} {
        [$inst findITerm L] connect $tie_low
      } elseif {$kind eq "sdfh"} {
        [$inst findITerm D] connect $tie_low
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        continue
      } else {
        set tie [expr {$master_name in $spare_tied_high ? $tie_high : $tie_low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
      }
      $inst setDoNotTouch 1
    }
    set row_y [expr {$row_y + $row_height}]
  }
  $tie_low setDoNotTouch 1
  $tie_high setDoNotTouch 1
}
global_connect
puts "spares: [llength $modules] modules created"

# Stop on an unconstrained endpoint, scan inputs aside until the stitch
check_constrained 1
check_supplies
save_stage 2_spares
