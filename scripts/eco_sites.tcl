# Nets beside the spare modules where a metal-only patch keeps its timing
source flow/settings.tcl
load_corner_stage final
set spef [flow_env ECO_SITE_SPEF $results_dir/final.spef]
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $spef
}
set radius [flow_env ECO_SITE_RADIUS 8.0]
set min_setup [flow_env ECO_SITE_SETUP 300]
set min_hold [flow_env ECO_SITE_HOLD 30]
puts "eco sites: nets with one load, both ends within $radius um of a module, setup slack of $min_setup ps and hold slack of $min_hold ps or more, on $spef"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of each module
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> module]} {
    set box [$inst getBBox]
    if {[dict exists $boxes $module]} {
      lassign [dict get $boxes $module] x0 y0 x1 y1
      dict set boxes $module [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $module [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Worst slack through a pin over the corners, in ps
proc worst_slack {pin delay} {
  set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# Two-pin signal nets of cells, off clocks, scan links and the spares
set found 0
dict for {module box} $boxes {
  lassign $box x0 y0 x1 y1
  set mx [expr {($x0 + $x1) / 2.0}]
  set my [expr {($y0 + $y1) / 2.0}]
  set best {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [string match spare_* [$net getName]]} {
      continue
    }
    lassign $iterms first second
    set driver [expr {[$first isOutputSignal] ? $first : $second}]
    set load [expr {$driver eq $first ? $second : $first}]
    if {![$driver isOutputSignal] || ![$load isInputSignal]} {
      continue
    }
    set load_pin [[$load getMTerm] getName]
    if {$load_pin in {CLK SI SE} || [string match spare_* [[$load getInst] getName]]
        || [[[$driver getInst] getMaster] getType] ne "CORE" || [[[$load getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    set far 0
    foreach iterm [list $driver $load] {
      lassign [centre $iterm] x y
      if {hypot($x - $mx, $y - $my) > $radius * $dbu} {
        set far 1
      }
    }
    if {$far} {
      continue
    }
    set pin [get_pins [[$load getInst] getName]/$load_pin]
    set setup [worst_slack $pin max]
    set hold [worst_slack $pin min]
    if {$setup < $min_setup || $hold < $min_hold} {
      continue
    }
    lassign [centre $load] x y
    lappend best [list [$net getName] [[$load getInst] getName] $load_pin $setup $hold [expr {hypot($x - $mx, $y - $my) / $dbu}]]
  }
  foreach item [lrange [lsort -real -index 5 $best] 0 2] {
    lassign $item net inst pin setup hold distance
    puts [format "eco site: %-12s net %-40s load %s/%s, setup %.0f ps, hold %.0f ps, %.1f um from the module" \
      $module $net $inst $pin $setup $hold $distance]
    incr found
  }
}
puts "eco sites: $found found"
