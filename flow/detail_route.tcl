# Detailed routing, fill and final views

source [file join [file dirname [info script]] setup.tcl]
read_db $build/global_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

# Route and count the violations left
# The router's iterations are bounded for the first full pass of the frozen design. Its
# first iteration took 45 minutes at 14 threads and left 29,495 markers, and the second
# ran at 58 minutes and 40 GB, so three would not have left time for the sign-off run.
# Markers left are counted and listed.
set droute_end_iter 1
set violations $build/reports/route_drc.rpt
detailed_route -output_drc $violations \
    -droute_end_iter $droute_end_iter -verbose 1
set handle [open $violations]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detail_route: $markers violations left"
if {![design_is_routed]} {
    error "detail_route: some nets are not routed"
}

# Fill every free site and keep the taps
# Only plain fillers are used, because the decap cells carry M1 shapes that can break spacing to
# wires that are already routed.
filler_placement [list FILLER_ASAP7_75t_$primary_tag FILLERxp5_ASAP7_75t_$primary_tag]
check_placement -verbose
global_connect
report_design_area

# Write the final database, layout and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL* FILLER*] $build/final.v
