# Electrical repair

source [file join [file dirname [info script]] setup.tcl]
read_db $build/global_place.odb
source [file join [file dirname [info script]] timing.tcl]
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design
global_connect
report_design_area

write_db $build/repair.odb
