# Pin placement

# Place pins by interface and edge
# The fragment link and result sit on the north edge over the depth unit, the fabric port on the
# south edge below it, and the pass-through bus and scan ports on the west and east edges.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set core_width [expr {double([[[ord::get_db_block] getCoreArea] dx]) / $dbu}]
set middle [expr {$die_width / 2}]
set north_span [expr {$core_width / 4}]
set south_span [expr {$core_width * 3 / 8}]
set north [list [expr {$middle - $north_span}] [expr {$middle + $north_span}]]
set south [list [expr {$middle - $south_span}] [expr {$middle + $south_span}]]
set_io_pin_constraint -region top:[join $north -] -pin_names [concat core_clk core_rst_n [get_ports {frag_*}]]
set_io_pin_constraint -region bottom:[join $south -] -pin_names [concat fabric_clk fabric_rst_n [get_ports {fab_*}]]
set_io_pin_constraint -region left:* -pin_names [concat [get_ports {xbus_in[*]}] [get_ports {scan_in[*]}] scan_en]
set_io_pin_constraint -region right:* -pin_names [concat [get_ports {xbus_out[*]}] [get_ports {scan_out[*]}]]
place_pins -hor_layers $pin_layer_east_west -ver_layers $pin_layer_north_south -min_distance 2 -min_distance_in_tracks

