# Global placement

source [file join [file dirname [info script]] setup.tcl]
read_db $build/scan.odb
source [file join [file dirname [info script]] timing.tcl]

# Spread the cells once without pins, then pull the pins to them
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] pins.tcl]

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density -overflow $place_overflow

write_db $build/global_place.odb
