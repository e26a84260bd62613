# Power grid
source flow/settings.tcl
load_stage 1_scan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, M5 to M7 mesh and the M8 supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M8
add_pdn_stripe -grid core_grid -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $pdn_m5_width -pitch $pdn_m5_pitch -offset 2.0
add_pdn_stripe -grid core_grid -layer M6 -width $pdn_m6_width -pitch $pdn_m6_pitch -offset 2.0
add_pdn_stripe -grid core_grid -layer M7 -width $pdn_m7_width -pitch $pdn_m7_pitch -offset 4.0
# Offset the M8 pins so that a pair fits under the notch edge, over the top alias row
add_pdn_stripe -grid core_grid -layer M8 -width $pdn_m8_width -pitch $pdn_m8_pitch -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $pdn_cut_pitch
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch $pdn_cut_pitch

# Build a grid over each macro from its M4 supply stripes up to the M8 pins
# without a halo, because the back-to-back macros' halos overlap and leave
# channels that the grid generator can't repair
define_pdn_grid -name macro_grid -macro -cells {fakeregfile_32x46 fakeregfile_128x64} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer M5 -width $pdn_macro_m5_width -pitch $pdn_macro_m5_pitch -offset 0.3
add_pdn_stripe -grid macro_grid -layer M6 -width $pdn_macro_m6_width -pitch $pdn_macro_m6_pitch -offset 0.6
add_pdn_stripe -grid macro_grid -layer M7 -width $pdn_macro_m7_width -pitch $pdn_macro_m7_pitch -offset 1.0
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
add_pdn_connect -grid macro_grid -layers {M6 M7} -cut_pitch $pdn_cut_pitch
add_pdn_connect -grid macro_grid -layers {M7 M8} -cut_pitch $pdn_cut_pitch

pdngen

# Give M8 and M9 a resistance for the drop reports
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Check that every supply shape joins the pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results_dir/pdn_$net.rpt
  puts "power grid: $net connected"
}
save_stage 2_pdn
