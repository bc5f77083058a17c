# Parasitics and timing model of one corner

source [file join [file dirname [info script]] settings.tcl]
source $env(TECH)
set build $env(BUILD)
set platform [file join $env(FLOW_HOME) platforms asap7]
set corner $env(CORNER)
set handoff $build/handoff
set_thread_count $threads
suppress_message STA 1111
suppress_message STA 1212

# Read one corner alone
# With two corners loaded, write_timing_model gives the fast view the slow clock-to-output.
foreach lib [concat $cell_libs([string toupper $corner]) $macro_libs] {
    read_liberty $lib
}
read_db $build/final.odb

# Extract with the platform's rules
# ASAP7 ships one rule set, so both corners get the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $handoff/${top}_$corner.spef
read_spef $handoff/${top}_$corner.spef

# Read the functional constraints without their input drivers
# write_timing_model counts the driving cell into every arc, so the views leave the drivers to
# the top level.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $env(SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
puts "timing_model: wrote $handoff/${top}_$corner.lib and $handoff/${top}_$corner.spef"
