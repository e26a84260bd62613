# Metal-only ECO: connection edits
source flow/settings.tcl
source flow/eco_settings.tcl

# Stop before any edit unless the rebuilt base is the released one
set base_def $results_dir/final.def
set recorded ""
set handle [open $eco_base_checksums]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2 && [lindex $line 1] eq $eco_base_name} {
    set recorded [lindex $line 0]
  }
}
close $handle
if {$recorded eq ""} {
  error "eco: $eco_base_checksums records no base layout for $eco_base_name"
}
set rebuilt [lindex [exec sha256sum $base_def] 0]
if {$rebuilt ne $recorded} {
  error "eco: the rebuilt base $base_def ($rebuilt) is not the released one ($recorded)"
}
puts "eco: base $base_def is the released layout, $rebuilt"

load_corner_stage final
set block [ord::get_db_block]

# Register clock pins that no clock reaches, from the timer's own check
proc unclocked_pins {} {
  tee -variable report -quiet {check_setup -verbose -no_clock}
  set pins {}
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {$pin ne "" && ![string match "Warning*" $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set unclocked [unclocked_pins]
if {[llength $unclocked] > 0} {
  error "eco: the base has [llength $unclocked] unclocked register pins, such as [lindex $unclocked 0]"
}

# Record the clock arrival at every clock pin of a cell on the base's extracted wires, to be
# compared after the ECO
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $results_dir/final.spef
}
file mkdir $eco_results_dir
set handle [open $eco_results_dir/clock_arrivals_base.txt w]
set clock_pins 0
foreach inst [$block getInsts] {
  foreach name {CLK rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 0} {
      set arrival [clock_arrival $pin fast [get_name [lindex $clocks 0]]]
      puts $handle "[get_full_name $pin] [expr {$arrival eq "" ? "none" : [format %.3f $arrival]}]"
      incr clock_pins
    }
  }
}
close $handle
puts "eco: clock arrival at $clock_pins clock pins of the base recorded at the fast corner"

# Read the patch: connect INSTANCE PIN NET and disconnect INSTANCE PIN, nothing else
set edits {}
set named [dict create]
set handle [open $eco_patch_file]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  if {!(($command eq "connect" && [llength $words] == 4) || ($command eq "disconnect" && [llength $words] == 3))} {
    error "eco: $eco_patch_file line $number is not a connection edit: $line"
  }
  set inst [$block findInst [lindex $words 1]]
  if {$inst eq "NULL"} {
    error "eco: $eco_patch_file line $number names no instance of the base: [lindex $words 1]"
  }
  set iterm [$inst findITerm [lindex $words 2]]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "eco: $eco_patch_file line $number names no signal pin: [lindex $words 1]/[lindex $words 2]"
  }
  lappend edits [list $number {*}$words]
  dict set named [$inst getName] $inst
}
close $handle
puts "eco: $eco_patch_file holds [llength $edits] connection edits on [dict size $named] instances"

# Lift dont_touch from exactly the named instances, and for the edits from the nets they touch
dict for {name inst} $named {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "eco: dont_touch lifted from $name"
  }
}
set touched [dict create]
set held_nets {}
proc touch {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held_nets $net
  }
  dict set ::touched [$net getName] $net
}

# Apply the edits in order; a pin is joined only while it is open
foreach edit $edits {
  lassign $edit number command inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  if {$command eq "disconnect"} {
    if {$net eq "NULL"} {
      error "eco: line $number takes $inst_name/$pin_name off its net, but it has none"
    }
    touch $net
    $iterm disconnect
    puts "eco: $inst_name/$pin_name taken off [$net getName]"
    continue
  }
  if {$net ne "NULL"} {
    error "eco: line $number joins $inst_name/$pin_name to $net_name, but it is on [$net getName]"
  }
  set target [$block findNet $net_name]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $net_name]
    puts "eco: net $net_name created"
  }
  if {[$target isSpecial]} {
    error "eco: line $number joins a pin to the supply or special net $net_name"
  }
  touch $target
  $iterm connect $target
  puts "eco: $inst_name/$pin_name joined to $net_name"
}
foreach net $held_nets {
  if {[$block findNet [$net getName]] ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Every touched net keeps one driver and a load, or loses every pin; every named input is on a net
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    puts "eco: net $name has no pin left and is removed"
    dict unset touched $name
    odb::dbNet_destroy $net
    continue
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco: net $name has $drivers drivers and $loads loads after the patch"
  }
}
dict for {name inst} $named {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# A flop that the patch uses needs a rising clock edge in the timer, since a metal-only
# change has no repair to fall back on and an untimed flop would pass unseen
dict for {name inst} $named {
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins $name/CLK]
  set clocks [get_property $pin clocks]
  set rise [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || ![string is double -strict $rise] || abs($rise) > 1e6} {
    error "eco: flop $name has no rising clock edge at CLK"
  }
  puts [format "eco: flop %s clocked by %s, rising edge at %.1f ps" $name [get_name $clocks] $rise]
}

# No register may lose its clock, named by the patch or behind an edited clock net
set unclocked [unclocked_pins]
if {[llength $unclocked] > 0} {
  error "eco: the patch leaves [llength $unclocked] register pins unclocked, such as [lrange $unclocked 0 2]"
}

# Remove the wires of every touched net, so that only they are routed again
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed of them had wires"

# Save the patched layout and the touched nets for the routing session
set handle [open $eco_results_dir/touched_nets.txt w]
puts $handle "# Nets whose connections the patch changed, routed again by the metal-only ECO"
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
check_spares [dict keys $named]
write_def $eco_results_dir/patched.def
puts "saved $eco_results_dir/patched.def and touched_nets.txt"
