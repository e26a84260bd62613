# Layout settings of the 1,100 MHz grade

# Pins
# Keep release 1.0's pins to the nanometre, so that the grade drops into the chip's
# routing unchanged; the pin placer would shift them with the grade's own netlist.
set pin_table flow/pins_release_1_0.tcl

# Timing repair
# Repair setup first without SLVT, and only then with it, so that a cell goes to SLVT
# only where LVT does not close its path (SLVT leaks most).
set setup_repair_passes {SL {}}
