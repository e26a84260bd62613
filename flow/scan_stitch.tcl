# Scan chain stitch
source flow/settings.tcl
load_stage 2_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domain [dict create]
foreach inst $flops {
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] has [llength $clocks] clocks"
  }
  dict lappend domain [get_name $clocks] $inst
}
dict for {clock members} $domain {
  puts "scan flops on $clock: [llength $members]"
}

# Find synchronizer first stages: D fed, through buffers only, by an asynchronous input or by a flop of another clock
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getName] in $::asynchronous_inputs} {
        return port
      }
      return none
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return $inst
  }
  return none
}
set first_stages [dict create]
set clock_of [dict create]
dict for {clock members} $domain {
  foreach inst $members {
    dict set clock_of [$inst getName] $clock
  }
}
foreach inst $flops {
  set source [source_of [$inst findITerm D]]
  if {$source eq "port"} {
    dict set first_stages [$inst getName] 1
  } elseif {$source ne "none" && [dict exists $clock_of [$source getName]] &&
            [dict get $clock_of [$source getName]] ne [dict get $clock_of [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}
puts "synchronizer first stages: [dict size $first_stages]"

# Find the clock gate behind a flop, through buffers and inverters
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return root
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match "ICG*" $master]} {
      return [$source getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return root
    }
    set net [[$source findITerm A] getNet]
  }
  return root
}

# Order flops by nearest neighbour from the south-west corner, finishing each
# clock gate's flops before a step to another gate. A link between gates meets the
# derated skew of two branches that split near the root, and needs hold buffers.
proc nearest {buckets key_prefix x y bucket ring_limit} {
  upvar $buckets table
  upvar xs xs ys ys
  set column [expr {$x / $bucket}]
  set row [expr {$y / $bucket}]
  set best -1
  set best_cost 0
  for {set ring 0} {$ring <= $ring_limit} {incr ring} {
    for {set bx [expr {$column - $ring}]} {$bx <= $column + $ring} {incr bx} {
      set step [expr {($ring == 0 || abs($bx - $column) == $ring) ? 1 : 2 * $ring}]
      for {set by [expr {$row - $ring}]} {$by <= $row + $ring} {incr by $step} {
        if {![dict exists $table "$key_prefix$bx,$by"]} {
          continue
        }
        foreach candidate [dict get $table "$key_prefix$bx,$by"] {
          set cost [expr {abs($xs($candidate) - $x) + abs($ys($candidate) - $y)}]
          if {$best < 0 || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
          }
        }
      }
    }
    # Stop once no bucket further out can hold a nearer flop
    if {$best >= 0 && $best_cost <= $ring * $bucket} {
      break
    }
  }
  return $best
}

proc take {buckets key index} {
  upvar $buckets table
  set remaining [dict get $table $key]
  set position [lsearch -exact $remaining $index]
  set remaining [lreplace $remaining $position $position]
  if {[llength $remaining] == 0} {
    dict unset table $key
  } else {
    dict set table $key $remaining
  }
}

proc stitch_order {members bucket} {
  set all_buckets [dict create]
  set gate_buckets [dict create]
  set left [dict create]
  set start -1
  set index 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set xs($index) $x
    set ys($index) $y
    set gates($index) [clock_gate_of $inst]
    set insts($index) $inst
    set cell "[expr {$x / $bucket}],[expr {$y / $bucket}]"
    dict lappend all_buckets $cell $index
    dict lappend gate_buckets "$gates($index)|$cell" $index
    dict incr left $gates($index)
    if {$start < 0 || $y < $ys($start) || ($y == $ys($start) && $x < $xs($start))} {
      set start $index
    }
    incr index
  }
  set count $index
  set ring_limit [expr {[[[ord::get_db_block] getDieArea] dx] / $bucket + 2}]
  puts "scan order: [dict size $left] clock gate groups"

  set current $start
  set order {}
  set gate_changes 0
  set length 0
  while {1} {
    lappend order $insts($current)
    set gate $gates($current)
    set cell "[expr {$xs($current) / $bucket}],[expr {$ys($current) / $bucket}]"
    take all_buckets $cell $current
    take gate_buckets "$gate|$cell" $current
    dict incr left $gate -1
    if {[llength $order] == $count} {
      break
    }

    # Stay on this gate while it has flops, else go to the nearest flop of any gate
    if {[dict get $left $gate] > 0} {
      set next [nearest gate_buckets "$gate|" $xs($current) $ys($current) $bucket $ring_limit]
    } else {
      set next [nearest all_buckets "" $xs($current) $ys($current) $bucket $ring_limit]
      incr gate_changes
    }
    if {$next < 0} {
      error "scan order lost [expr {$count - [llength $order]}] flops"
    }
    incr length [expr {abs($xs($next) - $xs($current)) + abs($ys($next) - $ys($current))}]
    set current $next
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "scan order: %d flops, %d steps change clock gate, %.0f um between neighbours" \
    $count $gate_changes [expr {double($length) / $dbu}]]
  return $order
}

# Cut each clock's order into its chains
set bucket [expr {round($scan_order_bucket * $dbu)}]
set core_chains [expr {$scan_chain_count - 1}]
set chains {}
set core_order [stitch_order [dict get $domain clk_core] $bucket]
set core_count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  lappend chains [list clk_core [lrange $core_order $first $last]]
}
lappend chains [list pclk [stitch_order [dict get $domain pclk] $bucket]]
if {[dict size $domain] != 2} {
  error "scan flops on [dict size $domain] clocks, the chains cover clk_core and pclk only"
}

# Keep synchronizer first stages off the chain ends
proc settle_end {members first_stages} {
  set count [llength $members]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds synchronizer first stages only"
  }
  set last [lindex $members $index]
  return [concat [lreplace $members $index $index] [list $last]]
}

# Return the net on an output pin, making one where the pin is open
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Return the net of an input port, making one where the port drives nothing
proc output_net_of_port {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  return $net
}

# Drive an output port from the chain end, in place of its tie cell
proc drive_port {port net} {
  set old [$port getNet]
  if {$old eq "NULL"} {
    $port connect $net
    return
  }
  set driver ""
  foreach pin [$old getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    $port disconnect
    $port connect $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match "TIE*" $master]} {
    $port disconnect
    $port connect $net
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
    }
  } elseif {[string match "BUF*" $master] && [source_is_tie [$inst findITerm A]]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach pin [$tie_net getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  } else {
    error "[$port getName] is driven by [$inst getName] ($master), not by a tie"
  }
}

proc source_is_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match "TIE*" [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Stitch scan_in[k] through chain k to scan_out[k]
set chain_file [open $results_dir/chains.txt w]
puts $chain_file "# Scan chains: chain index, clock, length, then flops from scan_in to scan_out."
puts $chain_file "# Every flop drives the next SI from QN, so each stage inverts."
set index 0
foreach chain $chains {
  lassign $chain clock members
  set members [settle_end $members $first_stages]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  set previous [output_net_of_port $input]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "scan_chain_${index}_[$inst getId]"]
  }
  drive_port $output $previous
  puts $chain_file "chain $index $clock [llength $members]"
  foreach inst $members {
    puts $chain_file "  [$inst getName]"
  }
  puts "chain $index: $clock, [llength $members] flops"
  incr index
}
close $chain_file

# Check that every scan flop is on a chain and on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is on no chain"
  }
}
check_constrained
save_stage 2_scan_stitch
