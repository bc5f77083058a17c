# Stage set-up

source [file join [file dirname [info script]] settings.tcl]
source $env(TECH)
set build $env(BUILD)
set platform [file join $env(FLOW_HOME) platforms asap7]
set_thread_count $threads

# Silence the kit's known Liberty faults
# The FF view of the RVT simple cells is a later release with arcs that the SS view lacks, and
# several cells carry timing groups on output pins. Neither affects the cells that are timed.
suppress_message STA 1111
suppress_message STA 1212

# Read the slow and fast corners
define_corners ss ff
foreach lib $cell_libs(SS) {
    read_liberty -corner ss $lib
}
foreach lib $cell_libs(FF) {
    read_liberty -corner ff $lib
}

# Read the register files' typical view at both corners, as the kit has no other.
foreach lib $macro_libs {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}
