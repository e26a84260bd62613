# Metal-only ECO: route the touched nets
source flow/settings.tcl
source flow/eco_settings.tcl

# Read the patched layout from its DEF, since this session holds nets in ways the saved database does not
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_results_dir/patched.def
set block [ord::get_db_block]

set touched [dict create]
set handle [open $eco_results_dir/touched_nets.txt]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    if {[$block findNet $name] eq "NULL"} {
      error "eco: touched net $name is not in the patched layout"
    }
    dict set touched $name 1
  }
}
close $handle

# Hold every other net as special wiring with exactly its shapes, so that the router
# can neither move nor rip it up. Wire type alone does not stop the router from moving a
# neighbour or a clock trunk.
set held 0
set shape_count 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shape_count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring with $shape_count shapes, [dict size $touched] to route"

# Route the touched nets alone
set_thread_count $thread_count
set_routing_layers -signal $eco_signal_layers -clock $clock_layers
dict for {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations $global_route_iterations -verbose
detailed_route -output_drc $eco_results_dir/route_drc.rpt -droute_end_iter $detailed_route_iterations \
  -or_seed $detailed_route_seed -verbose 1
if {[file size $eco_results_dir/route_drc.rpt] > 0} {
  error "eco: the router left violations in $eco_results_dir/route_drc.rpt"
}

write_def $eco_results_dir/routed.def
puts "saved $eco_results_dir/routed.def"
