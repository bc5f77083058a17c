# Flow settings

# Run
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set top rop_slice

# Synthesis
set synth_period_ps 1000
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Floorplan
# The outline was fixed at RTL freeze from the frozen synthesis (13,387.5 um2 of cells and
# 4,681.6 um2 of register files) at 52% utilization and 1.5:1, rounded to 0.432 um in x and
# 2.16 um in y, which gives 52.7%.
set core_width 226.800
set core_height 151.200
set core_margin 2.16
set macro_halo 1.08
set macro_master fakeregfile_64x64
set macro_column_height 3
set tap_distance 25

# Pins
set pin_layer_north_south M5
set pin_layer_east_west M4

# Power grid
set supply_layers {M8 M9}

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4

# Placement
set place_density 0.60
set place_overflow 0.10
