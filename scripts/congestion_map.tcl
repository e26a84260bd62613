# Routing demand map from global-route guides
source flow/settings.tcl
load_views
read_db $::env(CONGESTION_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round([flow_env CONGESTION_TILE 13.68] * $dbu)}]
set side [[$block getDieArea] xMax]
set tiles [expr {int(ceil(double($side) / $tile))}]

# Sum each layer's guide length along its preferred direction, tile by tile
set layers {M2 M3 M4 M5 M6 M7}
set guides 0
set demand [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni $layers} {
      continue
    }
    set box [$guide getBox]
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for {set column [expr {$x0 / $tile}]} {$column <= ($x1 - 1) / $tile} {incr column} {
      for {set row [expr {$y0 / $tile}]} {$row <= ($y1 - 1) / $tile} {incr row} {
        set a0 [expr {max($x0, $column * $tile)}]
        set a1 [expr {min($x1, ($column + 1) * $tile)}]
        set b0 [expr {max($y0, $row * $tile)}]
        set b1 [expr {min($y1, ($row + 1) * $tile)}]
        # A guide stands for one track through the gcells it covers
        set length [expr {$horizontal ? ($a1 - $a0) * double($b1 - $b0) / ($y1 - $y0) : ($b1 - $b0) * double($a1 - $a0) / ($x1 - $x0)}]
        set key "$name,$column,$row"
        dict set demand $key [expr {([dict exists $demand $key] ? [dict get $demand $key] : 0) + $length}]
      }
    }
    incr guides
  }
}
puts "congestion map: $guides guides read from $::env(CONGESTION_ODB)"

# Print demand over the tracks that each tile holds, in percent, north row first
foreach name $layers {
  set layer [$tech findLayer $name]
  set pitch [expr {[$layer getDirection] eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]
  set capacity [expr {double($tile) * $tile / $pitch}]
  puts "congestion map: $name, percent of tracks wanted per [expr {$tile / double($dbu)}] um tile"
  set worst 0
  for {set row [expr {$tiles - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $tiles} {incr column} {
      set key "$name,$column,$row"
      set value [expr {[dict exists $demand $key] ? round(100 * [dict get $demand $key] / $capacity) : 0}]
      set worst [expr {max($worst, $value)}]
      append line [format "%4d" $value]
    }
    puts $line
  }
  puts "congestion map: $name worst tile $worst%"
}
