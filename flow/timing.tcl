# Timing set-up

source [file join $platform setRC.tcl]

# Give the supply layers the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Route signals on M2 to M7 and keep M8 and M9 for the supply
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.25

# Keep out cells that have no scan twin or crowd the routing
set_dont_use [concat {*}[lmap pattern $dont_use_cells {get_lib_cells -quiet */$pattern}]]

read_sdc $env(SDC)
