# Checkpoint and alias unit, constraints for the timing views

# Read the layout constraints without their port drivers. The timing model adds the
# clock port's driver to every arc, and the chip's own drivers take their place.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
  source $::env(FLOW_SDC)
} else {
  source constraints/checkpoint_alias.sdc
}
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
