# Fill and final views

source [file join [file dirname [info script]] setup.tcl]
read_db $build/vt_repair.odb

# Fill every free site and keep the taps
# Only plain fillers are used, because the decap cells carry M1 shapes that can break spacing to
# wires that are already routed. The filler placer matches each gap to its neighbours' implant,
# so every flavour's fillers are offered.
set fillers {}
foreach tag {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area

# Write the final database, layout and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL* FILLER*] $build/final.v
