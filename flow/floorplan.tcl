# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $top

# Sum the synthesized cell and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the outline fixed at RTL freeze
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%% utilization, aspect %.3f)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform openRoad make_tracks.tcl]
source [file join [file dirname [info script]] timing.tcl]

# Find the register files by cache and bank
proc banks {cache} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::macro_master} continue
        if {[regexp [format {^%s\.gen_bank\\?\[([0-9]+)\\?\]} $cache] [$inst getName] -> bank]} {
            lappend found [list $bank $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set texture [banks u_tex_cache]
set depth [banks u_depth_cache]
set color [banks u_color_cache]
set placed_count [expr {[llength $texture] + [llength $depth] + [llength $color]}]
set all_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $macro_master]]
if {[llength $texture] != 8 || [llength $depth] != 8 || [llength $color] != 4 || $placed_count != $all_count} {
    error "floorplan: expected 8 texture, 8 depth and 4 color banks, found [llength $texture], [llength $depth], [llength $color] of $all_count"
}

# Arrange the banks in facing groups, west to east
# Each group has a west stack turned MY, so that its pins face east, and an east stack in R0
# facing west, with the cache logic in the channel between them. Stacks are listed south to
# north. The texture and depth pairs share one group, texture to the south and depth to the
# north, because a group of their own each would leave too little width for the channels.
set groups [list \
    [list [lrange $texture 0 2] [lrange $texture 3 5]] \
    [list [list [lindex $texture 6] [lindex $depth 6]] [list [lindex $texture 7] [lindex $depth 7]]] \
    [list [lrange $depth 0 2] [lrange $depth 3 5]] \
    [list [lrange $color 0 1] [lrange $color 2 3]]]

# Share the free width between channels and gaps
# A channel between facing pin edges takes twice the width of the logic region between two
# groups' backs or between a group and the core edge.
set macro_master_db [[lindex $texture 0] getMaster]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set group_count [llength $groups]
set free_width [expr {$core_width - 2 * $group_count * $macro_width}]
set gap [expr {$free_width / (2 * $group_count + $group_count + 1)}]
set channel [expr {2 * $gap}]
set site_width 0.054
set row_height 0.27
puts [format "floorplan: macro channels %.2f um, back and edge regions %.2f um" $channel $gap]
if {$gap < 2 * $macro_halo + 1.0} {
    error "floorplan: the core is too narrow for $group_count macro groups"
}

proc snap {value step} {
    return [expr {$step * round($value / $step)}]
}

set x [expr {$core_margin + $gap}]
foreach group $groups {
    foreach stack $group orientation {MY R0} {
        set stack_height [expr {[llength $stack] * $macro_height}]
        set y [snap [expr {$core_margin + ($core_height - $stack_height) / 2}] $row_height]
        foreach inst $stack {
            place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] -orientation $orientation
            $inst setPlacementStatus FIRM
            set y [expr {double([[$inst getBBox] yMax]) / $dbu}]
        }
        set x [expr {$x + $macro_width + $channel}]
    }
    set x [expr {$x - $channel + $gap}]
}

# Stop on a macro outside the core
set core [$block getCoreArea]
foreach group $groups {
    foreach inst [concat {*}$group] {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "floorplan: [$inst getName] lies outside the core"
        }
    }
}

# Cut rows around the macros and insert taps
# The rows stop one halo short of every macro edge, which keeps cells and their pins clear of
# the macros' pin columns.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
    -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pins.tcl]

write_db $build/floorplan.odb
