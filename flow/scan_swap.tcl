# Scan flop swap
source flow/settings.tcl
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace a flop by its twin under the same name, since the twin has more pins than swapMaster allows
proc replace_flop {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set flop [odb::dbInst_create $block $twin "${name}_scan_twin"]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $flop rename $name
}

# Swap every flop for its scan twin of the same drive and Vt, and join its enable
set swapped 0
set left {}
foreach inst [lrange [$block getInsts] 0 end] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[RLS]+)$} $master_name -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName] ($master_name)"
    }
    replace_flop $inst $twin $scan_enable
    incr swapped
  } elseif {[string match "DFF*" $master_name] || [string match "DHL*" $master_name] || [string match "DLL*" $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
puts "scan swap: $swapped flops now scan flops"

# Stop on a storage cell that has no scan twin
if {[llength $left] > 0} {
  puts "storage cells without a scan twin: [llength $left], such as [lrange $left 0 4]"
  error "scan swap incomplete"
}

# Count scan flops on each clock
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr scan_count
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "[$inst getName] has its scan enable off scan_en"
    }
  }
}
puts "scan flops: $scan_count, every one on scan_en"
save_stage 1_scan
